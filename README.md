# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, keeps them in a retransmit buffer, stripes them over the lanes in proportion to each lane's capacity in the current tone-map interval, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, four for transmit payloads and four for receive payloads.

![Routed layout](runs/routed.png)

The picture is metal 1 to 5 of the base's final GDS from run T38 (`make signoff FLOW_THREADS=8 THREADS=7` of 839448e in T37's build folder), drawn by `scripts/routed_picture.py` as `make routed-picture` does: met1 blue, met2 pink, met3 green, met4 orange, met5 violet. The SRAMs' own metal shows inside their outlines. The layout by unit after placement is `runs/place_units.png`, from an earlier run.

## Port mends after release 1.1

Main mends six defects that were found at the ports of release 1.1. Each has a test in the bench that fails on release 1.1's RTL and passes on main's (Verification, Results):

- The receive stream stopped for good after a good block that was followed on its lane by a copy cut two or three halfwords in (`cut_copy`). The cut copy's kill removed the previous block's queued words, because the lane's count of queued words restarted only with a grant.
- `RX_CRC_ERRORS` counted a failing copy whose claim was taken over one cycle before its end (`crc_takeover`).
- Tone-map intervals of one cycle stalled the transmitter, and a lane lost the first cycle of every interval in which it gained capacity (`short_intervals`). The scheduler now weighs and admits the lanes by the capacities of the cycle in which it decides.
- A core reset at the end of an APB read could end the read with OKAY and data 0 (`read_at_reset`). The core's read data register has no reset now.
- `APB_STATUS` bit 0 read 0 in the first two `pclk` cycles after an APB reset while the core was in reset (`status_at_reset`).
- `STATUS` bit 1 stayed set after `LINK_EN` was cleared with a full window (`window_full_clear`).

The interface also closes seven points that it had left open: when `ack_in_ready` and `lane_rx_ready` rise after reset, which closed blocks an acknowledgment sees, when a new `RESEND_TIMEOUT` applies, what `TX_STATE` and `RX_STATE` read while the link is disabled, the spare bytes of a frame's last word, repeated acknowledgments, and how early the next block must arrive for `m_axis` to give one word per cycle across a block boundary. The flow gains a setup fix stage after the second ECO round (Physical design, ECO), and the late kit's slew stage buffers a net whose driver is over its limit beside the driver (Integration notes, Late kit). The design, bench and flow files of this commit are those of c7a3121, on which T41 ran, but for `eco/late_slew.tcl`, whose comment and driver-location arithmetic were rewritten in 5750ef1. On T41's input that stage writes a DEF identical to T41's and the same nets report and timing (V3; Runs, Port defects mended after release 1.1). The other commits after c7a3121 change records and documents only.

Both configurations of main are signed off. T37, `make signoff FLOW_THREADS=8 THREADS=7` of 0ce8df7 from an empty build folder and an empty home folder, built the base through the second ECO round, and its sign-off failed on setup alone (-0.038 ns). T38, `make signoff` of 839448e in T37's build folder, found every stage up to the second round unchanged by digest, ran the setup fix, fill, GDS and extraction, and read SIGNOFF PASS for `lag` (29 groups); its late sign-off failed on slew at two pins of one net (1.633 ns against 1.5 ns). T41, `make signoff` of c7a3121 in the same build folder, kept the base and the late chain up to the second round, ran the mended slew stage, fill, GDS and extraction of the late configuration, and read SIGNOFF PASS for `lag` and, for `lag_late`, every group passing but electrical, which failed only on the two pending rows that T38 had needed and that no pin failed under any more. Every own check of both configurations passed and rejected its bad input, and both sets of hand-off views were written. `signoff run --release` read SIGNOFF PASS for `lag` on T38's build folder (T39, 30 groups, record 28 of 28) and, with the two rows removed, for `lag_late` on T41's (T42, 31 groups, record 28 of 28). No `make signoff` of c7a3121 has run from an empty build folder in one go. The runs are in `runs/runs.rst` (Port defects mended after release 1.1).

## Release 1.1

Release 1.1 is commit 4e72646. Its design and flow files are those of ff3553d, on which T34 ran, but for a mended `eco/late_slew.tcl`, whose stage writes the same database as T34's on T34's input (V2; Runs, Late configuration of release 1.1). It builds the `clk` tree with the flow's own script (`flow/cts.tcl`; Physical design, Clock trees) in place of the tree builder's binary tree: a root and trunk of `clkinv_16` at the clock pin, spine and rib inverters, branch and leaf `clkbuf_16` grouped by load, every clock gate an `sdlclkp_4` that drives its registers or its own leaf or branch cells, and the large gated nets tapped higher on the trunk. It mends the ECO round's long-net step, which stopped on a port among the slew or capacitance violators. The late kit's ECO gains two steps: clock delay cells in front of the leaf buffers whose registers on port paths arrive too early (`eco/port_balance.tcl`), and a last stage that splits the nets still over their slew limit (`eco/late_slew.tcl`) (Integration notes, Late kit). The RTL, testbench, outline, pins and SRAM placement are those of release 1.0.

Both configurations are signed off:

- T34, `make signoff FLOW_THREADS=7 THREADS=8` of ff3553d, read SIGNOFF PASS for `lag` (29 groups) and SIGNOFF PASS for `lag_late` (30 groups), every own check passing, and wrote the hand-off views of both; make ended with status 0.
- T33 (`lag`, on T32's build folder, whose base T34 kept) and T35 (`lag_late`, on T34's), `signoff run --release`, read SIGNOFF PASS for both, each with its record group passing.

T34 ran in the build folder of T30 and T32, so it did not build every stage itself. The base's stages found their inputs' digests as in T30, a `make signoff` of fcd5238 from an empty build folder and an empty home folder, and did not run; T34 signed off that base again. The late chain's stages up to the second ECO round are T32's (e9bd809, whose late files ff3553d keeps), and T34 ran the new slew stage, the fill, the extraction, the GDS, the late sign-off and the late checks. No `make signoff` of ff3553d has run from an empty build folder in one go.

| Figure | Release 1.0 | Release 1.1 | Target of 1.1 | Result |
|---|---|---|---|---|
| `clk` mean register arrival at ss (own clock report) | 4.727 ns at T28's tree stage; not measured on its final database | 3.359 ns on the final database (spread 1.660 ns); 3.172 ns at the tree stage (T30) | 3.0 ns or less | missed by three trees, on the pending list |
| registers on port paths about the mean arrival (sign-off's clocks check, ss) | within 500 ps | 0.488 ns in the base (T30, T34), 0.389 ns in the late configuration (T34) | within 500 ps | met |
| sign-off power, base | 145.67 mW | 138.76 mW (T34) | lower than 1.0 | met |
| sign-off power, late | 148.97 mW | 142.02 mW (T34) | lower than 1.0 | met |
| clock network's power (own power by group, tt, workload) | 25.12 mW, 3,267 cells, 78 delay cells (W1) | 18.86 mW, 1,741 cells, 140 delay cells (T30's base, which T34 kept) | reported | 17.2% and 13.6% of the base total |
| setup at sign-off, base / late | +0.021 / +0.076 ns | +0.111 / +0.136 ns (T34) | no lower than 1.0 | met |
| hold at sign-off, base / late | +0.098 / +0.100 ns | +0.066 / +0.082 ns (T34) | more than +0.05 ns | met |
| global route overflow | 53 | 113 (T30) | 53 or fewer | missed by three trees, on the pending list |
| every sign-off group, both modes, every corner, both configurations | SIGNOFF PASS | SIGNOFF PASS for both (T34), and with the release bars (T33, T35) | SIGNOFF PASS | met |
| own checks | pass | pass in both configurations (T34) | pass | met |

Two targets of 1.1 are missed, each under Status (Open) with its best figure and what limits it, and on the pending list under keys of the project's own (`release-1.1:*`), which the sign-off verdicts do not read: the mean arrival, which three trees missed (the builder's binary tree, the builder's tree with the gated nets driven by their gates, and the flow's own tree), and the overflow, which the trees of C13, C15 and T30 raised above 1.0's 53. The trials of the tree are C8 to C29 in `runs/runs.rst` (Clock tree depth, Clock tree by script); the late configuration's runs are T32 to T35 (Late configuration of release 1.1). To rebuild release 1.1, check out 4e72646 in a clean clone and run `make signoff FLOW_THREADS=7 THREADS=8` there; its README, records and `runs/signoff.csv` are those of that commit.

## Release 1.0

Release 1.0 is commit 7846ad2, signed off in both configurations and superseded by release 1.1: base setup +0.021 ns and hold +0.098 ns at 145.67 mW, late kit setup +0.076 ns and hold +0.100 ns at 148.97 mW, global route overflow 53, the `clk` tree 4.73 ns deep at ss. T28, a clean `make signoff FLOW_THREADS=7 THREADS=8` of 7846ad2 (01:28 to 06:13 UTC on 25 December), rebuilt both configurations from synthesis with every recorded figure unchanged and the base's final DEF byte for byte that of T25, and `signoff run --release` on its build folder (T29) read SIGNOFF PASS for both. To rebuild it, check out 7846ad2 in a clean clone and run `make signoff FLOW_THREADS=7 THREADS=8` there (about 4 h 45 min on 15 cores); its README, records and `runs/signoff.csv` are those of that commit.

## Targets and results

Figures are those of main, the base's from T38's sign-off and the late kit's from T41's (`make signoff`: every group, both modes, three corners, `--record`), with the own checks of each. T41 repeated T38's base figures on the same database. `runs/signoff.csv` is T41's `--record` of both configurations, the worst base paths of each mode are in `runs/t38_*.txt` and the late ones in `runs/t41_late_*.txt`, and the runs are in `runs/runs.rst`. The SRAM timing rests on its typical-only Liberty, so every timing figure is an estimate in that respect.

| Target | Specification | Base of main (T38) | Late kit of main (T41) |
|---|---|---|---|
| Core clock, setup | 12.8 ns at ss_100C_1v60, 0.4 ns uncertainty | met in both modes at every corner, worst +0.103 ns at ss in mode func | met in both modes at every corner, worst +0.067 ns at ss |
| Hold | ff_n40C_1v95, 50 ps uncertainty | met in both modes, worst +0.078 ns | met in both modes, worst +0.055 ns |
| Clock-pin slew | 150 ps at tt | met, 133.2 ps at worst | met, 135.5 ps at worst |
| Registers on port paths about the mean clock arrival | 500 ps | met, 0.477 ns at ss | met, 0.424 ns at ss |
| Slew and capacitance | the library's limits | met, no pin over | met, no pin over (worst slew 1.077 ns at ss) |
| Antennas | none | none | none |
| DRC, LVS | clean | clean (SRAMs as black boxes, density not checked) | clean (same limits) |
| Banned cells | none in the late kit | 11,754 in the base (`scripts/count_banned.tcl`) | 0 (`scripts/count_banned.tcl`, which rejects the base) |
| Throughput | at most 32 cycles per new block | 30.81 cycles per block (bench run `test=workload`) | 30.81 |
| Receive to acknowledgment | at most 5 cycles | worst 5 cycles in T38's workload run, 4 in the claim bench | the same RTL as its base |
| Size | about 36,000 cells | 49,202 cells at `LANE_FIFO_DEPTH` 16 with area-first mapping | 51,055 in the late kit's synthesis |
| Starting utilization | 45%, 3:2 outline | 44.98%, core 3038.30 um by 2026.40 um, die 6,264,380 um2 (locked goal at most 6,348,000) | outline and pins of its base frozen |
| Pin edges | lanes east, host streams west, acknowledgment and APB south | held by `scripts/check_floorplan.tcl` on the final database, with its self-test | frozen |
| Layers | signals met1 to met4, grid met4 and met5 | routing check clean | routing check clean, SRAMs in the base's places (`scripts/check_macros_frozen.tcl`) |
| IR drop | 3% per rail, each SRAM at 6 mW | 0.36% (6.49 mV) at 137.95 mW | 0.33% (5.86 mV) at 141.18 mW |

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL with the six port mends after release 1.1, the testbench with its reference model and a test for each mend, a claim bench of the receive lanes and window (`make claim-check`), mutants and coverage in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, the make flow from synthesis to GDS with the flow's own `clk` tree, two ECO rounds and the setup fix, the late kit (`make late-kit`), the late kit ECO chain with its SRAM output buffers, port register balance and slew stage, the hand-off views of both kits, the integration notes (`doc/integration.rst`), the power by group report (`make power-groups`) and the clock arrivals at three corners (`make clock-arrivals`), the sign-off of both configurations of release 1.0, of release 1.1 and of main, each with its release runs.

In T38 every group of the sign-off command passed for the base in both modes at every corner: lock, design, size, structure, equivalence, bench, antennas, placement, crossings, coverage, power, electrical, parasitics, slack, corners, grid, macros, IR drop, constrained, clocks, exceptions, sdc, the comparison with the RTL, routing, LVS, the gate-level bench, mutants, DRC and goals. The own checks ran on the final database and passed, each rejecting its bad inputs: the scan shift through all 16 chains (the longest 765 flops, at least 829 bits through each), the chain order, the domain check (11,598 flops, 15 chains on `clk`, one on `pclk`), the four-state check, the floorplan and pin check, the claim bench (worst acknowledgment latency 4 cycles over 833 blocks), the acknowledgment latency of the workload run (5 cycles at worst) and the power by group report's table check. The banned-cell count read 11,754 in the base, and `make handoff` wrote the base's views.

In T42, the release run on T41's late database, every group passed for the late configuration (31 groups, the frozen outline and pins and the record included). In T41 the late own checks passed, each rejecting its bad input: no banned cell (the base's 11,754 rejected) and the eight SRAMs in the base's places (moved banks rejected), and `make late-handoff` wrote the late views.

Open:
- Main's two configurations were built from one empty build folder in stages, not in one go: T37 from empty, then T38 and T41 in the same folder, each redoing only what had changed. A clean `make signoff` of c7a3121 takes about 5 h 30 min on this machine and has not run.
- The `clk` mean arrival is 3.43 ns at ss on main's final database (T38; release 1.1: 3.36 ns), against the release 1.1 target of 3.0 ns (on the pending list). Three trees missed it: the tree builder's binary tree (4.73 ns at T28's tree stage), the builder's tree with the gated nets driven by their gates (3.71 to 3.80 ns at the tree stage, C11 to C15) and the flow's own tree (3.17 ns at T30's tree stage, 3.21 ns at T37's, 3.042 ns at best in a tree-only trial, C28). The flow's tree has six levels of 0.3 to 0.7 ns at ss across a block of 3.06 by 2.05 mm, and the routed upper levels are heavier than the estimate that groups them; a grouping that allows for the routed wire, or stronger cells at the rib, is the next thing to try.
- Global routing ends with 102 overflows in T37 (release 1.1: 113, 1.0: 53), against the release 1.1 target of 53 or fewer (on the pending list). In release 1.1 they lay in the row of tiles at the south banks' top edge, whose tiles hold the data pins and a 0.8 um strip of each bank and have a vertical capacity of 0 to 2, and release 1.0's tree stage on the same scan database repeated 1.0's 53 (G20) with the same nets in that row, so the new tree added no demand there (read from the guides and reports, not traced inside the router). `global_route -grid_origin` did not move the routing grid (G21, G22). All 22 congested tiles of T37's report lie in that row again, on SRAM data nets. Detailed routing then ends clean.
- The floorplan sizes the core from the synthesized area, so main's die is 3058.54 um by 2048.16 um, 0.46 um narrower than release 1.1's, and the pins and banks that are placed from the core's edges and channels move with it. The integration notes give main's (T38, T41).
- The tree's balancing put 36 clock delay cells in at T37's tree stage (release 1.1: 140), and the base's clock network has 1,675 cells (18.37 mW of 137.95 mW, `make power-groups` on T38); the late ECO added 18 more delay cells in front of leaf buffers (T38's late chain, which T41 kept; release 1.1: 15).
- The flow's long-net step (`flow/eco.tcl`) takes a net whose loads lie on both sides of its driver for a short net and leaves it, as the late slew stage found (T32). The late chain splits such nets in a stage of its own; the base's step is unchanged, since no base net has been over its limit at sign-off.
- The second ECO round, in the base and in the late chain, runs the flow's repair on the whole block again, on the extraction of the first round's routes, and its buffers are timed on the placement estimate, which in T37 left -0.040 ns at the final extraction. The setup fix after it sizes cells on the extraction and closed that (T38: +0.103 ns at sign-off), but the post-route repair is still not the single scripted round with no whole-block repair that was planned.
- The cell count is 49,202 against the planned 36,000, with the lane FIFO depth at the low end of its range.
- The worst base setup path at sign-off (+0.103 ns at ss, T38) runs from `u_rx_window/header_select_reg[150]` through the receive window's claim logic into `u_rx_window/slot_owner_reg[35]`, and the worst hold path (+0.078 ns at ff) from `ack_in_bitmap[24]` into `u_tx_window/port_bitmap_reg[24]` (`runs/t38_*.txt`). In the late configuration (T41) the worst setup path (+0.067 ns at ss) runs from `lane_tx_ready[0]` into the clock gate of transmit lane 0's serializer, and the worst hold path (+0.055 ns at ff) from `scan_in[4]` into `u_rx_arb3/rdata_reg[0]/SCD` (`runs/t41_late_*.txt`).
- The late slew stage puts a buffer beside the driver only when the driver's pin is over its limit and the loads form one cluster. A net with an over-limit driver and several clusters keeps its buffers at the clusters, so the driver still drives the wire to each of them. In T41 one such net (`rx_rdata[121]`, two clusters) passed sign-off that way, and the case has no rule of its own.
- Two mutants survive the bench, and the sign-off's mutants group passes with them: 20, the slot compare of the receive window's end report stuck at 1, and 103, `out_slot` of transmit lane 2 loading at every serializer edge; 106, `send_seq` of the scheduler without reset, is set aside by the check. `doc/verification.rst` (Mutants) gives for each why no port differs in any cycle.
- The interface's rule for one word per cycle across blocks on `m_axis` holds only while the next block's words do not wait for a buffer bank; a run of one-word blocks or other lanes' writes can delay it by more than any fixed lead, and the bench measures it only as throughput.
- A core reset that is asserted within the setup window of the `clk` edge that performs an APB read can leave `core_rdata` partly loaded while the `acknowledge` register gives a runt pulse, which the APB side could take as an acknowledgment and end the read with that word. This is the usual corner of an asynchronously asserted reset, found by reading the register block after the mends, and was not simulated; the interface's rule for a read cut by a core reset does not cover it.
- DRC and LVS passed with the SRAMs as black boxes, and DRC did not check density.
- The ECO round's long-net step passes over a port among the slew or capacitance violators (b0b0c48). No run since has had a port among them, so that branch of the step has not run on a database.
- The flow's clock report (`scripts/clock_report.tcl`, `make clock-arrivals`) undercounts the registers on port paths: it keeps one path to each output, so it finds 426 where sign-off finds 722 (T38). Its port-register figures carry that; the port skew that is signed off is sign-off's own.
- The protocol models (`make model`, outside CI) pass (`doc/protocol_models.rst`); they were not run again on the mended RTL, which they do not read.

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module for the layout picture and the ECO's list of cell pairs that break npc.2, the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, and the sign-off command `signoff`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design, bench, mutants and coverage, the flow through global placement with its checks, the floorplan and four-state checks with their self-tests on bad inputs, and the sign-off command's early run on the placed database. `make eco` runs the flow through detailed routing, extraction, the two ECO rounds and the setup fix, `make finish` adds fill, `make gds` streams the GDS, `make final-extract` extracts the final database and reports its timing, `make routed-picture` draws the GDS, `make handoff` writes the hand-off views, and `make signoff` does all of that from a clean checkout, runs the whole sign-off and the own checks, and then builds, checks and signs off the late kit ECO and writes the hand-off views of both kits, which takes hours. `make late-kit` writes and checks the late kit, `make late-timing` times a routed database with its extraction rules, `make late-eco` runs the late kit ECO on the base's final database, `make late-signoff-run` signs it off, `make late-handoff` writes its views, `make claim-check` runs the claim bench, `make picture` draws the layout by unit, and `make model` runs the protocol models (Debian package rumur).

## Documents

The specification is `doc/plan.rst`, with the chapters `doc/plan_tx.rst`, `doc/plan_rx.rst`, `doc/plan_common.rst` and `doc/physical.rst`, the interface in `doc/interface.rst`, the testbench in `doc/verification.rst`, the protocol models in `doc/protocol_models.rst` and the review table in `doc/design_review.rst`.

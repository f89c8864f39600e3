# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, keeps them in a retransmit buffer, stripes them over the lanes in proportion to each lane's capacity in the current tone-map interval, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, four for transmit payloads and four for receive payloads.

![Routed layout](runs/routed.png)

The picture is metal 1 to 5 of the final GDS of run T30 (`make signoff FLOW_THREADS=7 THREADS=8` of release 1.1's flow), drawn by `scripts/routed_picture.py` as `make routed-picture` does: met1 blue, met2 pink, met3 green, met4 orange, met5 violet. The SRAMs' own metal shows inside their outlines. The layout by unit after placement is `runs/place_units.png`, from an earlier run.

## Release 1.1 (not released: the late configuration fails one sign-off item)

The release 1.1 candidate is the commit on main that carries this README; its design and flow files are those of fcd5238, on which T30 ran, with the clock-arrival report's legend of 797fd1b. It builds the `clk` tree with the flow's own script (`flow/cts.tcl`; Physical design, Clock trees) in place of the tree builder's binary tree: a root and trunk of `clkinv_16` at the clock pin, spine and rib inverters, branch and leaf `clkbuf_16` grouped by load, every clock gate an `sdlclkp_4` that drives its registers or its own leaf or branch cells, and the large gated nets tapped higher on the trunk. It also mends the ECO round's long-net step, which stopped on a port among the slew or capacitance violators. The RTL, testbench, outline, pins and SRAM placement are those of release 1.0.

T30, `make signoff FLOW_THREADS=7 THREADS=8` of the flow of fcd5238 with an empty home folder and a new build folder (from 13:31 UTC on 25 December; the base's sign-off ended at 16:36 and the late sign-off at 18:58), built both configurations and signed off the base: SIGNOFF PASS for `lag` (29 groups passed), and `signoff run --release` on its build folder (T31) read SIGNOFF PASS for `lag` (30 groups, the record 28 of 28). The late configuration failed one item: SIGNOFF FAIL for `lag_late`, 29 groups passed and `clocks` failed on the port registers' skew, 0.552 ns at ss in mode func against the bar of 0.5 ns (`u_tx_ingress/slot_reg[2]/CLK` at 2.835 ns against a mean of 3.387 ns, 11 of 727 port registers over). `make signoff` therefore ended with a non-zero status. T31's release run of `lag_late` failed on the same item (30 groups passed, the record 28 of 28). The miss stands on the pending list as `lag_late:clocks`, so release 1.1 is not released, and release 1.0 stays the signed-off release of both configurations. The commits after fcd5238 change the records, the documents, the clock-arrival report's legend, `runs/signoff.csv` and the pending list, and no input of a flow stage.

| Figure | Release 1.0 | Release 1.1 (T30) | Target of 1.1 | Result |
|---|---|---|---|---|
| `clk` mean register arrival at ss (own clock report) | 4.727 ns at T28's tree stage; not measured on its final database | 3.359 ns on the final database (spread 1.660 ns); 3.172 ns at the tree stage | 3.0 ns or less | missed, on the pending list |
| port registers about their mean | within 500 ps | sign-off's port skew 0.488 ns in the base, 0.552 ns in the late configuration | within 500 ps (sign-off's clocks check) | met in the base, failed in the late configuration |
| sign-off power, base | 145.67 mW | 138.76 mW | lower than 1.0 | met |
| sign-off power, late | 148.97 mW | 141.90 mW | lower than 1.0 | met |
| clock network's power (own power by group, tt, workload) | 25.12 mW, 3,267 cells, 78 delay cells (W1) | 18.86 mW, 1,741 cells, 140 delay cells | reported | 17.2% and 13.6% of the base total |
| setup at sign-off, base / late | +0.021 / +0.076 ns | +0.111 / +0.178 ns | no lower than 1.0 | met |
| hold at sign-off, base / late | +0.098 / +0.100 ns | +0.066 / +0.101 ns | more than +0.05 ns | met |
| global route overflow | 53 | 113 | 53 or fewer | missed, on the pending list |
| every sign-off group, both modes, every corner, both configurations | SIGNOFF PASS | SIGNOFF PASS for `lag`, SIGNOFF FAIL for `lag_late` (clocks) | SIGNOFF PASS | met in the base, failed in the late configuration |
| own checks | pass | pass in the base; `late-check` passes in the late configuration | pass | met |

Three targets of 1.1 are missed, each under Status (Open) with its cause and on the pending list: the late configuration's port skew as `lag_late:clocks`, and the mean arrival and the overflow, which are the release's own targets, under keys of the project's own (`release-1.1:*`), which the sign-off verdicts do not read. The trials of the tree are C16 to C29 in `runs/runs.rst` (Clock tree by script).

## Release 1.0

Release 1.0 is commit 7846ad2, signed off in both configurations: base setup +0.021 ns and hold +0.098 ns at 145.67 mW, late kit setup +0.076 ns and hold +0.100 ns at 148.97 mW, global route overflow 53, the `clk` tree 4.73 ns deep at ss. T28, a clean `make signoff FLOW_THREADS=7 THREADS=8` of 7846ad2 (01:28 to 06:13 UTC on 25 December), rebuilt both configurations from synthesis with every recorded figure unchanged and the base's final DEF byte for byte that of T25, and `signoff run --release` on its build folder (T29) read SIGNOFF PASS for both. To rebuild it, check out 7846ad2 in a clean clone and run `make signoff FLOW_THREADS=7 THREADS=8` there (about 4 h 45 min on 15 cores); its README, records and `runs/signoff.csv` are those of that commit.

## Targets and results

Base figures are T30's sign-off (`make signoff`: every group, both modes, three corners, `--record`), and the late kit's are the sign-off of T30's late branch. Both are in `runs/signoff.csv`, the worst base paths of each mode in `runs/t30_*.txt`, and the runs in `runs/runs.rst`. The SRAM timing rests on its typical-only Liberty, so every timing figure is an estimate in that respect.

| Target | Specification | Base (T30) | Late kit (T30) |
|---|---|---|---|
| Core clock, setup | 12.8 ns at ss_100C_1v60, 0.4 ns uncertainty | met in both modes at every corner, worst +0.111 ns at ss in mode func | met in both modes at every corner, worst +0.178 ns at ss |
| Hold | ff_n40C_1v95, 50 ps uncertainty | met in both modes, worst +0.066 ns | met in both modes, worst +0.101 ns |
| Clock-pin slew | 150 ps at tt | met, 133.8 ps at worst | met, 134.5 ps at worst |
| Port registers about their mean arrival | 500 ps | met, 0.488 ns | **failed**, 0.552 ns at ss in mode func (11 of 727 port registers over; on the pending list) |
| Slew and capacitance | the library's limits | met, no pin over | met, no pin over |
| Antennas | none | none | none |
| DRC, LVS | clean | clean (SRAMs as black boxes, density not checked) | clean (same limits) |
| Banned cells | none in the late kit | 12,010 in the base (`scripts/count_banned.tcl`) | 0 (`scripts/count_banned.tcl`, which rejects the base) |
| Throughput | at most 32 cycles per new block | 30.81 cycles per block (bench run `test=workload`) | the same RTL, 30.81 |
| Receive to acknowledgment | at most 5 cycles | worst 5 cycles in T30's workload run, 4 in the claim bench | the same RTL |
| Size | about 36,000 cells | 48,913 cells at `LANE_FIFO_DEPTH` 16 with area-first mapping | 50,917 in the late kit's synthesis |
| Starting utilization | 45%, 3:2 outline | 44.98%, core 3038.76 um by 2026.40 um, die 6,265,321 um2 (locked goal at most 6,348,000) | outline and pins frozen |
| Pin edges | lanes east, host streams west, acknowledgment and APB south | held by `scripts/check_floorplan.tcl` on the final database, with its self-test | frozen |
| Layers | signals met1 to met4, grid met4 and met5 | routing check clean | routing check clean, SRAMs in the base's places (`scripts/check_macros_frozen.tcl`) |
| IR drop | 3% per rail, each SRAM at 6 mW | 0.36% (6.47 mV) at 138.8 mW | 0.32% (5.83 mV) at 141.9 mW |

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL, the testbench with its reference model and a claim bench of the receive lanes and window (`make claim-check`), mutants and coverage in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, the make flow from synthesis to GDS with the flow's own `clk` tree and two ECO rounds, the late kit (`make late-kit`), the late kit ECO chain with its SRAM output buffers, the hand-off views of both kits, the integration notes (`doc/integration.rst`), the power by group report (`make power-groups`) and the clock arrivals at three corners (`make clock-arrivals`), the sign-off of both configurations of release 1.0 with their release runs, and the sign-off of release 1.1's base with its release run.

In T30 every group of the sign-off command passed for the base in both modes at every corner: lock, design, size, structure, equivalence, bench, antennas, placement, crossings, coverage, power, electrical, parasitics, slack, corners, grid, macros, IR drop, constrained, clocks, exceptions, sdc, the comparison with the RTL, routing, LVS, the gate-level bench, mutants, DRC and goals. The own checks ran on T30's final database and passed, each rejecting its bad inputs: the scan shift through all 16 chains (the longest 768 flops, at least 832 bits through each), the chain order, the domain check (11,630 flops, 15 chains on `clk`, one on `pclk`), the four-state check, the floorplan and pin check, the claim bench (worst acknowledgment latency 4 cycles over 833 blocks), the acknowledgment latency of the workload run (5 cycles at worst) and the power by group report's table check. `make handoff` wrote the base's views. In T30's late branch every group passed but `clocks` (see Open), `late-check` passed (no banned cell, the count rejecting the base's 12,010; the eight SRAMs in the base's places) and `make late-handoff` wrote the late views.

Open:
- The `clk` mean arrival is 3.36 ns at ss on the final database, against the release target of 3.0 ns (on the pending list). The tree has six levels of 0.3 to 0.7 ns at ss across a block of 3.06 by 2.05 mm, the best trial reached 3.042 ns at the tree stage alone (C28), and the routed upper levels are heavier than the estimate that groups them, which cost 0.24 ns after the tree stage; a grouping that allows for the routed wire, or stronger cells at the rib, is the next thing to try.
- Global routing ends with 113 overflows (1.0: 53), against the release target of 53 or fewer (on the pending list). They lie in the row of tiles at the south banks' top edge on SRAM data nets, as 1.0's did, and detailed routing then ends clean. Their rise has not been traced to a cause.
- The tree's balancing put 140 clock delay cells in (1.0: 78), although the clock network has 1,741 cells against 3,267.
- The late configuration fails sign-off on one item, the port registers' skew (0.552 ns against 0.5 ns at ss in mode func, on the pending list as `lag_late:clocks`). The base's port registers sit 0.488 ns from their mean, 12 ps inside the bar; under the late rules the spread grew with the mean (sign-off's mean arrival from 3.204 to 3.387 ns), likely because their heavier met1 to met3 slow the tree's long nets most (reasoned, not traced path by path), and the late chain has no step that balances port registers; a delay cell in front of the early ingress registers' clock pins, or a base with more margin, is the next thing to try. Its setup margin is +0.178 ns, and the slot select paths from the scheduler through the transmit window to the lanes, which missed in L7 to L9, are the class to watch under the late rules.
- The second ECO round, in the base and in the late chain, runs the flow's repair on the whole block again, on the extraction of the first round's routes. It changes little (T30: 55 buffers of design repair, 8 of setup repair and 18 hold cells, with 2,181 nets routed again), but the post-route repair is not the single scripted round with no whole-block repair that was planned.
- The cell count is 48,913 against the planned 36,000, with the lane FIFO depth at the low end of its range.
- The worst base hold path at sign-off (+0.066 ns at ff) runs from `scan_in[9]` into `u_rx_arb2/rdata_reg[18]/SCD`, and the worst setup path (+0.111 ns at ss) from `u_tx_sched/take_valid_reg` through the transmit window's buffered fan-out into `u_tx_window/resend_seq_reg[3]`.
- Two mutants survive the bench, and the sign-off's mutants group passes with them: 102, `out_slot` of transmit lane 2 loading at every serializer edge, and 105, `send_seq` of the scheduler without reset. `doc/verification.rst` (Mutants) gives for each why no port differs in any cycle.
- DRC and LVS passed with the SRAMs as black boxes, and DRC did not check density.
- The ECO round's long-net step now passes over a port among the slew or capacitance violators (b0b0c48). No run since has had a port among them, so that branch of the step has not run on a database.
- The protocol models (`make model`, outside CI) pass (`doc/protocol_models.rst`).

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module for the layout picture and the ECO's list of cell pairs that break npc.2, the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, and the sign-off command `signoff`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design, bench, mutants and coverage, the flow through global placement with its checks, the floorplan and four-state checks with their self-tests on bad inputs, and the sign-off command's early run on the placed database. `make eco` runs the flow through detailed routing, extraction and the two ECO rounds, `make finish` adds fill, `make gds` streams the GDS, `make final-extract` extracts the final database and reports its timing, `make routed-picture` draws the GDS, `make handoff` writes the hand-off views, and `make signoff` does all of that from a clean checkout, runs the whole sign-off and the own checks, and then builds, checks and signs off the late kit ECO and writes the hand-off views of both kits, which takes hours. `make late-kit` writes and checks the late kit, `make late-timing` times a routed database with its extraction rules, `make late-eco` runs the late kit ECO on the base's final database, `make late-signoff-run` signs it off, `make late-handoff` writes its views, `make claim-check` runs the claim bench, `make picture` draws the layout by unit, and `make model` runs the protocol models (Debian package rumur).

## Documents

The specification is `doc/plan.rst`, with the chapters `doc/plan_tx.rst`, `doc/plan_rx.rst`, `doc/plan_common.rst` and `doc/physical.rst`, the interface in `doc/interface.rst`, the testbench in `doc/verification.rst`, the protocol models in `doc/protocol_models.rst` and the review table in `doc/design_review.rst`.

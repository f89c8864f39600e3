# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, keeps them in a retransmit buffer, stripes them over the lanes in proportion to each lane's capacity in the current tone-map interval, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, four for transmit payloads and four for receive payloads.

![Routed layout](runs/routed.png)

The picture is metal 1 to 5 of the final GDS of run T20 (`make gds final-extract FLOW_THREADS=7 FLOW_TIMING_DRIVEN=1` from synthesis of commit 3d4e53e, with the ECO round of 87efa1b), drawn by `scripts/routed_picture.py` as `make routed-picture` does: met1 blue, met2 pink, met3 green, met4 orange, met5 violet. The SRAMs' own metal shows inside their outlines. The layout by unit after placement is `runs/place_units.png`, from an earlier run.

## Targets and results

Nothing is signed off. The base figures come from T22, the whole sign-off run (`signoff run` with every group, both modes, three corners, `--record`) on T20's final database. Setup and hold are met in both modes at every corner. T22 read SIGNOFF FAIL only because the pending list still held T16's slack row, though nothing failed under it; with the row removed, a run of the slack, antenna and electrical groups on the same database passed slack and left antenna and electrical open, so the base stands at SIGNOFF OPEN with 27 groups passing. T20 is `make gds final-extract FLOW_THREADS=7 FLOW_TIMING_DRIVEN=1` from synthesis in a clean clone of 87efa1b. The later commits make timing-driven placement the default, move CI's untimed setting to the `ci` target, run the two branches of `make signoff` side by side, add the pin diodes to the ECO's antenna step (see Open below) and change the records and documents; T23 repeated T20's stages from synthesis to detailed routing at the final flow, and they gave the same reports (clock tree +0.296 ns, global route -0.846 ns, detailed route with 258 antenna nets). Its figures are in `runs/signoff.csv`, the worst paths of each mode in `runs/t22_*.txt`, and the runs in `runs/runs.rst`. The late kit's column still comes from L5, the late configuration's sign-off run on L4 (the late kit ECO of T15), whose figures are in the same file under `lag_late`: the late chain on T20 finished its first round and was cut off in its second when the machine was shut down, and no late sign-off has run on T20. The SRAM timing rests on its typical-only Liberty, so every timing figure is an estimate in that respect.

| Target | Specification | Base (T22 on T20) | Late kit (L5 on L4) |
|---|---|---|---|
| Core clock, setup | 12.8 ns at ss_100C_1v60, 0.4 ns uncertainty | met in both modes at every corner, worst +0.123 ns at ss in mode func | WNS -9.735 ns at 118 endpoints, on `ack_out_ready` to `u_rx_window/ack_out_bitmap_reg[48]` through a net detoured to 0.79 pF |
| Hold | ff_n40C_1v95, 50 ps uncertainty | met in both modes, worst +0.068 ns | met in both modes, worst +0.032 ns |
| Clock-pin slew | 150 ps at tt | met | met |
| Slew and capacitance | the library's limits | 56 slew pins over at ss and no capacitance pin, the worst 1.689 ns at `u_tx_arb2/_168_/A` (limit 1.5 ns); 47 of them are antenna diode pins | 96 slew and 4 capacitance pins over at ss, the worst 791.7 fF at `u_rx_window/_16188_/Y` |
| Antennas | none | 1 net over the ratio (`net3226`, 610.67 against 400 on met1) | none |
| DRC, LVS | clean | clean (SRAMs as black boxes, density not checked) | clean (same limits) |
| Banned cells | none in the late kit | 12,019 in the base (776 `mux4`, 113 four-input AND-OR cells, 11,130 drive-1 scan flops) | 0 (`scripts/count_banned.tcl`, which rejects the base) |
| Throughput | at most 32 cycles per new block | 30.81 cycles per block (bench run `test=workload`) | the same RTL |
| Receive to acknowledgment | at most 5 cycles | worst 5 cycles over T22's bench runs, 4 in the claim bench | the same RTL |
| Size | about 36,000 cells | 48,913 cells at `LANE_FIFO_DEPTH` 16 with area-first mapping | 50,917 in the late kit's synthesis |
| Starting utilization | 45%, 3:2 outline | 44.98%, core 3038.76 um by 2026.40 um, die 6,265,321 um2 (locked goal at most 6,348,000) | outline and pins frozen |
| Pin edges | lanes east, host streams west, acknowledgment and APB south | held by `scripts/check_floorplan.tcl` on the final database, with its self-test | frozen |
| Layers | signals met1 to met4, grid met4 and met5 | routing check clean | routing check clean, SRAMs in the base's places |
| IR drop | 3% per rail, each SRAM at 6 mW | 0.36% (6.54 mV) at 145.6 mW | 0.34% (6.04 mV on VPWR) at 150.3 mW |

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL, the testbench with its reference model and a claim bench of the receive lanes and window (`make claim-check`), mutants and coverage in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, the make flow from synthesis to GDS, the late kit (`make late-kit`), the late kit ECO chain, which ran from start to end on T12 (L3) and on T15 (L4), and the hand-off views of both kits. The integration notes are `doc/integration.rst`.

In T22, the whole sign-off run on T20's final database, setup and hold were met in both modes at every corner, and these groups passed: lock, design, size, structure, equivalence, bench, crossings, placement, coverage, grid, parasitics, corners, power, macros, clocks, constrained, sdc, exceptions, the gate-level bench, IR drop, the comparison with the RTL, routing, LVS, mutants, DRC and goals; slack passed as well once its stale pending row was removed (a run of the slack, antenna and electrical groups on the same database). The own checks ran on T20's final database and passed, each rejecting its bad inputs: the scan shift through all 16 chains (the longest 768 flops, at least 832 bits through each), the domain check (11,630 flops, 15 chains on `clk`, one on `pclk`), the four-state check, the floorplan and pin check, the claim bench and the acknowledgment latency (5 cycles at worst).

Open:
- Nothing is signed off. The base stands at SIGNOFF OPEN with two classes on `signoff/pending`: 56 slew pins over 1.5 ns at ss (47 of them antenna diode pins, 41 within 5 ps of the limit) and one antenna net (`net3226`, met1 ratio 610.67 against 400), each with its cause. Both classes have missed three attempts (T10, T12, T15, and for slew T23's margin of 50%, which stopped on congested guides in the detailed router).
- The ECO of the final commit differs from T20's in its antenna step: every pin still over the rule after the three antenna passes gets a diode of its own, in up to three rounds. A single round of it ran on T20's routes in a scratch build (T23b): it mended `net3226`, and the reroute then pushed `net3218` to a met1 side ratio of 1030, which is why the step now repeats. In T23 (acca519, in its ECO stage at landing) the repeated step mended `net3226`, then `net3218`, and then found `u_rx_window/_07924_` over the rule (608.66 on met1): each round moves the fault to a neighbour in the receive window's cluster, so the cause lies in that cluster's routing, not in the diodes. T23 had no final database when this commit was made, so no sign-off figure comes from it, and `make signoff` with the two branches that run the base's sign-off and the late kit's ECO side by side has not run from end to end.
- The late kit is not signed off. Its figures are still L5's on L4 (T15's base): SIGNOFF FAIL, with setup -9.735 ns on one detoured acknowledgment output net and 96 slew and 4 capacitance pins over, on `signoff/pending` under `lag_late`. Every banned cell is replaced there, and the frozen pins and outline, the SRAM places, equivalence, DRC, LVS, antennas and hold passed. The late chain on T20 was cut off in its second round.
- Release 1.0 is not made, since neither configuration is signed off. `signoff run --release` last ran on T15 (T17, base: SIGNOFF FAIL) and L4 (L6, late: SIGNOFF FAIL), and was not run on T20.
- Global routing ends with 53 overflows (T20), at the south banks' pin edge.
- The clock tree is 4.7 to 4.8 ns deep at ss (T20), with `clkbuf_16` levels ahead of the register tree that balance it against the SRAM branches. The plan for 3 ns or less is written in `doc/physical.rst` and not built.
- The cell count is 48,913 against the planned 36,000, with the lane FIFO depth at the low end of its range.
- The protocol models (`make model`, outside CI) pass (`doc/protocol_models.rst`).

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module for the layout picture and the ECO's list of cell pairs that break npc.2, the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, and the sign-off command `signoff`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design, bench, mutants and coverage, the flow through global placement with its checks, the floorplan and four-state checks with their self-tests on bad inputs, and the sign-off command's early run on the placed database. `make eco` runs the flow through detailed routing, extraction and the ECO round, `make finish` adds fill, `make gds` streams the GDS, `make final-extract` extracts the final database and reports its timing, `make routed-picture` draws the GDS, `make handoff` writes the hand-off views, and `make signoff` does all of that from a clean checkout, runs the whole sign-off and the own checks, and then builds, checks and signs off the late kit ECO and writes the hand-off views of both kits, which takes hours. `make late-kit` writes and checks the late kit, `make late-timing` times a routed database with its extraction rules, `make late-eco` runs the late kit ECO on the base's final database, `make late-signoff-run` signs it off, `make late-handoff` writes its views, `make claim-check` runs the claim bench, `make picture` draws the layout by unit, and `make model` runs the protocol models (Debian package rumur).

## Documents

The specification is `doc/plan.rst`, with the chapters `doc/plan_tx.rst`, `doc/plan_rx.rst`, `doc/plan_common.rst` and `doc/physical.rst`, the interface in `doc/interface.rst`, the testbench in `doc/verification.rst`, the protocol models in `doc/protocol_models.rst` and the review table in `doc/design_review.rst`.

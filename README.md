# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, keeps them in a retransmit buffer, stripes them over the lanes in proportion to each lane's capacity in the current tone-map interval, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, four for transmit payloads and four for receive payloads.

![Routed layout](runs/routed.png)

The picture is metal 1 to 5 of the final GDS of run T15 (the ECO round of commit 4461781 on the routes of T13, `make gds FLOW_THREADS=6` from a clean checkout of 635175c), drawn by `scripts/routed_picture.py` as `make routed-picture` does: met1 blue, met2 pink, met3 green, met4 orange, met5 violet. The SRAMs' own metal shows inside their outlines. The layout by unit after placement is `runs/place_units.png`, from an earlier run.

## Targets and results

Nothing is signed off. The base figures come from T16, the whole sign-off run (`signoff run` with every group, both modes, three corners, `--record`) on T15's final database, whose verdict was SIGNOFF OPEN: 26 groups passed, and antenna, slack and electrical are open on the pending list. `make signoff` was not run as one command for these figures: its parts ran as separate makes side by side in the clean clone of ce8d7fe (the ECO round on T13's routes, the sign-off, the own checks, the hand-off views and the late chain). T15 is what `make gds FLOW_THREADS=6` built from the RTL and flow of 4461781. After it, the commits change the late kit's part, the records and the documents, and 23eefaa gives the hold delay-cell loop its target slack as an argument in place of a raised hold uncertainty, which selects the same endpoints but has not run in a whole flow. Its figures are in `runs/signoff.csv`, the worst paths of each mode in `runs/t16_*.txt`, and the runs in `runs/runs.rst`. The late kit's column comes from L5, the late configuration's sign-off run on L4, the late kit ECO of T15, whose figures are in the same file under `lag_late`. The SRAM timing rests on its typical-only Liberty, so every timing figure is an estimate in that respect.

| Target | Specification | Base (T16) | Late kit (L5 on L4) |
|---|---|---|---|
| Core clock, setup | 12.8 ns at ss_100C_1v60, 0.4 ns uncertainty | WNS -0.501 ns in mode func, 35 of 24,186 endpoints (`u_rx_window/header_select_reg[182]` to `slot_busy_reg[29]`) | WNS -9.735 ns at 118 endpoints, on `ack_out_ready` to `u_rx_window/ack_out_bitmap_reg[48]` through a net detoured to 0.79 pF |
| Hold | ff_n40C_1v95, 50 ps uncertainty | met in both modes, worst +0.066 ns | met in both modes, worst +0.032 ns |
| Clock-pin slew | 150 ps at tt | met | met |
| Slew and capacitance | the library's limits | 71 slew and 3 capacitance pins over at ss, the worst 658.1 fF at `u_rx_window/ack_out_bitmap_reg[40]/Q` | 96 slew and 4 capacitance pins over at ss, the worst 791.7 fF at `u_rx_window/_16188_/Y` |
| Antennas | none | 1 net over the ratio (435.97 against 400) | none |
| DRC, LVS | clean | clean (SRAMs as black boxes, density not checked) | clean (same limits) |
| Banned cells | none in the late kit | 12,002 in the base (776 `mux4`, 113 four-input AND-OR cells, 11,113 drive-1 scan flops) | 0 (`scripts/count_banned.tcl`, which rejects the base) |
| Throughput | at most 32 cycles per new block | 30.81 cycles per block (bench run `test=workload`) | the same RTL |
| Receive to acknowledgment | at most 5 cycles | worst 5 cycles in every bench run, 4 in the claim bench | the same RTL |
| Size | about 36,000 cells | 48,913 cells at `LANE_FIFO_DEPTH` 16 with area-first mapping | 50,917 in the late kit's synthesis |
| Starting utilization | 45%, 3:2 outline | 44.98%, core 3038.76 um by 2026.40 um, die 6,265,321 um2 (locked goal at most 6,348,000) | outline and pins frozen |
| Pin edges | lanes east, host streams west, acknowledgment and APB south | held by `scripts/check_floorplan.tcl` on the final database, with its self-test | frozen |
| Layers | signals met1 to met4, grid met4 and met5 | routing check clean | routing check clean, SRAMs in the base's places |
| IR drop | 3% per rail, each SRAM at 6 mW | 0.37% (6.67 mV on VPWR) at 147.0 mW | 0.34% (6.04 mV on VPWR) at 150.3 mW |

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL, the testbench with its reference model and a claim bench of the receive lanes and window (`make claim-check`), mutants and coverage in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, the make flow from synthesis to GDS, the late kit (`make late-kit`), the late kit ECO chain, which ran from start to end on T12 (L3) and on T15 (L4), and the hand-off views of both kits. The integration notes are `doc/integration.rst`.

In T16 these groups passed: lock, design, size, structure, equivalence, bench, crossings, placement, coverage, grid, parasitics, corners, power, macros, clocks, constrained, sdc, exceptions, the gate-level bench, IR drop, the comparison with the RTL, routing, LVS, mutants, DRC and goals. The own checks ran on T15's final database after it and passed, each rejecting its bad inputs: the scan shift through all 16 chains (the longest 768 flops, at least 832 bits through each, every flop as in the chain report), the domain check (15 chains on `clk`, one on `pclk`), the four-state check, the floorplan and pin check, the claim bench and the acknowledgment latency (5 cycles at worst). `make handoff` wrote the base views.

Open:
- Nothing is signed off. T16's misses stand in `signoff/pending` with their figures and causes. Setup misses by 0.501 ns on the receive claim path. Each closure run has put a different path of the receive or transmit window on top (T11: -0.214 ns, T12: -0.365 ns, T16: -0.501 ns), and the ECO round's estimate before its reroute was 0.4 to 0.6 ns better than sign-off in T12 to T16, since design repair with margins now reroutes about 7,800 nets. The worst capacitance is a port register at the south pin edge whose net also carries the scan chain 720 um into the band. One antenna net is left after three passes. Setup, slew and capacitance, and antennas have each missed three different attempts (the registered claim select with area-first mapping and antenna repair on the global routes in T10, the ECO's repair margins in T12, the second copy of the acknowledgment base with the test inputs released for repair in T15), so they stay pending with these figures and causes.
- The late kit is not signed off either. L4 ran the late kit ECO on T15's final database (`make late-kit late-eco late-gds late-check`), and L5 is the late configuration's sign-off run on it, with `--record`: SIGNOFF FAIL, 28 groups passed, slack and electrical failed (their rows are now pending). Every banned cell is replaced, and the frozen pins and outline, the SRAM places, equivalence with the late kit's own synthesis, DRC, LVS, antennas and hold pass. The first round's reroute detoured one acknowledgment output net in the 20 um strip below a receive bank to 0.79 pF, and the second round only resized its driver. The strips also hold the base's worst load: keeping logic out of them is the next floorplan change, and it needs a whole run.
- `signoff run --release` ran on both configurations. The base (T17) gave SIGNOFF FAIL with 27 groups passed, failing antenna, slack and electrical, which a release does not admit as open. The late configuration (L6) gave SIGNOFF FAIL with 29 groups passed, failing slack and electrical. In both runs the record group passed, within 2% of the recorded figures. Release 1.0 is not made, since neither configuration is signed off.
- Global routing still ends with overflow (60 in T12, 84 in T13), almost all one wire each into the south banks' data pins.
- The clock tree is 4.7 to 5.4 ns deep at ss (T13, T12), with three to six `clkbuf_16` ahead of the register tree that balance it against the SRAM branches. The plan for 3 ns or less is written in `doc/physical.rst` and not built.
- The cell count is 48,913 against the planned 36,000, with the lane FIFO depth at the low end of its range.
- The protocol models (`make model`, outside CI) pass (`doc/protocol_models.rst`).

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module for the layout picture and the ECO's list of cell pairs that break npc.2, the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, and the sign-off command `signoff`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design, bench, mutants and coverage, the flow through global placement with its checks, the floorplan and four-state checks with their self-tests on bad inputs, and the sign-off command's early run on the placed database. `make eco` runs the flow through detailed routing, extraction and the ECO round, `make finish` adds fill, `make gds` streams the GDS, `make final-extract` extracts the final database and reports its timing, `make routed-picture` draws the GDS, `make handoff` writes the hand-off views, and `make signoff` does all of that from a clean checkout, runs the whole sign-off and the own checks, and then builds, checks and signs off the late kit ECO and writes the hand-off views of both kits, which takes hours. `make late-kit` writes and checks the late kit, `make late-timing` times a routed database with its extraction rules, `make late-eco` runs the late kit ECO on the base's final database, `make late-signoff-run` signs it off, `make late-handoff` writes its views, `make claim-check` runs the claim bench, `make picture` draws the layout by unit, and `make model` runs the protocol models (Debian package rumur).

## Documents

The specification is `doc/plan.rst`, with the chapters `doc/plan_tx.rst`, `doc/plan_rx.rst`, `doc/plan_common.rst` and `doc/physical.rst`, the interface in `doc/interface.rst`, the testbench in `doc/verification.rst`, the protocol models in `doc/protocol_models.rst` and the review table in `doc/design_review.rst`.

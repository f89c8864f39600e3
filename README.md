# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, keeps them in a retransmit buffer, stripes them over the lanes in proportion to each lane's capacity in the current tone-map interval, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, four for transmit payloads and four for receive payloads.

![Routed layout](runs/routed.png)

The picture is metal 1 to 5 of the final GDS of run E8 (make flow of commit 9b385bd), drawn by `make routed-picture`: met1 blue, met2 pink, met3 green, met4 orange, met5 violet. The SRAMs' own metal shows inside their outlines. The layout by unit after placement is `runs/place_units.png`.

## Targets and results

The figures come from the runs named, recorded in `runs/runs.rst`, and the RTL of every run is that of commit 469ff8d. Nothing is signed off. T7 is `make signoff` from a clean checkout of commit d4fcf6a: it rebuilt every stage to GDS, ran the whole sign-off in both modes at every corner and then the own checks, in 2 hours 57 minutes. Its verdict was SIGNOFF OPEN, with antenna, slack and electrical on the pending list, and its figures are in `runs/signoff.csv`. They equal those of T5, the earlier run of `make signoff` on E8's database at 9b385bd, since the flow repeats exactly at eight threads. The SRAM timing rests on its typical-only Liberty, so every timing figure is an estimate in that respect.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 12.8 ns at ss_100C_1v60, 0.4 ns uncertainty | WNS -0.086 ns in mode func, 1 of 23,579 endpoints (`u_rx_lane1/header_seq_reg[0]` to `u_rx_window/slot_busy_reg[62]`); mode shift met | T7 |
| Hold | ff_n40C_1v95, 50 ps uncertainty | met at every corner in both modes | T7 |
| Port registers' clock | within 500 ps of the mean arrival | met | T7 |
| Clock-pin slew | 150 ps at tt | met | T7 |
| Slew and capacitance | the library's limits | 115 slew and 11 capacitance pins over at ss, the worst 4.58 ns behind `wire7348` (250.8 fF against 81.49 fF) | T7 |
| Throughput | at most 32 cycles per new block | 30.81 cycles per block (bench run `test=workload`) | T7 bench group |
| Receive to acknowledgment | at most 5 cycles | worst 5 cycles, in every bench run | T7 bench logs, `make ack-latency` |
| Size | about 36,000 cells | 67,884 cells at `LANE_FIFO_DEPTH` 16 | P7 synthesis |
| Starting utilization | 45%, 3:2 outline | 44.98%, core 3058.54 um by 2040.00 um | P7 floorplan |
| Pin edges | lanes east, host streams west, acknowledgment and APB south | held by `scripts/check_floorplan.tcl` on the final database | T7 |
| Layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4 with no violation (sign-off routing check), grid on met4 and met5 | T7 |
| IR drop | 3% per rail, each SRAM at 6 mW | worst rail 0.37% (6.59 mV) at 144.4 mW | T7 |
| Antennas | none | 1,211 nets over the ratio; the ECO's repair round is left out | T7 |
| DRC, LVS | clean | both clean (DRC with the SRAMs as black boxes, density not checked) | T7 |

RTL freeze: the RTL is frozen at commit 469ff8d, the last commit that changed `rtl/`, with the figures above from T7. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL, the testbench with its reference model (twelve runs, all passing, four model findings among the tests), mutants (30 of 30 and 16 of 20 caught) and coverage (98.4% of lines, 98.3% of branches) in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, and the make flow from synthesis to GDS: scan, clock tree (with its balance step), global route, detailed route, extraction, the ECO in two rounds (taps in short rows, buffers for slow register clock pins, repair on extracted parasitics, reroute), fill and stream-out. `make signoff` at 9b385bd ran every sign-off group on that GDS (T5) and then the own checks on the final database and netlist: floorplan and pin edges, and the acknowledgment latency over T5's bench logs (worst 5 cycles), passed and their self-tests failed their bad inputs as they must; the four-state check after reset passed; the count of the cells that the late kit bans ran. Two own checks missed (below). `make handoff` wrote, from E8's database, the abstract LEF, a Liberty model for each corner (each in a session of its own), the netlist without fill, taps and endcaps, SPEF for each RC corner, the SDC and the GDS.

T5 passed: lock, design, size, structure, equivalence, bench, coverage, crossings, placement, grid, parasitics, corners, power, macros, the gate-level bench, the comparison with the RTL, IR drop, exceptions, sdc, routing, mutants, LVS, DRC and goals.

Open:
- Nothing is signed off. T5's misses stand in `signoff/pending` with their figures: setup (-0.086 ns), slew and capacitance (115 and 11 pins), antennas (1,211 nets). T5's verdict was SIGNOFF FAIL, because it also failed the constrained check (mode shift, below) and found nothing under the pending rows clocks and record, which are removed: the clock-pin slew, 38 pins over in T4, passed after the ECO's stronger clock-pin buffers.
- Own checks on the final netlist: T7 ran the scan shift and the four-state self-test of d4fcf6a, which missed as in T5. The scan shift failed six chains through a race of its zero-delay simulation (a flop clocked two buffer levels later than its predecessor took the new value), and the four-state bad case changed nothing in the flat netlist. From the commit of this record the scan simulation delays flops and latches by 1 ns with an ideal clock, and the four-state check has a bad case for flat netlists; rerun on T7's final database, both checks passed and both self-tests failed their bad inputs. A whole `make signoff` has not run them yet.
- Setup: each ECO round's reroute undoes part of its repair: the first round reached +0.017 ns and its routes read -0.171 ns, the second reached +0.049 ns and its routes read -0.083 ns (E8). A scratch run with a 0.15 ns setup margin and 20% slew and capacitance margins in repair (E9) reached +0.159 ns before its second reroute and -5.210 ns after it, through a `clkbuf_1` that repair had put on a wire whose route came to 0.33 pF; the worst slew of T5 sits behind the same kind of cell. The flow has no margins; the next step is to keep repair from sizing wire buffers on estimates that the routes exceed.
- Antennas: a repair round on the routed wires stopped in its reroute on a reset pin for which the router found no access point (DRT-1231), and routing again after destroying that net's wires left 11,158 violations that the router no longer touched (E6). The round is left out. Repair at global route with congestion allowed left 230 antenna nets after detailed route, against 1,237, but cost 0.7 ns of setup that the ECO did not win back (G13, R5, E7).
- Mode shift: T5 found its crossings unbounded (constrained check), since c928a28 had declared them false to answer T4's hold misses on D inputs that the scan enable deselects. From 2609d75 the crossings are bounded as in mode func and only their hold checks are false; the early run and a rerun of the constrained, slack, exceptions and sdc groups on T5's database (T6) judged that SDC: constrained, exceptions and sdc passed, and slack was as in T5.
- Global routing ends with 65 overflows (G11), along the south banks' pin edge and at the mouth of the centre channel on the south edge.
- The late kit bans 11,083 cells of the final database (124 `o2111ai`, 3 `a2111oi`, no `mux4`, `a2111o` or `o2111a`, 10,956 drive-1 scan flops), counted by `scripts/count_banned.tcl` in `make signoff` at 9b385bd.
- The cell count is 67,884 against the planned 36,000, with the lane FIFO depth at the low end of its range (`runs/synthesis_size.rst`).
- Mutants that survive the bench: a transmit lane's held request (98) and output slot enable (103), the register read capture instant (102) and the reset of the scheduler's send pointer (107). None changes a behaviour that the interface chapter states.
- The protocol models (`make model`, outside CI) pass: the message model explored 3,078,655 states in 127 s and the pipeline model 360,648 in 181 s (`doc/protocol_models.rst`). Their four findings are bench tests, which pass on the RTL.

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module for the layout picture, the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, and the sign-off command `signoff`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design, bench, mutants and coverage, the flow through global placement with its checks, the floorplan and four-state checks with their self-tests on bad inputs, and the sign-off command's early run on the placed database. `make eco` runs the flow through detailed routing, extraction and the ECO's two rounds, `make finish` adds fill, `make gds` streams the GDS, `make final-extract` extracts the final database and reports its timing, `make routed-picture` draws the GDS, `make handoff` writes the hand-off views, and `make signoff` does all of that from a clean checkout and then runs the whole sign-off and the own checks, which takes hours. `make picture` draws the layout by unit, and `make model` runs the protocol models (Debian package rumur).

## Documents

The specification is `doc/plan.rst`, with the chapters `doc/plan_tx.rst`, `doc/plan_rx.rst`, `doc/plan_common.rst` and `doc/physical.rst`, the interface in `doc/interface.rst`, the testbench in `doc/verification.rst`, the protocol models in `doc/protocol_models.rst` and the review table in `doc/design_review.rst`.

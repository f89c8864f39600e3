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
| Antennas | none | 1,211 nets over the ratio in the flow of d4fcf6a, which did not repair them; 6 after the ECO's repair (T8) | T7, T8 |
| DRC, LVS | clean | both clean (DRC with the SRAMs as black boxes, density not checked) | T7 |

RTL freeze: the RTL is frozen at commit 469ff8d, the last commit that changed `rtl/`, with the figures above from T7. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Status

Closed: the specification (`doc/plan.rst` with its unit chapters, `doc/interface.rst`), the full RTL, the testbench with its reference model (twelve runs, all passing, four model findings among the tests), mutants (30 of 30 and 16 of 20 caught) and coverage (98.4% of lines, 98.3% of branches) in CI, the constraints of both modes, the flow through global placement in CI with `signoff run --early` passing, and the make flow from synthesis to GDS: scan, clock tree (with its balance step), global route, detailed route, extraction, the ECO in two rounds, fill and stream-out. `make signoff` from a clean checkout of d4fcf6a (T7) rebuilt all of it, ran every sign-off group in both modes at every corner and then the own checks. T7 passed lock, design, size, structure, equivalence, bench, coverage, mutants, the gate-level bench, the comparison with the RTL, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, clocks, sdc, constrained, exceptions and goals. Its own checks of floorplan and pin edges and of the acknowledgment latency passed with their self-tests, and the count of the cells that the late kit bans ran. `make handoff` wrote, from E8's database (equal to T7's), the abstract LEF, a Liberty model for each corner (each in a session of its own), the netlist without fill, taps and endcaps, SPEF for each RC corner, the SDC and the GDS.

The ECO stage after T7 (E10, judged by T8): repair estimates the wires of the nets it changes instead of counting them as bare pins, keeps `buf_1` and `clkbuf_1` out, buffers the nets whose routes detoured past their limits, and repairs antennas after its reroute in the router's own session. The cause of DRT-1231, which had stopped every antenna round since E6, was a router session that read back stored wires with extended end points; those nets are rerouted first. T8 against T7:

| Figure | T7 (flow of d4fcf6a) | T8 (E10) |
|---|---|---|
| Setup WNS at ss | -0.086 ns, 1 endpoint | -0.175 ns, 10 endpoints |
| Hold WNS at ff | +0.005 ns | +0.0003 ns |
| Slew and capacitance pins over at ss | 115 and 11 | 9 and 2, the worst 26 ps over |
| Antenna nets | 1,211 | 6 |
| Open nets | 0 | 2 (diodes, below) |
| DRC | clean | clean with 4,468 diodes |

Open:
- Nothing is signed off. T8's misses stand in `signoff/pending` with their figures: setup, slew and capacitance, antennas, and two open nets that fail routing, LVS and parasitics.
- The two open nets are diodes that the first round legalized again, out of a tie cell's padding, and routed in the same session without removing their nets' wires. The stage now removes those wires inside an incremental global route, as its main reroute does. That version has not run in a round, but the same reroute on E10's final database in a scratch session left no open in the routing check (T9).
- Setup: each round's reroute undoes part of its repair, and the diodes add to it. E10's second round reached +0.034 ns and its routes read -0.175 ns; E8's read -0.083 ns after +0.049 ns. A third round reached +0.033 ns before its reroute in a scratch run that was discarded.
- Own checks: the scan shift and the four-state self-test missed in T7 as in T5. The scan shift's six failed chains were a race of its zero-delay simulation, and the four-state bad case named a port that only the hierarchical netlist has. Both checks are mended; rerun on T7's final database, both passed and both self-tests failed their bad inputs. A whole `make signoff` has not run them yet.
- Global routing ends with 65 overflows (G11), along the south banks' pin edge and at the mouth of the centre channel on the south edge. Met1 holds a third of the routed wire, and 852 nets of E8 carry more than 300 um of it.
- The late kit bans 11,083 cells of T7's final database (124 `o2111ai`, 3 `a2111oi`, no `mux4`, `a2111o` or `o2111a`, 10,956 drive-1 scan flops), counted by `scripts/count_banned.tcl`.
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

Runs
====

Every run below is of the full-size design on sky130hd, at the flow settings of its commit. Timing is at ss_100C_1v60 with 5% OCV and the locked uncertainty, and hold is at ff_n40C_1v95. Up to detailed placement the clocks are ideal and the parasitics estimated from placement. From the clock tree on the clocks are propagated, with parasitics estimated from placement (C runs), from the global routes (G runs) or extracted with the platform's rules (R runs). All of these are estimates ahead of the sign-off's own extraction. The SRAMs have only a typical Liberty, which the flow derates by 10%.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P0
     - RTL of 4beb8e4, flow of a5d3671
     - global placement
     - 66,697
     - -4.91
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - `Placement of the full-size design`_
   * - P1
     - RTL of 61fc8d3, flow of a5d3671
     - detailed placement
     - 66,670
     - -2.15
     - -190.5
     - +0.092
     - not run
     - not run
     - 3,042,000
     - `Placement of the full-size design`_
   * - P2
     - a5d3671
     - detailed placement
     - 66,898
     - -1.887
     - -35.73
     - +0.072
     - not run
     - not run
     - 3,041,943
     - `Placement of the full-size design`_
   * - P3
     - 469ff8d
     - detailed placement
     - 67,884
     - -0.258
     - -0.431
     - +0.077
     - not run
     - not run
     - 3,046,060
     - `Placement of the full-size design`_
   * - C1
     - RTL of 1388ca2, stages as committed in 935cc15
     - clock tree
     - 67,884
     - -0.109
     - -0.109
     - -0.178
     - not run
     - not run
     - 3,112,458
     - `Scan chains and clock trees`_
   * - C2
     - RTL of 1388ca2, stages as committed in 935cc15
     - clock tree
     - 67,884
     - -0.046
     - -0.046
     - -0.196
     - not run
     - not run
     - 3,112,318
     - `Scan chains and clock trees`_
   * - C3
     - RTL of 1388ca2, stages as committed in 935cc15
     - clock tree
     - 67,884
     - -0.329
     - -3.412
     - +0.048
     - not run
     - not run
     - 3,112,302
     - `Scan chains and clock trees`_
   * - C4
     - RTL of 1388ca2, stages as committed in 935cc15
     - clock tree
     - 67,884
     - +0.119
     - 0
     - +0.048
     - not run
     - not run
     - 3,112,427
     - `Scan chains and clock trees`_
   * - G1
     - RTL of 1388ca2, stages as committed in 935cc15
     - global route, stopped
     - 67,884
     - not run
     - not run
     - not run
     - not converging after 62 iterations
     - not run
     - 3,112,427
     - `Global routing`_
   * - G2
     - RTL of 1388ca2, stages as committed in 935cc15
     - global route
     - 67,884
     - not run
     - not run
     - not run
     - 38
     - not run
     - 3,112,427
     - `Global routing`_
   * - G3
     - RTL of 1388ca2, stages as committed in 935cc15
     - global route, stopped
     - 67,884
     - not run
     - not run
     - not run
     - not converging after 24 iterations
     - not run
     - 3,112,427
     - `Global routing`_
   * - G4
     - RTL of 1388ca2, stages as committed in 935cc15
     - global route
     - 67,884
     - not run
     - not run
     - not run
     - 187
     - not run
     - 3,112,427
     - `Global routing`_
   * - G5
     - RTL of 1388ca2, stages as committed in 935cc15
     - global route, antenna repair failed
     - 67,884
     - not run
     - not run
     - not run
     - 38
     - not run
     - 3,112,427
     - `Global routing`_
   * - P4
     - RTL of 1388ca2, stages as committed in 935cc15, placement density 0.35
     - global route
     - 67,884
     - -0.703
     - -6.392
     - +0.009
     - 0
     - not run
     - 3,134,629
     - `Global routing`_
   * - P5
     - aa86419
     - detailed placement
     - 67,884
     - -0.485
     - -1.810
     - +0.065
     - not run
     - not run
     - 3,051,583
     - `Routing at density 0.35`_
   * - C5
     - 7a48cc9
     - clock tree
     - 67,884
     - +0.001
     - 0
     - +0.036
     - not run
     - not run
     - 3,114,297
     - `Routing at density 0.35`_
   * - G6
     - 7a48cc9
     - global route
     - 67,884
     - -0.132
     - -0.132
     - +0.028
     - 0
     - not run
     - 3,137,352
     - `Routing at density 0.35`_
   * - R1
     - 7a48cc9, detailed route stage of f8024ee
     - detailed route, stopped
     - 67,884
     - not run
     - not run
     - not run
     - 0
     - 64,251 after the second pass, stopped
     - 3,137,352
     - `Routing at density 0.35`_
   * - C6
     - d7d71ef, in its own build folder
     - clock tree
     - 67,884
     - +0.007
     - 0
     - +0.033
     - not run
     - not run
     - 3,115,157
     - `Routing at density 0.35`_
   * - G7
     - 1b5a0c7 (settings), in its own build folder
     - global route, stopped on overflow
     - 67,884
     - not run
     - not run
     - not run
     - 50
     - not run
     - 3,115,157
     - `Global routing at the new adjustments`_
   * - G8
     - c12f8dc, in its own build folder
     - global route, stopped in repair
     - 67,884
     - not run
     - not run
     - not run
     - 50
     - not run
     - 3,115,157
     - `Global routing at the new adjustments`_
   * - G9
     - 755436b, in its own build folder
     - global route, stopped on GRT-0232
     - 67,884
     - +0.036 (repair's own figure)
     - not recorded
     - not recorded
     - 199
     - not run
     - not recorded
     - `Global routing at the new adjustments`_
   * - G10
     - 1577f20, in its own build folder
     - global route, no repair
     - 67,884
     - -1.120
     - -28.690
     - -0.050
     - 199
     - not run
     - 3,115,157
     - `Global routing at the new adjustments`_
   * - R2
     - 1577f20, in its own build folder
     - detailed route, antenna repair unfinished
     - 67,884
     - not run
     - not run
     - not run
     - 199 at global route
     - 0 after the twelfth pass, before antenna repair
     - 3,115,157
     - `Global routing at the new adjustments`_
   * - R3
     - b0a65fc, in the build folder of G10
     - detailed route, database written
     - 67,884
     - not run
     - not run
     - not run
     - 199 at global route
     - 0 after the twelfth pass; 1,229 antenna nets
     - 3,115,157
     - `The routed database and the ECO stage`_
   * - E1
     - b0a65fc
     - ECO, stopped in the reroute (DRT-1010)
     - 67,884
     - -2.913 before repair, +0.009 after
     - -186.70 before repair
     - -0.119 before repair, -0.019 after
     - not recorded
     - not reached
     - not recorded
     - `The routed database and the ECO stage`_
   * - P7
     - 8990f9c, in its own build folder
     - detailed placement, routability-driven
     - 67,884
     - -0.560
     - -1.816
     - +0.069
     - not run
     - not run
     - 3,062,275
     - `Placement with routability-driven inflation`_
   * - C7
     - 8990f9c
     - clock tree
     - 67,884
     - +0.027
     - 0.000
     - +0.017
     - not run
     - not run
     - 3,128,783
     - `Placement with routability-driven inflation`_
   * - G11
     - 9829297
     - global route, no repair
     - 67,884
     - -0.954
     - -13.549
     - +0.005
     - 65
     - not run
     - 3,128,783
     - `Placement with routability-driven inflation`_
   * - G12
     - 9829297, scratch session
     - antenna repair at global route, stopped
     - 67,884
     - not run
     - not run
     - not run
     - 65 before repair
     - not run
     - not recorded
     - `Placement with routability-driven inflation`_
   * - R4
     - 9829297
     - detailed route
     - 67,884
     - not run
     - not run
     - not run
     - 65 at global route
     - 0 after the thirteenth pass; 1,237 antenna nets
     - 3,128,783
     - `Placement with routability-driven inflation`_
   * - E2
     - 6a8d3b0
     - ECO, stopped in the reroute (1,173,144 violations)
     - 67,884
     - -1.787 before repair, +0.006 after
     - -73.73 before repair
     - -0.177 before repair, -0.009 after
     - not recorded
     - not reached
     - not recorded
     - `ECO on the routability-driven placement`_
   * - E3
     - dd5fac3
     - ECO, stopped in the router's twelfth pass
     - 67,884
     - as E2
     - as E2
     - as E2
     - not recorded
     - 36 from the eighth pass
     - not recorded
     - `ECO on the routability-driven placement`_
   * - E4
     - 0874579
     - ECO, stopped at the placement check (121 overlaps)
     - 67,884
     - as E2
     - as E2
     - as E2
     - not recorded
     - 36 after the first route, 94 after the antenna route
     - not recorded
     - `ECO on the routability-driven placement`_
   * - E5
     - 9e29052
     - ECO, stopped in the antenna round (GRT-0183)
     - 67,884
     - as E2
     - as E2
     - as E2
     - not recorded
     - 0 after the first route's sixth pass
     - not recorded
     - `ECO on the routability-driven placement`_
   * - T3
     - R4 with taps and fill, scratch ECO
     - whole sign-off run
     - 67,884
     - -1.788 (sign-off)
     - -74.43 (sign-off)
     - met at every corner (sign-off)
     - 65 at global route
     - 0 (routing check and DRC deck)
     - 3,128,783 before taps and fill
     - `Whole sign-off on the routed database`_

Area is the cell area after repair, SRAMs included. The synthesis trials that set the lane FIFO depth are in their own record.

Placement of the full-size design
---------------------------------

P0 stopped at global placement with -4.91 ns on ``u_rx_lane1/lane_wdata_reg[25]``. The path ran from the lane's end-of-block registers through five gates that mask a killed write request, across the band to ``u_rx_arb0``, through the arbiter's round robin and back to the lane, where the grant opened the queue pop and then the 32-bit request word through seven more gates. The wires were not yet buffered, so about 6 ns of it was wire delay. Two changes followed in ``lag_rx_lane``: the failed-check flag that masks the request became a register of its own, and the request word is now loaded on every opening of the request register, so the grant reaches those 43 registers only as their enable.

P1 (detailed placement with repair_design, no timing-driven global placement) missed by 2.15 ns, all of it on paths from ``lane_tx_ready[n]`` through about seven gates in ``lag_tx_lane`` to its serializer registers. The port budget leaves 4.1 ns inside the block, and the plan allows no logic behind a lane input. The serializer of ``lag_tx_lane`` is now clocked through a ``lag_clock_gate`` whose enable is ``lane_tx_ready``, so the pin reaches only the gate and one register.

P2 missed by 1.89 ns on ``u_rx_lane2/block_entries_reg[4]``, on the same request and grant loop: the grant of ``u_rx_arb2`` opened lane 2's pop, and the pop was added into the queue's fill and block counts by two carry chains. The counts are now formed without the pop and selected by it at the end.

P3 leaves three endpoints below zero, the worst at -0.258 ns, within the 0.64 ns (5% of the period) that the trial netlist allows at placement. The path is still the grant loop::

    0.58 ^ u_rx_window/claim_revoke_reg[1]/Q
    3.26 v u_rx_lane1/_2432_/Y (nor2_8)          lane 1's masked request
    6.41 ^ u_rx_arb1/_0974_/Y (nor2_1)           arbiter 1's grant to lane 2
   11.95 v u_rx_lane2/block_entries_reg[4]/D
   -0.26   slack (VIOLATED)

It is left to timing repair after the clock tree. Five pins in ``u_rx_lane2`` and ``u_tonemap`` exceed the 1.5 ns slew limit by up to 20 ps after repair_design.

Timing-driven global placement was tried on an early netlist of the same size and stopped after 28 minutes without finishing. Its repair of virtual buffers took about 18 minutes an iteration, so the flow places without it.

.. image:: place_units.png

The picture is of P3 after detailed placement, drawn by ``scripts/layout_picture.py``: transmit lanes blue, receive lanes red, transmit window green, receive window orange, bank arbiters purple, ingress, release and scheduler cyan, registers and tone map pink, SRAMs grey.

Scan chains and clock trees
---------------------------

C1 to C4 start from the P3 placement. C1 stitched the chains in strips of the die, each walked up its west half and down its east half. After the clock tree and repair, setup missed on ``scan_out[0]`` and hold on the first flop of several chains::

    5.17 ^ u_rx_arb0/rdata_reg[15]/CLK (sedfxtp_2)
    6.55 v u_rx_arb0/rdata_reg[15]/Q
    7.04 v wire5937/X (buf_12)
    7.34 v scan_out[14] (out)
   -0.05   slack (VIOLATED)

The port budget of 10 ns leaves 2.8 ns of a cycle in mode func, and a chain that ends in the outer strip has about 1.5 mm of wire to the centre of the south edge. C2 ordered the chains in sectors about the scan pins instead, but the outermost sectors still end far away, and C2 missed on ``scan_out[14]`` (above). Hold repair left the paths from ``scan_in[n]`` to the first flop short by up to 0.2 ns, because that flop was clocked 0.3 ns after the mean arrival that the input delay counts from, and the resizer inserted no buffer on them.

C3 takes the 2 n flops nearest the pins aside as the ends of the chains, so the long hop to a far sector lies between two flops, and puts a delay cell in front of every endpoint that hold repair leaves. The ``dlygate4sd3_1`` took 1.26 ns at ss, and with the 0.82 ns setup time of SCD it broke setup on those paths by 0.33 ns. C4 uses ``dlygate4sd1_1`` (0.11 ns at ff, 0.33 ns at ss), one a round, until hold is met without the margin, and 20 went in.

The interface document requires ``scan_out`` to read 0 outside shift, which a plain stitch would not keep. From C4 the tie cell on each scan output is replaced by an ``and2_1`` of the last flop and ``scan_en``, which also removes the scan output paths from mode func.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Hold fix at the scan inputs
     - WNS (ns)
     - Hold WNS (ns)
   * - C1
     - strips
     - none
     - -0.109 (``scan_out[0]``)
     - -0.178
   * - C2
     - sectors
     - none
     - -0.046 (``scan_out[14]``)
     - -0.196
   * - C3
     - sectors, ends nearest the pins
     - ``dlygate4sd3_1``
     - -0.329 (``scan_in[7]``)
     - +0.048
   * - C4
     - as C3, gated scan outputs
     - ``dlygate4sd1_1``
     - +0.119
     - +0.048

The setup miss of P3 on the grant loop of ``u_rx_arb1`` and ``u_rx_lane2`` (-0.61 ns once the tree is built) is repaired by setup repair in every run, with two resized cells.

The tree has a long insertion delay, 4.9 ns at ss on average, because the tool balances the plain flops against the tree of the 305 clock gates and 16 SRAM clock pins, and put five ``clkbuf_16`` in front of the flops' root. Registers on port paths arrive between 4.33 and 5.24 ns at ss and between 1.54 and 1.87 ns at ff.

Global routing
--------------

G1 routed C4 with the layer adjustments of placement (0.45, 0.35, 0.1 and 0.1 on met1 to met4). It had not cleared its overflow after 50 extra iterations and had started 50 more with one clock net's rule removed, each iteration taking 20 to 40 s, and it was stopped. A short trial of three iterations on the same database showed where the overflow lay::

    violation type: Horizontal congestion
        srcs: net:u_rx_window/_03644_ net:u_rx_window/_03651_ ...
        comment: capacity:17 usage:20 overflow:3
        bbox = (1559.4000, 607.2000) - (1566.3000, 614.1000) on Layer -

Of its 6,016 overflowed tiles, most were in the receive window (x 1230 to 1870 um, y 500 to 950 um), and the rest along the pin edge of the south banks and over them, where the router had pushed wires around the window. The window holds 15,700 cells at about 40% density. Its storage rows are read through wide multiplexers, and only met3 carries long horizontal wires on a block routed up to met4.

G2 took less of each layer away (0.3, 0.2, 0.05 and 0.05) and ended with 38 overflows in six tiles, all on the pin edge of ``u_rx_arb2``'s bank (y = 448.5 um), where its ``din`` and ``dout`` pins meet the wires of the window above::

    met2            917090        291604           31.80%             0 /  1 /  5
    met3            746957        202228           27.07%             2 /  0 / 25
    met4            494876         67011           13.54%             0 /  2 /  8
    Total          2980875        853675           28.64%             2 /  3 / 38

G3 and G4 removed the double-spaced rule from the clock nets, to free tracks in the windows. G3, at the placement adjustments, was stopped at 24 extra iterations, and G4, at those of G2, ended with 187 overflows, 56 of the tiles on the same pin edge. The rule was put back.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments, met1 to met4
     - Clock rule
     - Overflow
   * - G1
     - 0.45, 0.35, 0.1, 0.1
     - double spacing
     - stopped
   * - G2
     - 0.3, 0.2, 0.05, 0.05
     - double spacing
     - 38
   * - G3
     - 0.45, 0.35, 0.1, 0.1
     - removed
     - stopped
   * - G4
     - 0.3, 0.2, 0.05, 0.05
     - removed
     - 187

The flow keeps the adjustments of G2. G5 let G2's routes stand with their 38 overflows to reach antenna repair. The first repair found 1,581 violations, inserted 800 jumpers and 4,415 diodes, and then spent over an hour rerouting 2,949 nets around the overflow before it stopped::

    [INFO GRT-0015] Inserted 4415 diodes.
    [INFO GRT-0009] rerouting 2949 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A short variant with 10 congestion iterations and one antenna round ended global routing with 311 overflows and was stopped.

P4 went back to global placement with a target density of 0.35 in place of 0.5, everything else as in G2, to spread the receive window. It routed globally with no overflow on any layer::

    met1            820664        308176           37.55%             0 /  0 /  0
    met2            917090        271479           29.60%             0 /  0 /  0
    met3            746957        214914           28.77%             0 /  0 /  0
    Total          2979587        832518           27.94%             0 /  0 /  0

Its antenna repair took five rounds (1,798, 320, 139, 90 and 64 violations at their starts), inserted 8,125 diodes and 1,384 jumpers, and left 64 violations. The wider placement costs timing. Detailed placement read -0.485 ns (P3 -0.258 ns), the clock tree stage repaired it to +0.001 ns, and global route read -0.703 ns with a TNS of -6.39 ns and hold +0.009 ns. Clock insertion at ss fell from 4.9 to 4.5 ns on average.

.. list-table::
   :header-rows: 1

   * - Run
     - Place density
     - Overflow
     - Antenna violations left
     - WNS after global route (ns)
   * - G5
     - 0.5
     - 38
     - repair failed
     - not run
   * - P4
     - 0.35
     - 0
     - 64
     - -0.703

P4 was run in a scratch build with the flow settings at 0.5. The next run should place at 0.35, repair setup after global route, and take the antennas that remain to the detailed router.

Routing at density 0.35
-----------------------

From commit aa86419 the flow places at a density of 0.35, and from 7a48cc9 the global route stage repairs design, setup and hold on the routes' parasitics, with an incremental route after each legalization. P5 (placement), C5 (clock tree) and G6 (global route) are one make run of those commits from synthesis. The placement repeats P4 (-0.485 ns, hold +0.065 ns). The clock tree stage ended at +0.001 ns, and global route, after its repair, at -0.132 ns with no overflow. Antenna repair took five rounds and inserted 8,347 diodes, and left 4 nets.

C5 had the same clock tree as C4. The registers behind the 305 clock gates arrived about 0.25 ns earlier than the free flops on average, and the 240 gated registers on port paths up to 0.8 ns earlier::

    group                          pins  side      min     mean      max     skew
    clk registers                 11221   max    3.797    4.477    4.898    1.101
    clk port registers              403   max    3.831    4.535    4.883    1.052

The early ones are the transmit lanes' output registers behind their serializer gates (3.83 ns) and the release queue rows (3.86 ns), about 0.7 ns ahead of the mean, which breaks the sign-off bar of 500 ps about the mean at the port registers. The tree builder balances the gates' clock pins as sinks, without the subtree that each gate drives. From d7d71ef the clock tree stage inserts a ``clkdlybuf4s`` delay cell in front of each gate whose registers are early by more than 0.8 of its delay (two rounds), and one in front of a free register still more than 0.42 ns early. C6 is that stage on the same placement::

    group                          pins  side      min     mean      max     skew
    clk registers                 11221   max    4.229    4.659    4.903    0.674
    clk port registers              403   max    4.489    4.682    4.883    0.395

It inserted 131 delay cells, and setup (+0.007 ns) and hold (+0.033 ns) were repaired as before.

R1 took G6 to the detailed router. Its first pass left 90,270 violations, most of them shorts on met1::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  10060      0   2219      0   3163      0     83
    Short                0     11  50768     45   8867      2   7403      1     78

The second pass ended with 64,251, each pass took 12 to 17 minutes on eight threads, and the run was stopped in its third pass. The global routes had put 37.5% of met1's capacity to use and only 7.7% of met4's, because met1 was held back by 0.3 and met4 by 0.05. From commit 1b5a0c7 global routing holds back 0.5 of met1 and 0.35 of met2, so that long wires go up to met3 and met4.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Port register spread at ss (ns)
   * - P5
     - detailed placement
     - -0.485
     - +0.065
     - ideal clocks
   * - C5
     - clock tree
     - +0.001
     - +0.036
     - 1.052
   * - G6
     - global route
     - -0.132
     - +0.028
     - as C5
   * - C6
     - clock tree, balanced
     - +0.007
     - +0.033
     - 0.395

Global routing at the new adjustments
-------------------------------------

P6 to G9 are one make run from synthesis in a build folder of their own, at the adjustments of 1b5a0c7 (0.5, 0.35, 0.1 and 0.05 on met1 to met4) and with the clock balance. Placement and the clock tree are those of C6. G7 routed with 50 congestion rounds and ended with 50 overflows in nine tiles, all near the pin edge of the south banks (x 1500 to 2500 um, y 250 to 500 um), and the stage stopped on them (GRT-0116). met4 now carried 18.6% of its capacity, against 7.7% before::

    met1            598977        261330           43.63%             0 /  0 /  0
    met2            701490        281730           40.16%             0 /  1 /  4
    met3            736904        283546           38.48%             2 /  1 / 37
    met4            494876         92254           18.64%             0 /  1 /  9
    Total          2532247        918860           36.29%             2 /  3 / 50

From c12f8dc the stage leaves such overflows to the detailed router. G8 repeated the route (22.7 minutes) and then spent over 20 minutes in repair_design, whose every repeater rerouted the dirty nets through the congested tiles (the backtrace was in ``FastRouteCore::mazeRouteMSMD`` under ``RepairDesign::makeRepeater``). It was stopped. G5 had shown the same for antenna repair. From 755436b, global routing takes ten congestion rounds, repairs only setup and hold, and leaves slew, capacitance and antennas to the detailed routes and the ECO stage.

G9 is that stage. After ten rounds 199 overflows were left (24, 76, 83 and 16 on met1 to met4). Setup repair ended at +0.036 ns and hold repair inserted 102 buffers, but the incremental route after legalization ran the congestion rounds again for 20 minutes and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

From 1577f20 the global route stage repairs nothing, and all repair is done by the ECO stage on extracted parasitics, whose incremental route may end with overflow.

G10 is that stage on the same placement and tree. It ended with the same 199 overflows, 1,236 nets with antenna violations for the detailed routes to repair, and -1.120 ns of setup (TNS -28.69 ns) and -0.050 ns of hold on the routes' estimate, before any repair. The worst paths run from the receive lanes' header registers across the band into the receive window's claim and slot flags (``u_rx_lane3/header_seq_reg[4]`` to ``u_rx_window/claim_revoke_reg[0]``).

R2 took G10 to the detailed router (eight threads). Its first pass left 56,289 violations, against 90,270 in R1, with the met1 shorts down from 50,768 to 22,795 and more of them now on met3::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   7442      0   1553      0   3645      0     75
    Short                0     10  22795     33   3493      2   9876      5    212

The first pass took 13 minutes and the pin access before it 10. The router then converged, and its twelfth pass ended with no violation, about 62 minutes after the first began:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Violations
     - 56,289
     - 26,093
     - 23,392
     - 4,545
     - 1,044
     - 387
     - 183
     - 92
     - 53
     - 48
     - 12
     - 0

On the routed wires 1,229 nets broke the antenna rule. The stage's first repair round inserted diodes and ran the router again, and that pass began from scratch rather than from the routed wires: its first iteration reported 65,113 violations. Each antenna round after detailed routing therefore costs a whole detailed route here, so antenna repair belongs at global route once that ends without overflow. The round was still running when this record was written, so R2 has no routed database yet, and the ECO stage, the GDS and the whole sign-off run have not run. The 199 overflows of the global route did not stop the detailed router, but they all lie at the south banks' pin edge, so the next change is at placement: keep cells away from that edge (a partial placement blockage along it) so that global routing ends without overflow, and judge that at global route before routing in detail again.

The routed database and the ECO stage
-------------------------------------

From b0a65fc the detailed route stage writes its database as soon as the router ends, with the antennas only reported, and the ECO stage repairs them in one round after its own reroute. R3 repeated G10 and R2 with that stage (G10's routes came out identical: 199 overflows, -1.120 ns). The router again reached no violation in its twelfth pass, 58 minutes 51 seconds after the first began, and left 1,229 nets (1,811 pins) over the antenna ratio.

E1 was the ECO stage on R3. Extracted with the kit's maximum RC rules, the routed database read far worse than its global-route estimate, and most of the gap was slew on long wires::

    setup wns -2.913 ns
    setup tns -186.697 ns
    hold wns -0.119 ns
    [INFO RSZ-0034] Found 599 slew violations.
    [INFO RSZ-0036] Found 104 capacitance violations.

Design repair resized 487 cells and inserted 68 buffers, setup repair resized 27 more and ended at +0.009 ns, and hold repair inserted 198 buffers and left -0.019 ns (RSZ-0064). The stage then rerouted 2,137 nets, but the router stopped in its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3018.98, 32.3) end=(3019.67, 33.29), layer met4 on net clknet_leaf_72_clk

A scratch copy of the stage, stopped before the router and with a scan of the stored wires by the wire decoder after each step, found no diagonal step anywhere. The net named above has a met4 path that ends in an extended point, (3019.67, 32.30) to (3019.67, 33.29), next to a path that starts at (3018.98, 32.30), and the router joined the two. All 96 nets that it named have such a point, as have 1,408 nets of R3. From 6a8d3b0 the stage routes every one of them again with the nets that it touched.

Placement with routability-driven inflation
-------------------------------------------

Most overflows of G10 were in the receive window's logic (x 1500 to 1800 um, y 450 to 700 um), one track over each on the horizontal layers. From 8990f9c global placement runs in its routability-driven mode, which inflates the cells where its routing estimate overflows. P7, C7 and G11 are one make run of that commit (with the stage fix of 9829297) from synthesis. The placer's first routability round found 40% of its tiles over capacity and inflated the cells by 14.5%::

    [INFO GPL-0041] Total routing overflow: 1585.0864
    [INFO GPL-0051] Inflated area:              103190.391 um^2 (+14.46%)

G11 ended with 65 overflows in place of 199, and setup on the routes' estimate improved from -1.120 to -0.954 ns::

    met1            598949        305160           50.95%             1 /  0 /  7
    met2            701490        299993           42.77%             0 /  1 / 21
    met3            736904        298785           40.55%             2 /  0 / 30
    met4            494876         63655           12.86%             0 /  1 /  7
    Total          2532219        967593           38.21%             3 /  2 / 65

Of the 40 tiles in its report, 20 lie in the row along the south banks' pin edge (y = 448.5 um), where the vertical capacity into the macros is 0 to 2, and 12 at the mouth of the centre channel on the south edge (x 1463 to 1490 um, y 28 to 55 um), which carries the clock, test and acknowledgment output pins. The other 8 are single horizontal overflows in the receive window. The port registers spread 0.662 ns at ss after the tree (4.302 to 4.963 ns, mean 4.712 ns), against 0.395 ns in C6, and stay within 500 ps of the mean.

Since G11 still had overflow, the stage did not repair antennas there. G12 tried it on G11's placement in a scratch session: the first round found 2,164 violations, inserted 1,206 jumpers on 975 nets and 5,139 diodes, and then rerouted 2,490 nets through 23 congestion rounds for about 13 minutes without ending, and it was stopped, as G5 had been. Antenna repair stays with the ECO stage.

R4 routed G11 in detail. Its first pass left 50,937 violations (R3: 56,289), and it reached none in its thirteenth pass after 42 minutes 54 seconds (R3: 58 minutes 51 seconds). 1,237 nets broke the antenna rule.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - R4 violations
     - 50,937
     - 19,734
     - 17,359
     - 2,160
     - 285
     - 38
     - 22
     - 19
     - 2
     - 2
     - 1
     - 1
     - 0

G13 repeated G12 in a scratch session of the global route stage of d5d08c8, on C7's database, with ``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``. With congestion allowed the repair ended in 262 seconds on 4 threads: its five rounds inserted 1,312 jumpers and 8,740 diodes, from 2,164 violations down to 36, and the antenna check then found 9 nets. Overflow stayed at 65. The diodes cost setup on the routes' estimate, -1.386 ns against G11's -0.954 ns (TNS -40.75 ns against -13.55 ns), and 21,871 um2 of cell area; hold stayed at +0.006 ns. R5 routed G13 in detail with the flow's detailed route stage: 53,487 violations after the first pass, none after the ninth, in 55 minutes on 8 threads beside another run, and 230 antenna nets, against R4's 1,237. The flow does not yet repair at global route; E7 measures the diodes' cost in setup after the ECO.

ECO on the routability-driven placement
---------------------------------------

E2 is the ECO stage of 6a8d3b0 on R4. Extracted, it read -1.787 ns (TNS -73.73 ns) and hold -0.177 ns. Design repair resized 335 cells and inserted 75 buffers for 401 slew and 62 capacitance violations, setup repair resized 36 cells and ended at +0.006 ns, hold repair inserted 129 buffers and left -0.009 ns, and 2,977 nets were routed again. It passed the point where E1 stopped, but the router's first pass ended with 1,173,144 violations, over twenty times those of R4's whole route::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing      359      0   7015      0 151239      0  23409    289
    Min Area             0      0  50748      0      0      0   8943    247
    Short               30     11 154541      1 604228      1 145283  24614

The stage had extracted the routed database in the same session, before its repair. The extractor orders and re-encodes the wires that it reads, and an open OpenROAD bug report shows that the new encoding can change their shapes. E1's session had extracted in the same way. Whether its diagonal segments came from that was not checked, and the reroute of nets with extended end points stays in the stage. From dd5fac3 a stage of its own (``flow/extract.tcl``) extracts the maximum and minimum RC corners from the routed database and never writes it back, and the ECO stage reads those SPEF files. It extracts its own result only after writing the database and the DEF.

E3 is that flow on R4. The extraction and repair were those of E2, and the router's first pass over the 2,977 nets ended with 13,898 violations after 3 minutes 36 seconds, and its second and third with 3,570 and 3,066::

    Viol/Layer         li1   mcon   met1    via   met2   met3   met4
    Cut Spacing          0     15      0      0      0      0      0
    Metal Spacing      358      0   2289      0    405    451      7
    Recheck              6      0    785      0    678   1099    136
    Short               39     10   3469      3   1658   2321    149

The passes that followed went to 197, 66 and 54, and from the eighth pass on the count held at 36, all on li1, mcon and met1, while every fourth pass took nine to ten minutes. E3 was stopped in its twelfth pass. From 0874579 the stage stops the router after ten passes and its DRC report lists what is left.

E4 is the stage of 0874579, with ten passes for each route, on R4. Its first route ended as E3 had. The antenna check then found 1,221 nets, and ``repair_antennas`` found 1,404 violations and inserted 4,129 diodes. The route that followed started again from the first pass (54,957 violations, then 17,575, 14,604, 588, 173 and 124) and ended its tenth pass with 94, and 144 nets still broke the antenna rule. The stage then stopped at the placement check after fill::

    u_tx_window/_12791_ (sky130_fd_sc_hd__o21ai_0) overlaps u_tx_window/_11794_ (sky130_fd_sc_hd__mux2i_2)
    [WARNING DPL-0005] Overlap check failed (121).
    [WARNING DPL-0011] Padding check failed (122).
    [ERROR DPL-0033] detailed placement checks failed.

The stage held every placed cell before repair, so a cell that repair resized kept its old place, grew over its neighbours, and legalization could not move it. The router cannot clear such an overlap. One of the violations that E4's last route left lies on ``u_tx_window/_12791_``, one of the overlapping cells, so at least part of what the router could not clear in E3 and E4 came from the overlaps. The stage now holds only the cells that kept their master and place, after repair. A scratch copy of that stage, run on R4 up to legalization and a verbose placement check, moved 573 new and resized cells (at most 18.5 um) and passed the check with no overlap and no padding failure. The routes after it have not run.

E5 is the stage of 9e29052 on R4, with the same repair as E3. Its first route cleared every violation in six passes (14,779, 3,666, 3,216, 118, 5 and 0), where E3 and E4 had held at 36 behind the overlaps. The antenna round then found 1,212 nets, inserted 4,097 diodes, and stopped in the global router's incremental route::

    [ERROR GRT-0183] Net u_rx_window/net4124: heap underflow during 3D maze routing.

The stage writes its database only after the antenna round, so E5 left none. Two changes are open for the next run: write the repaired and routed database before the antenna round, so that the round can be repeated on its own, and find why the incremental route fails on a signal net there.

The ten-pass limit of 0874579 answered a symptom, since the 36 violations that did not clear sat on the overlaps, and E5 cleared its first route in six passes without it being reached. From 5b221ab the stage lets the router run to its own end again, so that the antenna route, which starts from the first pass and needed thirteen passes in R4, is not cut short.

E6 is the make flow of d5d08c8 on R4, with the finish stage of 208073f in the end, in which the ECO is two stages. The ECO stage (``flow/eco.tcl``) repairs and reroutes and writes ``6_1_eco.odb``, and the finish stage (``flow/finish.tcl``) repairs the antennas, fills and writes the final database, so that a fault in the antenna round leaves the repaired routes to start from. The extract stage now writes all three RC corners, and the ECO stage reads the typical one for the clock pins' slew. Before repair the extraction read setup -1.787 ns (TNS -73.73 ns) and hold +0.007 ns, in line with T3, where hold passed at every corner; the hold figure of -0.177 ns recorded for E2 to E5 came from E2's in-session extraction and was not read again in E3 to E5.

* The tree's non-default rules came off its 630 nets before the incremental global route (the GRT-0183 of E5).
* 68 register clock pins had an edge slower than 130 ps at tt, on 25 nets. 20 of those nets are inner nets of the tree (``clknet_6_*_0_clk_regs``) with one to three registers hung on them, and the others are leaves behind the tone map's duration gates and a lane's row and serial clocks. Each net got a ``clkbuf_8`` among its slow pins.
* Design repair resized 335 cells and inserted 75 buffers for 401 slew and 62 capacitance violations, setup repair resized 34 cells, and hold repair inserted 66 buffers (RSZ-0064: some endpoints stayed within the 50 ps margin but above zero). On the routes' extraction with estimates for the new nets, setup read +0.017 ns and hold +0.010 ns.
* 2,913 nets were routed again. The router's passes left 12,806, 1,627, 1,185, 41 and 0 violations, in 9 minutes 11 seconds on 8 threads, and the stage wrote ``6_1_eco.odb``.

The finish stage found 1,211 antenna nets, and ``repair_antennas`` inserted 4,100 diodes, of which legalization moved 609; with every other cell held, none of those moved. Its route left 25,764 and 5,696 violations after its first two passes, and in the third it stopped::

    [ERROR DRT-1231] Pin u_rx_window/slot_owner_reg\[43\]/RESET_B does not have access point

A scratch session that repeated the round on ``6_1_eco.odb`` and ran the router's pin access step found three access points on that pin and no pin without one, and no diode within 3 um of the register. The pin's net, ``net1071``, is a reset net that the round did not touch. The sign-off command's notes on closing report the same fault after an ECO and cure it by destroying the wires of such nets and routing again. A version of the finish stage that did so, up to three times, met the same fault on another reset pin (``u_tx_lane1/copy_seq_reg[14]/RESET_B``, ``net1093``) after passes of 31,474 and 11,382 violations, and its third route went from 36,953 violations to 11,158 by the sixth pass and then ran 59 more passes of no time each at 11,158 until the router's own limit. The aborted routes had left the database in a state that the router no longer repaired. That database was discarded. From then on the finish stage (``flow/finish.tcl``) only reports the antennas and fills, so the final database is the ECO's routes with 1,211 antenna nets, and the antenna round waits for the cause of DRT-1231.

E7 ran the ECO stage of d5d08c8 in a scratch build folder on R5, the route of G13's antenna repair, after the extract stage. The diodes cost setup: the extraction read -2.499 ns (TNS -200.13 ns) before repair, against -1.787 ns on R4, with hold at +0.012 ns. 72 register clock pins on 27 nets got their own buffer. Design repair resized 340 cells and inserted 94 buffers for 419 slew and 75 capacitance violations, setup repair resized 38 cells and stopped at -0.147 ns (TNS -0.285 ns), and hold repair inserted 80 buffers, ending at +0.025 ns. The 2,991 rerouted nets left 14,270, 1,968, 1,462, 45 and 0 violations in 7 minutes 23 seconds. Repair at global route thus trades 1,000 antenna nets for 0.7 ns of setup that the ECO's repair did not fully win back. E7's database was not signed off.

Whole sign-off on the routed database
-------------------------------------

T3 is the whole sign-off run (``signoff run`` with every group, both modes, three corners, four threads) on R4's routed database with only the ECO stage's 630 taps and the fill added, made by a scratch copy of that stage without its repair and reroute, and streamed by the flow's GDS script. It started while E3 was running, so that every group could be seen once on a routed layout. Nothing was repaired, so its timing is that of R4 as routed.

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - pass
     - lock, design, size, structure, equiv, rtl, crossings, bench, gatesim, coverage, mutants, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, constrained, goals
   * - fail
     - antenna, slack, electrical, clocks, sdc, exceptions

Structure, equivalence, crossings, placement (with the ECO's taps), macros, grid, routing, power, IR drop, DRC, LVS, corners and parasitics passed for the first time on a routed layout, so their pending rows are removed. The DRC deck took about 47 minutes on one thread, read the SRAMs as black boxes and did not check density. The whole run took 76 minutes on four threads, beside the ECO runs. The verdict was SIGNOFF FAIL, because those pending rows had nothing left under them and the SDC and exceptions findings below were not listed. The static drop was 6.59 mV on VPWR (0.37%) and 6.09 mV on VGND (0.34%) at 144 mW, against the limit of 3%. The mutant survivors are the same four as in CI.

The failures:

* Setup in mode func at ss: -1.788 ns over 186 endpoints, the worst from ``u_rx_lane3/header_seq_reg[4]`` to ``u_rx_window/slot_busy_reg[62]``. The ECO stage's own extraction read -1.787 ns on the same routes, so the two extractions agree to a picosecond. Hold passed at every corner in both modes before any repair.
* Slew and capacitance: 1,480 and 343 pins over at ss, the worst ``u_tx_arb2/_1095_/Y`` at 3.9 ns and 405 fF. These are what the ECO stage's design repair treats.
* Antennas: 1,237 nets, as the flow counted.
* Clock-pin slew at tt: 248.9 ps at ``u_rx_arb3/rdata_reg[28]/CLK``, 41 of 11,328 pins over 150 ps. The port registers' spread passed.
* Mode shift: recovery and removal at the reset synchronizers and setup into ``u_regs/u_core_ready_sync`` from ``rst_n``, by up to 8.04 ns at ss. With the synchronizers bypassed, the reset was timed like data at 10 ns into every flop. The tester holds both resets inactive while the chains shift, and from 9fe2108 mode shift says so by case analysis. A rerun of the slack group on the same database with that SDC left only the setup miss of mode func.
* Exceptions: the crossing exceptions of mode shift matched no path, since every flop takes its scan input in that mode, and five had no reason of their own. They are removed.
* SDC: the scan inputs had no budget in mode func, which the specification gives only for mode shift. The sign-off configuration now gives them the shift budget in mode func too.

T4 ran the groups antenna, placement, electrical, slack, exceptions, clocks, sdc and routing (``signoff run --only``, six threads, 15 minutes) on E6's final database, made by the make flow of 208073f with the ECO's one round: the first routed database that the flow repaired. The extract stage's own report of that database read setup -0.171 ns (TNS -0.411 ns) and hold -0.011 ns, where repair had reached +0.017 ns and +0.010 ns before the reroute.

* Passed: placement (with the 25 clock-pin buffers and the repair's cells), routing, sdc and exceptions. The last two failed only because their pending rows had nothing left under them.
* Setup in mode func at ss: -0.173 ns, 6 of 23,579 endpoints, from ``u_rx_lane1/header_seq_reg[0]`` to ``u_rx_window/slot_busy_reg[62]``, within 2 ps of the flow's own figure.
* Hold in mode shift: -2.671 ns at ss, -1.509 at tt and -1.013 at ff, on about 1,160 endpoints, all from ``u_regs/tm_wdata_reg`` (pclk) to the tone map's registers (clk). The launch clock arrived at 1.32 ns and the capture clock at 5.45 ns. The paths end on D inputs, which the scan enable deselects in that mode, but the library's hold check on D has no condition on the scan enable. Mode shift had lost its crossing exceptions in 9fe2108. From c928a28 it declares that no captured path runs between clk and pclk while the chains shift, since every chain lies within one domain. Hold in mode func passed at every corner.
* Electrical: 188 slew and 23 capacitance pins over at ss in each mode, the worst ``u_tx_sched/load_slew7224/X`` at 4.29 ns and 236 fF, a buffer of the ECO's design repair.
* Clock-pin slew at tt: 38 of 11,328 pins over 150 ps, the worst 227.65 ps at ``u_tonemap/g_row[15].duration_store_reg[23]/CLK``, one of ten registers behind a ``clkbuf_8`` of the clock-pin step. The step now gives more than four registers a ``clkbuf_16`` and resizes its own earlier buffers.
* Antennas: 1,211 nets, as the flow counted.

Sign-off trials before routing
------------------------------

T1 ran the sign-off groups that need no routed wires on the global-route database of G6, named as the final database in a scratch build folder (``-D flow=``). Size, equivalence with the synthesized netlist, the comparison with the RTL, crossings (with the register port's handshake, held data and core reset listed), macros, grid and the gate-level bench on both netlists passed. Structure found two unread inputs, ``apb_paddr[1:0]``, which the interface ignores and which are now listed. Placement found cells with no tap::

    fail taps: 1286 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
      u_rx_arb0/u_sram/u_macro_658 at (22.08, 51.68), u_rx_arb3/u_sram/u_macro_673 at (3055.32, 51.68), ...

They lie in the rows between the outer macros' halos and the west and east core edges, which are 15.2 um long. With its endcaps such a row is shorter than the tap distance, and tapcell puts no tap in it. The ECO stage now adds a tap in the free site nearest the middle of every row that has none. T2 applied that step alone to the same database, which added 630 taps, and placement passed. The timing groups cannot run on a database without wires, because the sign-off extraction finds no routed net.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Passed
     - Failed
   * - T1
     - G6, global route
     - size, equiv, rtl, crossings, macros, grid, gatesim
     - structure (2 unread inputs), placement (1,286 cells without a tap)
   * - T2
     - G6 with the ECO's taps
     - placement
     - none

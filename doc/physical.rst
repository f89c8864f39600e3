Physical design
===============

``lag`` is implemented flat on sky130hd. The eight payload banks set the shape of the block: each ``sky130_sram_2kbyte_1rw1r_32x512_8`` is 683.1 um by 416.54 um, so the macros take 2.28 mm2 against about 0.53 mm2 of standard cells. The transmit banks form a row along the north edge and the receive banks a row along the south edge, and all logic sits in the band between them, where every unit is within half a band height of the banks it uses. Data enter and leave on three sides: host streams on the west, PHY lanes on the east, acknowledgments and APB on the south. This chapter derives the floorplan, pins, power grid and constraints, and describes the flow that builds them through placement.

Floorplan
---------

Outline
~~~~~~~

The starting utilization is the area of every instance of the synthesized netlist, macros included, over the core area, and it is 45%. The floorplan stage computes the outline from the netlist, so the figures below follow the synthesis in use.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 8 x 683.1 um x 416.54 um
     - 2.276 mm2
   * - Standard cell area
     - synthesis of the full RTL, about 66,700 cells
     - 0.526 mm2
   * - Core area
     - 2.803 mm2 / 0.45
     - 6.228 mm2
   * - Core width
     - square root of 1.5 x core area, rounded to whole 0.46 um sites
     - 3056.24 um
   * - Core height
     - width / 1.5, rounded to whole 2.72 um rows
     - 2037.28 um
   * - Die
     - core plus 10.12 um on the west and east and 10.88 um on the south and north, for the pins and the ends of the met5 straps
     - 3076.48 um x 2059.04 um

The core margin is a whole number of sites and rows, so the rows and the routing tracks keep their grid. The outline is recomputed on every run, and the floorplan check holds it to 45% within half a point and to an aspect of 1.5 within 0.01.

Macro rows
~~~~~~~~~~

Each macro has its port-0 pins (address, data, mask) along one long edge on met4, its port-0 control pins (``clk0``, ``csb0``, ``web0`` and the upper address bits) on one short edge on met3, and the port-1 pins, which are held idle, on the other short edge and the far long edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Banks, west to east
     - Orientations
     - Port-0 edge
   * - north
     - ``u_tx_arb0`` to ``u_tx_arb3``
     - MY, R0, MY, R0
     - south, facing the band
   * - south
     - ``u_rx_arb0`` to ``u_rx_arb3``
     - R180, MX, R180, MX
     - north, facing the band

Neighbours are mirrored, so banks 0 and 1 turn their control edges towards the channel between them, and so do banks 2 and 3. The centre channel of each row gets the port-1 side pins of banks 1 and 2, and the outer short edges of banks 0 and 3 face the core boundary. Each macro is found by query (the unit above its ``u_sram/u_macro``) and placed FIRM.

A row of four macros is 2732.4 um wide. A strip of at least 20 um of rows separates every outer macro edge from the core boundary, so that the port-1 tie cells sit next to their pins and the rows in the strip are long enough for taps. The west macros start 20.24 um (44 sites) inside the core, the east macros end at least 20 um from its east edge, and the three channels share the rest equally.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Channel width
     - (3056.24 - 2732.4 - 2 x 20.24) / 3, rounded to sites
     - 94.45 um
   * - North strip
     - top edges lowered to the next 6.9 k + 0.8 um
     - 25.66 um
   * - South strip
     - top edges raised to the next 6.9 k + 0.8 um
     - 21.88 um
   * - Centre band
     - 2037.28 - 25.66 - 21.88 - 2 x 416.54
     - 1156.66 um

The macros' top edges lie 0.8 um above a multiple of 6.9 um in die coordinates. On this kit that alignment of the macro obstructions with the routing grid routed, where offsets of 2.5 um and 3.6 um overflowed, so each row is moved towards the band until its top edge is on it. Rows are cut 5 um around every macro (the halo), which keeps cells out of the pin escape. Soft placement blockages cover the six channels, which carry the south pins and the macros' side pins, so the global placer leaves them to the router and puts no logic cluster in their mouths.

The strips behind the macros' outer long edges, from each macro's halo (or the core's corner for the outer macros) to the core edge, get soft blockages as well, so the global placer leaves them empty. The place stage then moves the tie cells of macro pins back to their pins before legalization, since the placer pushes them out of the blockages, and the legalizer puts the port-1 ties in the strip rows. Before these blockages the placer pulled the receive window's acknowledgment output logic towards the south pins into the strip under ``u_rx_arb1`` to ``u_rx_arb3`` (110 cells in T13). Their routes then ran around the macros, and they gave the base's worst capacitance (658 fF at an ``ack_out_bitmap`` register in T16) and the late kit's worst setup path (L5). An exclusive region over the strips kept the logic out as well, but the global placer then restarted from its first iterations and ended with 21% more half-perimeter wire length and 16% more global-route wire length (T18, stopped after global routing). The strips beside the outer macros' short edges stay open.

Centre band
~~~~~~~~~~~

The band holds all logic, about 0.53 mm2 in 3.5 mm2, so the placer is free to keep each unit near its banks and pins. The plan puts ``lag_tx_ingress`` and ``lag_rx_release`` at the west end beside the host pins, the lane units and their FIFOs at the east end beside the lane pins, the two windows in the south-east near the acknowledgment pins, and ``lag_regs`` and ``lag_tonemap`` in the south-west. No region constraint enforces this. The pins and the banks pull the units there, and the placed picture shows the result.

Pin plan
--------

Pins sit on met3 on the east and west edges and on met2 on the south edge. Each group is spread evenly over its span, in bit order, at positions snapped to the routing tracks, and the floorplan stage stops if a span has fewer tracks than pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Span
     - Pins
   * - lanes transmit
     - ``lane_tx_*``
     - east
     - north half of the band
     - 76
   * - lanes receive
     - ``lane_interval_start``, ``lane_rx_*``
     - east
     - south half of the band
     - 77
   * - host transmit
     - ``s_axis_*``
     - west
     - north half of the band
     - 39
   * - host receive
     - ``m_axis_*``
     - west
     - south half of the band
     - 39
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - south
     - west channel of the south row
     - 83
   * - clock and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - centre channel, first part
     - 36
   * - acknowledgment out
     - ``ack_out_*``
     - south
     - centre channel, second part
     - 82
   * - acknowledgment in
     - ``ack_in_*``
     - south
     - east channel
     - 82

Transmit lanes and the host transmit stream take the north half of their edges because their banks are in the north row, and the receive groups take the south half. The south pins route north through the channel above them. A channel of 94.45 um has 205 met2 and 102 met4 tracks. The centre channel carries 118 pins and the 12 tied port-1 pins of banks 1 and 2, and the west and east channels carry 83 and 82 pins and the 20 control pins of their two banks, all within half of the 307 tracks.

Power grid
----------

The supplies are VPWR and VGND. The kit cells' VPWR and VPB pins and the macros' ``vccd1`` join VPWR, and VGND, VNB and ``vssd1`` join VGND.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - 2.72 um
   * - met4
     - vertical straps, VPWR and VGND 3.4 um apart
     - 1.6 um
     - 54.28 um (59 tracks), and one more pair in the east strip
   * - met5
     - horizontal straps, VPWR and VGND 3.4 um apart, from die edge to die edge
     - 1.6 um
     - 27.2 um (8 tracks)

Vias join the rails to every met4 strap and every met4 strap to every met5 strap that crosses it. Over a macro the met4 straps stop 4 um short of it (a micron inside the row halo, so no rail is cut to a sliver), and the met5 straps pass over it and drop onto the met4 columns of its ``vccd1`` and ``vssd1`` rings. The straps of a pair lie close together, so that every row segment of a strap pitch or more, in the band, the channels and the strips beside the outer macros, meets both nets. The west pair stands 5 um inside the core and the extra east pair 5 um from the east edge, inside the 20 um strips.

Each net is fed only at the ends of its met5 straps: the pdn stage puts a 5 um pin on met5 at both ends of every strap, on the west and east edges (74 straps a net). The static drop is estimated as follows, taking the logic at about 60 mW and each macro at the specification's 6 mW, about 110 mW or 61 mA in all. Spread over the core height that is 30 uA per um, so one strap carries 0.82 mA. A strap of 3056 um has 54 ohm (met5 at 17.8 mohm/um for 1.6 um), and fed from both ends with a uniform load it drops I R / 8 = 5.6 mV at its middle, 0.3% of 1.8 V. The met4 straps and the rails add well under a millivolt. The estimate leaves the 3% limit with a wide margin, which covers the concentration of current at the macros. The stage checks each net with ``check_power_grid`` and stops on any supply pin that is not connected.

Clocking
--------

``clk`` (12.8 ns) clocks the core, the macros and every port but the APB ports. ``pclk`` (20 ns) clocks ``lag_regs``' APB side and is asynchronous to ``clk``. Both enter at the centre of the south edge. The clock trees are built after the scan chains are stitched (see Clock trees). Storage rows are gated by ``sky130_fd_sc_hd__sdlclkp`` cells behind ``lag_clock_gate``, which synthesis keeps as instantiated, with ``scan_en`` on their test enable. Until the trees exist, timing uses ideal clocks. The SDC sets propagated clocks once ``clock_tree_built`` is set, and the clock tree stage sources it again after the tree is built so that the port budgets count from the mean arrival of the tree.

Constraints
-----------

Both modes name their clocks after the ports, set 0.4 ns (``clk``) and 0.6 ns (``pclk``) of setup uncertainty and 0.05 ns of hold uncertainty, drive every input with ``sky130_fd_sc_hd__buf_4``, and load the lane outputs with 20 fF and every other output with 10 fF. Cells and nets get 5% derates early and late, and the SRAM arcs 10%, because their Liberty is typical only.

Port delays count from the mean clock arrival at the registers, through the sign-off's ``at_mean_arrival``, and minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode func
     - Mode shift
   * - ``lane_*``, ``lane_interval_start``
     - 8.3 ns against ``clk``
     - 10 ns against ``clk``
   * - ``s_axis_*``, ``m_axis_*``
     - 5.8 ns against ``clk``
     - 10 ns against ``clk``
   * - ``ack_*``
     - 6.4 ns against ``clk``
     - 10 ns against ``clk``
   * - ``apb_*``
     - 10 ns against ``pclk``
     - 10 ns against ``pclk``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 10 ns against ``clk``
     - 10 ns against ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 10 ns against ``pclk``
     - 10 ns against ``pclk``
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none (asynchronous or held)
     - 10 ns against ``clk``
   * - ``presetn``
     - none (asynchronous)
     - 10 ns against ``pclk``

Mode func (``constraints/func.sdc``) holds ``test_mode`` and ``scan_en`` at 0 and times both clocks at their functional periods. The scan ports keep their shift budget in this mode because the first and last flop of each chain meet them once the chains are stitched. Mode shift (``constraints/shift.sdc``) holds both test inputs at 1 and runs both clocks at 40 ns, and every port has 10 ns against the clock of its domain. Both resets are held inactive in mode shift, as described under the exceptions below.

The kit's SRAM Liberty limits ``addr0``, ``wmask0`` and ``addr1`` to a 0.04 ns transition, which no cell can drive. The flow reads run-time copies of that Liberty without those limits, one for each corner under its own library name, and both SDC files set a 1.5 ns maximum transition on the design, the kit cells' own limit. The sign-off configuration lists these pins of every macro as macro pins held to the SDC's limit.

Exceptions
~~~~~~~~~~

Every exception bounds a path rather than removing it. Each ``set_max_delay`` is 12.8 ns with ``-ignore_clock_latency`` and comes with a ``set_false_path -hold`` on the same paths.

.. list-table::
   :header-rows: 1

   * - Paths
     - Modes
     - Reason
   * - from ``rst_n`` and ``presetn``
     - func
     - asynchronous resets into the first stages of their reset synchronizers
   * - ``pclk`` to ``u_regs/u_request_sync/sync_stage_reg[0]/D``
     - func
     - first stage of the request synchronizer
   * - ``clk`` to ``u_regs/u_acknowledge_sync/sync_stage_reg[0]/D``
     - func
     - first stage of the acknowledge synchronizer
   * - from ``u_regs/held_addr_reg*``, ``held_write_reg`` and ``tm_wdata_reg*`` to ``clk``
     - func
     - held by the handshake from the rise of the request until the acknowledge returns, and read by the core only after its synchronized request (the held write data drive ``tm_wdata`` directly, and synthesis names their register after it)
   * - from ``u_regs/core_rdata_reg*`` to ``pclk``
     - func
     - held from the acknowledge until the next request, through a core reset as well, and read by the APB side only after its synchronized acknowledge
   * - ``clk`` to ``u_regs/u_core_reset_stretch/sync_stage_reg*/RESET_B``
     - func
     - the synchronized core reset clears the pclk-side reset synchronizer, whose release is synchronized there

Mode shift holds ``rst_n`` and ``presetn`` at 1 by case analysis, as the tester does while the chains shift. With the synchronizers bypassed in that mode, a reset timed like the other inputs at 10 ns would have to reach every flop of its domain and both reset synchronizers within the cycle. The first whole sign-off run (T3) failed exactly those paths, by up to 8 ns at ss. The resets are applied and released in mode func. In mode shift every flop takes its scan input, so no path crosses between the clocks, and the mode has no exception. T3 found the crossing exceptions of mode shift matching no path.

The case analysis of the test and reset inputs is the only other exception. The macros' port-1 clock pins are on ``clk``, so no register pin is unclocked, and the placement check accepts no finding of ``check_setup``.

Flow
----

The flow is the team's own Tcl, one script per stage, run by make from ``flow/flow.mk``. Each stage reads the previous stage's database and writes its own, so any stage can be rerun alone. Settings are in ``flow/settings.tcl``, arranged by stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - Yosys with read_slang, cell count by unit
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, macros, blockages, rows, taps and endcaps, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - grid, feed pins, ``check_power_grid``
   * - ``ci-flow``
     - ``flow/global_place.tcl``
     - ``4_1_global.odb``
     - scan flops, tie cells, checks, fanout buffering, global placement
   * - ``place``
     - ``flow/place.tcl``
     - ``4_place.odb``
     - port buffers, ``repair_design``, detailed placement, timing, picture
   * - ``scan``
     - ``flow/scan.tcl``
     - ``5_1_scan.odb``
     - chain order, stitching, scan port buffers and gates
   * - ``cts``
     - ``flow/cts.tcl``
     - ``5_2_cts.odb``
     - clock trees, setup and hold repair, clock report
   * - ``groute``
     - ``flow/groute.tcl``
     - ``5_3_groute.odb``
     - global route, antenna repair without overflow, timing
   * - ``droute``
     - ``flow/droute.tcl``
     - ``5_4_droute.odb``
     - detailed route, antenna check
   * - ``extract``
     - ``flow/extract.tcl``
     - ``5_5_extract_max.spef``, ``_nom``, ``_min``
     - extraction of the routed database at the three RC corners
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/extract.tcl``
     - ``6_1_eco.odb``
     - taps in short rows, clock-pin buffers, repair on extracted parasitics, buffers on detoured nets, hold delay cells, legalization clear of ``npc.2`` pairs, reroute, antenna repair
   * - ``finish``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``6_final.def``
     - antenna report, fill, supply connections
   * - ``final-extract``
     - ``flow/extract.tcl``
     - ``6_final_max.spef``, ``_nom``, ``_min``
     - extraction of the final database, timing at three corners
   * - ``gds``
     - ``flow/gds.py``
     - ``6_final.gds``
     - stream out with the cell and SRAM layouts

Outputs go to ``build/lag``, logs to ``build/lag/logs`` and reports to ``build/lag/reports``. Every OpenROAD run uses 4 threads (``FLOW_THREADS``), except detailed routing, which sets 8 itself because its result depends on the thread count. A stage reruns only when the content of its inputs changes: make compares a digest of the inputs (scripts, settings, SDC, the previous stage's output and the RTL file list) with the one stored beside the output, and rewrites it only when it differs, so a touched but unchanged file reruns nothing. ``make clean-flow`` removes the outputs.

Synthesis
~~~~~~~~~

read_slang reads ``rtl/lag_pkg.sv`` and the other ``rtl/*.sv`` files with every instance kept as a module of its own. The units, ``lag_sram``, ``lag_sync`` and ``lag_reset_sync`` keep their level, so every cell carries the name of its unit and the constraints can name the synchronizers and macros by path. Everything else is flattened into its unit. Arrays are not inferred as memories (``--no-implicit-memories``), because a storage row written on its own gated clock cannot be mapped as one memory.

The SRAM is a black box that takes its ports and parameters from the kit's model, and its parameters are removed from the instances before the netlist is written. Clock gate cells are kept as instantiated. Flops keep their RTL names as ``name_reg[bit]``. Mapping uses the ss_100C_1v60 Liberty and Kogge-Stone carry chains, and maps no adder cells ahead of ABC. ABC then maps with its own script against a delay target of 7.5 ns, which leaves 5.3 ns of the period for clock-to-output, setup, uncertainty and wires. That gives 48,832 cells, where the delay-first script with buffering and sizing gave 67,505 on the same RTL (S1, S3). The area recovery leaves some adders as ripple chains, which miss by up to 3.9 ns at placement, and setup repair after the clock tree closes them (S3). The delay-first script is kept in the stage for comparison (``synth_mapping`` in the settings). The kit's probe and lpflow cells are not used. ``reports/synth_units.txt`` gives cells and area by unit.

Global placement
~~~~~~~~~~~~~~~~

Every flop is replaced by its scan twin of the same drive (``dfrtp`` by ``sdfrtp`` and so on). The scan enables join ``scan_en`` now, and each scan input is held on its flop's own output until the chains are stitched in a later stage. Tie cells are split so that each tied pin has its own. The stage then stops on any of these:

- a warning while the SDC is read, which catches a pattern that matches nothing,
- anything that ``check_setup`` reports (unconstrained endpoints, unclocked registers, loops, clocks),
- a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another,
- a supply pin on no net.

The two test inputs get their port buffers here, by hand, because ``buffer_ports`` skips inputs under case analysis. Gain-based buffering then splits the reset and scan enable nets, each with thousands of pins, before placement, with the case analysis of ``scan_en`` lifted for that step because the resizer leaves a constant net alone. The placer runs at a target density of 0.35 on met1 to met4 routing, since at 0.5 the receive window did not route, with the global-route adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 that routed a flat block with SRAMs on this kit. It runs in its routability-driven mode, which inflates the cells where its own routing estimate overflows, because the receive window's logic overflowed global routing without it. It also places timing-driven (``FLOW_TIMING_DRIVEN=1``, the default), with two reweightings of the nets by their slack, each after a virtual repair of the whole netlist. That took global placement from 3 minutes (T19, eight threads) to 25 minutes (T20, seven threads), and on the same netlist and floorplan it ended global routing at -0.846 ns with 53 overflows, against -0.901 ns with 107 untimed (T20 against T19), and sign-off met setup (T22). ``make ci`` places untimed to keep within its time, and the floorplan check that it runs reads that database.

Detailed placement
~~~~~~~~~~~~~~~~~~

Every other port gets a buffer from ``buffer_ports``. ``repair_design`` then fixes slew, capacitance and fanout, again with ``scan_en`` released, and ``detailed_placement`` legalizes, with a site of padding each side of the tie cells, which break a spacing rule next to some cells. Timing is estimated from placement with the platform's layer resistance and capacitance, in three corners (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) with the macros' typical view in each. The calibre-derived extraction rules of sky130A apply from routing on and are not used at this stage. ``reports/place_timing.txt`` gives setup and hold WNS and TNS in mode func and the cell area, and ``reports/place.png`` shows the placed layout.

Scan chains
~~~~~~~~~~~

The chains are stitched after detailed placement, when every flop has its final place. The stage adds only 16 scan-in buffers, 16 output gates and a few repair buffers, which legalize within a few microns, so the order stays valid through the clock tree stage. Stitching after global placement would order the chains by places that legalization and the port buffers still change, and the place stage would have to run again after it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 747
   * - 15
     - ``pclk``
     - 123

Every scan flop belongs to exactly one clock, found from the SDC, and the stage stops on a flop with none or with both. The stages of each ``lag_sync`` and ``lag_reset_sync`` instance enter a chain together and in order, so a first stage (``sync_stage_reg[0]``) feeds only its second stage and a chain never ends on it. The stage checks this on the stitched netlist, and also that no scan input is still held on its own flop's output.

The order follows placement. The flops of a domain, less the two nearest the scan pins for each of its chains, are split by their angle about the pins into one sector of equal count for each chain. Each sector is walked outwards through its first half and back through its second, in rings 20 um wide that alternate direction. Every chain starts and ends on one of the flops kept aside, so the paths from ``scan_in[n]`` and to ``scan_out[n]`` are a few hundred microns long, and the long hop out to a far sector is a path between two flops, which has a full cycle.

Each ``scan_in[n]`` gets a ``sky130_fd_sc_hd__buf_4`` (``scan_in_buffer_n``), because ``buffer_ports`` left the unloaded inputs alone. The RTL ties every ``scan_out[n]`` low, and the outputs must read 0 outside shift, so the tie cell is replaced by ``scan_out_gate_n``, an ``and2_1`` of the last flop and the buffered ``scan_en``. In mode func the scan outputs are then constant. ``reports/scan_chains.txt`` lists every chain from its scan input to its scan output.

Clock trees
~~~~~~~~~~~

``clock_tree_synthesis`` builds the ``pclk`` tree from ``clkbuf_16`` at the root and ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` below, with sink clusters of at most 20 sinks and 60 um. That tree is small and arrived at 1.60 ns at ss in release 1.0, so it is left to the builder. The stage builds the ``clk`` tree itself, level by level from the registers up, because the builder's binary tree of ``clkbuf_16`` put seven levels of 0.36 to 0.55 ns between the root and the free flops and two more behind each clock gate, for a mean arrival of 4.73 ns at ss in release 1.0 (Runs, Clock tree depth).

The ``clk`` net reaches about 3,850 free registers, both clock pins of the eight SRAMs (``clk0`` and ``clk1`` are both on ``clk`` in the RTL) and the 305 clock gates, behind which lie about 7,350 registers on gated nets of 9 to 123 registers each.

Grouping. Each level takes its sinks, halves them at the median of the longer side of their box until each group holds no more than the level's count of sinks and no more than its load, and puts one cell at the group's centre to drive it. A group's load is the sum of its pin capacitances and a wire of the box's half perimeter times max(1, 0.4 sqrt(n)), the usual length of a Steiner tree over n pins, at 0.18 fF per um, between the capacitances of met3 and met4 in the kit's RC rules. The cells of one level are the sinks of the next.

Levels and sizes. Each figure below is from the kit's Liberty (tt for edges, ss for delays) or the count of the stage's log of T30.

======  =====  =========  =============  =================================================  ===========
level   count  load (pF)  cell           sinks and their pin capacitance                    cells (T30)
======  =====  =========  =============  =================================================  ===========
leaf    24     0.085      ``clkbuf_16``  registers and SRAM pins, 1.8 fF each               1,147
branch  12     0.30       ``clkbuf_16``  leaf cells, 7.4 fF each; small clock gates         71
rib     10     0.35       ``clkinv_8``   branch cells, 7.4 fF each; gates with leaf cells   33
spine   8      0.50       ``clkinv_16``  rib cells, 20.2 fF each                            6
trunk   8      0.60       ``clkinv_16``  spine cells, 37.7 fF each; the five largest gates  2
root    1                 ``clkinv_16``  trunk cells                                        1
======  =====  =========  =============  =================================================  ===========

- Leaf. Sign-off holds the edge at every register clock pin to 150 ps at tt. A ``clkbuf_16``'s own output edge at tt is 50 ps at 0.028 pF and 123 ps at 0.105 pF, and the wire to the farthest pin adds to it. Leaves of 0.11 pF (C22) left 351 clock pins over 130 ps at tt, and 0.09 pF left 82 (C24). At 0.085 pF the cell's edge is about 104 ps. Twenty-four registers are 0.043 pF of pins, which leaves about 230 um of wire for the group.
- Upper levels. Above the leaves a level drives few sinks over long wires, and there a ``clkinv_16`` is faster than a ``clkbuf_16`` by the buffer's first stage: at ss with a 80 ps input edge, 0.24 ns into 0.23 pF against 0.41 ns into 0.18 pF, so C18 and C19 took the mean from 3.90 to 3.28 ns with the root, trunk, spine and rib as inverters. Their count is even, so the branch and leaf levels, and every gate, see the clock uninverted; the stage checks the parity of every level that registers or gates hang on and stops on an inverted one. An inverter's input is heavy (37.7 fF for ``clkinv_16``), so the spine and trunk counts of eight keep the pins at 0.16 and 0.30 pF, and the rest of the load is wire. The rib drives ten branch cells and is a ``clkinv_8``: a ``clkinv_16`` there saved 14 ps (C27) for twice the input load on the spine.
- Place. Each cell stands at its group's centre, but a trunk cell stands at the point of its group's box nearest the clock pin, and the root 5 um inside the core's south edge at the pin's x. The port then drives a stub of a few microns (0.16 ns at ss with the ``buf_4`` drive of the constraints, against 0.49 ns in release 1.0), and the trunk runs out from the mouth of the centre channel. With the trunk at the group centres instead, the mean was 3.28 to 3.30 ns (C19, C20) against 3.09 ns (C21).

Clock gates. Every gate becomes an ``sdlclkp_4``, whose 0.5 to 0.6 ns at ss drives a gated net of up to 0.09 pF. A gate whose registers load it by 0.04 pF or less drives them itself and stands in for a leaf cell. A larger gated net gets leaf cells of its own under the gate, which then stands in for a branch cell. Where those leaf cells are still more than 0.14 pF, which is true of the four transmit serializer clocks of 104 registers and the gate of 123 registers, the gate drives branch cells of its own and stands in for the spine and the rib, so that its registers arrive with the rest: in C21, with the serializer gates a branch cell like the others, the serializer's lane outputs came at up to 4.05 ns against a mean of 3.09 ns for all registers. A lower threshold (0.10 pF, C23) took 35 gates onto eight trunk cells and made the tree slower.

Balance. The gated branches still come out early or late against the free flops by the difference between a gate and the cells it stands in for. The stage then finds, for each gate, the mean late arrival of its registers, and puts a ``clkdlybuf4s50_1``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s15_1`` in front of the gate's clock pin when the registers are early against the free flops by at least 0.8 of that cell's delay, in two rounds. A free register that is still more than 0.42 ns early gets a delay cell of its own. This keeps the registers on port paths within the sign-off bar of 500 ps about their mean. T30's stage put in 140 delay cells (release 1.0: 78).

On T30's final database the registers arrive at 3.36 ns at ss on average (spread 1.66 ns), the registers on port paths at 2.85 to 3.52 ns about 3.19 ns, and the SRAM clock pins at 3.16 ns (Integration notes, Clocks and modes), against 4.73 ns at release 1.0's tree stage. That misses the plan's 3.0 ns: the routed upper-level nets are heavier than the grouping's estimate (the worst setup path's rib, a ``clkinv_8``, drives 371 fF where the level allows 0.35 pF), which cost 0.24 ns between the tree stage (3.17 ns) and the routed database. The record of each tree is in Runs, Clock tree by script, and T30 in Runs, Release 1.1 run.

Once the trees exist, ``clock_tree_built`` is set and the SDC is read again, so the port budgets count from the mean arrival of the tree. Repair then runs with all three corners loaded: ``repair_design`` with ``scan_en`` and ``test_mode`` released from case analysis (held at 0, their nets carry no edge, and the scan enable kept a 2.02 ns slew until the ECO in T12), setup repair to a margin of 0.3 ns, legalization and hold repair to a margin of 0.1 ns. The margins cover what routing takes back: the ECO's reroute and diodes took 0.21 ns of setup in E10, and hold ended at +0.3 ps at ff with the earlier margin of 0.05 ns (T8). ``scan_en`` is released for hold repair, so that the scan paths, which are timed only in mode shift, get their hold buffers too. Hold repair leaves the paths from the scan inputs short. Their setup slack is small, because the SCD setup time is 0.8 ns at ss, so the stage puts one ``dlygate4sd1_1`` at a time in front of each such endpoint, at most three rounds, until it meets hold without the margin.

``scripts/clock_report.tcl`` writes ``reports/cts_clocks.txt``: the late (ss) and early (ff) arrival at the clock pins of all registers, of the registers on port paths and of the SRAMs, with the spread of each group. ``make clock-arrivals`` (``scripts/clock_corners.tcl``) gives the same report for the final database at ss, tt and ff, one corner in a session with that corner's extraction, for the integration notes.

Global routing
~~~~~~~~~~~~~~

Signals route on met1 to met4 and the clock on met3 and met4, and supplies use met5 as well. Only met3 carries long horizontal wires, and the data of the four receive and four transmit banks cross the band to the lanes at the east end, so the band is short of horizontal tracks around the two windows. The router takes 0.5, 0.35, 0.1 and 0.05 of met1 to met4 away, so that the long wires leave met1 and met2 for met3 and met4. It runs ten congestion rounds and may end with overflow, which ``reports/groute_congestion.rpt`` marks tile by tile and the detailed router must clear. Timing is not repaired at this stage, because with overflow left the resizer's own incremental route stops on GRT-0232 (G9, G15). The overflow that is left lies mostly in the row of routing tiles that holds the south banks' pin edge, one wire each into a data pin (S1). Release 1.1's tree raised the count from 53 to 113 (T30), all but four in that row again. Release 1.0's tree stage and global route on the same scan database repeat T28's 53 (G20), with the same nets crossing the row and more guides over the banks than T30's, so the new tree adds no demand there; the two routes differ in which of the row's tiles, of vertical capacity 0 to 2, the router takes. ``global_route -grid_origin``, which would move the tile boundary above the banks' edge, did not move the grid (G21, G22; Runs, Overflow at the south banks' pin edge). Antennas are repaired here with ``repair_antennas`` (``sky130_fd_sc_hd__diode_2``, five passes, a ratio margin of 30%, congestion allowed), which breaks long wires with jumpers to the layer above first and adds diodes after. On S1's routes it took 2,433 violations to 12 in four minutes with 2,037 jumpers and 7,672 diodes (G16), so detailed routing starts with them.

The kit's SRAM LEF states no antenna gate area, so ``check_antennas`` would pass any wire into an SRAM input. Make writes a run-time copy of the LEF, ``lib/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef``, that gives every input pin an ``ANTENNAGATEAREA`` of 0.06 um2, and the stage sets the same figures on the master in the database before routing. The stage reports the antenna violations that are left on the global routes. Timing after global route uses the parasitics estimated from the routes.

Detailed routing
~~~~~~~~~~~~~~~~

``detailed_route`` routes met1 to met4 on 8 threads, and its violations go to ``reports/droute_drc.rpt``. The stage writes ``5_4_droute.odb`` and reports the antenna violations of the routed wires in ``reports/droute_antennas.txt``. The ECO stage repairs them after its own reroute.

ECO
~~~

``flow/eco.tcl`` works on the routed database. The rows between the outer macros' halos and the core edge are shorter than the tap distance, so ``tapcell`` leaves them without a tap, and the stage puts a tap in the free site nearest the middle of every row that has none. It reads the parasitics of the three corners, which the extract stage wrote with the kit's rules of their RC corners (``rules.openrcx.sky130A.max.calibre``, ``nom`` and ``min``). The extraction has a stage of its own because the extractor re-encodes the wires that it reads, and a router given those wires found over a million violations. The placement estimate is made before the extracted parasitics are read, only so that repair estimates the wires of the nets it changes from their Steiner trees; without it they count as no wire at all. The tree's non-default rules come off every net before the incremental global route, since under congestion the router dropped them from clock nets and then stopped on a heap underflow (GRT-0183). The tree builder hung some registers on inner nets of the tree, whose wires run to the next level's buffers hundreds of microns away, and the register clock pins of each net whose edge is slower than 130 ps at tt get a ``clkbuf_16`` that drives only them, one for each group of pins within 100 um of each other. A single buffer between two port registers 440 um apart left 287.74 ps at sign-off (T11).

The stage then repairs slew and capacitance with ``buf_1`` and ``clkbuf_1`` kept out, since a new net's route under congestion can run several times its estimate. Repair aims 30% below the slew limit and 20% below the capacitance limits, and ``scan_en`` and ``test_mode`` are released from case analysis while it runs, since a net held constant carries no edge for it (T12: 2.02 ns on the scan enable). Repair judges every net by an estimate, so a net whose route detoured far from its pins keeps its slew (in R4 one net joined pins 974 um apart with 3,542 um of route). Each net still over a limit on the extracted wires gets a ``buf_8``, or a ``buf_16`` for more than four loads, halfway between its driver and the centre of its loads, or beside its driver when that is an SRAM, and a net whose loads lie within 150 um gets its driver's strongest size instead. Setup repair follows. Repair times every net that it changes on a placement estimate, and on a long net of the windows that estimate can be half the routed load (0.19 against 0.39 pF on ``net3175`` of T15). The extraction is therefore read again after setup repair, so that every net that kept its name times on its routed wires, and the drivers are sized once more on it, with pin swaps but no buffering. On T15's routes (E11) the worst path read 0.00 ns after repair but -0.73 ns on the extraction read again, and the sizing pass took it to -0.43 ns and the total from -28.8 to -10.6 ns. Buffer removal crashed the resizer on the re-read parasitics, and buffering stopped it on a net whose global route it could not rebuild (RSZ-0074), so the pass only sizes. Hold repair follows, with ``scan_en`` released so that the scan paths are covered, and delay cells go in front of any endpoint still short, aiming 50 ps past zero (T12 read -0.020 ns at sign-off where the round's own extraction read zero). New cells and nets are named after the round's input database with a letter first. The new and resized cells are legalized with every other cell held in place. Some cells break the nitride poly cut spacing (``npc.2``, 0.27 um) where they abut, as ``o21ai_0`` does to the left of ``and2_0`` by a notch of 0.16 um (T11's four findings). ``scripts/npc_pairs.py`` lists every such pair of the kit's layouts (174 pairs), and the left cell of each pair found in a row moves with a site of padding on its right, every other cell held. The wires of every net on a new, resized or moved cell are removed and routed again, globally and in detail. So are the wires of every net whose stored wire has an extended end point, because a router that reads such a wire back from the database has taken it for a diagonal segment (DRT-1010) or found no access point on a pin of its net (DRT-1231). In the same session ``repair_antennas`` then puts diodes on the nets over the antenna ratio and the router mends what changed, three times at most. A router started afresh on that database met DRT-1231 on the nets above, so the repair stays in the router's session. The antenna repair's legalizer does not keep the tie cells' padding, so the diodes are legalized once more with every other cell held, and the nets of any that moved lose their wires and are routed again inside an incremental global route. Left to the router alone, two such diodes stayed open (E10). ``repair_antennas`` passes over a net that already carries diodes (GRT-0243), so a pin that its three passes leave over the ratio keeps its fault (T22: ``u_rx_window/_10048_/B1`` at 610.67 against 400 on met1, on a net whose diodes sat at other pins). Each pin that the antenna check still reports after the passes gets a diode of its own beside its cell; that diode is legalized with the others and its net is routed again. That reroute can push a neighbour onto a long met1 run (in T23's first try, one pin diode mended ``net3226`` and ``net3218`` rose to a side ratio of 1030 at ``u_rx_window/_10031_/A2``), so the pin diodes go in for up to three rounds, each on the antenna check of the round before. At a slew margin of 30%, T22 found 56 slew pins over the 1.5 ns limit at ss, 47 of them at diodes that the antenna passes had added after design repair and 41 within 5 ps of the limit. A margin of 50% was tried in T23's first ECO: design repair resized 4,124 cells and inserted 1,452 buffers (against 1,606 and 611), 14,846 nets were to be routed again (against 7,825), and the detailed router stopped on congested guides (DRT-0352). The margin stays at 30%. ``reports/6_1_eco_drc.rpt`` lists what the router leaves, ``reports/6_1_eco_antennas.txt`` the antennas, and the first round writes ``6_1_eco.odb``. Setup is repaired to a margin of 0.1 ns, so that the reroute and its diodes leave it positive.

The round runs twice. The first round's reroute and diodes leave a few long nets over the slew limit (T24: 46 pins at ss on three nets, ``net2605`` among them, which runs 1,000 um to ten loads in ``u_tx_arb2``), and its pin-diode rounds moved the antenna fault from net to net in the receive window's cluster and left one (``u_rx_window/_07925_``, 570.55). The second round works on the extraction of the first one's routes (``6_2_extract``) and writes ``6_2_eco.odb``. With timing already met it changes little: in T25 it inserted 62 buffers, resized 103 cells, added 34 hold cells and routed 2,154 nets again, its antenna passes found 21 and then 2 nets and left none, and no slew pin was left over. A second round in E10, before the long-net step and the repair margins existed, had taken back 0.21 ns of the setup that the first one repaired; T25's second round changed setup by +0.011 ns. With the repair margins the round routes about 7,800 nets again (T12, T15), against 2,952 without them (T10), and sign-off then read setup 0.4 to 0.5 ns worse than the round's estimate. The nets that the round rerouted kept their extracted load within a few percent (``net3175``: 0.388 pF before the round, 0.395 pF after it), so most of that difference lay in the estimate of the changed nets and not in the reroute.

A setup fix follows the second round (``flow/fix.tcl``). The round's buffers are timed on the placement estimate until they are routed, so its last setup figure can be optimistic by about 0.1 ns on the extraction of its routes (T37: +0.014 ns in the round, -0.040 ns at the final extraction). The fix reads the extraction of the second round's routes and repairs setup by sizing and pin swaps alone, to a margin of 0.1 ns, so that every net keeps its extracted wire. Only the changed cells move, each with a site of padding on both sides against npc.2, and only their nets are routed again, with up to three antenna passes. It writes ``6_3_fix.odb``.

``flow/finish.tcl`` reports the antennas of the fix stage's database. Fill cells (``fill_1`` to ``fill_8``) then take every free site, ``global_connect`` joins their rails, and the stage writes ``6_final.odb`` and ``6_final.def``. The extract stage then extracts the final database at all three corners in a session of its own, since extraction drops the router's patches, and reports its timing in ``reports/final_timing.txt``.

Stream out
~~~~~~~~~~

``flow/gds.py`` runs in KLayout, as the ORFS stream-out does. It reads ``6_final.def`` with the technology LEF, the cell LEF and the SRAM LEF copy named by full path, since the platform's technology file would look for them beside the DEF, and with the kit's layer map, which draws every pin on its metal's drawing layer as well as its pin layer, so that the DRC deck reads pins as metal. The cell outlines are then replaced by the kit's cell GDS and the SRAM GDS. The script stops on any cell without a layout and on any cell that is not placed.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the flow's settings and the placed database to the floorplan targets and exits non-zero with one line for each miss. It checks the utilization of the floorplan database (taps and endcaps aside) within 0.5 points of 45%, the aspect of 1.5, the 20 um strips, the order, rows and orientations of the macros, that no row runs under a macro and every strip holds rows, every pin's edge and, on the south edge, its channel, signal pins up to met4 and supply pins on met5, and the settings' pin groups, utilization, aspect, strip, macro rows and routing layers. ``make check-floorplan`` runs it on the CI database. ``make check-floorplan-selftest`` runs it with ``tests/cases/floorplan_lanes_west.tcl``, the flow's settings with the transmit lanes moved to the west edge, and passes only when the check rejects it.

Integration notes
=================

``lag`` is placed on the chip as one hard block on sky130hd. Its host streams enter on the west edge, its four PHY lanes on the east edge, and its acknowledgment, APB, clock and test pins on the south edge. Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros sit inside it in two rows, and a power grid on met4 and met5 covers it from edge to edge. The figures below are those of main's base, read from T38's final database or sign-off unless another run is named. T37 built that base from synthesis with the RTL that mends six defects at the ports of release 1.1 (4e72646), and T38 added the setup fix after the second ECO round, signed off the base and wrote its hand-off views (Runs, Port defects mended after release 1.1). The outline follows the synthesized area, so main's die is 0.46 um narrower than that of release 1.1, and the pins and banks that are placed from the core's edges and channels have moved with it. T41 ran the late kit ECO on that base and signed off the late configuration (Runs, Port defects mended after release 1.1), and its figures are those of the late kit below.

Outline
-------

The floorplan stage computes the outline from the synthesized netlist at 45% starting utilization and a width to height ratio of 3:2. The outline therefore changes with each new synthesis. The die origin is at its south-west corner.

==========================  ===================================================================================
Quantity                    Value
==========================  ===================================================================================
Die                         3058.54 um by 2048.16 um, 6,264,380 um2 (T38)
Core                        3038.30 um by 2026.40 um from (10.12, 10.88) um (T38)
Starting utilization        44.98% (T38)
Cell area, SRAMs included   3,158,376 um2 without fill (T38)
Transmit banks              north row at y = 1599.06 um (T38)
Receive banks               south row at y = 32.76 um (T38)
Bank columns                x = 30.36, 801.78, 1573.66 and 2345.08 um, each bank 683.1 um by 416.54 um (T38)
==========================  ===================================================================================

The locked goal holds the die area to at most 6,348,000 um2. The abstract obstructs nwell to met5 over the whole block, and the chip routes nothing over it.

Pins
----

Pins sit on met3 on the east and west edges and on met2 on the south edge, each on the die boundary (met3 0.8 um by 0.3 um, met2 0.14 um by 0.49 um). Each group is spread evenly over its span in the order of its port list and by bit, snapped to the routing tracks. The east and west spans are the north or south half of the band between the macro rows, and the south spans are the mouths of the channels between the south-row macros. The positions are those of the final database of T38.

==================  ==============================================  =====  =====  ====================  ====  ====================
Group               Ports                                           Edge   Layer  Span (um)             Pins  Pin centres (um)
==================  ==============================================  =====  =====  ====================  ====  ====================
lanes transmit      ``lane_tx_*``                                   east   met3   y 1024.18 to 1599.06  76    y 1027.82 to 1594.94
lanes receive       ``lane_interval_start``, ``lane_rx_*``          east   met3   y 449.30 to 1024.18   77    y 453.22 to 1020.34
host transmit       ``s_axis_*``                                    west   met3   y 1024.18 to 1599.06  39    y 1031.22 to 1591.54
host receive        ``m_axis_*``                                    west   met3   y 449.30 to 1024.18   39    y 456.62 to 1016.94
APB                 ``pclk``, ``presetn``, ``apb_*``                south  met2   x 713.46 to 801.78    83    x 714.15 to 801.09
clock and test      ``clk``, ``rst_n``, ``test_mode``, ``scan_*``   south  met2   x 1484.88 to 1573.66  36    x 1485.11 to 1511.79
acknowledgment out  ``ack_out_*``                                   south  met2   x 1484.88 to 1573.66  82    x 1512.25 to 1573.43
acknowledgment in   ``ack_in_*``                                    south  met2   x 2256.76 to 2345.08  82    x 2257.45 to 2344.39
==================  ==============================================  =====  =====  ====================  ====  ====================

``clk`` is at x = 1485.11 um and ``pclk`` at x = 714.15 um (T38). The abstract gives the position of each pin. Lane n uses bits 16n+15 to 16n of the data buses and bit n of the others.

Clocks and modes
----------------

``clk`` clocks the core, the SRAMs and all ports except the APB ports. ``pclk`` clocks the APB slave and is asynchronous to ``clk``. Each clock pin drives a tree inside the block.

=====  ============  =============  =================  ================
Clock  Period, func  Period, shift  Setup uncertainty  Hold uncertainty
=====  ============  =============  =================  ================
clk    12.8 ns       40 ns          0.4 ns             0.05 ns
pclk   20 ns         40 ns          0.6 ns             0.05 ns
=====  ============  =============  =================  ================

Mode func holds ``test_mode`` and ``scan_en`` at 0. Mode shift holds them and both resets at 1, with the tester driving both clock ports at 25 MHz. Port delays count from the mean clock arrival at the registers inside the block, not from the clock pin. The chip clock tree must therefore treat ``clk`` and ``pclk`` as sinks with the arrival times below.

The arrivals are those of T38's final database, one corner in a session with that corner's extraction (``make clock-arrivals``, ``scripts/clock_corners.tcl``): the late arrival at the register clock pins, with the OCV derate, in ns.

=====  ====================  =====================  =====================  =====================
Clock  Registers             ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
                             min / mean / max       min / mean / max       min / mean / max
=====  ====================  =====================  =====================  =====================
clk    all (11,491 pins)     2.934 / 3.433 / 4.696  1.663 / 1.923 / 2.564  1.098 / 1.270 / 1.647
clk    on port paths (426)   2.934 / 3.244 / 3.718  1.670 / 1.834 / 2.082  1.124 / 1.221 / 1.378
clk    SRAM clock pins (16)  3.035 / 3.303 / 3.590  1.734 / 1.883 / 2.037  1.166 / 1.255 / 1.351
pclk   all (123)             1.541 / 1.556 / 1.570  0.840 / 0.849 / 0.858  0.552 / 0.558 / 0.565
=====  ====================  =====================  =====================  =====================

The report takes one register for each output port, so it counts fewer registers on port paths than the sign-off command, which finds 722 on ``clk`` in T39. The sign-off command takes each arrival without the derate. Its own figure of the mean ``clk`` arrival is 3.275 ns at ss, 1.836 ns at tt and 1.214 ns at ff (T39, on T38's database), and its check that holds the registers on port paths within 500 ps of that mean passed at 0.477 ns at ss in T38.

=========================================  ===================  ===================  =====
Ports                                      Mode func            Mode shift           Load
=========================================  ===================  ===================  =====
``lane_*``, ``lane_interval_start``        8.3 ns on ``clk``    10 ns on ``clk``     20 fF
``s_axis_*``, ``m_axis_*``                 5.8 ns on ``clk``    10 ns on ``clk``     10 fF
``ack_in_*``, ``ack_out_*``                6.4 ns on ``clk``    10 ns on ``clk``     10 fF
``apb_*``                                  10 ns on ``pclk``    10 ns on ``pclk``    10 fF
``scan_in[14:0]``, ``scan_out[14:0]``      10 ns on ``clk``     10 ns on ``clk``     10 fF
``scan_in[15]``, ``scan_out[15]``          10 ns on ``pclk``    10 ns on ``pclk``    10 fF
``rst_n``, ``presetn``                     asynchronous         held at 1
``test_mode``, ``scan_en``                 held at 0            held at 1
=========================================  ===================  ===================  =====

Each figure is both the input and the output delay of its group, and minimum delays are 0. Inputs are driven by ``sky130_fd_sc_hd__buf_4``. Timing carries 5% on-chip variation on cells and nets and 10% on the SRAM arcs. In the hand-off SDC each delay is referred to a register clock pin inside the block (``u_rx_lane0/g_row[1].row_entry_reg[0]/CLK`` for ``clk`` and ``u_regs/apb_prdata_reg[0]/CLK`` for ``pclk`` in T38's views), which is how the mean arrival is kept.

The lane pins carry no logic between pin and register. The PHY must therefore raise ``lane_tx_ready`` whenever it can take a halfword, whether or not ``lane_tx_valid`` is 1, because a PHY that waits for valid stalls the lane for good (Interface, PHY lanes).

Reset and link start
--------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released through a two-stage synchronizer. A domain leaves reset at the second edge of its clock after its pin rises. The two resets are independent, and either can be applied alone at any time. ``rst_n`` must stay low for at least 80 ns (four ``pclk`` cycles) so that the APB domain sees each core reset. While the core domain is in reset, ``s_axis_tready``, ``lane_rx_ready`` and ``ack_in_ready`` are 0, and so are ``m_axis_tvalid``, ``lane_tx_valid``, ``lane_tx_first`` and ``ack_out_valid``.

After power-up the block is brought into operation in this order:

1. Hold ``rst_n`` and ``presetn`` low with both clocks running, then release them.
2. Wait until ``APB_STATUS`` bit 0 reads 0. It returns to 0 between 4 and 6 ``pclk`` edges after the core reset ends, and reads 1 in the first two ``pclk`` cycles after the APB domain leaves reset. A core register access while it reads 1 ends with ``apb_pslverr`` and has no effect, except in those first two cycles, where the access waits until the state of the core reset is known.
3. Write the tone map, whose capacities are all 0 after reset, then ``RESEND_TIMEOUT``, ``ACK_INTERVAL``, ``TX_START`` and ``RX_START``.
4. Set ``CTRL.LINK_EN``.

A core reset alone loses the unacknowledged transmit blocks, the received blocks not yet passed to the MAC and the frame in progress on each host stream. The MAC must abort the transmit frame it was sending and discard any partial receive frame. The link then stays disabled, and software restarts it at both ends:

1. Clear ``LINK_EN`` at both ends.
2. Wait until the traffic in flight on the lanes and acknowledgment paths has drained.
3. Write ``TX_START`` at each end equal to ``RX_START`` at the other.
4. Set ``LINK_EN`` at both ends.

An APB reset alone leaves the core domain running with its register values. A core register access cut by it is either completed as requested or not done at all, and its read data are lost.

Power
-----

The block has one supply domain. ``VPWR`` and ``VGND`` are its only supply pins, and the ``vccd1`` and ``vssd1`` pins of the SRAMs and the ``VPB`` and ``VNB`` pins of the cells are joined to them inside. Each net is fed only at the ends of its met5 straps, where it has a pin of 5 um by 1.6 um on met5 at the west and the east die edge (T38).

====  =====  ====  ===================================================================
Pin   Layer  Pins  Centres (um)
====  =====  ====  ===================================================================
VPWR  met5   148   x = 2.5 and 3056.04, y = 29.48 + 27.2 k for k from 0 to 73
VGND  met5   150   x = 2.5 and 3056.04, y = 24.48 + 27.2 k for k from 0 to 74
====  =====  ====  ===================================================================

The grid is built by ``flow/pdn.tcl`` from the widths and pitches in ``flow/settings.tcl``. Its straps run in pairs, each ``VPWR`` strap 5 um beyond its ``VGND`` strap (3.4 um apart). The top met5 ``VPWR`` strap is the exception. It lies at y = 2028.10 um, reaches neither die edge and therefore has no pin. Over each macro the met5 straps drop onto the macro's ``vccd1`` and ``vssd1`` columns. The positions and counts are those of T38's final database.

=====  ==========  =======  ========  ================================================================================================
Layer  Direction   Width    Pitch     Extent
=====  ==========  =======  ========  ================================================================================================
met1   rails       0.48 um  2.72 um   every standard cell row
met4   vertical    1.6 um   54.28 um  56 pairs from x = 15.12 um and one more pair at x = 3036.82 um, broken where they cross a macro
met5   horizontal  1.6 um   27.2 um   74 pairs from die edge to die edge, one more ``VGND`` strap at y = 2037.28 um and the top ``VPWR`` strap
=====  ==========  =======  ========  ================================================================================================

The specification limits static drop to 3% per rail with each SRAM taken as 6 mW. The drop is judged from the feed pins. The drop of the chip grid up to those pins adds to it, and the IR budget of the chip must be divided between the two levels.

================================================  ============  ================  ================
Source                                            Power         ``VPWR``          ``VGND``
================================================  ============  ================  ================
hand estimate (Physical design, Power grid)       about 110 mW  5.6 mV (0.3%)
sign-off, T7                                      144.4 mW      6.59 mV (0.37%)   6.09 mV (0.34%)
sign-off, T8                                      144.3 mW      6.59 mV (0.37%)   not recorded
sign-off, T16                                     147.0 mW      6.67 mV (0.37%)   6.41 mV (0.36%)
sign-off, T25                                     145.7 mW      6.54 mV (0.36%)   6.42 mV (0.36%)
sign-off, T38 (``VGND``: T39)                     137.95 mW     6.49 mV (0.36%)   6.29 mV (0.35%)
================================================  ============  ================  ================

Of the 144.4 mW of T7, 82.7 mW is in the eight SRAMs. Of T38's 137.95 mW, 82.7 mW is in the eight SRAMs and 18.37 mW in the clock network of 1,675 cells (``make power-groups``).

Scan
----

The design is full scan with 16 chains, stitched in placement order within each clock domain. No chain crosses between the domains or ends on the first stage of a synchronizer. Each ``scan_in[n]`` enters through a ``sky130_fd_sc_hd__buf_4`` (``scan_in_buffer_n``), and each ``scan_out[n]`` leaves through an ``and2_1`` of the last flop and ``scan_en`` (``scan_out_gate_n``). The scan outputs therefore read 0 outside shift.

========  =====  ========  ========================================
Chains    Clock  Flops     Ports
========  =====  ========  ========================================
0 to 14   clk    765       ``scan_in[14:0]``, ``scan_out[14:0]``
15        pclk   123       ``scan_in[15]``, ``scan_out[15]``
========  =====  ========  ========================================

The lengths are those of T38's final database (11,598 flops). A full load takes 765 shift cycles. To shift, ``test_mode`` and ``scan_en`` are held at 1, both resets are held inactive, and ``clk`` and ``pclk`` run at 25 MHz. Mode shift met setup (+2.168 ns at ss) and hold (+0.078 ns at ff) in T38, and the scan shift check passed all 16 chains on T38's final database.

SRAM timing
-----------

The SRAM has only a typical Liberty (TT, 1.8 V, 25 C), and the flow uses a copy of it at all three corners with a 10% derate in place of the 5% of the cells. All timing figures of this block rest on it, the hand-off timing models included, and each is an estimate in that respect. The figures below are read from that Liberty and are estimates too.

============================================================  ===============================================
Arc                                                           Value
============================================================  ===============================================
``dout0`` after the falling edge of ``clk0``                  0.383 to 0.529 ns over 1.7 to 27.6 fF of load
setup of ``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``  0.103 ns before the rising edge
hold of the same pins                                         -0.056 ns
minimum period and minimum pulse width                        1.956 ns and 0.978 ns
input pin capacitance                                         6.89 fF
============================================================  ===============================================

Read data follow the falling edge, 6.4 ns into the cycle. With the derate they are out by 6.98 ns, which leaves about 5.4 ns after the 0.4 ns uncertainty for the wire to the capture register beside the macro and its setup. The kit's Liberty limits ``addr0`` and ``wmask0`` to a 0.04 ns transition, which no cell can drive. The copies read by the flow drop that limit, and the SDC holds all pins to 1.5 ns.

Late kit
--------

The late release of the kit is generated from the installed kit by ``make late-kit`` (see the chapter Late kit). The block keeps its outline, pins and SRAM placement in both kits. The figures of main's late configuration are those of T41, on T38's base.

========================================  ==============================================================================
Item                                      Late kit against the installed kit
========================================  ==============================================================================
met1 to met3 capacitance per unit length  +15% in the technology LEF, the extraction rules of all three RC corners and the wire estimate
banned cells                              ``mux4``, ``a2111o``, ``a2111oi``, ``o2111a``, ``o2111ai`` and the 11 drive-1 scan flops, 27 cells in all
resistance, other layers, SRAM views      unchanged
banned instances in the base              11,754 in the final database of T38 (10,968 drive-1 scan flops, 688 ``mux4``, 98 four-input AND-OR cells)
========================================  ==============================================================================

The ECO (``eco/late.tcl``) works on a copy of the routed base database. It replaces each drive-1 scan flop with the drive-2 flop of the same function, which has the same pins and is one site wider. Each four-input AND-OR cell becomes the three-input cell of the same drive behind an ``or2`` or ``and2``, and each ``mux4`` becomes three ``mux2``. Each SRAM output net above 75% of the SRAM's 27.56 fF output limit at ss on the late extraction gets a ``buf_4`` beside the pin, so that the SRAM drives only that buffer (31 of 512 nets on T38's base). Since the late rules slow the clock tree's long nets, the registers on port paths can fall more than sign-off's 500 ps ahead of the mean clock arrival (0.552 ns in release 1.1's late sign-off without them, T30), so each clock driver whose port registers arrive more than 0.37 ns ahead of the mean at ss on the late extraction, with the 5% derate, gets a clock delay cell in front of its clock input (``eco/port_balance.tcl``; 18 ``clkdlybuf4s15_1`` on T38's base, in front of leaf buffers). The ECO then repairs timing on the late extraction, legalizes the changed cells with the other cells held, and routes the changed nets again. Two more rounds repeat the ECO of the flow with the late views, as in the base, the second on the extraction of the first one's routes. A last stage splits each net that is still over its slew or capacitance limit on the extraction of the second round's routes into clusters of loads no wider than 250 um, each behind its own buffer at the cluster's centroid (``eco/late_slew.tcl``), since the rounds' long-net step takes a net whose loads lie on both sides of its driver for a short one (T32: two scan enable nets, 18 pins at up to 1.75 ns against 1.5 ns at ss). Where the driver's own pin is over its limit and the loads form one cluster, the buffer goes beside the driver instead, because a buffer at the loads would leave the driver with the whole wire. In T41 the stage buffered three nets with four cells, two of them beside their drivers, and the worst slew at sign-off was 1.077 ns at ss. The late sign-off configuration keeps the same limits with pins, pin order and outline frozen, and a separate check holds the SRAM placement to that of the base. The late configuration reads the late kit's own synthesis of the same RTL as its reference, since the base's synthesized netlist holds cells that the late kit has no view of. On T25's base the chain ran as L10 and L11 (Runs, Late kit on the signed-off base), which left one SRAM output pin 0.06 fF over its limit, and with the SRAM output buffers as L12 (Runs, SRAM output buffers in the late kit), which passed every group.

Hand-off views
--------------

``make handoff`` (``flow/flow.mk``) brings the final GDS and the final extraction of the base up to date and writes its views to ``build/lag/handoff``. ``make late-handoff`` (``eco/late.mk``) does the same for the late kit ECO's final database, with the late kit's LEF, Liberty and extraction rules, and writes to ``build/lag_late/handoff``. Each view is written in an OpenROAD session of its own with one corner loaded, since with several corners loaded a timing model can take another corner's delays. ``make signoff`` builds both sets.

====================================================  ==============================================================================
File                                                  Contents
====================================================  ==============================================================================
``lag.gds``                                           final layout with the kit's cell and SRAM layouts
``lag.lef``                                           abstract with signal and supply pins, obstructions over the occupied layers
``lag.v``                                             netlist without fill, tap, endcap and antenna diode cells
``lag_physical.v``                                    netlist with every cell and the supply pins, for LVS at the chip level
``lag_<corner>.lib``                                  timing model of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each with the SPEF of its RC corner and no input driving cell
``lag_max.spef``, ``lag_nom.spef``, ``lag_min.spef``  parasitics of the final database at the three RC corners
``lag_func.sdc``, ``lag_shift.sdc``                   constraints of each mode as read on the final database
====================================================  ==============================================================================

Open items
----------

* The base passes every check of the sign-off command in both modes at every corner (T38, and T39 on the same database), with setup +0.103 ns at ss, hold +0.078 ns at ff and no slew, capacitance or antenna miss. The worst hold path runs from ``ack_in_bitmap[24]`` into ``u_tx_window/port_bitmap_reg[24]``, and the registers on port paths lie within 0.477 ns of the mean clock arrival of all registers, against the bar of 0.5 ns.
* The ``clk`` tree's mean arrival is 3.43 ns at ss (T38), over the 3.0 ns that release 1.1 aimed at. The chip's tree must allow for the arrivals above.
* On the late kit, main's late build (T41's database, T42's release run) passes every check of the sign-off command (setup +0.067 ns at ss, hold +0.055 ns at ff, 141.18 mW, no slew, capacitance or antenna miss), with the registers on port paths within 0.424 ns of the mean clock arrival at ss after the late ECO's 18 clock delay cells.
* Global routing ends with 102 overflows (T37's global route, which T38 kept), all in the row of tiles at the south banks' pin edge. Detailed routing ends clean.
* DRC and LVS passed with the SRAMs as black boxes, and DRC did not check density (T38).
* No chip-level router has read the abstract yet, and pin access through its obstructions is unchecked.

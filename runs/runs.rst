Runs
====

Every run below is of the full-size design on sky130hd, at the flow settings of its commit. Timing is at ss_100C_1v60 with 5% OCV, the locked uncertainty and estimated placement parasitics, with ideal clocks, so it is an estimate. The SRAMs have only a typical Liberty, which the flow derates by 10%. Hold is at ff_n40C_1v95. Nothing has been routed yet, so overflow and DRC counts are not available.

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

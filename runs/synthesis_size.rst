Trial synthesis and lane FIFO depth
===================================

The first synthesis of the full-size RTL was run at three lane FIFO depths with the flow's synthesis script (``flow/synth.tcl``, ABC mapping for delay at the slow corner), on the RTL of the commit that adds this record, with ``LANE_FIFO_DEPTH`` changed in a copy of the package. Cell counts include the buffers and inverters that the delay-first mapping inserts.

.. list-table::
   :header-rows: 1

   * - ``LANE_FIFO_DEPTH``
     - Cells
     - Area (um2, SRAMs included)
     - ``lag_rx_lane`` (each)
     - ``lag_tx_lane`` (each)
   * - 16
     - 66,345
     - 2,800,352
     - 3,012
     - 3,057
   * - 32
     - 78,507
     - 2,936,906
     - 4,668
     - 4,526
   * - 48
     - 94,594
     - 3,085,464
     - 6,758
     - 6,447

The depth was set to 16, the end of the allowed range that comes nearest 36,000 cells. The count is still far above 36,000. At depth 16 the largest units are ``lag_rx_window`` (15,314 cells), ``lag_tx_window`` (10,414) and ``lag_tonemap`` (5,174), and 11,000 of the cells are flip-flops. The mapping accounts for much of the rest: the delay-first ABC script builds the FIFO read selection and the descriptor logic from two-input gates (12,644 nand2, 9,767 nor2, 4,993 inverters, 4,340 buffers). The same RTL at depth 16 mapped by ABC's default script with a 12.8 ns delay target gave 48,228 cells. Function was not cut to reach the planned size.

Link aggregator specification
=============================

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``lag_tx_ingress``
     - AXI4-Stream slave, cuts frames into blocks, allocates slots, writes payload words
     - none
   * - ``lag_tx_window``
     - transmit descriptors, acknowledgment port, align and apply stages, resend aging and the resend search
     - 64 descriptors in flops
   * - ``lag_tx_sched``
     - chooses the next block (resend first) and the lane, by weighted credit from the tone map
     - credit counters
   * - ``lag_tx_lane`` (4)
     - fetches a block's words, serializes them to halfwords, inserts header and frame check sequence
     - one transmit lane FIFO
   * - ``lag_rx_lane`` (4)
     - deserializes, parses the header, checks the frame check sequence, claims the slot, queues words
     - one receive lane FIFO
   * - ``lag_rx_window``
     - receive descriptors, slot claims, the received set and the outgoing acknowledgment
     - 64 descriptors in flops
   * - ``lag_rx_release``
     - reads slots in order from ``rx_base``, AXI4-Stream master
     - output queue
   * - ``lag_bank_arbiter`` (8)
     - port arbiter of one buffer bank, with address and data selection and read capture
     - none
   * - ``lag_tonemap``
     - 16 intervals, each a duration and four lane capacities, and the interval timer
     - table in flops
   * - ``lag_regs``
     - APB slave in the ``pclk`` domain, core registers and counters, handshake between them
     - registers
   * - ``lag_sram``, ``lag_clock_gate``, ``lag_sync``, ``lag_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell, the bit synchronizer and the reset synchronizer
     -

Unit boundaries
---------------

Every signal below is on ``clk`` and every register is reset by the synchronized core reset, except where noted. Sequence numbers are 16 bits and slots 6 bits.

Buffer banks
~~~~~~~~~~~~

Word w of slot s is in bank ``w % 4`` at address ``{s, w[4:2]}``. There are four transmit banks and four receive banks. Each bank has one ``lag_bank_arbiter`` with one host port and four lane ports. On the transmit banks the host port belongs to ``lag_tx_ingress`` (writes) and lane port n to ``lag_tx_lane`` n (reads). On the receive banks the host port belongs to ``lag_rx_release`` (reads) and lane port n to ``lag_rx_lane`` n (writes).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``host_req``
     - 1
     - host
     - Access in this cycle. Always granted.
   * - ``host_write``
     - 1
     - host
     - Write, else read.
   * - ``host_addr``
     - 9
     - host
     - Bank address.
   * - ``host_wdata``
     - 32
     - host
     - Write data.
   * - ``host_rvalid``
     - 1
     - arbiter
     - ``rdata`` holds the host's read data, two cycles after its request.
   * - ``lane_req``
     - 4
     - lanes
     - Access wanted in this cycle. Held until granted.
   * - ``lane_write``
     - 4
     - lanes
     - Write, else read.
   * - ``lane_addr``
     - 4 x 9
     - lanes
     - Bank address.
   * - ``lane_wdata``
     - 4 x 32
     - lanes
     - Write data.
   * - ``lane_grant``
     - 4
     - arbiter
     - Combinational, in the cycle of the request: the access is taken. Never with ``host_req``.
   * - ``lane_rvalid``
     - 4
     - arbiter
     - ``rdata`` holds that lane's read data, two cycles after its grant.
   * - ``rdata``
     - 32
     - arbiter
     - Read data, registered beside the macro.

A request in cycle t reaches the macro's pins in cycle t, the macro samples them at the edge that ends cycle t, gives read data after the falling edge of cycle t+1, and the arbiter registers it at the edge that ends cycle t+1. Read data are therefore valid in cycle t+2. Lanes are served round robin, starting after the lane granted last.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``lag_regs`` gives these registers on ``clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - To
     - Meaning
   * - ``link_enable``
     - 1
     - all core units
     - ``CTRL.LINK_EN``
   * - ``tx_start``
     - 16
     - ``lag_tx_window``, ``lag_tx_ingress``
     - ``TX_START``
   * - ``rx_start``
     - 16
     - ``lag_rx_window``
     - ``RX_START``
   * - ``resend_timeout``
     - 16
     - ``lag_tx_window``
     - ``RESEND_TIMEOUT``
   * - ``ack_interval``
     - 16
     - ``lag_rx_window``
     - ``ACK_INTERVAL``
   * - ``tonemap_count``
     - 5
     - ``lag_tonemap``
     - ``TONEMAP_COUNT``
   * - ``tm_write``, ``tm_addr``, ``tm_wdata``
     - 1, 5, 32
     - ``lag_tonemap``
     - Table write: ``tm_addr`` is ``{k, word}`` with word 0 the duration and word 1 the capacities.
   * - ``tm_addr``, ``tm_rdata``
     - 5, 32
     - from ``lag_tonemap``
     - Table read, combinational.

The units report to ``lag_regs``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``tx_base``, ``tx_next``, ``ack_limit``
     - 16 each
     - ``lag_tx_window``
     - Transmit window state.
   * - ``tx_window_full``
     - 1
     - ``lag_tx_window``
     - 64 blocks held.
   * - ``rx_base``
     - 16
     - ``lag_rx_window``
     - Receive window state.
   * - ``rx_head_received``
     - 1
     - ``lag_rx_window``
     - The slot at ``rx_base`` is received.
   * - ``event_resend``
     - 1
     - ``lag_tx_sched``
     - A resend candidate was given to a lane.
   * - ``event_ack_error``
     - 1
     - ``lag_tx_window``
     - An acknowledgment was ignored.
   * - ``event_crc_error``
     - 4
     - ``lag_rx_lane`` n, bit n
     - A claimed block failed the check or was cut short.
   * - ``event_rx_drop``
     - 4
     - ``lag_rx_lane`` or ``lag_rx_window``, bit n for lane n
     - A header was dropped.

``lag_tonemap`` gives ``lane_capacity`` (4 x 8 bits, registered) to ``lag_tx_sched``.

Clock gates
~~~~~~~~~~~

``lag_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and ``gated_clk``. Its test enable is ``scan_en``. It gates each storage row of the lane FIFOs, the descriptor tables and the tone-map table. Rows hold no reset.

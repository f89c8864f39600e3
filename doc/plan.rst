Link aggregator specification
=============================

The link aggregator (``lag``) joins the modem's MAC to four PHY lanes, two bands by two spatial streams. It runs a selective-repeat protocol over the lanes. Transmit frames are cut into numbered blocks of 32 words, kept in a retransmit buffer until the peer acknowledges them, and striped over the lanes in proportion to each lane's capacity in the current tone-map interval. Received blocks are checked, put in sequence order in a reorder buffer and passed to the MAC in order. The ports, registers and the protocol as seen at the pins are given in the chapter Interface. This chapter gives the implementation: units, pipelines, clocking, test, floorplan and the sizes and margins that follow from them.

The block is one flat level on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, four for transmit payloads and four for receive payloads. Descriptors, lane FIFOs and the tone-map table are flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Use
   * - core
     - ``clk``
     - 12.8 ns (78.125 MHz)
     - 0.4 ns
     - SRAMs, lanes, host streams, acknowledgment ports
   * - APB
     - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - APB slave and its registers, asynchronous to ``clk``
   * - scan shift
     - ``clk`` and ``pclk``
     - 40 ns (25 MHz)
     - as above
     - both driven by the tester in mode ``shift``

Hold uncertainty is 50 ps on every clock. Setup is signed off at ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with minimum RC, with 5% on-chip variation on cells and nets and 10% on the SRAMs, whose Liberty is typical only.

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis, and mode ``shift`` holds both at 1. The SDC names the clocks after their ports in both modes.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released through a two-stage ``lag_reset_sync`` in its own domain, which ``test_mode`` bypasses. The only paths between the domains are the register handshake of ``lag_regs`` (request and acknowledge through ``lag_sync``, with held and qualified address and data) and the synchronized core reset seen by the APB side.

Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` cells behind ``lag_clock_gate``, with ``scan_en`` on the test enable. Every storage row of the lane FIFOs, the descriptor tables and the tone-map table has its own gate, so the rows need no load multiplexer.

Test
----

The design is full scan with separate chains for the two domains: chains 0 to 14 hold the ``clk`` registers and chain 15 the ``pclk`` registers. No chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL, with ``scan_out`` tied low until the chains are stitched after placement.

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

Sizes and margins
-----------------

Lane load
~~~~~~~~~

A block occupies a lane for 68 halfwords, so a lane that takes one halfword per cycle carries one block in 68 cycles, and four such lanes carry one block in 17 cycles. The target is one new block every 32 cycles with one block in ten resent, or 1.1 copies in 32 cycles. That needs 1.1 x 68 / 32 = 2.34 halfwords per cycle over all lanes, which is 58% of what four lanes at full rate can take. The remaining 42% covers lanes whose PHY takes halfwords at less than one per cycle.

Bank load
~~~~~~~~~

Word w of a block is in bank ``w % 4``, so every block touches every bank eight times. On transmit, the ingress writes 8 words per bank per block and the lanes read 8 x 1.1 = 8.8, which is 16.8 accesses in 32 cycles, or 53% of a bank's cycles at the target rate. The peak, with the ingress at one word per cycle and four lanes each reading a word every two cycles, is 0.25 + 0.5 = 75%. The receive banks see the same figures with the roles of host and lanes exchanged. The host port has strict priority, so its stream never waits inside a block, and the lanes take the rest round robin.

Release read loop
~~~~~~~~~~~~~~~~~

``lag_rx_release`` issues a read in cycle t from its own register. The macro samples the address at the end of cycle t, gives data after the falling edge of cycle t+1, and the arbiter registers it at the end of cycle t+1. The data cross the band back to the release unit and are written to its queue at the end of cycle t+2. A read is issued only while the queue has room for it and every read in flight, so the loop from the queue's level to a new entry is four cycles. The queue depth is that loop plus two, rounded up to a minimum of eight entries, so one more register on the path across the band still leaves the stream at one word per cycle.

Round trip and resend timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At one block every 32 cycles a window of 64 blocks reuses each slot 2048 cycles after it was allocated. A block is written in 32 cycles, waits for a lane for up to about 68 cycles and takes 68 cycles on its lane, so its last halfword leaves about 170 cycles after allocation. With a round trip of R cycles (from a block's last halfword to its acknowledgment arriving) and a resend timeout T, a block becomes a candidate at most 1.25 T after its last halfword, because the timeout is resolved to a quarter. A resend then costs up to about 100 cycles of waiting and sending. The slot is free in time when

- one loss: 170 + 1.25 T + 100 + R is at most 2048,
- two losses of the same block: 170 + 2 (1.25 T + 100) + R is at most 2048.

With T = 1.5 R the bounds are R of at most 618 cycles for one loss and 353 cycles for two. ``RESEND_TIMEOUT`` is set to 1.5 to 2 times the round trip. The throughput run of the testbench uses a round trip of 200 cycles and a timeout of 400 cycles, which frees a slot lost twice after about 1570 cycles.

Outline
~~~~~~~

The starting utilization is the area of every instance of the synthesized netlist, SRAMs included, over the core area, at 45%. Each macro is 683.1 um by 416.54 um (0.2845 mm2), so the eight take 2.276 mm2. With about 0.5 mm2 of standard cells the core is about 6.2 mm2, or 3.04 mm by 2.03 mm at a width to height ratio of 3:2. A row of four macros is 2732 um wide, which leaves about 270 um in each row for two strips of at least 20 um at the core boundary and three channels. The two macro rows and their outer strips take 873 um of the height, which leaves a centre band of about 1.15 mm for the logic. The flow computes the outline from the first synthesis at full size.

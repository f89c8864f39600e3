Interface
=========

The link aggregator (``lag``) sits between the MAC and four PHY lanes. Frames from the MAC are cut into numbered blocks, striped over the lanes and kept until the peer acknowledges them. Blocks from the lanes are checked, put in sequence order and passed to the MAC. This chapter gives what is seen at the ports and registers. Every rule that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 78.125 MHz (12.8 ns). Clocks every port except the APB ports.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``pclk``.
   * - ``test_mode``
     - in
     - Holds 0 in operation. At 1 the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.
   * - ``scan_en``
     - in
     - Holds 0 in operation. At 1 the scan chains shift and every clock gate is open.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chain 15 holds the ``pclk`` registers, chains 0 to 14 the ``clk`` registers.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. They read 0 outside shift.

The core domain is in reset from the fall of ``rst_n`` until the second ``clk`` edge after its rise. The APB domain is in reset from the fall of ``presetn`` until the second ``pclk`` edge after its rise. The resets are independent, and either can be applied alone at any time. ``rst_n`` must stay low for at least 80 ns (four ``pclk`` cycles), so that the APB domain sees every core reset.

While the core domain is in reset:

- ``s_axis_tready``, ``lane_rx_ready`` and ``ack_in_ready`` are 0, so no transfer is accepted on ``s_axis``, the receive lanes or ``ack_in``.
- ``m_axis_tvalid``, ``lane_tx_valid``, ``lane_tx_first`` and ``ack_out_valid`` are 0.
- An APB access to a core register ends at once with ``apb_pslverr`` set (see `Registers`_).

A core reset loses every unacknowledged transmit block, every received block not yet passed to the MAC, and the frame in progress on each host stream. After it, the link stays disabled (``CTRL.LINK_EN`` is 0) until software restarts it (see `Link start and restart`_). The MAC must abort the transmit frame it was sending when the core reset began and discard any partial receive frame. The first word on ``s_axis`` that is accepted after the link is enabled starts a new frame, and so does the first word on ``m_axis``.

While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are 0 and no access is taken. The core domain keeps running with the register values it holds. An APB reset during an access to a core register either lets the access complete in the core as issued or leaves it undone. It never writes another address or another value. The read data of such an access are lost.

Host transmit stream (``s_axis``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[31:0]``
     - in
     - Frame data, byte 0 in bits 7 to 0.
   * - ``s_axis_tkeep[3:0]``
     - in
     - Byte enables. Must be 4'b1111 on every word but the last of a frame. On the last word it is 4'b0001, 4'b0011, 4'b0111 or 4'b1111.
   * - ``s_axis_tlast``
     - in
     - Last word of a frame.
   * - ``s_axis_tvalid``
     - in
     - Word valid.
   * - ``s_axis_tready``
     - out
     - Word accepted at a clock edge with ``s_axis_tvalid`` high.

The stream follows AXI4-Stream rules. A word is transferred at a rising edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. ``s_axis_tready`` is 1 when the core is out of reset, the link is enabled, and a slot is free for the block being filled (at most 64 blocks unacknowledged). It does not depend on ``s_axis_tvalid``. Within a block it stays 1, so the stream takes one word per cycle.

Each frame is cut into blocks of 32 words. A frame's last block holds the remaining 1 to 32 words, and the last word of a frame always closes a block. A frame of 32 words is one block. Frames of any length are allowed.

Host receive stream (``m_axis``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[31:0]``
     - out
     - Frame data.
   * - ``m_axis_tkeep[3:0]``
     - out
     - 4'b1111 on every word but the last of a frame. On the last word it gives the byte count of that word as on ``s_axis``.
   * - ``m_axis_tlast``
     - out
     - Last word of a frame.
   * - ``m_axis_tvalid``
     - out
     - Word valid. Once asserted, it stays asserted with stable data until the word is taken, except when the core is reset or the link is disabled.
   * - ``m_axis_tready``
     - in
     - The MAC takes the word.

Blocks are passed to the MAC in sequence order, starting at ``RX_START``, each exactly once. The words of a block are its valid words only. A block whose end-of-frame flag is set ends with ``m_axis_tlast``. With ``m_axis_tready`` held at 1, the stream gives one word per cycle within a block, and across a block boundary when the next block's last halfword was transferred at least 10 cycles before the last word of the block ahead of it. More is needed when the words of that block wait for a buffer bank, as they can behind other lanes' words or behind a run of one-word blocks on ``m_axis`` (see `Requests that meet`_).

When the link is disabled or the core is reset, ``m_axis_tvalid`` falls in the next cycle even if the word was not taken, and the MAC discards the partial frame.

PHY lanes
---------

There are four lanes. Lanes 0 and 1 are band A, spatial streams 0 and 1. Lanes 2 and 3 are band B, streams 0 and 1. Lane n uses bits 16n+15 to 16n of the data buses and bit n of the other buses.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lane_tx_data[63:0]``
     - out
     - Transmit halfwords.
   * - ``lane_tx_first[3:0]``
     - out
     - Set with the first halfword of a block.
   * - ``lane_tx_valid[3:0]``
     - out
     - Halfword valid.
   * - ``lane_tx_ready[3:0]``
     - in
     - The PHY takes the halfword.
   * - ``lane_rx_data[63:0]``
     - in
     - Received halfwords.
   * - ``lane_rx_first[3:0]``
     - in
     - Set with the first halfword of a block.
   * - ``lane_rx_valid[3:0]``
     - in
     - Halfword valid.
   * - ``lane_rx_ready[3:0]``
     - out
     - The lane takes the halfword.
   * - ``lane_interval_start``
     - in
     - A one-cycle pulse from the PHY at the start of its tone-map interval 0.

A halfword is transferred at a rising edge of ``clk`` where valid and ready of its lane are both 1. The lane ports have no logic between pin and register, which sets two rules:

- The transmit output registers load only in cycles where ``lane_tx_ready`` is 1. The PHY must therefore raise ``lane_tx_ready`` whenever it can take a halfword, whether or not ``lane_tx_valid`` is 1. A PHY that waits for ``lane_tx_valid`` before it raises ready stalls the lane for good. ``lane_tx_valid`` may fall between halfwords of a block. While ``lane_tx_ready`` is 0, ``lane_tx_valid``, ``lane_tx_first`` and ``lane_tx_data`` all hold.
- ``lane_rx_ready`` is a registered almost-full flag. The PHY may send while it is 1 and need not wait for it otherwise. It is 1 from the third ``clk`` edge after ``rst_n`` rises unless the lane's queue is nearly full, and it may change in any cycle.

``lane_rx_first`` and ``lane_rx_data`` are read only in transfers, so they may hold any value while ``lane_rx_valid`` is 0.

Block format
~~~~~~~~~~~~

A block is 68 halfwords on a lane, always, whatever its word count.

.. list-table::
   :header-rows: 1

   * - Halfword
     - Contents
   * - 0
     - Sequence number, 16 bits. ``lane_tx_first`` is set with this halfword.
   * - 1
     - Bits 5 to 0: valid word count, 1 to 32. Bit 6: end of frame. Bits 9 and 8: byte count of the last valid word, minus 1. Bits 15 to 10 and bit 7: 0.
   * - 2 to 65
     - Payload. Word w is halfword 2w+2 (bits 15 to 0) followed by halfword 2w+3 (bits 31 to 16). Words at or beyond the valid count are sent as 0. Bytes of the last valid word beyond its byte count may hold any value.
   * - 66, 67
     - Frame check sequence, bits 15 to 0 then bits 31 to 16.

The frame check sequence is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final inversion) over halfwords 0 to 65, each halfword taken as two bytes, bits 7 to 0 first. Run over all 68 halfwords without the final inversion, the CRC register of a good block ends at 0xDEBB20E3. The byte count of the last word is 4 on every block that does not end a frame.

A transmit lane ends a copy with the frame check sequence inverted when the block was acknowledged, or given to another lane, before the copy's last halfword was loaded. The peer then drops that copy.

A receive lane counts halfwords from the one with ``lane_rx_first`` set. A block that is cut short by the next first halfword is dropped, and halfwords that arrive without a preceding first halfword are dropped. A halfword with ``lane_rx_first`` set always starts a new block.

Transmit protocol
-----------------

Each block gets the next sequence number, modulo 65536, starting at ``TX_START``. The slot of a block is its sequence number modulo 64.

``tx_base`` is the oldest sequence not yet acknowledged, and ``tx_next`` the sequence that the next block from the MAC gets. At most 64 blocks are held (``tx_next - tx_base`` at most 64, modulo 65536). ``ack_limit`` is the ``base`` of the last acknowledgment that was applied, or ``TX_START`` after the link is enabled. No sequence at or beyond ``ack_limit + 64`` is sent, so the peer's receive window is never overrun even while its MAC stalls.

A block is ready to send once its last word has been accepted on ``s_axis``. When a lane can take a block, it gets:

1. the oldest resend candidate, counted from ``tx_base``, or if there is none
2. the oldest block that is ready and has never been sent, if it lies below ``ack_limit + 64``.

A lane whose capacity in the current tone-map interval is 0 gets no block. Among lanes that can take a block, blocks are shared in proportion to the lanes' capacities by smooth weighted round robin: on each assignment, every lane that can take a block adds its capacity to its credit, the lane with the highest credit gets the block (the lowest-numbered on a tie), and its credit falls by the sum of the capacities added.

A block becomes a resend candidate when it is unacknowledged and the resend timeout has passed since the last halfword of its current copy that its lane accepted, or since it was given to that lane if no halfword has been accepted since. A copy that is stalled on a lane therefore ages too. The timeout is ``RESEND_TIMEOUT`` core cycles, resolved to a quarter of its value: a block becomes a candidate between 1 and 1.25 times ``RESEND_TIMEOUT`` cycles after the event. A candidate that is given to a lane stops being a candidate and ages again. Every resend is counted in ``TX_RESENDS``.

Acknowledgment input (``ack_in``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ack_in_bitmap[63:0]``
     - in
     - Bit i set: sequence ``base + i`` was received with a good frame check sequence.
   * - ``ack_in_base[15:0]``
     - in
     - Every sequence below ``base`` was received.
   * - ``ack_in_valid``
     - in
     - Acknowledgment valid.
   * - ``ack_in_ready``
     - out
     - 1 from the third ``clk`` edge after ``rst_n`` rises until the next core reset, so back-to-back acknowledgments never stall.

An acknowledgment is applied as a whole. With ``d = base - tx_base`` and ``n = tx_next - tx_base``, both modulo 65536:

- ``d`` at most ``n``: every block below ``base`` is freed, ``tx_base`` moves to ``base``, and ``ack_limit`` becomes ``base``.
- ``d`` of 32768 or more (``base`` lies behind ``tx_base``, a stale acknowledgment): nothing is freed by ``base``, and ``ack_limit`` is kept.
- otherwise (``base`` lies after ``tx_next``): the acknowledgment is ignored as a whole, and ``ACK_ERRORS`` counts it.

In the first two cases, bit i frees the block whose sequence is exactly ``base + i``, if that block is held. A held block whose sequence lies at or beyond ``base + 64`` is not changed. ``tx_base`` then moves past every freed block, and the slots become free for new blocks.

An acknowledgment is applied in the third cycle after its transfer. It counts a block as held when the block's closing word was accepted on ``s_axis`` at or before the edge that transfers the acknowledgment. It frees a block for good: a freed block is never sent again, and a copy in progress ends with the inverted frame check sequence. When an acknowledgment frees the block that a lane is given in the same cycle, the lane still sends the copy and ends it with the inverted frame check sequence.

Receive protocol
----------------

``rx_base`` is the oldest sequence whose block has not yet been read out of the reorder buffer. A block that has been read waits in the release's output queue of 8 words until the MAC takes it, so ``rx_base`` can lead the MAC by up to 8 blocks (of one word each) while ``m_axis_tready`` is low. It starts at ``RX_START``. The receive window is ``rx_base`` to ``rx_base + 63``.

A receive lane takes a block's header (halfwords 0 and 1) and, with ``d = seq - rx_base`` modulo 65536:

- ``d`` below 64 and the slot free: the lane claims the slot.
- ``d`` below 64 and the slot claimed by another lane for the same sequence: the lane takes over the claim. The former lane's words are no longer written, and its frame check result is ignored. This lets a resend overtake a copy stalled on another lane.
- ``d`` below 64 and the slot already received: the block is a duplicate and is dropped.
- ``d`` of 32768 or more: the block lies below the window, is a duplicate and is dropped.
- otherwise (beyond the window), or a word count of 0 or above 32: the block is dropped.

When two lanes give headers for the same slot in the same cycle, the lowest-numbered lane claims it and the others are dropped. Every dropped header counts in ``RX_DROPS``.

A claimed block is written to the receive buffer as it arrives. At its end the frame check sequence is checked. With a good check the slot is received. With a bad one, or when the next first halfword cuts the block short, the claim is released and ``RX_CRC_ERRORS`` counts it (a cut block too). A copy whose claim is taken over is not counted when halfword 1 of the copy that takes it over is transferred no later than the copy's halfword 67, or before the first halfword that cuts it. A block is passed to the MAC only when it is received and all its words are written, so a copy that fails, or whose claim was taken over, never reaches the MAC.

Acknowledgment output (``ack_out``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ack_out_bitmap[63:0]``
     - out
     - Bit i set: sequence ``ack_out_base + i`` is received.
   * - ``ack_out_base[15:0]``
     - out
     - ``rx_base`` at the time the value was formed.
   * - ``ack_out_valid``
     - out
     - Acknowledgment valid.
   * - ``ack_out_ready``
     - in
     - The peer takes the acknowledgment.

A new acknowledgment is made valid after each change of ``rx_base`` or of the received set, after each duplicate header, and ``ACK_INTERVAL`` cycles after the last transfer while the link is enabled (never, with ``ACK_INTERVAL`` at 0). An unchanged value may also be made valid again. While ``ack_out_valid`` is 1 and ``ack_out_ready`` is 0 the value is held. When it is taken and a newer reason is pending, the latest state is loaded. With ``ack_out_ready`` at 1, a block's bit is set in ``ack_out_bitmap`` at most 5 cycles after the transfer of the block's last halfword, and ``ack_out_valid`` is 1 with it.

Each value is the state at one instant, so the bitmap and base of one transfer always agree.

Link start and restart
----------------------

The link is enabled by ``CTRL.LINK_EN``. While it is 0, ``s_axis_tready`` is 0, every transmit lane is idle, receive lanes take halfwords and drop them, and ``ack_out_valid`` is 0. Clearing ``LINK_EN`` empties both windows: every transmit block and every received block is dropped, and every claim is released. A transmit lane in the middle of a copy stops after the halfword in its output register, and the peer drops the block when the next first halfword arrives.

Acknowledgments on ``ack_in`` are taken and dropped while ``LINK_EN`` is 0, and so are those in the acknowledgment pipeline when it rises. They are not counted as errors.

When ``LINK_EN`` goes from 0 to 1, ``tx_base``, ``tx_next`` and ``ack_limit`` are loaded from ``TX_START`` and ``rx_base`` from ``RX_START``.

The two ends must agree on the numbers. After a core reset at either end, software restarts the link at both:

1. Clear ``LINK_EN`` at both ends.
2. Wait until traffic in flight on the lanes and acknowledgment paths has drained.
3. Write ``TX_START`` at each end equal to ``RX_START`` at the other.
4. Set ``LINK_EN`` at both ends.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read 0 and are ignored on writes. A field whose value acts as another (``RESEND_TIMEOUT`` below 4, ``TONEMAP_COUNT`` of 0 or above 16, a duration of 0) reads back as written. Writes to read-only registers are ignored without an error. An access to an address not listed ends with ``apb_pslverr`` set. A read that ends with ``apb_pslverr`` returns 0 on ``apb_prdata``.

APB ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid with ``apb_pready`` on a read.
   * - ``apb_pready``
     - out
     - Ends the access.
   * - ``apb_pslverr``
     - out
     - Error, valid with ``apb_pready``.

The interface follows APB3. Registers at 0x000 to 0x0FF are in the APB domain and end the access in its first access cycle. Registers at 0x100 and above are in the core domain. Such an access crosses by a four-phase request and acknowledge handshake and ends after a few cycles of both clocks (at most 12 ``pclk`` cycles at the nominal clocks). If the core domain is seen in reset when the access begins, or while it waits, the access ends at once with ``apb_pslverr`` set and has no effect. An access that begins in the first two ``pclk`` cycles after the APB domain leaves reset waits until the state of the core domain has been seen. A read that the core performed before a core reset began can still end without ``apb_pslverr`` in the first ``pclk`` cycles of that reset, and it then returns the value that the register held when it was read. The core ignores a request that is already raised when its own reset ends.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C41_4701
     - Identification.
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - Scratch register, APB domain.
   * - 0x008
     - ``APB_STATUS``
     - RO
     - 
     - Bit 0: the core domain is in reset, as seen from the APB domain. It reads 1 in the first two ``pclk`` cycles after the APB domain leaves reset.
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - Bit 0: ``LINK_EN``.
   * - 0x104
     - ``STATUS``
     - RO
     - 0
     - Bit 0: link enabled. Bit 1: transmit window full (64 blocks held). Bit 2: receive slot at ``rx_base`` received.
   * - 0x108
     - ``TX_START``
     - RW
     - 0
     - Bits 15 to 0: starting transmit sequence, taken when ``LINK_EN`` rises.
   * - 0x10C
     - ``RX_START``
     - RW
     - 0
     - Bits 15 to 0: starting receive sequence, taken when ``LINK_EN`` rises.
   * - 0x110
     - ``RESEND_TIMEOUT``
     - RW
     - 0x0400
     - Bits 15 to 0: resend timeout in core cycles. Values below 4 act as 4. A new value applies from the end of the quarter of the old value in progress.
   * - 0x114
     - ``ACK_INTERVAL``
     - RW
     - 0x0100
     - Bits 15 to 0: repeat interval of ``ack_out`` in core cycles, 0 for none. It must not be 0 on a path that can lose acknowledgments, because an acknowledgment lost after the MAC has taken its blocks is then never repeated and the peer's transmitter stops at its send limit.
   * - 0x118
     - ``TONEMAP_COUNT``
     - RW
     - 1
     - Bits 4 to 0: intervals in use, 1 to 16. 0 acts as 1, and values above 16 as 16.
   * - 0x120
     - ``TX_STATE``
     - RO
     - 0
     - Bits 15 to 0: ``tx_base``. Bits 31 to 16: ``tx_next``.
   * - 0x124
     - ``RX_STATE``
     - RO
     - 0
     - Bits 15 to 0: ``rx_base``. Bits 31 to 16: ``ack_limit``.
   * - 0x130
     - ``TX_RESENDS``
     - RW1C
     - 0
     - Bits 15 to 0: resends, saturating. Any write clears it.
   * - 0x134
     - ``ACK_ERRORS``
     - RW1C
     - 0
     - Bits 15 to 0: acknowledgments ignored because ``base`` lay after ``tx_next``, saturating. Any write clears it.
   * - 0x138
     - ``RX_CRC_ERRORS``
     - RW1C
     - 0
     - Bits 15 to 0: claimed blocks that failed the check or were cut short, saturating. Any write clears it.
   * - 0x13C
     - ``RX_DROPS``
     - RW1C
     - 0
     - Bits 15 to 0: dropped headers, saturating. Any write clears it.
   * - 0x200 + 8k
     - ``TM_DURATION[k]``
     - RW
     - 0
     - Bits 23 to 0: length of tone-map interval k in core cycles, k from 0 to 15. 0 acts as 1.
   * - 0x204 + 8k
     - ``TM_CAPACITY[k]``
     - RW
     - 0
     - Capacities of lanes 0 to 3 in interval k, one byte each, lane 0 in bits 7 to 0.

``RX_STATE`` names ``ack_limit`` although it belongs to the transmit side, because it is the send limit that the peer sets. While ``LINK_EN`` is 0, ``TX_STATE`` and ``RX_STATE`` keep the values they had when it was cleared.

Where an APB write and a core update meet on one register in the same core cycle, the write wins: a counter cleared in the cycle of an event does not count that event.

Tone map
~~~~~~~~

The tone map holds 16 intervals, each a duration and four lane capacities. The interval timer steps through intervals 0 to ``TONEMAP_COUNT - 1`` in turn, spending ``TM_DURATION[k]`` core cycles in interval k, then starts again at 0. A pulse on ``lane_interval_start`` restarts it at the beginning of interval 0 in the second cycle after the pulse, so the timer follows the PHY's intervals. After reset and while the link is disabled the timer stays at the start of interval 0.

A write to the current interval's capacities takes effect in the cycle after the write. A write to its duration applies to the interval in progress, which ends in the next cycle if it has already lasted that long. After reset all capacities are 0, so software must write the tone map before the link carries traffic.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lane and the host stream on one buffer bank in one cycle
     - The host stream goes first, always. The lanes share the other cycles in round-robin order.
   * - Two receive lanes with headers for one slot in one cycle
     - The lowest-numbered lane claims the slot, the others are dropped.
   * - A resend header for a slot that another lane has claimed
     - The new lane takes over the claim (see `Receive protocol`_).
   * - An acknowledgment frees the block that a lane is given in the same cycle
     - The lane sends the copy with the inverted frame check sequence.
   * - Two acknowledgments in consecutive cycles
     - Both are applied in order, one per cycle.
   * - An APB write to a counter in the cycle of an event
     - The write wins.
   * - A write to ``TX_START`` or ``RX_START`` while the link is enabled
     - Stored, used at the next rise of ``LINK_EN``.
   * - A tone-map write during its interval
     - See `Tone map`_.
   * - ``lane_interval_start`` while the link is disabled
     - Ignored.

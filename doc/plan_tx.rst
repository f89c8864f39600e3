Transmit side
=============

The transmit side is four units: ``lag_tx_ingress`` cuts the host stream into blocks and writes their words to the transmit banks, ``lag_tx_window`` holds the 64 descriptors and applies acknowledgments, ``lag_tx_sched`` gives blocks to lanes, and four instances of ``lag_tx_lane`` (parameter ``LANE``) fetch, serialize and send them. Every unit has the inputs ``clk``, ``rst_n`` (the synchronized core reset), ``scan_en`` and ``link_enable``. Control registers are reset asynchronously by ``rst_n``. Descriptor rows, lane FIFO rows and the ingress write register hold no reset and are clocked through ``lag_clock_gate``.

Pipeline
--------

A word accepted on ``s_axis`` is registered in the ingress together with its bank request, and in the next cycle it is written to bank ``w % 4`` at ``{slot, w[4:2]}`` through the host port of that bank's arbiter. The word that closes a block (word 31 or ``s_axis_tlast``) raises ``block_done`` in the next cycle. In that cycle the window writes the descriptor row of slot ``tx_next % 64``, marks the block pending and advances ``tx_next``. ``s_axis_tready`` is a register. It is 1 inside a block, and between blocks it is 1 only while fewer than 64 blocks are held, counting a block that is closed but not yet counted by the window.

The window registers the next resend candidate every cycle. The scheduler gives a block to one asking lane at most every third cycle: the resend candidate if there is one, else the oldest block never sent, if it lies below ``ack_limit + 64``. The take is registered and goes to the window (owner, sent flag and age of the slot) and to the lanes, which load the descriptor row that the window reads out for ``take_slot`` in the same cycle.

A lane keeps one waiting block beside the block it is sending and asks for the next block once the waiting block has been started and picked up for fetch. It reads the block's valid words in order, one request at a time on the bank of the word, and skips words at or beyond the word count. Read data return two cycles after the grant into a FIFO of ``LANE_FIFO_DEPTH`` words. A request is issued only while the FIFO occupancy plus the reads in flight stays below the depth. The serializer sends the 68 halfwords of the block format, zeros for the skipped words, and the next block's first halfword follows the last halfword of the previous block without a gap.

At the throughput target (one new block every 32 cycles with every lane active and one block in ten resent) the lanes send 1.1 blocks, or 75 halfwords, per 32 cycles, against 128 halfwords that four lanes can send and one block per three cycles that the scheduler can give. Each transmit bank then serves the host in one cycle of four and lane reads in about 0.28 of the cycles.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Storage
     - Meaning
   * - count
     - 6
     - row
     - Valid word count, 1 to 32.
   * - eof
     - 1
     - row
     - The block ends a frame.
   * - bytes
     - 2
     - row
     - Byte count of the last valid word minus 1, 3 when eof is 0.
   * - pending
     - 1
     - flag
     - Closed and not acknowledged. Cleared by an acknowledgment and by a disabled link.
   * - sent
     - 1
     - flag
     - Given to a lane at least once since it was closed.
   * - age
     - 3
     - flag
     - Aging ticks since the last take or accepted halfword, saturating at 5.
   * - owner
     - 2
     - flag
     - Lane that holds the latest copy.

The row fields are written once, as a whole, when the block closes, through one clock gate per slot. The sequence number of a slot is not stored. A pending slot s holds the sequence in ``tx_base`` to ``tx_next - 1`` whose low six bits are s.

Acknowledgment path
-------------------

An acknowledgment goes through three stages. The port stage registers it at its transfer edge, which ends cycle 0. The align stage works in cycle 1 and the apply stage in cycle 2, whose closing edge loads the results, so the acknowledgment takes effect in cycle 3, the third cycle after its transfer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - port
     - transfer edge
     - ``ack_in_bitmap``, ``ack_in_base`` and ``ack_in_valid`` are registered with no logic in front. The base is registered twice, once for the rotator and range selects and once, with a reset, for the distance compare. ``ack_in_ready`` is a register that rises at the third ``clk`` edge after ``rst_n`` rises, the first edge after the synchronized reset ends. The valid is qualified by a registered copy of ``ack_in_ready`` in the next stage.
   * - align
     - 1
     - The bitmap is rotated by ``base[5:0]`` into slot order. The distance ``m = tx_next - base`` is classed as near (below 64) or far (64 to 127), and the ring range R from slot ``tx_next % 64`` up to slot ``base % 64`` (all slots when they are equal) is decoded. Both masks ``R | rotated`` and ``R & rotated`` are registered with the class and the 16-bit distance.
   * - apply
     - 2
     - The free mask is the near mask, the far mask or nothing. Pending flags are cleared by it, the next resend candidate and the new ``tx_base`` are found by the dual find-first and registered, ``ack_limit`` is updated and an ignored acknowledgment is counted.

The masks follow from the offset of a held slot from ``tx_next``. With near distance, every held block below ``base`` lies in R and every held block from ``base`` on lies outside it, so the free mask is ``R | rotated``. With far distance (a stale acknowledgment whose ``base`` lies up to 127 behind ``tx_next``) only bitmap bits whose sequence can still be held lie in R, so the free mask is ``R & rotated``. At 128 or more, which includes every acknowledgment whose ``base`` lies after ``tx_next``, nothing is freed. Pending flags are 0 for every slot that is not held, so the masks need no comparison with ``tx_base``.

The class of the interface (valid, stale, ignored) is found in the apply stage from the registered distance and ``n = tx_next - tx_base`` of that cycle. The distance is at most n for a valid acknowledgment, which sets ``ack_limit`` to ``base``. It is above ``n + 32768`` for an ignored one, which pulses ``event_ack_error``. Because the masks use ``tx_next`` and the class uses the ``tx_base`` register of the apply cycle, an acknowledgment in the apply stage needs no bypass into the align stage, and back-to-back acknowledgments are applied one per cycle. The one bypass is ``block_done``. A block whose closing word was accepted at the transfer edge raises it in the align cycle and is held when the apply stage runs, so the align stage then uses ``tx_next + 1``, computed from a register for both boundaries and selected late. A block whose closing word is accepted at the next edge reaches the window in the apply cycle, and the acknowledgment neither frees it nor counts it as held.

The apply stage has no rotate and no add. The start mask (slots at or above ``tx_base % 64``) and the upper ten bits of ``tx_base`` and of ``tx_base + 64`` are decoded and registered from the ``tx_base`` register, one cycle behind it. This is exact, because the slots between the previous and the current ``tx_base`` are never pending. Each search takes the first set slot at or above the start and otherwise the first set slot overall, and gives the sequence as the registered upper bits (plus one on a wrap) and the slot. The tx_base search runs over the remaining pending slots and gives ``tx_next`` when there are none. The resend search runs over the candidates: pending after the free mask, sent, age 5, and not the slot in ``take_mask`` (the registered take of this cycle).

Timing estimate
~~~~~~~~~~~~~~~

The figures below come from a Yosys synthesis of ``lag_tx_window`` alone (``abc -D 12800``) with the ss, 1.60 V, 100 C library, followed by global placement of that unit, buffering and sizing in OpenROAD, and placement-based wire parasitics. The clock is 12.8 ns with 0.4 ns of setup uncertainty, the acknowledgment pins have 6.4 ns of input delay, and inputs from other units are taken to arrive 1.5 ns after the clock edge. Without buffering, the fanout of the base and valid registers dominates the figures and says little about the logic depth. Wires across the die are not in these figures, so the placed design must be checked on its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint
     - Arrival (ns)
     - Slack (ns)
   * - port
     - port registers
     - 6.53
     - 5.56
   * - align
     - class and distance registers
     - 9.46
     - 2.64
   * - apply, tx_base search
     - ``tx_base``
     - 10.07
     - 2.01
   * - apply, resend search
     - ``resend_slot``, ``resend_seq``
     - 10.71
     - 1.51
   * - apply, flags
     - pending
     - 8.70
     - 3.55
   * - apply, class
     - ``ack_limit``
     - 10.01
     - 2.05
   * - ownership
     - ``copy_owned``
     - 9.92
     - 2.09

The resend search path starts at ``take_valid`` from the scheduler and runs through the candidate gating, two 64-bit find-first trees and the selection between them.

Resend aging
------------

A global tick divides ``RESEND_TIMEOUT`` (values below 4 act as 4) into quarters of ``RESEND_TIMEOUT / 4`` cycles, rounded so that quarters differ by at most one cycle and every four consecutive quarters add up to the timeout exactly. The age of a sent block counts ticks and saturates at 5. It is reset when the block is given to a lane and when its owner lane accepts one of its halfwords. The fifth tick after the last reset makes the block a candidate, which is more than ``RESEND_TIMEOUT`` and at most ``RESEND_TIMEOUT + ceil(RESEND_TIMEOUT / 4)`` cycles after that event. The candidate reaches the scheduler one cycle later.

Scheduler
---------

The scheduler decides in a cycle where no take was registered in either of the two previous cycles, the link has been enabled for at least one cycle, at least one lane can take a block and a block is available. A lane can take a block when it asks for one and its capacity in the current cycle's ``lane_capacity`` is not 0. The winner is the lane with the highest ``credit + capacity``, the lowest-numbered on a tie, from the capacities of the deciding cycle. The credits are updated in the cycle after the take: every lane that could take a block adds its capacity of the deciding cycle, and the winner subtracts the sum of those capacities. Credits are 12-bit signed numbers, cleared while the link is disabled. With four lanes of at most 255 they stay within plus or minus 765.

The oldest block never sent is ``send_seq``, which is loaded from ``TX_START`` when the link rises and advances with each new block given to a lane. A block is offered when ``send_seq`` lies between ``tx_base`` and ``tx_next - 1``, its slot is pending and ``send_seq - ack_limit`` is below 64. The offer is registered, so it refers to ``send_seq`` of the previous cycle. A slot at ``send_seq`` that is freed before it was ever sent is passed over, and ``send_seq`` is moved to ``tx_base`` when an acknowledgment moves ``tx_base`` past it. Each take of a resend candidate pulses ``event_resend``.

Lanes
-----

The lane output registers (``lane_tx_data``, ``lane_tx_first``, ``lane_tx_valid``) and the whole serializer state (halfword count, current block, FIFO read pointer, CRC register, start toggle) load only in cycles where ``lane_tx_ready`` is 1. Everything that the serializer needs from the rest of the lane comes from registers, and the rest of the lane sees the serializer only through its registers. The waiting block is handed over by a pair of toggles (written at the take, and at the serializer start), the FIFO by write and read pointers with wrap bits, and accepted halfwords by registered copies of ``lane_tx_ready``, ``lane_tx_valid`` and the slot of the offered halfword.

These registers are clocked through a ``lag_clock_gate`` whose enable is ``lane_tx_ready``, so the pin reaches only the gate's enable and the one register that records it, and no logic. The port leaves about 4.1 ns after its 8.3 ns input delay and the setup uncertainty. A hold multiplexer in front of each register was tried first, and synthesis merged the enable into about seven gate levels, which missed the budget by 2.15 ns after placement.

The CRC register takes each halfword as it leaves the output register, starting again from 0xFFFFFFFF at a halfword with ``lane_tx_first``. When halfword 66 is loaded, halfword 65 is still in the output register, so the low half of the frame check sequence is formed from one more 16-bit CRC step. The high half is taken from the CRC register when halfword 67 is loaded. Halfword 66 is inverted when ``copy_owned`` is 0 at its load, and halfword 67 when halfword 66 was inverted or ``copy_owned`` is 0 at its load. ``copy_owned`` is registered in the window and is 1 when the lane's current block is pending, its owner is the lane and its sequence lies between ``tx_base`` and ``tx_next - 1``. The sequence test catches a slot that was freed and reused while the lane still sends the older copy.

When ``link_enable`` falls, a lane toggles its epoch bit, and one cycle later it empties its FIFO (write pointer set to the read pointer) and drops its waiting block. The serializer sends nothing more after the halfword in its output register and drops its block at its next load, when it sees the changed epoch. A bank request in progress is held until it is granted, and read data that return after the fall are dropped. After the fall, the lane asks for a block again only when no read of the old blocks is in flight.

Link start and restart
----------------------

While ``link_enable`` is 0 every pending flag is clear, ``s_axis_tready`` is 0, the ingress drops the block it was filling, and acknowledgments are accepted and dropped without being counted. In the cycle where ``link_enable`` rises, ``tx_base``, ``tx_next``, ``ack_limit``, the scheduler's ``send_seq`` and the ingress slot are loaded from ``tx_start``. Acknowledgments in the align or apply stage in that cycle are dropped, and ``s_axis_tready`` can first be 1 two cycles after the rise.

Internal signals
----------------

Every signal below is on ``clk``. Registered means that the signal comes from a flop in the sending unit.

.. list-table:: Ingress and window
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``block_done``
     - 1
     - ingress, registered
     - A block closed in the previous cycle. Its slot is ``tx_next % 64``.
   * - ``block_count``, ``block_eof``, ``block_bytes``
     - 6, 1, 2
     - ingress, registered
     - Row fields of that block.
   * - ``tx_held``
     - 7
     - window
     - ``tx_next - tx_base``, 0 to 64.

.. list-table:: Window and scheduler
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``resend_valid``, ``resend_slot``, ``resend_seq``
     - 1, 6, 16
     - window, registered
     - Oldest resend candidate.
   * - ``block_pending``
     - 64
     - window, registered
     - Pending flags by slot.
   * - ``tx_base``, ``tx_held``, ``ack_limit``
     - 16, 7, 16
     - window
     - Window state.
   * - ``take_valid``, ``take_lane``, ``take_slot``
     - 1, 2, 6
     - scheduler, registered
     - A block is given to a lane in this cycle.
   * - ``take_mask``
     - 64
     - scheduler, registered
     - ``take_slot`` decoded, 0 without a take.

.. list-table:: Lanes
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``block_request``
     - 4
     - lane n, bit n, registered
     - The lane can take a block.
   * - ``take_valid``, ``take_lane``, ``take_slot``, ``take_seq``
     - 1, 2, 6, 16
     - scheduler, registered
     - The take, loaded by the lane whose index is ``take_lane``.
   * - ``take_count``, ``take_eof``, ``take_bytes``
     - 6, 1, 2
     - window
     - Row of ``take_slot``, read in the cycle of the take.
   * - ``copy_active``, ``copy_slot``, ``copy_seq``
     - 4, 4 x 6, 4 x 16
     - lane n, registered
     - The block that the serializer is sending.
   * - ``copy_owned``
     - 4
     - window, registered
     - Lane n still owns its current block and the block is pending.
   * - ``halfword_taken``, ``taken_slot``
     - 4, 4 x 6
     - lane n
     - A halfword of that slot was accepted in the previous cycle. Formed from two registers.

Ports at the boundaries
-----------------------

The ingress drives the host ports of the four transmit arbiters as ``host_req[b]``, ``host_write[b]``, ``host_addr[b]`` and ``host_wdata[b]`` for bank b, all from registers. It only writes, so it has no read data input. Inside ``lag_tx_lane`` the bank ports are indexed by bank (``lane_req[b]``, ``lane_write[b]``, ``lane_addr[b]``, ``lane_wdata[b]``, ``lane_grant[b]``, ``lane_rvalid[b]``, ``rdata[b]``), and lane n connects to lane port n of each arbiter. ``lane_write`` and ``lane_wdata`` are 0.

Receive path
============

The receive path has three units. Each of the four ``lag_rx_lane`` instances frames the halfwords of its PHY lane into blocks, asks ``lag_rx_window`` for the block's slot, checks the frame check sequence and writes the payload words into the receive banks. ``lag_rx_window`` holds the 64 slot descriptors, decides every claim, forms ``ack_out`` and keeps ``rx_base``. ``lag_rx_release`` reads the valid slots in sequence order and sends their words on ``m_axis``. Every unit has the inputs ``clk``, ``rst_n`` (the synchronized core reset), ``scan_en`` (test enable of its clock gates) and ``link_enable``.

Receive lane
------------

The lane port has no logic in front of its registers. ``lane_rx_data``, ``lane_rx_first`` and ``lane_rx_valid`` are registered every cycle, together with a copy of ``lane_rx_ready``, and a halfword counts as transferred when the registered valid and ready are both 1. All framing works on the port register.

A halfword with the first flag starts a block at halfword 0 and stores the sequence number. The following halfwords are numbered up to 67, after which the lane waits for the next first flag and drops anything else. At halfword 1 the lane registers a header request for the window (only while ``link_enable`` is 1). Payload halfwords 2 to 65 are paired into words, and each word is pushed into the lane queue with its slot and word index when the lane owns the block. The CRC register is loaded from 0xFFFFFFFF on every first halfword and advanced 16 bits per cycle, bits 7 to 0 first. In the cycle after halfword 67 it is compared with the residue 0xDEBB20E3.

The lane queue holds ``LANE_FIFO_DEPTH`` entries of 43 bits (word, slot and word index). Its rows have no reset and are clocked through one ``lag_clock_gate`` per row. ``lane_rx_ready`` is registered and is 1 while the queue fill plus a word pushed in the same cycle is at most ``LANE_FIFO_DEPTH - 2``. Words leaving in that cycle are not subtracted, which keeps ``lane_grant`` off this path. When it falls, the halfwords that are already accepted (one in the port register and one more transfer) complete at most one word, so one free entry would be enough and two are kept.

The queue head is moved into a write request register, which requests bank ``w % 4`` at address ``{slot, w[4:2]}`` through lane port n of that bank's arbiter and holds the request until ``lane_grant``. A new word is loaded in the cycle of the grant, so a lane can write one word per cycle. Every one of the 32 payload words is written, including the zero words at or beyond the word count. When word 31 of a block is granted, the lane reports the slot to the window on ``last_written_*``.

A block ends in one of three ways. At halfword 67 the check result is reported on ``block_end_*``. A first halfword that cuts a requested block reports it with a bad result. A block whose header was not requested (link disabled, or cut before halfword 1) is not reported.

Slot states
-----------

Each slot has four control flags with reset (busy, received, written and a 2-bit owner) and one clock-gated row with the header fields (word count, end of frame, byte count of the last word). The row is written in the cycle after a claim from the lane's header registers, which hold those fields until the lane's next halfword 1.

.. list-table::
   :header-rows: 1

   * - State
     - busy
     - received
     - written
     - Meaning
   * - free
     - 0
     - 0
     - 0
     - No claim.
   * - claimed by lane n
     - 1
     - 0
     - 0 or 1
     - Lane n is writing the block. ``written`` is set early when word 31 lands before the check result.
   * - received
     - 1
     - 1
     - 0
     - Good check from the owner, words still being written. The slot's bit is set in ``ack_out_bitmap``.
   * - valid
     - 1
     - 1
     - 1
     - Good check and word 31 written. The slot can be released.

The transitions of one slot are applied in this order of priority, so the highest applicable row wins:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Result
   * - link not active
     - always
     - free
   * - claim by lane n
     - granted header for this slot
     - claimed by lane n, ``written`` cleared
   * - release
     - ``block_released`` and slot of ``rx_base``
     - free
   * - end report from lane m
     - m is the owner and the slot is not received
     - received with a good check, free with a bad one
   * - word 31 written by lane m
     - m is the owner and the slot is busy
     - ``written`` set

Reports from a lane that is not the owner are ignored. This is how the former lane's words and check result are ignored after a take-over.

Claims
------

A header request is decided in the cycle it is presented. With ``d = seq - rx_base`` modulo 65536 the window decides:

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
   * - word count 0 or above 32
     - dropped
   * - d of 32768 or more
     - duplicate, dropped
   * - d of 64 to 32767
     - dropped
   * - d below 64, slot received or valid
     - duplicate, dropped
   * - d below 64, slot claimed by another lane
     - take-over: claimed, the former owner gets ``claim_revoke``
   * - d below 64, slot free
     - claimed
   * - a lower-numbered lane has an in-window header with a valid word count for the same slot in the same cycle
     - dropped

The decision uses the slot state at the start of the cycle. A take-over in the cycle in which the window applies the former owner's end report therefore wins over that report, and the slot is received when the new copy ends.

A slot in the window stands for exactly one sequence, so a claimed slot is always claimed for the sequence of the header that finds it. Two in-window headers for one slot therefore carry the same sequence and meet the same state, and the collision rule does not wait for the slot lookup. A lane holds at most one claimed (not yet received) slot, because its end report for a block is applied before its next header can be decided. Every dropped header gives a one-cycle pulse on ``event_rx_drop[n]``. Duplicates also cause a new acknowledgment. Headers are neither requested nor counted while the link is disabled.

The lane shows the sequence on ``header_seq`` from the cycle after halfword 0, at least one cycle before the request. The window registers the window position of every lane's sequence for both values that ``rx_base`` can have in the request cycle (unchanged, or one step on after a release), so the subtraction is not in the claim path. The window accepts headers only from the third cycle after ``link_enable`` rises, because ``rx_base`` takes ``rx_start`` at the rise and the registered window positions follow it two cycles later. The window also registers each lane's slot as a one-hot select of the 64 slots, and the slot compare between every pair of lanes, so the slot lookup in the request cycle is an AND-OR over registered selects and the 6-to-64 decode is not in the claim path either. These registers follow ``header_seq`` every cycle. A lane's select is current in each of its request cycles, because ``header_seq`` changes only at a first halfword, which can never come in the cycle before a request. The compare of two lanes is current whenever both request in the same cycle, which is the only case in which the collision rule reads it.

The answer is registered: ``claim_grant`` is 1 in the cycle after ``header_valid``. A first halfword can reach the port register before or together with the answer. The answer then belongs to the block that was cut, and it only decides whether the cut block counts as a check failure.

``event_crc_error[n]`` is a one-cycle pulse two cycles after the check or cut. It is given for a bad or cut block that the lane owned at its end. The lane registers that ownership with the end report, and a ``claim_revoke`` in that cycle or in the next one clears it. A block is therefore not counted when its take-over is decided no later than the cycle in which its end report is registered, which is the cycle after halfword 67 is in the port register, or the cycle in which the cutting first halfword is. The take-over copy's request is decided in the cycle after its halfword 1 is in the port register, which gives the rule at the ports stated in the chapter Interface (Receive protocol). A take-over decided one cycle later, in the cycle in which the window applies the end report, still wins the slot and the window ignores the report, but the block is counted because its end had already passed at the ports.

Stale words
~~~~~~~~~~~

Words of a block whose claim is lost are removed from the lane when the loss is seen. Cycle X is the cycle in which the window decides a take-over, and ``claim_revoke`` is high in X+1. In X+1 the old lane masks ``lane_req`` if its request register holds a word of that block (a gate after its flops), discards that word, stops pushing the block's words and moves its queue write pointer back by the number of the block's words still queued. The last write of the old block that an arbiter can grant is therefore in cycle X. The new owner sees ``claim_grant`` in X+1, pushes its first word at the end of X+1 at the earliest, loads it into its request register at the end of X+2 and is granted in X+3 at the earliest. Every stale word thus lands at least three cycles before the new owner's first word.

A claim released by a bad check or a cut follows the same pattern. The lane registers the end report in cycle D, and in D+1 the window frees the slot while the lane applies the same kill from that register. Another lane can claim the slot in D+1, so its first write is granted in D+4 at the earliest, while the old lane's last possible grant is in D. Clearing ``link_enable`` empties every queue and request register, and no slot can be claimed again until three cycles after the link is enabled.

Moving the write pointer back is correct because the killed words are always the youngest run in the queue. The lane counts the queued words of the block whose header it requested last in ``block_entries``, and ``request_current`` is 1 while the write request register holds one of them. Both are cleared at the end of every header request cycle (``header_valid``), whatever the answer. A kill moves the write pointer back by ``block_entries`` and drops the request only when ``request_current`` is 1, so the kill of a block that queued no words, because its header was dropped or it was cut before or with its answer, removes nothing.

The count belongs to the killed block because every kill of a block falls between its own request and the next one. With the request in cycle R, no kill of the block comes before R+1. A cut needs the header requested, so its end report is registered in R at the earliest, and a take-over needs the claim, which the window records at the end of R. The block's first word is pushed with its grant in R+1 at the earliest. A take-over of a block is decided no later than the cycle in which the window applies the block's end report, so for an end (check or cut) in cycle E no kill of the block reaches the lane after E+2. The next block's first halfword is in the port register in E at the earliest, because it either is the cut or follows halfword 67, so the next request is in E+2 at the earliest and clears the count only at the end of that cycle. Words of the older block that still wait for a busy bank are therefore written and reported as usual.

Acknowledgment output
---------------------

``ack_out`` is a register. ``ack_out_bitmap`` is the received set (received or valid slots) rotated by ``rx_base[5:0]``, so bit i is sequence ``rx_base + i``, and ``ack_out_base`` is ``rx_base`` of the same cycle. A new value is loaded when the port is free (``ack_out_valid`` 0, or ``ack_out_ready`` 1) and a reason is present or pending. The reasons are: a good end report accepted, a release, a duplicate header, the link becoming active, and ``ACK_INTERVAL`` cycles without a load or transfer while the link is active. While ``ack_out_valid`` is 1 and ``ack_out_ready`` is 0 the value is held and a new reason stays pending.

The path from a block's last halfword to its bit is fixed. Cycle 0 is the cycle whose closing edge transfers halfword 67 at the lane port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 0
     - pins
     - halfword 67 transferred at the closing edge
   * - 1
     - lane
     - halfword in the port register, CRC register updated
   * - 2
     - lane
     - residue compared, end report registered
   * - 3
     - window
     - end report applied, received bit and change flag registered
   * - 4
     - window
     - received set rotated by ``rx_base[5:0]`` and loaded into ``ack_out``

With ``ack_out_ready`` at 1 the bit is on ``ack_out_bitmap``, with ``ack_out_valid``, from the fourth edge after the transfer, one cycle inside the limit of five.

Release
-------

The window scans forward from ``rx_base`` and sends the descriptor (slot, word count, end of frame, byte count) of each valid slot in order on ``desc_*``, one per cycle at most. The release keeps them in a descriptor queue of ``DESCRIPTOR_DEPTH`` (4) entries and returns one credit on ``desc_taken`` for each descriptor it starts. Both units take the depth as a parameter, and the two values must be equal. A credit comes back four cycles after it was spent, so four credits let one-word blocks leave at one word per cycle. The scan stays at most the credits plus one active block ahead of ``rx_base``, far below 64, so it never wraps onto a slot of the current window. A descriptor stays correct once sent, because a valid slot only changes when it is released or the link is disabled.

The release reads word w of the active block from bank ``w % 4`` through the host port (``host_req[b]``, ``host_addr``), one word per cycle. In the cycle it issues the block's last word it pulses ``block_released`` and starts the next queued block, so blocks follow each other without a gap. The window frees the slot and advances ``rx_base`` at the edge that ends the next cycle, which is the edge at which the macro samples the last read. A new claim of the slot cannot write for at least three more cycles.

Words go to ``m_axis`` from an output queue of 8 clock-gated rows. ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` come from the queue head, and ``m_axis_tvalid`` is a register that falls in the cycle after ``link_enable`` falls. ``m_axis_tkeep`` is 4'b1111 except on the last word of a block with the end-of-frame flag, where it follows the byte count, and ``m_axis_tlast`` is set on that word.

Every read reserves a queue entry until its word is taken, which gives the read loop below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - c0
     - release
     - read issued, ``host_req`` and ``host_addr`` registered, entry reserved
   * - c1
     - arbiter
     - address at the macro pins across the band, sampled at the closing edge
   * - c2
     - arbiter
     - read data after the falling edge, captured beside the macro
   * - c3
     - release
     - ``rdata`` of the bank selected and written into the queue
   * - c4
     - release
     - word on ``m_axis``, taken at the closing edge
   * - c5
     - release
     - freed entry seen by the issue logic

The read loop is four cycles (c0 to c3). An entry stays reserved for one more cycle while the word is on the port and for one more cycle until the issue logic sees it free, so the queue needs the loop plus two entries to keep one word per cycle. That is six entries. The queue has eight, which still sustains one word per cycle if a register stage is added on each of the two long paths (address and return), making the loop six cycles.

Link enable
-----------

While ``link_enable`` is 0 the lanes keep framing and dropping halfwords with ``lane_rx_ready`` at 1, their queues and request registers are empty, every slot is free, ``ack_out_valid`` and ``m_axis_tvalid`` are 0, and the descriptor and output queues are empty. Reads still in flight are discarded at the return. The rise of ``link_enable`` loads ``rx_base`` and the scan position from ``rx_start``, and the first acknowledgment after it carries the new base with an empty bitmap.

Internal signals
----------------

Lane n and the window. The window's ports are arrays over the lanes, bit or element n for lane n.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``header_valid``
     - 1
     - lane
     - Header request, one cycle, the cycle after halfword 1 is in the port register.
   * - ``header_seq``
     - 16
     - lane
     - Sequence of the current block, from the cycle after halfword 0 until the next first halfword.
   * - ``header_count``, ``header_eof``, ``header_bytes``
     - 6, 1, 2
     - lane
     - Fields of halfword 1, held until the next halfword 1.
   * - ``claim_grant``
     - 1
     - window
     - The request of the previous cycle claimed the slot.
   * - ``claim_revoke``
     - 1
     - window
     - The lane's claim was taken over in the previous cycle.
   * - ``block_end_valid``, ``block_end_slot``, ``block_end_good``
     - 1, 6, 1
     - lane
     - End of a requested block: check result, or a cut (good 0).
   * - ``last_written_valid``, ``last_written_slot``
     - 1, 6
     - lane
     - Word 31 of the slot was written in the previous cycle.

The window and the release.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``desc_valid``
     - 1
     - window
     - Descriptor of the next valid slot in sequence order.
   * - ``desc_slot``, ``desc_count``, ``desc_eof``, ``desc_bytes``
     - 6, 6, 1, 2
     - window
     - Slot, word count, end of frame, byte count of the last word minus 1.
   * - ``desc_taken``
     - 1
     - release
     - One descriptor was started, one credit returned.
   * - ``block_released``
     - 1
     - release
     - The last word of the block at ``rx_base`` was read. The slot is freed and ``rx_base`` advances.

The bank ports follow the buffer bank signals of the plan. Lane n drives ``lane_req[b]`` into lane port n of receive bank b's arbiter, and the same ``lane_write`` (always 1), ``lane_addr`` and ``lane_wdata`` into lane port n of all four arbiters. Its ``lane_grant[b]`` is ``lane_grant[n]`` of bank b. The release drives ``host_req[b]`` into bank b and the same ``host_write`` (always 0), ``host_addr`` and ``host_wdata`` (0) into all four. It reads ``host_rvalid[b]`` and ``rdata[b]`` of bank b. ``lane_rvalid`` of the receive banks is not used.

Each lane gives ``event_crc_error`` (bit n of the plan's signal). The window gives ``event_rx_drop[3:0]``, ``rx_base`` and ``rx_head_received``, the latter registered one cycle after the received flag of the slot at ``rx_base``.

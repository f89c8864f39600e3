Verification
============

The link aggregator is verified at its top level by one self-checking testbench, ``lag_tb`` (``tb/lag_tb.sv``), with the reference model in the package ``lag_ref_pkg`` (``tb/lag_ref_pkg.sv``). Both are written from the interface chapter alone. The design is instantiated once as ``dut`` with its own parameters, and the bench uses only the ports of the interface chapter. It reaches into no hierarchy, uses no DPI and writes no files.

Testbench structure
-------------------

The bench drives the host streams, the PHY lanes in both directions, the acknowledgment ports and APB. Behind the lanes and acknowledgment ports sits a behavioural model of the far end of the link, called the peer below, which keeps the same protocol as the design.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - host source
     - Offers frames on ``s_axis``, at one word per cycle or with gaps. The byte lanes beyond ``tkeep`` on the last word carry random data.
   * - host sink
     - Takes words from ``m_axis`` with ``tready`` held high, random or held low, and checks frames against the peer's frames.
   * - transmit PHY models
     - Raise ``lane_tx_ready`` from a credit pattern at a rate in proportion to the lane's capacity, never from ``lane_tx_valid``. A lane of capacity 0 is always ready, so a block sent on it is seen at once.
   * - peer receiver
     - Collects the design's 68 halfwords per block on each transmit lane, checks the format and frame check sequence, keeps a 64-block receive window and releases blocks in order to the peer's host.
   * - peer acknowledgments
     - Form ``{base, bitmap}`` from the peer's receive window after every change and every duplicate, and every 256 cycles otherwise. Each value reaches ``ack_in`` a set delay later (200 cycles unless a test changes it), which stands for the round trip.
   * - peer transmitter
     - Cuts the peer's frames into blocks, sends them on the receive lanes under the same window, ``ack_limit`` and resend rules as the design (resend timeout 600 cycles), and applies ``ack_out`` after the same delay.
   * - planned copies
     - Place chosen copies on chosen receive lanes, whole, cut short, corrupted or with a foreign header, so that halfword 0 of each is transferred at a chosen edge. A copy that does not run back to back as planned, because ``lane_rx_ready`` fell, fails the run.
   * - fault injection
     - Loses, corrupts, cuts, duplicates and misaddresses blocks and acknowledgments in the peer, as listed for each run.
   * - scoreboards and monitors
     - Compare frames in both directions and check the protocol rules below. They live in ``lag_ref_pkg`` with the CRC, the block format and the peer's windows.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (12.8 ns by default). ``pclk`` runs at 20 ns from a start 3.7 ns later, so the two clocks drift against each other as in operation. The bench samples every output 0.5 ns before a rising edge of its clock and changes its inputs 0.5 ns after the edge. Results therefore do not depend on the order of events at the edge, which matters for netlists with zero-delay clock buffers.

Every bench variable is set at time 0, and the run's random numbers come from a generator of its own seeded by ``+seed`` (1 by default). A netlist run with random initial flop values and a reseeded ``$urandom`` follows the same stimulus. No output is judged before ``rst_n`` has been low for two samples. A test that drives a reset at a chosen time places its edges 0.05 ns off the 0.1 ns grid of the clock edges and sample points, so that no check samples a reset in the time step in which it changes.

Both resets are low for the first ten ``clk`` cycles of every run. The bench then writes the tone map, ``RESEND_TIMEOUT`` (400 cycles) and ``ACK_INTERVAL`` (256 cycles), writes ``TX_START`` and ``RX_START``, and sets ``CTRL.LINK_EN``. The peer's sequence numbers mirror the design's.

Runs
----

Each run is selected by ``+test=NAME``, or by several names separated by commas, which then run in turn on one link. Between two of them the bench disables and enables the link, clears the counters and returns the stimulus to its defaults. A test that reads reset values (``regs``) must come first. The sign-off command builds the bench with Verilator and runs each entry of the design's list once, with ``+period_ns=12.8`` added. It takes at most twelve entries, so most tests share one. ``core_reset``, ``apb_reset``, ``read_at_reset`` and ``status_at_reset`` run together as ``+test=core_reset,apb_reset,read_at_reset,status_at_reset``, and the four cases from the protocol models with ``crc_takeover`` as ``+test=reclaim,ack_interval_zero,stale_ack,double_take,crc_takeover``. ``read_instant`` runs after ``regs``, ``bank_contention`` after ``frames``, ``window_full_clear`` after ``host_stall``, ``cut_copy`` after ``wrap`` and ``short_intervals`` after ``tonemap``. ``workload``, ``errors`` and ``lane_stall`` run alone, and ``random`` runs twice with ``+seed=1`` and ``+seed=2``. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line starting with ``BENCH FAIL`` and the cycle, and the run stops after 20 of them. Adding ``+trace`` prints every header and copy end on the transmit lanes and every ``ack_in`` transfer, with its cycle.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - What it checks beyond the common checks
   * - ``workload``
     - All four lanes at capacities 8, 6, 6 and 4, host frames of 224 to 512 words at one word per cycle, the first copy of every tenth block lost at the peer, 2% of the peer's first copies corrupted, acknowledgments after 200 cycles, peer frames of 224 to 512 words on the receive lanes.
     - Mean cycles per new block at ``s_axis`` over 200 blocks after 80 blocks of warm-up is at most 32.
   * - ``core_reset``
     - ``rst_n`` alone for 40 cycles in mid-traffic. A core register read during the reset, an APB write to ``TX_START`` and an ``s_axis`` word in the first cycle after the reset ends, then the restart sequence and traffic.
     - Outputs and readies in reset, ``APB_STATUS`` bit 0, ``apb_pslverr`` on a core access in reset, the write taken or refused as a whole, reset values of the core registers, ``SCRATCH`` kept, no word accepted before ``LINK_EN``, traffic after the restart.
   * - ``apb_reset``
     - ``presetn`` alone with an access open, then twelve core register writes cut by ``presetn`` at 0 to 11 ``pclk`` cycles into the access, all in mid-traffic.
     - Traffic unaffected, ``SCRATCH`` reset and core registers kept, a cut write leaves its old or new value and changes no other register, a core read in the first cycle after the reset ends.
   * - ``errors``
     - First phase: four corrupted payloads, two inverted frame check sequences, three headers corrupted onto a slot that another lane is filling, three blocks cut short, two headers beyond the window, two with a word count of 0 or 33, three duplicates and two groups of halfwords without a first halfword. Second phase, with ``ACK_INTERVAL`` at 64: one block in seven lost, 20% of the peer's acknowledgments lost and 20% replaced by older ones, 20% of ``ack_out`` lost, three acknowledgments with ``base`` after ``tx_next``. Third phase, with ``TX_START`` 0xC030: the oldest block lost six times while the window fills, and every fourth block after it lost once, so that most resend candidates lie past the wrap of the slot ring.
     - ``RX_CRC_ERRORS``, ``RX_DROPS`` and ``ACK_ERRORS`` exactly.
   * - ``lane_stall``
     - Transmit lane 3 stalled mid-block for 1500 cycles, then lane 2 stalled with its capacity set to 0. The peer's copy stalled on receive lane 1 until the block is received through another lane, with ``m_axis_tready`` held low, then finished with a bit error before the block is released. The same on lane 2 without the hold, finished inverted. Then single blocks from slot 61 on, with the other lanes idle: a copy stalled on lane 3 until the block is resent on another lane, that copy lost, and the stalled copy then trickling at one halfword in 16 cycles. Next, on each lane in turn, a lost copy trickling at one halfword in 8 cycles. Last, a lost block with ``RESEND_TIMEOUT`` at 3000.
     - At least 20 blocks reach the peer during each stall, each stalled copy ends inverted, the stalled receive block is received through the take-over of its claim, and the late words of the former lane never reach the buffer. Each resend of the single blocks starts within 1.25 times ``RESEND_TIMEOUT`` plus 32 cycles of the last accepted halfword of the lost copy.
   * - ``host_stall``
     - ``m_axis_tready`` low for 2500 cycles, then every ``ack_out`` lost until the backlog has drained. Then the peer's host stalls for 3000 cycles and its first reopening acknowledgment is lost.
     - ``STATUS`` and ``RX_STATE`` during the first stall, a repeated acknowledgment within ``ACK_INTERVAL`` after the backlog, ``STATUS``, a full window in ``TX_STATE`` and ``ack_limit`` equal to the peer's ``rx_base`` during the second.
   * - ``wrap``
     - ``TX_START`` 0xFFB0 and ``RX_START`` 0xFFC8, losses and corruption as in the workload, until both directions have passed 0x0000.
     - The final state registers after the wrap.
   * - ``tonemap``
     - Capacities 8, 4, 2 and 2 for 5000 cycles, lane 3 set to 0 mid-traffic, then two intervals of 1500 cycles with lane 2 at 0 in the second, followed through ``lane_interval_start``, then pulses every 1000 cycles.
     - Each lane's share of blocks within half to one and a half times its share of the capacities, no block on a lane at capacity 0, and no gap over 900 cycles on lane 2 while the pulses hold the timer in interval 0.
   * - ``regs``
     - Every register after reset, writes of all ones and of patterns, writes to read-only registers, the ignored address bits, ten unmapped addresses, counters after events, then ``LINK_EN`` cleared in mid-traffic and set again with new starting numbers.
     - Reset values, field widths, access types, ``apb_pslverr`` with read data 0 on unmapped addresses without side effects, clear on any write, ``TX_STATE`` and ``RX_STATE`` loaded when ``LINK_EN`` rises, and outputs while the link is disabled.
   * - ``frames``
     - Frames of 1 to 72 words in both directions with every ``tkeep`` ending, back to back. Then 40 peer frames (48 blocks) received with ``m_axis_tready`` low and released at once.
     - Cutting of frames into blocks, ``tkeep`` and ``tlast``, and ``m_axis_tvalid`` high in every cycle of the 820-word release.
   * - ``random``
     - Random starting numbers and five phases of random stress: host gaps, random ``m_axis_tready`` and ``ack_out_ready``, PHY ready drops, lane stalls on both sides, losses, corruption, duplicates, stale and out-of-range acknowledgments, acknowledgment delays from 20 to 220 cycles, capacity changes including lanes at 0, and stalls of the peer's host.
     - The common checks under overlapping stresses.
   * - ``reclaim``
     - Four one-block peer frames received with ``m_axis_tready`` low. Their release then runs while block S goes out on receive lane 1. When lane 1 has sent 40 halfwords of S, lane 0 sends the two header halfwords of S and stops, and S is resent on lane 1 as soon as the first copy ends.
     - No ``ack_out`` covers S and no word of S leaves ``m_axis`` before the last halfword of the resend. S is then covered within 50 cycles and reaches the MAC once. ``RX_CRC_ERRORS`` and ``RX_DROPS`` stay 0.
   * - ``ack_interval_zero``
     - ``ACK_INTERVAL`` at 0 and ``m_axis_tready`` low while the peer sends one-word frames, until the peer has freed 64 blocks by bitmap alone. Every ``ack_out`` transfer of the release that follows is lost. After 1500 more cycles ``ACK_INTERVAL`` is written with its reset value, 256.
     - During the 1500 cycles there is no ``ack_out`` transfer, the peer stays at ``ack_limit + 64`` with blocks still to send, nothing new leaves ``m_axis``, and ``RX_STATE`` holds the released base. After the write an ``ack_out`` follows within 256 cycles, the peer's ``ack_limit`` reaches the released base and the rest of the traffic arrives.
   * - ``stale_ack``
     - With the peer's own acknowledgments held, four blocks from T (``TX_START``) are sent, followed by two pairs of acknowledgments in consecutive cycles: base T + 1 followed by base T, and base T + 2 followed by base T + 1, both with the bit of T + 2.
     - The second of each pair is stale. ``ack_limit`` in ``RX_STATE`` reads T + 1 after the first pair and T + 2 after the second, ``tx_base`` in ``TX_STATE`` reads T + 1 and then T + 3, and ``ACK_ERRORS`` stays 0.
   * - ``double_take``
     - One block lost once while all four lanes are idle and ready, then four blocks lost once that age together.
     - Every lost block has exactly two copies, and ``TX_RESENDS`` reads 1 after the first block and 5 after the others.
   * - ``bank_contention``
     - One lane at a time with capacity, every PHY ready. On each lane a 32-word host frame is sent alone, and then ten times followed by a second 32-word frame that starts 0 to 9 cycles after the first frame's last word.
     - The first payload halfword of the first frame's block follows halfword 1 by as many cycles as with the banks free, or by one more, and by one more after at least one of the ten starts on each lane. The host writes one bank per cycle in turn and goes first, and a lane holds its request until it is granted, so the host can delay a lane's first read by one cycle at most.
   * - ``read_instant``
     - The peer's acknowledgments held and 16 blocks sent. Then 14 reads of ``TX_STATE``, each starting with the handshake idle, with an acknowledgment that moves ``tx_base`` on by one transferred at the second ``clk`` edge after the ``pclk`` edge that ends the read's setup phase.
     - Each read returns ``tx_base`` from before that acknowledgment, and the next read the new value. The chapter Common units of the specification (APB timing) performs the access at the third or fourth ``clk`` edge after ``request`` rises, and the acknowledgment changes ``tx_base`` no earlier than the fourth.
   * - ``cut_copy``
     - Capacity 1 on every lane and ``ACK_INTERVAL`` at 20. Thirty 32-word blocks from ``RX_START`` (R) are received with ``m_axis_tready`` low, which is then held high. While that backlog is released, lane 0 sends block U = R + 30 (30 words, end of frame), a copy of C halfwords (C of 2 or 3) and block U + 2, all back to back. The short copy's header is U + 1, U - 1 (a duplicate) or U + 100 (beyond the window). Lane 1 starts U + 3 one cycle before U, lane 2 starts U + 4 nine cycles after U and then sends U + 1 in full, and lane 3 starts U + 5 at 8 + C cycles after U. Each of the six variants runs on a new link.
     - ``m_axis`` delivers U to U + 5 in order within 2500 cycles of U's first halfword. The release of the backlog and of the six blocks takes about 1150 cycles at one word per cycle. A block that ``m_axis`` never gives is reported with the last block delivered.
   * - ``short_intervals``
     - ``TONEMAP_COUNT`` 2, both durations 1 and then both 0, ``RESEND_TIMEOUT`` 30000 and every PHY ready in every cycle. First lane 0 has capacity 1 in interval 0 and lane 3 in interval 1, and the host sends one one-word frame and then seven more. Then lanes 0 and 1 have capacity 1 in interval 0 and lanes 1 and 2 in interval 1, with one frame and then 29 more.
     - The first block is sent within 300 cycles, and the others within 40 cycles per block plus 200. With the second capacities lanes 0 and 2 together carry at least a quarter of the 30 blocks, where smooth weighted round robin gives them half. No block goes to a lane whose capacity is 0 in both intervals.
   * - ``read_at_reset``
     - With the link disabled, ``RESEND_TIMEOUT`` is written 0x0000DD7B and read back, and then read with ``rst_n`` falling 20.05 to 137.05 ns, in 40 steps of 3 ns, after the ``pclk`` edge that ends the read's setup phase. ``rst_n`` is held low for 80 to 100 ns. The access is performed at the third or fourth ``clk`` edge after that ``pclk`` edge, so the sweep places the reset before the access, while the acknowledgment returns and after the read has ended.
     - Every read ends, either with ``apb_pslverr`` and 0 or without it and 0x0000DD7B.
   * - ``status_at_reset``
     - Both resets low for eight ``pclk`` cycles, then ``presetn`` released and ``rst_n`` released 30, 45, 60, 90, 150, 300, 600, 1100 or 1800 ns later. ``APB_STATUS`` is read from the first ``pclk`` cycle after the APB domain leaves reset until bit 0 reads 0. Then ``TM_DURATION[0]``, ``TM_CAPACITY[0]``, ``RESEND_TIMEOUT``, ``ACK_INTERVAL``, ``TX_START`` and ``RX_START`` are written and read back. Last, the link carries 40 frames each way.
     - No read that ends while ``rst_n`` is low returns bit 0 as 0. Every write ends without ``apb_pslverr``, and every register reads back its value.
   * - ``crc_takeover``
     - One block at a time, placed by hand. Lane 0 sends a copy with a bad frame check sequence, back to back, and lane 2 sends a good copy of the same block whose halfword 1 is transferred 3, 2, 1 or 0 cycles before lane 0's halfword 67, or 1 or 2 cycles after it. Then lane 0's copy is cut after 40 halfwords by a header beyond the window, and lane 2's halfword 1 comes 4, 3, 2 or 1 cycles before the cutting halfword, or 1 cycle after it.
     - ``RX_CRC_ERRORS`` reads 0 when lane 2's halfword 1 comes no later than lane 0's halfword 67, or before the cutting halfword, and 1 when it comes after them. The block is received in every case.
   * - ``window_full_clear``
     - The peer sends no acknowledgment while the host offers 80 blocks of 32 words. Once ``STATUS`` shows a full window, ``LINK_EN`` is cleared, and then set again with new starting numbers and traffic.
     - ``STATUS`` reads 0x3 with the window full, 0x0 after the write that clears ``LINK_EN`` and 300 cycles later, and 0x1 with ``TX_STATE`` at the new start after the restart.

Each test ends by stopping both hosts and waiting until every frame has arrived, every block is acknowledged and the lanes are idle. It then reads ``TX_STATE`` (``tx_base`` and ``tx_next`` equal to the last sequence handed out), ``RX_STATE`` (``ack_limit`` equal to that sequence and ``rx_base`` equal to the peer's next sequence), ``STATUS`` (link enabled only) and, where no restart came between, ``TX_RESENDS`` (copies sent minus blocks sent).

Common checks
-------------

These checks are active in every run outside reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Frames to the peer
     - Every frame accepted on ``s_axis`` reaches the peer's host once, in order, with its words and last byte count. Every block but the last of a frame holds 32 words and a byte count of 4, words beyond the count are 0, and the reserved header bits are 0.
   * - Frames to the host
     - Every frame of the peer leaves ``m_axis`` once, in order, with its words, ``tkeep`` of 4'b1111 on every word but the last and a valid ending on the last.
   * - ``m_axis`` stability
     - Once ``m_axis_tvalid`` is high without ``tready``, valid, data, ``tkeep`` and ``tlast`` hold in the next cycle while the link stays enabled.
   * - Transmit lane stability
     - In a cycle after ``lane_tx_ready`` was 0, ``lane_tx_valid`` holds, and a halfword that was valid holds its data and first flag.
   * - Frame check sequence
     - Every copy on a transmit lane ends with the correct or the inverted frame check sequence, never another value, and no block is cut short or has halfwords outside it.
   * - Inverted copies
     - A copy ends inverted only when its block was acknowledged before its last halfword, or the block has a copy on another lane. A copy must end inverted when an acknowledgment was taken more than 7 cycles before its last payload halfword (3 cycles to apply and 4 of slack for the lane's load ahead of the pins). It must also end inverted when a copy on a lane that was idle and ready just before started more than 32 cycles after it and more than 4 cycles before its last payload halfword, since that block was then surely given to the other lane later.
   * - Sending rules
     - A block goes out only after its last word was accepted, and never at or beyond ``ack_limit + 64`` (taken from the last acknowledgment sent).
   * - Freed blocks
     - A copy whose header appears on a lane that was idle and ready just before starts at most 35 cycles after the acknowledgment of its block was taken (3 cycles to apply and 32 for the lane's fetch), because a freed block is never sent again.
   * - Resend age
     - A further copy whose header appears on a lane that was idle and ready just before starts at least ``RESEND_TIMEOUT`` minus 32 cycles after the last halfword accepted of the latest earlier copy. The 32 cycles cover the lane's fetch from the buffer.
   * - Slot reuse
     - ``s_axis`` accepts the first word of block s only after the peer has acknowledged block s - 64.
   * - Capacity 0
     - A lane whose capacity is 0 starts at most two more blocks after the capacity fell to 0 (blocks already given to it), and none at all when it was 0 from the start of the link.
   * - Acknowledgment latency
     - With ``ack_out_ready`` held high, the block of a good copy that holds the claim of its slot is covered by ``ack_out`` at most 5 cycles after its last halfword.
   * - Acknowledgment contents
     - ``ack_out_base`` never moves back, and ``ack_out`` never covers a block of which no good copy was sent.
   * - ``ack_out`` stability
     - A value not taken holds in the next cycle.
   * - Repeats
     - With ``ACK_INTERVAL`` not 0 and ``ack_out_ready`` high, ``ack_out_valid`` is high at most ``ACK_INTERVAL + 4`` cycles after the last transfer.
   * - Reset
     - In core reset, from the fall of ``rst_n`` to the second edge after its rise, the readies of ``s_axis``, the receive lanes and ``ack_in`` are 0 and ``m_axis_tvalid``, ``lane_tx_valid``, ``lane_tx_first`` and ``ack_out_valid`` are 0. In APB reset ``apb_pready`` and ``apb_pslverr`` are 0. ``ack_in_ready`` is 1 from the first cycle after the core reset ends.
   * - Link disabled
     - From two cycles after ``LINK_EN`` is known to be 0, ``s_axis_tready``, ``m_axis_tvalid`` and ``ack_out_valid`` are 0 and no lane starts a halfword or a block.
   * - APB timing
     - An access to the APB domain ends in its first access cycle, and one to the core domain within 12 ``pclk`` cycles.
   * - Scan
     - ``scan_out`` is 0.
   * - Watchdog
     - A run stops with a failure when a test lasts more than 40,000 (workload), 60,000 (random), 30,000 (cut_copy), 20,000 (short_intervals, status_at_reset and window_full_clear), 15,000 (ack_interval_zero), 10,000 (reclaim, stale_ack, double_take, read_instant, read_at_reset and crc_takeover) or 50,000 cycles from its start, and a drain that takes over 10,000 to 40,000 cycles fails.

A copy starts when its header first appears on the pins, not when it is taken, because a lane that the PHY holds keeps a header in its output register. A copy given earlier can also wait in the lane's queue for as long as the PHY stalls, which is why the resend age is judged only on a lane that was idle. Halfwords of a copy that has waited a whole timeout, or that a later copy has overtaken, do not count for the age.

The peer also reports an ``ack_out_base`` after its own ``tx_next`` and a block received beyond its window.

Figures
-------

Every run prints ``FIGURE cycles N``, its length in ``clk`` cycles. It also prints the worst acknowledgment latency that it measured, as ``lag_tb: ack latency worst N cycles over M blocks``, or ``lag_tb: ack latency not measured`` when it timed no block. The blocks are those that the acknowledgment latency check times, and N is the most cycles from the transfer of such a block's last halfword to the ``ack_out`` transfer that covers it. ``make ack-latency`` reads that line in the log of every bench run of ``make function``. It fails when a figure exceeds 5 cycles, when a run's line is missing and when no run measured a block. ``make ack-latency-selftest`` checks that it fails on a log that reports 6 cycles.

The other figures are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``block_cycles``
     - workload
     - Mean ``clk`` cycles per new block accepted on ``s_axis``, over 200 blocks after 80 blocks of warm-up.
   * - ``m_axis_words_per_cycle``
     - workload
     - Words per cycle on ``m_axis`` over the same span.
   * - ``tx_copies_per_block``
     - workload
     - Copies sent per block, about 1.1 with one block in ten lost.
   * - ``steady_start_ns``, ``steady_end_ns``
     - workload
     - Bounds of the measured span, for the power window.
   * - ``ack_errors``
     - errors
     - Acknowledgments sent with ``base`` after ``tx_next``.
   * - ``lane0_share_percent`` to ``lane3_share_percent``
     - tonemap
     - Share of blocks of each lane at capacities 8, 4, 2 and 2.
   * - ``lane2_longest_gap``
     - tonemap
     - Longest gap between blocks on lane 2 while the interval pulses hold interval 0.
   * - ``m_axis_burst_words``
     - frames
     - Words released back to back after the stall.

Scan chains
-----------

The flow stitches 16 scan chains after placement, 15 on ``clk`` and chain 15 on ``pclk``, and its chain report lists each chain's clock and its flops in order from ``scan_in`` to ``scan_out``. Two checks hold a database and its netlist to that report, and each must fail on a bad input of ``tests/cases``.

``make scan-shift`` simulates the flat netlist written from the database in Icarus with the kit's cell models and the SRAM model. ``test_mode``, ``scan_en`` and both resets are held at 1, and one 25 MHz clock drives ``clk`` and ``pclk``. Flops and latches switch 1 ns after the clock edge and all other cells have no delay, so the clock is ideal and shift hold on the real tree is left to sign-off timing. Each chain takes its own bits of a 31-bit LFSR for twice the longest chain plus 64 cycles (1,558 cycles at 747 flops). A reference shift register in the bench follows every chain. Every bit at ``scan_out`` is compared with the bit that entered its chain one chain length earlier, and in every cycle every flop's output is compared, by its instance name, with its place in the report. A missing, extra or swapped flop, a stuck bit or a link between two chains therefore fails, with the number of the first wrong flop counted from 0 at ``scan_in``. A report line that the check cannot read, or a flop count that differs from the chain's summary line, fails too.

``make scan-domains`` reads the database in OpenROAD with the constraints of mode func, and takes for every flop of the report the clocks that timing brings to its ``CLK`` pin through the clock buffers, inverters and clock gates. It fails when a flop of a chain is on another clock than the chain's, on both clocks or on none, when a flop is missing from the database or is listed twice, and when the number of chains on each clock differs from the flow settings. The crossing exceptions of mode shift hold only while every chain stays within one domain.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Bad input
     - Expected failure
   * - ``scan-shift-selftest``
     - netlist with ``scan_in[0]`` tied low
     - chain 0
   * - ``scan-order-selftest``
     - chain report with flops 700 and 701 of chain 3 swapped
     - chain 3, flop 700
   * - ``scan-domains-selftest``
     - chain report in which flop 10 of chain 0 and flop 10 of chain 15 trade places
     - chain 0

The checks were run on E8's final database and its chain report, one or two at a time on a shared machine. The old bench, which compared 64 pattern bits at each output and nothing inside the chains, passed the swapped report in 3 min 13 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``scan-shift``
     - pass, 16 chains, at least 811 bits through each
     - 5 min 8 s (34 s of it compiling)
   * - ``scan-shift-selftest``
     - chain 0 fails, 387 of 812 bits wrong at ``scan_out[0]``
     - 6 min 13 s
   * - ``scan-order-selftest``
     - chain 3 fails at flop 700 from cycle 701, wrong in 417 of 1,558 cycles
     - 6 min 19 s
   * - ``scan-domains``
     - pass, 747 ``clk`` flops in each of chains 0 to 14 and 123 ``pclk`` flops in chain 15
     - 20 s
   * - ``scan-domains-selftest``
     - chains 0 and 15 fail, each with one flop of the other clock
     - 21 s

Mutants
-------

The sign-off command's mutant check changes one operator, condition, constant or reset of the RTL at a time and runs every bench run on each change. In F1 it caught 29 of the 30 mutants drawn over all modules, where one more was proved equivalent and two were set aside, and 19 of the 20 drawn in control logic, where one was set aside, and passed. The table gives the mutants that an earlier bench missed or that survive. Two of them change no port in any cycle, for the reasons below, and stay survivors.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Outcome in F1
   * - ``lag_tx_lane``, lane 3, line 223
     - A bank request that is not granted is dropped for a cycle instead of held.
     - Caught by ``bank_contention`` (mutant 99). When the host's write met the lane's first read, the first payload halfword came 5 cycles after halfword 1, against 3 with the banks free.
   * - ``lag_regs``, line 420
     - ``core_rdata`` loads in every ``clk`` cycle except the one that performs the access.
     - Caught by ``read_instant`` (mutant 102). Every read returned ``tx_base`` from after the acknowledgment.
   * - ``lag_tx_lane``, lane 2, line 384
     - ``out_slot`` loads at every edge of the serializer clock, not only with a new halfword.
     - Survives (mutant 103), no difference at the ports.
   * - ``lag_rx_window``, line 112
     - ``block_end_slot[m] == s`` stuck at 1 in ``slot_ending``.
     - Survives (mutant 20), no difference at the ports (below).
   * - ``lag_tx_sched``, line 155
     - ``send_seq`` has no reset.
     - Set aside by the check (mutant 106). No port differs (below).

In a transmit lane, ``out_slot`` and ``lane_tx_valid`` load at the same edges, those at which ``lane_tx_ready`` opens the serializer clock. ``lane_tx_valid`` takes ``produce`` there, and the unmutated ``out_slot`` loads only when ``produce`` is 1. The window reads the slot one cycle later as ``taken_slot`` and uses it only together with ``halfword_taken``, which is the registered ``lane_tx_valid`` and ``lane_tx_ready`` of the same cycle. Whenever ``lane_tx_valid`` is 1, the last edge of the serializer clock had ``produce`` at 1, and at that edge both designs loaded the same value (``current_slot`` or ``entry_slot``, which do not depend on ``out_slot``). The mutant therefore differs only in cycles where the window ignores the slot.

In the receive window an end report of lane m acts only on a slot that is busy, not yet received and owned by lane m. A lane holds at most one such slot, because its end report for a block, including the report of a block cut short, is applied before its next header is decided, and a take-over makes the new lane the owner. With the slot compare stuck at 1 the report therefore still acts on exactly the slot that it names, or on none when the lane's header was dropped.

The scheduler loads ``send_seq`` from ``TX_START`` in the cycle in which ``link_enable`` rises, and reads it only in cycles where ``link_enable`` was already 1 in the cycle before: for ``send_ready``, for the take and for its own update. The core reset clears ``link_enable`` and its delayed copy, so after every core reset the first cycle with ``link_enable`` at 1 is a rise, which loads ``send_seq`` before any cycle reads it. The value that the reset would give is never read.

Claim bench
-----------

``make claim-check`` builds the four receive lanes and the receive window in Verilator with ``tb/lag_claim_tb.sv``, drives headers, cuts, collisions, take-overs, link restarts and core resets on every lane, and asserts in every request cycle that the window's registered slot select and pair compare match the live sequences. It also compares every claim decision, revoke, drop and slot flag with a reference, and measures the receive-to-acknowledgment latency. The check then runs a copy of the window whose select is registered from a stale slot, which must fail. The reference's slot-state update follows the RTL's own code almost line for line, so it shares any misreading of the slot-state table that the RTL has. The select and compare assertions do not depend on it.

What is not checked
-------------------

- The scan ports in shift, and ``test_mode`` at 1, on the RTL. The scan checks above cover them on the netlist.
- The exact cycle at which a block becomes a resend candidate. The lower bound is checked as above. The upper bound of 1.25 times ``RESEND_TIMEOUT`` is checked only for the single blocks of the lane stall run, where the other lanes are idle, and elsewhere through throughput and the drain time.
- The order among resend candidates and the exact lane that the weighted round robin picks. Only shares over many blocks are checked.
- A new ``ack_out`` after each duplicate header, which has no stated latency.
- Writes and core events in the same cycle on one counter, and an acknowledgment that frees a block in the cycle it is given to a lane. They cannot be placed from the ports, and the inverted-copy rule covers the second.
- Read-back of ``TONEMAP_COUNT`` at 0 or above 16, and of ``RESEND_TIMEOUT`` below 4, which the specification states only as behaviour.
- The exact ``clk`` cycle at which ``LINK_EN`` takes effect, which is only known to lie within the APB write that sets it.
- The earliest core cycle at which a read of a core register can take its value. The read_instant test checks only the latest.
- The value of ``rx_base`` while the MAC stalls. In the ack_interval_zero test it moved eight one-word blocks past the last word that the MAC had taken (the blocks held in the release's output queue), so the test waits for the peer to stop at the send limit that it has, not at ``RX_START + 64``.
- The timing of a transmit lane's fetch from the buffer banks, apart from the delay that the host's writes add to a lane's first read (bank_contention). ``lane_tx_valid`` may fall between halfwords of a block, so a slower fetch shows only as gaps on the lane.

Results
-------

The runs below are those of F1, the sign-off command's lock, design, bench, mutants and coverage groups (``--only``, six threads) on the RTL and bench of ea7a5ef, with Verilator 5.046, the kit's cell models and the SRAM model, at ``+period_ns=12.8``, on a machine that was running a layout beside it. The twelve runs took 23.0 s of wall time one after another, and the bench group 130 s, most of it for the build. The acknowledgment latency is the worst figure in cycles over the number of timed blocks. Gate-level runs were not made here.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time
     - Ack latency
     - Figures
   * - ``workload``
     - 14,203
     - 1.5 s
     - 5 over 339
     - ``block_cycles`` 30.81, ``m_axis_words_per_cycle`` 0.850, ``tx_copies_per_block`` 1.093
   * - ``core_reset,apb_reset,read_at_reset,status_at_reset``
     - 29,165
     - 3.1 s
     - 5 over 669
     -
   * - ``errors``
     - 24,625
     - 2.5 s
     - 5 over 716
     - ``ack_errors`` 3
   * - ``lane_stall``
     - 25,184
     - 1.4 s
     - 5 over 741
     -
   * - ``host_stall,window_full_clear``
     - 21,457
     - 2.3 s
     - 5 over 462
     -
   * - ``wrap,cut_copy``
     - 25,087
     - 2.7 s
     - 5 over 448
     -
   * - ``tonemap,short_intervals``
     - 28,262
     - 2.8 s
     - 5 over 744
     - shares 49, 25, 13 and 12%, ``lane2_longest_gap`` 263
   * - ``regs,read_instant``
     - 18,551
     - 1.4 s
     - 5 over 411
     -
   * - ``frames,bank_contention``
     - 15,943
     - 1.3 s
     - 5 over 168
     - ``m_axis_burst_words`` 820
   * - ``random +seed=1``
     - 19,721
     - 1.5 s
     - 5 over 306
     -
   * - ``random +seed=2``
     - 18,750
     - 1.6 s
     - 5 over 248
     -
   * - ``reclaim,ack_interval_zero,stale_ack,double_take,crc_takeover``
     - 13,828
     - 1.1 s
     - 5 over 144
     -

Every run passes. The check behind ``make ack-latency``, run on these logs, reports a worst latency of 5 cycles in every run.

Each of the six tests added for the defects at the ports was run on the RTL of release 1.1 (4e72646), where it fails at its own check while every other check of its run passes:

.. list-table::
   :header-rows: 1

   * - Test
     - First failure on the RTL of 4e72646
   * - ``cut_copy``
     - In all six variants ``m_axis`` gives no word after U - 1 for the remaining 1,544 cycles of the wait, although U's bit is set in ``ack_out_bitmap``.
   * - ``short_intervals``
     - With lanes 0 and 3 in turn no block is sent, for both durations. With lanes 0 and 1 against 1 and 2, lane 1 carries all 30 blocks.
   * - ``read_at_reset``
     - 13 of the 40 reads, with ``rst_n`` falling 62.05 to 98.05 ns after the setup phase, end without ``apb_pslverr`` and with 0x00000000.
   * - ``status_at_reset``
     - The first read returns bit 0 as 0 while ``rst_n`` is low (releases from 90 ns on), and with the shorter delays the first write after it ends with ``apb_pslverr``.
   * - ``crc_takeover``
     - ``RX_CRC_ERRORS`` reads 1 with lane 2's halfword 1 one cycle before lane 0's halfword 67, and with it two cycles before the cutting halfword.
   * - ``window_full_clear``
     - ``STATUS`` reads 0x2 after ``LINK_EN`` is cleared, and still 300 cycles later.

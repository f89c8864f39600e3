`timescale 1ns / 1ps

module lag_tb;

  import lag_ref_pkg::*;

  localparam real SAMPLE_LEAD = 0.5;
  localparam real DRIVE_LAG = 0.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam int ACK_LATENCY = 5;
  localparam int INVERT_SLACK = 4;
  localparam int FETCH_SLACK = 32;
  localparam int APB_CORE_CYCLES = 12;
  localparam int ERROR_LIMIT = 20;

  typedef enum int {
    INJECT_PAYLOAD,
    INJECT_INVERT,
    INJECT_CUT,
    INJECT_HEADER,
    INJECT_BEYOND,
    INJECT_COUNT,
    INJECT_DUPLICATE,
    INJECT_LOOSE
  } inject_t;

  // clocks and resets
  real clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  event clk_sample;
  event clk_drive;
  event pclk_sample;
  event pclk_drive;
  event core_release;
  real core_release_delay;

  // design ports
  logic [31:0] s_axis_tdata;
  logic [3:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] lane_tx_data;
  logic [3:0] lane_tx_first;
  logic [3:0] lane_tx_valid;
  logic [3:0] lane_tx_ready;
  logic [63:0] lane_rx_data;
  logic [3:0] lane_rx_first;
  logic [3:0] lane_rx_valid;
  logic [3:0] lane_rx_ready;
  logic lane_interval_start;
  logic [63:0] ack_in_bitmap;
  logic [15:0] ack_in_base;
  logic ack_in_valid;
  logic ack_in_ready;
  logic [63:0] ack_out_bitmap;
  logic [15:0] ack_out_base;
  logic ack_out_valid;
  logic ack_out_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lag dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .lane_tx_data        (lane_tx_data),
    .lane_tx_first       (lane_tx_first),
    .lane_tx_valid       (lane_tx_valid),
    .lane_tx_ready       (lane_tx_ready),
    .lane_rx_data        (lane_rx_data),
    .lane_rx_first       (lane_rx_first),
    .lane_rx_valid       (lane_rx_valid),
    .lane_rx_ready       (lane_rx_ready),
    .lane_interval_start (lane_interval_start),
    .ack_in_bitmap       (ack_in_bitmap),
    .ack_in_base         (ack_in_base),
    .ack_in_valid        (ack_in_valid),
    .ack_in_ready        (ack_in_ready),
    .ack_out_bitmap      (ack_out_bitmap),
    .ack_out_base        (ack_out_base),
    .ack_out_valid       (ack_out_valid),
    .ack_out_ready       (ack_out_ready),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // run control
  string test_name;
  string test_names[$];
  string current_test;
  int seed;
  bit trace;
  longint cycle;
  longint cycle_limit;
  int errors;
  bit finished;
  event error_stop;
  lag_random random;

  // reset tracking, seen at the sample point before each edge
  int core_reset_samples;
  int core_since_rise;
  bit core_in_reset;
  bit core_armed;
  bit core_was_in_reset;
  int apb_reset_samples;
  int apb_since_rise;
  bit apb_in_reset;
  bit apb_abort;

  // link state as software knows it: 0 disabled, 1 enabled, -1 changing
  int link_known;
  longint link_since;
  seq_t session_tx_start;
  seq_t session_rx_start;
  bit resends_exact;
  int resends_offset;

  // programmed register values
  int resend_timeout;
  int ack_interval;
  int tm_count;
  int tm_duration[16];
  logic [31:0] tm_capacity[16];
  logic [31:0] capacity_now;
  int tm_interval;
  longint tm_left;
  bit tm_synced;
  bit lane_zero[LANES];
  int lane_allowance[LANES];
  int lane_headers[LANES];
  longint lane_last_header[LANES];
  longint lane_longest_gap[LANES];
  int lane_inverted[LANES];
  int interval_pulse_due;

  // host transmit source
  bit host_hold;
  int host_frames_left;
  int host_min_words;
  int host_max_words;
  int host_gap_percent;
  int host_frame_id;
  lag_frame host_plan[$];
  lag_frame host_frame;
  int host_word;
  int host_block_words;
  seq_t host_seq;
  bit host_valid;
  longint block_start_time[$];

  // host receive sink
  int sink_mode;
  int sink_ready_percent;
  bit sink_ready;
  int burst_words;
  bit m_valid_q;
  bit m_ready_q;
  logic [31:0] m_data_q;
  logic [3:0] m_keep_q;
  bit m_last_q;
  longint m_words;

  // transmit lane PHY models
  int phy_rate[LANES];
  int phy_credit[LANES];
  bit phy_stall[LANES];
  int phy_drop_percent;
  bit phy_ready[LANES];
  bit tx_valid_q[LANES];
  bit tx_ready_q[LANES];
  longint tx_appear[LANES];
  longint copy_appear[LANES];
  bit tx_fresh[LANES];
  longint tx_empty[LANES];
  bit copy_fresh[LANES];
  logic [15:0] tx_data_q[LANES];
  bit tx_first_q[LANES];
  longint tx_header_end[LANES];
  int payload_wait[int];

  // peer
  peer_transmitter peer_tx;
  peer_receiver peer_rx;
  lane_parser parser[LANES];
  peer_lane peer_lanes[LANES];
  bit peer_tx_enabled;
  bit peer_rx_enabled;
  bit peer_ack_enabled;
  bit peer_host_stall;
  int peer_frames_left;
  int peer_min_words;
  int peer_max_words;
  int peer_frame_id;
  lag_frame peer_plan[$];
  int peer_gap_percent;
  bit peer_lane_gap[LANES];
  int peer_corrupt_percent;
  int loss_every;
  int loss_percent;
  int lose_copies[int];
  int inject_queue[$];
  bit lane_follow[LANES];
  int lane_turn;
  seq_t peer_ack_limit_seen;

  // copies placed on the receive lanes at planned cycles
  peer_lane planned_copy[LANES][$];
  longint planned_due[LANES][$];
  bit planned_active[LANES];
  longint planned_end[LANES];
  int planned_length[LANES];
  longint planned_base[LANES];
  longint rx_transfers[LANES];

  // acknowledgments from the peer
  int peer_ack_delay;
  int peer_ack_repeat;
  int peer_ack_loss_percent;
  int peer_ack_stale_percent;
  bit peer_ack_drop_next;
  bit peer_ack_quiet;
  bit peer_ack_changed;
  longint peer_ack_queued;
  longint ack_due_time[$];
  seq_t ack_due_base[$];
  logic [63:0] ack_due_bitmap[$];
  seq_t ack_history_base[$];
  logic [63:0] ack_history_bitmap[$];
  int after_next_pending;
  int ack_errors_expected;
  bit ack_in_valid_q;
  bit ack_in_error_q;
  seq_t ack_in_base_q;
  logic [63:0] ack_in_bitmap_q;

  // acknowledgments from the design
  int ack_out_mode;
  bit ack_out_ready_q;
  bit ack_out_valid_q;
  bit ack_out_ready_seen;
  seq_t ack_out_base_q;
  logic [63:0] ack_out_bitmap_q;
  int dut_ack_delay;
  bit dut_ack_drop;
  int dut_ack_loss_percent;
  longint dut_ack_time[$];
  seq_t dut_ack_base[$];
  logic [63:0] dut_ack_bitmap[$];
  longint last_ack_out;
  int ack_out_count;

  // monitors
  frame_scoreboard to_peer;
  frame_scoreboard to_host;
  tx_monitor tx_watch;
  rx_monitor rx_watch;
  longint peer_blocks;
  int injected_crc;
  int injected_drops;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      -> error_stop;
    end
  endtask

  // The stop is kept out of fail, because Verilator inlines fail at every call and would copy the report into each.
  always @(error_stop) begin
    report_ack_latency();
    $display("BENCH FAIL %0d errors, stopped", errors);
    $finish;
  end

  task automatic report_ack_latency();
    if (rx_watch.timed_blocks == 0) begin
      $display("lag_tb: ack latency not measured");
    end else begin
      $display("lag_tb: ack latency worst %0d cycles over %0d blocks", rx_watch.worst_latency, rx_watch.timed_blocks);
    end
  endtask

  // clocks
  initial begin
    clk_period = 12.8;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0 - SAMPLE_LEAD);
      -> clk_sample;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      #(DRIVE_LAG);
      -> clk_drive;
      #(clk_period / 2.0 - DRIVE_LAG);
      clk = 1'b0;
    end
  end

  // pclk starts out of phase with clk
  initial begin
    pclk = 1'b0;
    #3.7;
    forever begin
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      -> pclk_sample;
      #(SAMPLE_LEAD);
      pclk = 1'b1;
      #(DRIVE_LAG);
      -> pclk_drive;
      #(PCLK_PERIOD / 2.0 - DRIVE_LAG);
      pclk = 1'b0;
    end
  end

  // bench state
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_interval_start = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    lane_tx_ready = '0;
    lane_rx_valid = '0;
    lane_rx_data = '0;
    lane_rx_first = '0;
    ack_in_valid = 1'b0;
    ack_in_base = '0;
    ack_in_bitmap = '0;
    ack_out_ready = 1'b0;

    cycle = 0;
    cycle_limit = 100000;
    errors = 0;
    finished = 1'b0;
    core_reset_samples = 0;
    core_since_rise = 0;
    core_in_reset = 1'b1;
    core_armed = 1'b0;
    core_was_in_reset = 1'b1;
    apb_reset_samples = 0;
    apb_since_rise = 0;
    apb_in_reset = 1'b1;
    apb_abort = 1'b0;
    link_known = 0;
    link_since = 0;
    session_tx_start = '0;
    session_rx_start = '0;
    resends_exact = 1'b1;
    resends_offset = 0;
    reset_register_model();
    interval_pulse_due = -1;
    tm_interval = 0;
    tm_left = 0;
    tm_synced = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      lane_zero[n] = 1'b0;
      lane_allowance[n] = 0;
      lane_headers[n] = 0;
      lane_last_header[n] = 0;
      lane_longest_gap[n] = 0;
      lane_inverted[n] = 0;
      phy_rate[n] = 256;
      phy_credit[n] = 0;
      phy_stall[n] = 1'b0;
      phy_ready[n] = 1'b0;
      tx_valid_q[n] = 1'b0;
      tx_ready_q[n] = 1'b0;
      tx_appear[n] = 0;
      copy_appear[n] = 0;
      tx_fresh[n] = 1'b0;
      tx_empty[n] = 0;
      copy_fresh[n] = 1'b0;
      tx_data_q[n] = '0;
      tx_first_q[n] = 1'b0;
      tx_header_end[n] = 0;
      parser[n] = new();
      peer_lanes[n] = new();
      peer_lane_gap[n] = 1'b0;
      lane_follow[n] = 1'b0;
      planned_active[n] = 1'b0;
      planned_end[n] = 0;
      planned_length[n] = 0;
      planned_base[n] = 0;
      rx_transfers[n] = 0;
    end
    phy_drop_percent = 0;

    host_hold = 1'b0;
    host_frames_left = 0;
    host_min_words = 1;
    host_max_words = 64;
    host_gap_percent = 0;
    host_frame_id = 0;
    host_frame = null;
    host_word = 0;
    host_block_words = 0;
    host_seq = '0;
    host_valid = 1'b0;

    sink_mode = 0;
    sink_ready_percent = 100;
    sink_ready = 1'b0;
    burst_words = 0;
    m_valid_q = 1'b0;
    m_ready_q = 1'b0;
    m_data_q = '0;
    m_keep_q = '0;
    m_last_q = 1'b0;
    m_words = 0;

    peer_tx = new();
    peer_rx = new();
    peer_tx_enabled = 1'b0;
    peer_rx_enabled = 1'b0;
    peer_ack_enabled = 1'b0;
    peer_host_stall = 1'b0;
    peer_frames_left = 0;
    peer_min_words = 1;
    peer_max_words = 64;
    peer_frame_id = 0;
    peer_gap_percent = 10;
    peer_corrupt_percent = 0;
    loss_every = 0;
    loss_percent = 0;
    lane_turn = 0;
    peer_ack_limit_seen = '0;

    peer_ack_delay = 200;
    peer_ack_repeat = 256;
    peer_ack_loss_percent = 0;
    peer_ack_stale_percent = 0;
    peer_ack_drop_next = 1'b0;
    peer_ack_quiet = 1'b0;
    peer_ack_changed = 1'b0;
    peer_ack_queued = 0;
    after_next_pending = 0;
    ack_errors_expected = 0;
    ack_in_valid_q = 1'b0;
    ack_in_error_q = 1'b0;
    ack_in_base_q = '0;
    ack_in_bitmap_q = '0;

    ack_out_mode = 0;
    ack_out_ready_q = 1'b0;
    ack_out_valid_q = 1'b0;
    ack_out_ready_seen = 1'b0;
    ack_out_base_q = '0;
    ack_out_bitmap_q = '0;
    dut_ack_delay = 200;
    dut_ack_drop = 1'b0;
    dut_ack_loss_percent = 0;
    last_ack_out = 0;
    ack_out_count = 0;

    to_peer = new("peer");
    to_host = new("m_axis");
    tx_watch = new();
    rx_watch = new();
    peer_blocks = 0;
    injected_crc = 0;
    injected_drops = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    trace = $test$plusargs("trace");
  end

  task automatic reset_register_model();
    resend_timeout = 16'h0400;
    ack_interval = 16'h0100;
    tm_count = 1;
    for (int k = 0; k < 16; k++) begin
      tm_duration[k] = 0;
      tm_capacity[k] = '0;
    end
    capacity_now = '0;
  endtask

  function automatic int capacity_of(logic [31:0] capacities, int lane);
    return int'(capacities[8 * lane +: 8]);
  endfunction

  function automatic bit link_steady();
    return link_known == 1 && !core_in_reset && cycle > link_since + 2;
  endfunction

  function automatic bit link_stopped();
    return link_known == 0 && !core_in_reset && cycle > link_since + 2;
  endfunction

  // core clock cycle: sample everything, update the models, choose the next drive
  always @(clk_sample) begin
    core_cycle();
  end

  always @(clk_drive) begin
    s_axis_tvalid <= host_valid;
    if (host_valid) begin
      s_axis_tdata <= host_frame.words[host_word];
      s_axis_tlast <= host_word == host_frame.words.size() - 1;
      s_axis_tkeep <= (host_word == host_frame.words.size() - 1) ? keep_of(host_frame.last_bytes) : 4'b1111;
    end else begin
      s_axis_tdata <= random.next();
      s_axis_tlast <= random.percent(50);
      s_axis_tkeep <= 4'(random.next());
    end
    m_axis_tready <= sink_ready;
    ack_out_ready <= ack_out_ready_q;
    for (int n = 0; n < LANES; n++) begin
      lane_tx_ready[n] <= phy_ready[n];
      if (peer_lane_valid(n)) begin
        lane_rx_valid[n] <= 1'b1;
        lane_rx_data[16 * n +: 16] <= peer_lanes[n].line[peer_lanes[n].index];
        lane_rx_first[n] <= peer_lanes[n].index == 0 && !peer_lanes[n].loose;
      end else begin
        lane_rx_valid[n] <= 1'b0;
        lane_rx_data[16 * n +: 16] <= 16'(random.next());
        lane_rx_first[n] <= random.percent(50);
      end
    end
    ack_in_valid <= ack_in_valid_q;
    if (ack_in_valid_q) begin
      ack_in_base <= ack_in_base_q;
      ack_in_bitmap <= ack_in_bitmap_q;
    end else begin
      ack_in_base <= 16'(random.next());
      ack_in_bitmap <= {random.next(), random.next()};
    end
    lane_interval_start <= interval_pulse_due == 0;
    if (interval_pulse_due >= 0) begin
      interval_pulse_due <= interval_pulse_due - 1;
    end
  end

  function automatic bit peer_lane_valid(int n);
    return peer_lanes[n].busy && !peer_lanes[n].stalled && !peer_lane_gap[n];
  endfunction

  task automatic core_cycle();
    bit s_ready;
    string problem;
    cycle++;
    s_ready = s_axis_tready;

    // reset window
    if (!rst_n) begin
      core_reset_samples++;
      core_since_rise = 0;
      core_in_reset = 1'b1;
      if (core_reset_samples >= 2) begin
        core_armed = 1'b1;
      end
    end else begin
      core_in_reset = core_since_rise < 2;
      if (core_since_rise < 1000) begin
        core_since_rise++;
      end
    end
    if (!core_armed) begin
      return;
    end
    if (core_in_reset) begin
      check_reset_outputs();
    end else if (core_since_rise >= 4 && ack_in_ready !== 1'b1) begin
      // ready may follow in the first cycle after the reset ends
      fail("ack_in_ready is 0 outside reset");
    end
    if (scan_out !== 16'h0000) begin
      fail($sformatf("scan_out is 0x%04h outside shift", scan_out));
    end
    if (link_stopped()) begin
      check_stopped_outputs();
    end

    if (!core_in_reset) begin
      host_source_sample(s_ready);
      host_sink_sample();
      tx_lanes_sample();
      rx_lanes_sample();
      ack_in_sample();
      ack_out_sample();
      tonemap_step();
      if (link_steady() && ack_out_mode == 0) begin
        problem = rx_watch.overdue(cycle);
        if (problem != "") begin
          fail(problem);
          rx_watch.untime();
        end
      end else begin
        rx_watch.untime();
      end
      if (link_steady() && ack_out_mode == 0 && ack_interval != 0 && !ack_out_valid
          && cycle - last_ack_out > ack_interval + 4) begin
        fail($sformatf("no ack_out for %0d cycles with ACK_INTERVAL %0d", cycle - last_ack_out, ack_interval));
        last_ack_out = cycle;
      end
      peer_step();
    end else begin
      rx_watch.untime();
    end
    core_was_in_reset = core_in_reset;

    host_source_next();
    host_sink_next();
    phy_next();
    ack_in_next();
    ack_out_ready_q = ack_out_mode == 0 ? 1'b1 : (ack_out_mode == 1 ? random.percent(60) : 1'b0);
    for (int n = 0; n < LANES; n++) begin
      if (!(lane_rx_valid[n] && !lane_rx_ready[n])) begin
        peer_lane_gap[n] = random.percent(peer_gap_percent);
      end
    end
  endtask

  task automatic check_reset_outputs();
    if (s_axis_tready !== 1'b0 || lane_rx_ready !== 4'b0000 || ack_in_ready !== 1'b0) begin
      fail($sformatf("a ready is high in core reset (s_axis %b, lane_rx %b, ack_in %b)", s_axis_tready,
                     lane_rx_ready, ack_in_ready));
    end
    if (m_axis_tvalid !== 1'b0 || lane_tx_valid !== 4'b0000 || lane_tx_first !== 4'b0000
        || ack_out_valid !== 1'b0) begin
      fail($sformatf("an output is valid in core reset (m_axis %b, lane_tx %b/%b, ack_out %b)", m_axis_tvalid,
                     lane_tx_valid, lane_tx_first, ack_out_valid));
    end
  endtask

  task automatic check_stopped_outputs();
    if (s_axis_tready) begin
      fail("s_axis_tready is high while the link is disabled");
    end
    if (m_axis_tvalid) begin
      fail("m_axis_tvalid is high while the link is disabled");
    end
    if (ack_out_valid) begin
      fail("ack_out_valid is high while the link is disabled");
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_tx_valid[n] && !tx_valid_q[n]) begin
        fail($sformatf("lane %0d starts a halfword while the link is disabled", n));
      end
    end
  endtask

  // host transmit source

  task automatic host_source_sample(bit s_ready);
    seq_t slot_owner;
    if (!(host_valid && s_ready)) begin
      return;
    end
    if (link_known == 0) begin
      fail("s_axis word accepted while the link is disabled");
    end
    if (host_word == 0) begin
      to_peer.push(host_frame);
    end
    if (host_block_words == 0) begin
      if (seq_distance(session_tx_start, host_seq) >= WINDOW) begin
        slot_owner = host_seq - 16'(WINDOW);
        if (!tx_watch.acknowledged_before(slot_owner, cycle)) begin
          fail($sformatf("s_axis accepts block 0x%04h while block 0x%04h still holds its slot", host_seq, slot_owner));
        end
      end
      tx_watch.block_started(host_seq);
      block_start_time.push_back(cycle);
    end
    host_block_words++;
    host_word++;
    if (host_word == host_frame.words.size() || host_block_words == BLOCK_WORDS) begin
      tx_watch.block_ready(host_seq, cycle);
      host_seq = host_seq + 1'b1;
      host_block_words = 0;
    end
    if (host_word == host_frame.words.size()) begin
      host_frame = null;
      host_word = 0;
    end
    host_valid = 1'b0;
  endtask

  task automatic host_source_next();
    if (host_valid) begin
      return;
    end
    if (host_hold) begin
      return;
    end
    if (host_frame == null) begin
      if (host_plan.size() > 0) begin
        host_frame = host_plan.pop_front();
      end else if (host_frames_left != 0) begin
        host_frame = make_frame(random, host_frame_id, random.range(host_min_words, host_max_words),
                                random.range(1, 4));
        host_frame_id++;
        if (host_frames_left > 0) begin
          host_frames_left--;
        end
      end
      host_word = 0;
    end
    if (host_frame != null && !random.percent(host_gap_percent)) begin
      host_valid = 1'b1;
    end
  endtask

  task automatic host_abort();
    host_frame = null;
    host_word = 0;
    host_block_words = 0;
    host_valid = 1'b0;
  endtask

  function automatic bit host_done();
    return host_frame == null && host_plan.size() == 0 && host_frames_left == 0;
  endfunction

  // host receive sink

  task automatic host_sink_sample();
    string problem;
    int bytes;
    if (m_valid_q && !m_ready_q && link_steady() && !core_was_in_reset) begin
      if (!m_axis_tvalid || m_axis_tdata !== m_data_q || m_axis_tkeep !== m_keep_q || m_axis_tlast !== m_last_q) begin
        fail("m_axis changes while valid and not ready");
      end
    end
    if (burst_words > 0) begin
      if (!m_axis_tvalid) begin
        fail($sformatf("m_axis gap with %0d received words still to release", burst_words));
        burst_words = 0;
      end
    end
    m_valid_q = m_axis_tvalid;
    m_ready_q = sink_ready;
    m_data_q = m_axis_tdata;
    m_keep_q = m_axis_tkeep;
    m_last_q = m_axis_tlast;
    if (!(m_axis_tvalid && sink_ready)) begin
      return;
    end
    if (burst_words > 0) begin
      burst_words--;
    end
    m_words++;
    bytes = bytes_of(m_axis_tkeep);
    if (!m_axis_tlast && m_axis_tkeep != 4'b1111) begin
      fail($sformatf("m_axis_tkeep %b on a word that is not last", m_axis_tkeep));
    end
    if (bytes == 0) begin
      fail($sformatf("m_axis_tkeep %b is not a valid ending", m_axis_tkeep));
      bytes = 4;
    end
    problem = to_host.take_word(m_axis_tdata, bytes, m_axis_tlast);
    if (problem != "") begin
      fail(problem);
    end
  endtask

  task automatic host_sink_next();
    case (sink_mode)
      0: sink_ready = 1'b1;
      1: sink_ready = random.percent(sink_ready_percent);
      default: sink_ready = 1'b0;
    endcase
  endtask

  // transmit lanes, seen by the peer

  task automatic tx_lanes_sample();
    lane_event_t event_kind;
    logic [15:0] data;
    bit first;
    for (int n = 0; n < LANES; n++) begin
      data = lane_tx_data[16 * n +: 16];
      first = lane_tx_first[n];
      if (!core_was_in_reset && !tx_ready_q[n]) begin
        if (lane_tx_valid[n] !== tx_valid_q[n]) begin
          fail($sformatf("lane_tx_valid[%0d] changes while lane_tx_ready is 0", n));
        end else if (tx_valid_q[n] && (data !== tx_data_q[n] || first !== tx_first_q[n])) begin
          fail($sformatf("lane %0d halfword changes while valid and not ready", n));
        end
      end
      if (lane_tx_valid[n] && (!tx_valid_q[n] || tx_ready_q[n])) begin
        tx_appear[n] = cycle;
        tx_fresh[n] = tx_empty[n] == cycle - 1;
      end
      if (!lane_tx_valid[n] && tx_ready_q[n]) begin
        tx_empty[n] = cycle;
      end
      tx_valid_q[n] = lane_tx_valid[n];
      tx_ready_q[n] = phy_ready[n];
      tx_data_q[n] = data;
      tx_first_q[n] = first;
      if (!(lane_tx_valid[n] && phy_ready[n])) begin
        continue;
      end
      if (link_stopped() && first) begin
        fail($sformatf("lane %0d starts a block while the link is disabled", n));
      end
      if (!peer_rx_enabled) begin
        continue;
      end
      event_kind = parser[n].push(first, data, cycle);
      if (event_kind == LANE_STRAY) begin
        fail($sformatf("lane %0d sends a halfword outside a block", n));
        continue;
      end
      if (event_kind == LANE_CUT) begin
        fail($sformatf("lane %0d cuts block 0x%04h short", n, parser[n].line[0]));
      end
      if (parser[n].count == 2) begin
        tx_header_end[n] = cycle;
      end else if (parser[n].count == 3) begin
        payload_wait[int'(parser[n].line[0])] = int'(cycle - tx_header_end[n]);
      end
      if (first) begin
        copy_appear[n] = tx_appear[n];
        copy_fresh[n] = tx_fresh[n];
        tx_header(n, data);
      end
      tx_watch.halfword(n, parser[n].line[0], cycle, resend_timeout < 4 ? 4 : resend_timeout);
      if (event_kind == LANE_COMPLETE) begin
        tx_copy_end(n);
      end
    end
  endtask

  task automatic tx_header(int n, seq_t seq);
    string problem;
    if (trace) begin
      $display("trace %0d: lane %0d header 0x%04h", cycle, n, seq);
    end
    problem = tx_watch.header(n, seq, copy_appear[n], copy_fresh[n], peer_ack_limit_seen,
                              resend_timeout < 4 ? 4 : resend_timeout, FETCH_SLACK);
    if (problem != "") begin
      fail(problem);
    end
    if (lane_zero[n]) begin
      if (lane_allowance[n] == 0) begin
        fail($sformatf("lane %0d gets block 0x%04h while its capacity is 0", n, seq));
      end else begin
        lane_allowance[n]--;
      end
    end
    if (cycle - lane_last_header[n] > lane_longest_gap[n] && lane_headers[n] > 0) begin
      lane_longest_gap[n] = cycle - lane_last_header[n];
    end
    lane_headers[n]++;
    lane_last_header[n] = cycle;
  endtask

  task automatic tx_copy_end(int n);
    lag_block block;
    string problem;
    fcs_status_t status;
    rx_outcome_t outcome;
    int position;
    status = decode_block(parser[n].line, block, problem);
    if (trace) begin
      $display("trace %0d: lane %0d ends 0x%04h %s", cycle, n, block.seq, status.name());
    end
    if (problem != "") begin
      fail($sformatf("lane %0d block 0x%04h: %s", n, block.seq, problem));
    end
    problem = tx_watch.copy_end(n, block.seq, status, copy_appear[n], parser[n].payload_end_time, cycle,
                                INVERT_SLACK, FETCH_SLACK);
    if (problem != "") begin
      fail(problem);
    end
    if (status == FCS_INVERTED) begin
      lane_inverted[n]++;
    end
    if (status != FCS_GOOD) begin
      return;
    end
    position = seq_distance(session_tx_start, block.seq);
    if (loss_every > 0 && position % loss_every == loss_every - 1 && tx_watch.records.exists(int'(block.seq))
        && tx_watch.records[int'(block.seq)].copies == 1) begin
      return;
    end
    if (random.percent(loss_percent)) begin
      return;
    end
    if (lose_copies.exists(int'(block.seq)) && lose_copies[int'(block.seq)] > 0) begin
      lose_copies[int'(block.seq)]--;
      return;
    end
    outcome = peer_rx.accept(block);
    if (outcome == RX_BEYOND) begin
      fail($sformatf("block 0x%04h lies beyond the peer's window at 0x%04h", block.seq, peer_rx.rx_base));
    end
    peer_ack_changed = 1'b1;
  endtask

  // receive lanes, driven by the peer

  task automatic rx_lanes_sample();
    peer_lane lane;
    for (int n = 0; n < LANES; n++) begin
      lane = peer_lanes[n];
      if (!(lane_rx_valid[n] && lane_rx_ready[n])) begin
        continue;
      end
      if (!lane.busy) begin
        continue;
      end
      rx_transfers[n]++;
      if (lane.index == 0 && !lane.loose) begin
        lane.header_time = cycle;
        if (lane.claims) begin
          rx_watch.header(n, lane.line[0], cycle);
        end
      end
      if (lane.genuine) begin
        peer_tx.accepted(lane.seq, cycle);
      end
      lane.index++;
      if (lane.index == lane.length) begin
        if (lane.good && lane.genuine && lane.length == BLOCK_HALFWORDS) begin
          rx_watch.good_copy(n, lane.seq, lane.header_time, cycle, ack_out_mode == 0, ACK_LATENCY);
        end
        lane.clear();
      end
    end
  endtask

  // acknowledgments into the design

  task automatic ack_in_sample();
    if (!(ack_in_valid_q && ack_in_ready)) begin
      ack_in_valid_q = 1'b0;
      return;
    end
    ack_in_valid_q = 1'b0;
    if (ack_in_error_q) begin
      ack_errors_expected++;
      return;
    end
    tx_watch.ack(ack_in_base_q, ack_in_bitmap_q, cycle);
    if (trace) begin
      $display("trace %0d: ack_in 0x%04h %016h", cycle, ack_in_base_q, ack_in_bitmap_q);
    end
    if (seq_before(peer_ack_limit_seen, ack_in_base_q)) begin
      peer_ack_limit_seen = ack_in_base_q;
    end
  endtask

  task automatic ack_in_next();
    seq_t base;
    logic [63:0] bitmap;
    bit have;
    ack_in_error_q = 1'b0;
    if (!peer_ack_enabled) begin
      return;
    end
    if (after_next_pending > 0 && random.percent(3)) begin
      after_next_pending--;
      ack_in_valid_q = 1'b1;
      ack_in_error_q = 1'b1;
      ack_in_base_q = host_seq + 16'd1000 + 16'(random.below(1000));
      ack_in_bitmap_q = {random.next(), random.next()};
      return;
    end
    have = 1'b0;
    while (ack_due_time.size() > 0 && ack_due_time[0] <= cycle) begin
      void'(ack_due_time.pop_front());
      base = ack_due_base.pop_front();
      bitmap = ack_due_bitmap.pop_front();
      have = 1'b1;
    end
    if (!have) begin
      return;
    end
    if (peer_ack_drop_next) begin
      peer_ack_drop_next = 1'b0;
      return;
    end
    if (random.percent(peer_ack_loss_percent)) begin
      return;
    end
    if (ack_history_base.size() > 2 && random.percent(peer_ack_stale_percent)) begin
      base = ack_history_base[0];
      bitmap = ack_history_bitmap[0];
    end else begin
      ack_history_base.push_back(base);
      ack_history_bitmap.push_back(bitmap);
      if (ack_history_base.size() > 6) begin
        void'(ack_history_base.pop_front());
        void'(ack_history_bitmap.pop_front());
      end
    end
    ack_in_valid_q = 1'b1;
    ack_in_base_q = base;
    ack_in_bitmap_q = bitmap;
  endtask

  // acknowledgments from the design

  task automatic ack_out_sample();
    string problem;
    if (ack_out_valid_q && !ack_out_ready_seen && link_steady() && !core_was_in_reset) begin
      if (!ack_out_valid || ack_out_base !== ack_out_base_q || ack_out_bitmap !== ack_out_bitmap_q) begin
        fail("ack_out changes while valid and not ready");
      end
    end
    ack_out_valid_q = ack_out_valid;
    ack_out_ready_seen = ack_out_ready_q;
    ack_out_base_q = ack_out_base;
    ack_out_bitmap_q = ack_out_bitmap;
    if (!(ack_out_valid && ack_out_ready_q)) begin
      return;
    end
    last_ack_out = cycle;
    ack_out_count++;
    if (link_known == 0) begin
      fail("ack_out transfer while the link is disabled");
    end
    if (!peer_rx_enabled) begin
      return;
    end
    problem = rx_watch.ack(ack_out_base, ack_out_bitmap, cycle);
    if (problem != "") begin
      fail(problem);
    end
    if (dut_ack_drop || random.percent(dut_ack_loss_percent)) begin
      return;
    end
    dut_ack_time.push_back(cycle + dut_ack_delay);
    dut_ack_base.push_back(ack_out_base);
    dut_ack_bitmap.push_back(ack_out_bitmap);
  endtask

  // tone-map timer model and lane capacities

  task automatic tonemap_step();
    int count;
    if (tm_synced && link_known == 1) begin
      count = tm_count < 1 ? 1 : (tm_count > 16 ? 16 : tm_count);
      if (tm_left <= 1) begin
        tm_interval = (tm_interval + 1) % count;
        tm_left = tm_duration[tm_interval] < 1 ? 1 : tm_duration[tm_interval];
      end else begin
        tm_left--;
      end
      if (count == 1) begin
        tm_interval = 0;
      end
    end
    if (lane_interval_start === 1'b1 && link_known == 1) begin
      tm_interval = 0;
      tm_left = (tm_duration[0] < 1 ? 1 : tm_duration[0]) + 1;
      tm_synced = 1'b1;
    end
    if (tm_synced) begin
      capacity_now = tm_capacity[tm_interval];
    end else begin
      capacity_now = '0;
      for (int k = 0; k < (tm_count < 1 ? 1 : (tm_count > 16 ? 16 : tm_count)); k++) begin
        capacity_now |= tm_capacity[k];
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (capacity_of(capacity_now, n) == 0) begin
        if (!lane_zero[n]) begin
          lane_zero[n] = 1'b1;
          lane_allowance[n] = 2;
        end
      end else begin
        lane_zero[n] = 1'b0;
      end
    end
  endtask

  task automatic phy_next();
    for (int n = 0; n < LANES; n++) begin
      phy_credit[n] += phy_rate[n];
      if (phy_credit[n] >= 256) begin
        phy_credit[n] -= 256;
        phy_ready[n] = !phy_stall[n] && !random.percent(phy_drop_percent);
      end else begin
        phy_ready[n] = 1'b0;
      end
    end
  endtask

  // PHY rates follow the capacities, and a lane of capacity 0 is always ready so that any block on it shows
  task automatic set_phy_rates(logic [31:0] capacities);
    int top;
    top = 1;
    for (int n = 0; n < LANES; n++) begin
      if (capacity_of(capacities, n) > top) begin
        top = capacity_of(capacities, n);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      phy_rate[n] = capacity_of(capacities, n) == 0 ? 256 : 256 * capacity_of(capacities, n) / top;
    end
  endtask

  // the peer's own work in a cycle

  task automatic peer_step();
    lag_block block;
    lag_frame frame;
    string problem;
    ack_outcome_t outcome;

    // release to the peer's host
    if (peer_rx_enabled && !peer_host_stall) begin
      block = peer_rx.deliver();
      if (block != null) begin
        peer_blocks++;
        peer_ack_changed = 1'b1;
        problem = to_peer.take_block(block);
        if (problem != "") begin
          fail(problem);
        end
      end
    end

    // acknowledgments of the peer's receive window
    if (peer_ack_enabled && !peer_ack_quiet && (peer_ack_changed || cycle - peer_ack_queued >= peer_ack_repeat)) begin
      ack_due_time.push_back(cycle + peer_ack_delay);
      ack_due_base.push_back(peer_rx.rx_base);
      ack_due_bitmap.push_back(peer_rx.bitmap());
      peer_ack_queued = cycle;
    end
    peer_ack_changed = 1'b0;

    // acknowledgments from the design reach the peer's transmitter
    while (dut_ack_time.size() > 0 && dut_ack_time[0] <= cycle) begin
      void'(dut_ack_time.pop_front());
      outcome = peer_tx.apply_ack(dut_ack_base.pop_front(), dut_ack_bitmap.pop_front());
      if (outcome == ACK_AFTER_NEXT) begin
        fail("ack_out_base lies after the peer's next sequence");
      end
    end

    // the peer's host offers frames
    if (peer_tx_enabled) begin
      while (peer_tx.waiting.size() < 40 && (peer_plan.size() > 0 || peer_frames_left != 0)) begin
        if (peer_plan.size() > 0) begin
          frame = peer_plan.pop_front();
        end else begin
          frame = make_frame(random, peer_frame_id, random.range(peer_min_words, peer_max_words),
                             random.range(1, 4));
          peer_frame_id++;
          if (peer_frames_left > 0) begin
            peer_frames_left--;
          end
        end
        to_host.push(frame);
        peer_tx.push_frame(frame);
      end
      peer_tx.allocate();
      for (int i = 0; i < LANES; i++) begin
        peer_load_lane((lane_turn + i) % LANES);
      end
      lane_turn = (lane_turn + 1) % LANES;
    end
    place_planned_copies();
  endtask

  // A planned copy is loaded at the sample before the edge that precedes its first transfer, and must then run
  // back to back, so a test that relies on exact edges learns when the lane's ready broke the plan.
  task automatic place_planned_copies();
    for (int n = 0; n < LANES; n++) begin
      if (planned_active[n] && cycle >= planned_end[n]) begin
        if (rx_transfers[n] - planned_base[n] != longint'(planned_length[n])) begin
          fail($sformatf("bench: planned copy on receive lane %0d has %0d of %0d halfwords at cycle %0d", n,
                         rx_transfers[n] - planned_base[n], planned_length[n], cycle));
        end
        planned_active[n] = 1'b0;
      end
      if (planned_due[n].size() == 0 || planned_due[n][0] > cycle + 1) begin
        continue;
      end
      if (peer_lanes[n].busy || planned_due[n][0] < cycle + 1) begin
        fail($sformatf("bench: receive lane %0d cannot start its planned copy at cycle %0d", n, planned_due[n][0]));
      end
      planned_end[n] = planned_due[n].pop_front() + longint'(planned_copy[n][0].length) - 1;
      peer_lanes[n] = planned_copy[n].pop_front();
      planned_length[n] = peer_lanes[n].length;
      planned_base[n] = rx_transfers[n];
      planned_active[n] = 1'b1;
    end
  endtask

  // halfword 0 of the copy is transferred at the edge sampled as cycle due
  task automatic plan_copy(int lane, longint due, peer_lane copy);
    planned_due[lane].push_back(due);
    planned_copy[lane].push_back(copy);
  endtask

  function automatic peer_lane copy_of(lag_block block, int length = BLOCK_HALFWORDS, bit corrupt = 1'b0);
    peer_lane copy;
    copy = new();
    copy.load(block);
    copy.length = length;
    if (corrupt) begin
      copy.line[20] ^= 16'h0010;
      copy.good = 1'b0;
    end
    return copy;
  endfunction

  function automatic peer_lane foreign_copy(seq_t seq, int length = BLOCK_HALFWORDS);
    peer_lane copy;
    copy = new();
    copy.load_foreign(seq, BLOCK_WORDS);
    copy.length = length;
    return copy;
  endfunction

  function automatic bit planned_idle();
    for (int n = 0; n < LANES; n++) begin
      if (planned_due[n].size() > 0 || planned_active[n] || peer_lanes[n].busy) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // one-block frames handed to the peer's transmitter and taken at once, for copies placed by hand
  task automatic peer_blocks_by_hand(int count, int first_words, ref lag_block blocks[$]);
    lag_frame frame;
    blocks.delete();
    for (int k = 0; k < count; k++) begin
      frame = make_frame(random, 7000 + peer_frame_id, k == 0 ? first_words : BLOCK_WORDS, 4);
      peer_frame_id++;
      to_host.push(frame);
      peer_tx.push_frame(frame);
    end
    peer_tx.allocate();
    for (int k = 0; k < count; k++) begin
      blocks.push_back(peer_tx.take(cycle));
    end
  endtask

  function automatic int busy_target(int n);
    for (int m = 0; m < LANES; m++) begin
      if (m != n && peer_lanes[m].busy && peer_lanes[m].genuine && peer_lanes[m].good && !peer_lanes[m].targeted
          && peer_lanes[m].index >= 4 && peer_lanes[m].index <= 30 && !peer_lanes[m].stalled) begin
        return m;
      end
    end
    return -1;
  endfunction

  task automatic peer_load_lane(int n);
    peer_lane lane;
    lag_block block;
    int kind;
    int target;
    int flip;
    lane = peer_lanes[n];
    if (lane.busy || lane.stalled) begin
      return;
    end

    // a cut block is ended by the next first halfword on its own lane
    if (lane_follow[n]) begin
      lane.load_foreign(peer_tx.tx_next + 16'd80, 1);
      lane_follow[n] = 1'b0;
      return;
    end

    // injected faults first
    if (inject_queue.size() > 0) begin
      kind = inject_queue[0];
      case (kind)
        INJECT_BEYOND: begin
          lane.load_foreign(peer_tx.tx_next + 16'd80, 1);
          void'(inject_queue.pop_front());
          return;
        end
        INJECT_COUNT: begin
          lane.load_foreign(peer_tx.tx_next, random.percent(50) ? 0 : 33);
          void'(inject_queue.pop_front());
          return;
        end
        INJECT_DUPLICATE: begin
          if (peer_tx.tx_base != session_rx_start) begin
            lane.load_foreign(peer_tx.tx_base - 1'b1, 1);
            void'(inject_queue.pop_front());
            return;
          end
        end
        INJECT_LOOSE: begin
          lane.load_foreign(16'h5A5A, 1);
          lane.loose = 1'b1;
          lane.length = 3;
          void'(inject_queue.pop_front());
          return;
        end
        INJECT_HEADER: begin
          target = busy_target(n);
          if (target >= 0) begin
            block = peer_tx.take(cycle);
            if (block != null) begin
              lane.load(block);
              lane.line[0] = peer_lanes[target].line[0];
              lane.good = 1'b0;
              peer_lanes[target].targeted = 1'b1;
              void'(inject_queue.pop_front());
              return;
            end
          end
        end
        default: begin
          block = peer_tx.take(cycle);
          if (block != null) begin
            lane.load(block);
            lane.good = 1'b0;
            if (kind == INJECT_PAYLOAD) begin
              flip = random.range(2, 65);
              lane.line[flip] ^= 16'(1 << random.below(16));
            end else if (kind == INJECT_INVERT) begin
              lane.line[66] = ~lane.line[66];
              lane.line[67] = ~lane.line[67];
            end else begin
              lane.length = random.range(2, 60);
              lane_follow[n] = 1'b1;
            end
            void'(inject_queue.pop_front());
            return;
          end
        end
      endcase
    end

    // regular blocks, a few corrupted on their first copy
    block = peer_tx.take(cycle);
    if (block == null) begin
      return;
    end
    lane.load(block);
    if (peer_corrupt_percent > 0 && random.percent(peer_corrupt_percent)) begin
      flip = random.range(2, 65);
      lane.line[flip] ^= 16'(1 << random.below(16));
      lane.good = 1'b0;
    end
  endtask

  // APB side

  always @(pclk_sample) begin
    if (!presetn) begin
      apb_reset_samples++;
      apb_since_rise = 0;
      apb_in_reset = 1'b1;
    end else begin
      apb_in_reset = apb_since_rise < 2;
      if (apb_since_rise < 1000) begin
        apb_since_rise++;
      end
    end
    if (apb_reset_samples >= 2 && apb_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail("apb_pready or apb_pslverr is high in APB reset");
    end
  end

  // at_once starts the setup phase in the current pclk cycle, for a caller already at a drive point
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed,
                            input bit at_once = 1'b0);
    int waited;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (!at_once) begin
      @(pclk_drive);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random.next();
    @(pclk_drive);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(pclk_sample);
      if (!presetn || apb_abort) begin
        break;
      end
      waited++;
      if (apb_pready) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (waited > 64) begin
        fail($sformatf("APB access to 0x%03h gets no pready", address));
        break;
      end
    end
    @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed && !error) begin
      if (address < 12'h100 && waited != 1) begin
        fail($sformatf("APB access to 0x%03h takes %0d access cycles", address, waited));
      end
      if (address >= 12'h100 && waited > APB_CORE_CYCLES && clk_period < 13.0) begin
        fail($sformatf("APB access to 0x%03h takes %0d pclk cycles", address, waited));
      end
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (completed && error) begin
      fail($sformatf("APB write to 0x%03h ends with pslverr", address));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (completed && error) begin
      fail($sformatf("APB read of 0x%03h ends with pslverr", address));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
    end
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, completed);
    if (!completed || !error) begin
      fail($sformatf("APB %s of 0x%03h ends without pslverr", write ? "write" : "read", address));
    end else if (!write && data !== 32'h0) begin
      fail($sformatf("APB read of 0x%03h ends with pslverr and data 0x%08h", address, data));
    end
  endtask

  // register helpers that keep the bench's model in step

  task automatic write_tonemap(int k, int duration, logic [31:0] capacities);
    logic [31:0] raised;
    raised = tm_capacity[k];
    for (int n = 0; n < LANES; n++) begin
      if (capacity_of(capacities, n) != 0) begin
        raised[8 * n +: 8] = capacities[8 * n +: 8];
      end
    end
    tm_duration[k] = duration;
    apb_write(REG_TM_DURATION + 12'(8 * k), 32'(duration));
    tm_capacity[k] = raised;
    apb_write(REG_TM_CAPACITY + 12'(8 * k), capacities);
    tm_capacity[k] = capacities;
  endtask

  task automatic configure(logic [31:0] capacities, int timeout = 400, int interval = 256);
    resend_timeout = timeout;
    apb_write(REG_RESEND_TIMEOUT, 32'(timeout));
    ack_interval = interval;
    apb_write(REG_ACK_INTERVAL, 32'(interval));
    tm_count = 1;
    apb_write(REG_TONEMAP_COUNT, 32'd1);
    write_tonemap(0, 1000, capacities);
    set_phy_rates(capacities);
  endtask

  task automatic cycles(int count);
    repeat (count) @(clk_drive);
  endtask

  task automatic flush_all();
    to_peer.flush();
    to_host.flush();
    rx_watch.untime();
    for (int n = 0; n < LANES; n++) begin
      parser[n].reset();
      peer_lanes[n].clear();
      lane_follow[n] = 1'b0;
      planned_due[n].delete();
      planned_copy[n].delete();
      planned_active[n] = 1'b0;
    end
    ack_due_time.delete();
    ack_due_base.delete();
    ack_due_bitmap.delete();
    ack_history_base.delete();
    ack_history_bitmap.delete();
    dut_ack_time.delete();
    dut_ack_base.delete();
    dut_ack_bitmap.delete();
    ack_in_valid_q = 1'b0;
    inject_queue.delete();
    host_abort();
    resends_exact = 1'b0;
  endtask

  task automatic start_session(seq_t tx_start, seq_t rx_start);
    session_tx_start = tx_start;
    session_rx_start = rx_start;
    host_seq = tx_start;
    peer_ack_limit_seen = tx_start;
    peer_rx.restart(tx_start);
    peer_tx.restart(rx_start);
    tx_watch.flush();
    rx_watch.flush(rx_start);
    lose_copies.delete();
    for (int n = 0; n < LANES; n++) begin
      parser[n].reset();
      peer_lanes[n].clear();
      lane_zero[n] = capacity_of(tm_capacity[0], n) == 0;
      lane_allowance[n] = 0;
    end
    tm_interval = 0;
    tm_left = tm_duration[0] < 1 ? 1 : tm_duration[0];
    tm_synced = tm_count == 1;
    resends_offset = 0;
  endtask

  task automatic link_up(seq_t tx_start, seq_t rx_start);
    apb_write(REG_TX_START, 32'(tx_start));
    apb_write(REG_RX_START, 32'(rx_start));
    start_session(tx_start, rx_start);
    peer_rx_enabled = 1'b1;
    peer_ack_enabled = 1'b1;
    peer_ack_queued = cycle;
    link_known = -1;
    apb_write(REG_CTRL, 32'd1);
    link_known = 1;
    link_since = cycle;
    last_ack_out = cycle;
    peer_tx_enabled = 1'b1;
    host_hold = 1'b0;
  endtask

  task automatic link_down();
    peer_tx_enabled = 1'b0;
    peer_ack_enabled = 1'b0;
    host_hold = 1'b1;
    host_abort();
    for (int n = 0; n < LANES; n++) begin
      peer_lanes[n].clear();
    end
    link_known = -1;
    apb_write(REG_CTRL, 32'd0);
    link_known = 0;
    link_since = cycle;
    cycles(300);
    peer_rx_enabled = 1'b0;
    flush_all();
  endtask

  task automatic core_reset(int hold);
    @(clk_drive);
    rst_n = 1'b0;
    core_reset_bookkeeping();
    cycles(hold);
    rst_n = 1'b1;
  endtask

  // waits until every frame is delivered and acknowledged, then checks the state registers
  task automatic drain(int limit);
    longint start;
    logic [31:0] data;
    start = cycle;
    while (!(host_done() && host_valid == 1'b0 && peer_plan.size() == 0 && peer_frames_left == 0
             && to_peer.empty() && to_host.empty() && peer_tx.idle() && peer_rx.empty() && peer_lanes_idle()
             && parsers_idle() && inject_queue.size() == 0)) begin
      cycles(16);
      if (cycle - start > limit) begin
        fail($sformatf("traffic does not drain: %0d/%0d frames outstanding, peer 0x%04h to 0x%04h, limit 0x%04h, ack_out_base 0x%04h",
                       to_peer.expected.size(), to_host.expected.size(), peer_tx.tx_base, peer_tx.tx_next,
                       peer_tx.ack_limit, rx_watch.last_base));
        return;
      end
    end
    peer_ack_loss_percent = 0;
    peer_ack_stale_percent = 0;
    dut_ack_loss_percent = 0;
    cycles(peer_ack_delay + peer_ack_repeat + 64);
    apb_expect(REG_TX_STATE, {host_seq, host_seq});
    apb_expect(REG_RX_STATE, {host_seq, peer_tx.tx_next});
    apb_expect(REG_STATUS, 32'd1);
    if (resends_exact) begin
      apb_expect(REG_TX_RESENDS, 32'(tx_watch.headers - tx_watch.distinct + resends_offset));
    end
    check_settled();
  endtask

  task automatic check_settled();
    string problem;
    problem = tx_watch.settle();
    if (problem != "") begin
      fail(problem);
    end
  endtask

  function automatic bit peer_lanes_idle();
    for (int n = 0; n < LANES; n++) begin
      if (peer_lanes[n].busy) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit parsers_idle();
    for (int n = 0; n < LANES; n++) begin
      if (parser[n].active || lane_tx_valid[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic clear_counters();
    apb_write(REG_TX_RESENDS, 32'd0);
    apb_write(REG_ACK_ERRORS, 32'd0);
    apb_write(REG_RX_CRC_ERRORS, 32'd0);
    apb_write(REG_RX_DROPS, 32'd0);
    ack_errors_expected = 0;
    injected_crc = 0;
    injected_drops = 0;
    resends_offset = -(tx_watch.headers - tx_watch.distinct);
    resends_exact = 1'b1;
  endtask

  task automatic traffic(int host_frames, int peer_frames, int min_words, int max_words);
    host_min_words = min_words;
    host_max_words = max_words;
    peer_min_words = min_words;
    peer_max_words = max_words;
    host_frames_left = host_frames;
    peer_frames_left = peer_frames;
  endtask

  task automatic bring_up(logic [31:0] capacities, seq_t tx_start = 16'h0100, seq_t rx_start = 16'h0800);
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    configure(capacities);
    link_up(tx_start, rx_start);
  endtask

  task automatic inject(inject_t kind, int count);
    repeat (count) begin
      inject_queue.push_back(kind);
      case (kind)
        INJECT_PAYLOAD, INJECT_INVERT, INJECT_HEADER: injected_crc++;
        INJECT_CUT: begin
          injected_crc++;
          injected_drops++;
        end
        INJECT_BEYOND, INJECT_COUNT, INJECT_DUPLICATE: injected_drops++;
        default: ;
      endcase
    end
  endtask

  task automatic wait_injected(int limit);
    longint start;
    start = cycle;
    while (inject_queue.size() > 0) begin
      cycles(8);
      if (cycle - start > limit) begin
        fail($sformatf("%0d injected faults could not be placed", inject_queue.size()));
        inject_queue.delete();
      end
    end
  endtask

  // waits until the host is idle, every block it gave is acknowledged and the transmit lanes are quiet
  task automatic wait_tx_idle(int limit);
    longint start;
    start = cycle;
    while (!(host_done() && !host_valid && tx_watch.outstanding.size() == 0 && parsers_idle())) begin
      cycles(8);
      if (cycle - start > limit) begin
        fail($sformatf("transmit side not idle after %0d cycles, %0d blocks unacknowledged", limit,
                       tx_watch.outstanding.size()));
        return;
      end
    end
  endtask

  // single-word frames until the next block falls in the given slot
  task automatic wait_window_full(int step, int limit, output bit full);
    logic [31:0] data;
    longint start;
    start = cycle;
    data = '0;
    while (data[1] == 1'b0 && cycle - start <= limit) begin
      cycles(step);
      apb_read(REG_STATUS, data);
    end
    full = data[1];
  endtask

  task automatic fill_to_slot(int slot);
    lag_frame frame;
    wait_tx_idle(4000);
    repeat ((slot - slot_of(host_seq) + WINDOW) % WINDOW) begin
      frame = make_frame(random, host_frame_id, 1, 4);
      host_frame_id++;
      host_plan.push_back(frame);
    end
    wait_tx_idle(4000);
  endtask

  // offers one single-word frame and returns the sequence of its block
  task automatic send_one(output seq_t seq);
    lag_frame frame;
    seq = host_seq;
    frame = make_frame(random, host_frame_id, 1, 4);
    host_frame_id++;
    host_plan.push_back(frame);
  endtask

  task automatic wait_header(int lane, seq_t seq, int halfwords);
    longint start;
    start = cycle;
    while (!(parser[lane].active && parser[lane].line[0] == seq && parser[lane].count > halfwords)) begin
      cycles(1);
      if (cycle - start > 2000) begin
        fail($sformatf("block 0x%04h never starts on lane %0d", seq, lane));
        return;
      end
    end
  endtask

  // The next copy must start within 1.25 timeouts of the last accepted halfword of the current one, since the
  // other lanes are idle and can take it at once. The start and end of the current copy count too, because the
  // monitor drops the halfwords of a copy that follows a long stall on another lane.
  task automatic expect_resend(seq_t seq, int copies);
    tx_record entry;
    int timeout;
    longint last;
    timeout = resend_timeout < 4 ? 4 : resend_timeout;
    entry = tx_watch.record(seq);
    while (entry.copies <= copies) begin
      cycles(1);
      last = entry.latest_end > entry.last_accept ? entry.latest_end : entry.last_accept;
      foreach (entry.starts[i]) begin
        if (entry.starts[i] > last) begin
          last = entry.starts[i];
        end
      end
      if (last >= 0 && cycle > last + timeout + (timeout + 3) / 4 + FETCH_SLACK) begin
        fail($sformatf("block 0x%04h is not resent within %0d cycles of its last accepted halfword", seq,
                       cycle - last));
        return;
      end
    end
  endtask

  function automatic logic [31:0] lane_only(int lane);
    return 32'h08 << (8 * lane);
  endfunction

  function automatic logic [31:0] lane_except(int lane);
    return 32'h08_08_08_08 & ~(32'hFF << (8 * lane));
  endfunction

  // A copy stalls on its lane until the block is resent elsewhere, and that copy is lost. The stalled copy then
  // trickles on, and its halfwords must not hold back the next resend.
  task automatic resend_after_stall(int lane);
    seq_t seq;
    write_tonemap(0, 1000, lane_only(lane));
    set_phy_rates(lane_only(lane));
    send_one(seq);
    lose_copies[int'(seq)] = 1;
    wait_header(lane, seq, 8);
    phy_stall[lane] = 1'b1;
    write_tonemap(0, 1000, lane_except(lane));
    set_phy_rates(lane_except(lane));
    expect_resend(seq, 1);
    phy_stall[lane] = 1'b0;
    phy_rate[lane] = 16;
    expect_resend(seq, 2);
    wait_tx_idle(4000);
  endtask

  // A copy trickles on its lane, one halfword in eight cycles, and is lost. Its own halfwords age the block, so the
  // resend on another lane comes only a timeout after its last one.
  task automatic resend_after_trickle(int lane);
    seq_t seq;
    write_tonemap(0, 1000, lane_only(lane));
    set_phy_rates(lane_only(lane));
    send_one(seq);
    lose_copies[int'(seq)] = 1;
    wait_header(lane, seq, 0);
    phy_rate[lane] = 32;
    write_tonemap(0, 1000, lane_except(lane));
    set_phy_rates(lane_except(lane));
    phy_rate[lane] = 32;
    expect_resend(seq, 1);
    wait_tx_idle(4000);
  endtask

  // tests

  task automatic test_workload();
    longint first;
    longint last;
    longint words_at_first;
    real block_cycles;
    int warm;
    int span;
    warm = 80;
    span = 200;
    bring_up(32'h04_06_06_08);
    loss_every = 10;
    peer_corrupt_percent = 2;
    peer_gap_percent = 5;
    traffic(-1, -1, 224, 512);
    while (block_start_time.size() <= warm) begin
      cycles(16);
    end
    first = block_start_time[warm];
    words_at_first = m_words;
    $display("FIGURE steady_start_ns %0d", longint'(real'(cycle) * clk_period));
    while (block_start_time.size() <= warm + span) begin
      cycles(16);
    end
    last = block_start_time[warm + span];
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * clk_period));
    block_cycles = real'(last - first) / real'(span);
    $display("FIGURE block_cycles %0.2f", block_cycles);
    $display("FIGURE m_axis_words_per_cycle %0.3f", real'(m_words - words_at_first) / real'(last - first));
    $display("FIGURE tx_copies_per_block %0.3f", real'(tx_watch.headers) / real'(tx_watch.distinct));
    if (block_cycles > 32.0) begin
      fail($sformatf("%0.2f cycles per block at s_axis, more than 32", block_cycles));
    end
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    bring_up(32'h08_08_08_08);
    apb_write(REG_SCRATCH, 32'h1357_9BDF);
    traffic(-1, -1, 16, 160);
    cycles(2500);
    fork
      core_reset(40);
      begin
        cycles(8);
        apb_expect_error(1'b0, REG_CTRL);
        apb_expect(REG_APB_STATUS, 32'h1, 32'h1);
      end
    join
    cycles(2);
    fork
      apb_access(1'b1, REG_TX_START, 32'h0000_7A5C, data, error, completed);
      begin
        cycles(1);
        if (!s_axis_tvalid) begin
          fail("bench offers no s_axis word in the first cycle after reset");
        end
      end
    join
    if (!completed) begin
      fail("APB write in the first cycle after reset does not end");
    end
    apb_expect(REG_TX_START, error ? 32'h0 : 32'h7A5C);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_RESEND_TIMEOUT, 32'h400);
    apb_expect(REG_SCRATCH, 32'h1357_9BDF);
    apb_expect(REG_APB_STATUS, 32'h0, 32'h1);
    for (int k = 0; k < 16; k++) begin
      apb_expect(REG_TM_CAPACITY + 12'(8 * k), 32'h0);
    end
    cycles(200);
    configure(32'h08_04_08_04);
    link_up(16'h3000, 16'h5000);
    cycles(3000);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] previous[$];
    logic [11:0] probes[$];
    logic [11:0] target;
    logic [31:0] value;
    bit error;
    bit completed;
    bring_up(32'h08_06_06_08);
    probes = '{REG_TX_START, REG_RX_START, REG_RESEND_TIMEOUT, REG_ACK_INTERVAL, REG_TONEMAP_COUNT,
               REG_TM_DURATION + 12'd40, REG_TM_CAPACITY + 12'd40, REG_TM_DURATION + 12'd48,
               REG_TM_CAPACITY + 12'd48, REG_TM_CAPACITY + 12'd32};
    apb_write(REG_TM_DURATION + 12'd40, 32'h0000_1111);
    apb_write(REG_TM_CAPACITY + 12'd40, 32'h2222_2222);
    apb_write(REG_TM_DURATION + 12'd48, 32'h0000_3333);
    apb_write(REG_TM_CAPACITY + 12'd48, 32'h4444_4444);
    apb_write(REG_TM_CAPACITY + 12'd32, 32'h5555_5555);
    apb_write(REG_SCRATCH, 32'hCAFE_0001);
    traffic(-1, -1, 16, 200);
    cycles(1500);

    // reset with an access held open
    @(pclk_drive);
    presetn = 1'b0;
    @(pclk_drive);
    apb_psel = 1'b1;
    apb_paddr = REG_SCRATCH;
    apb_pwrite = 1'b0;
    @(pclk_drive);
    apb_penable = 1'b1;
    repeat (8) @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    wait (!apb_in_reset);
    apb_expect(REG_SCRATCH, 32'h0);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_RESEND_TIMEOUT, 32'(resend_timeout));
    cycles(500);

    // reset in the middle of core-register writes
    for (int delay = 0; delay < 12; delay++) begin
      previous.delete();
      foreach (probes[i]) begin
        apb_read(probes[i], data);
        previous.push_back(data);
      end
      target = delay % 2 == 0 ? REG_TM_CAPACITY + 12'd40 : REG_TX_START;
      value = delay % 2 == 0 ? 32'h6060_0000 + 32'(delay) : 32'h0000_9000 + 32'(delay);
      fork
        apb_access(1'b1, target, value, data, error, completed);
        begin
          repeat (delay + 1) @(pclk_drive);
          presetn = 1'b0;
        end
      join
      repeat (3) @(pclk_drive);
      presetn = 1'b1;
      wait (!apb_in_reset);
      if (delay == 0) begin
        apb_expect(REG_TONEMAP_COUNT, 32'h1);
      end else begin
        cycles(20);
      end
      foreach (probes[i]) begin
        apb_read(probes[i], data);
        if (probes[i] == target) begin
          if (data !== previous[i] && data !== value) begin
            fail($sformatf("write to 0x%03h cut by APB reset leaves 0x%08h (old 0x%08h, new 0x%08h)", target, data,
                           previous[i], value));
          end
        end else if (data !== previous[i]) begin
          fail($sformatf("write to 0x%03h cut by APB reset changes 0x%03h to 0x%08h", target, probes[i], data));
        end
      end
    end
    apb_expect(REG_CTRL, 32'h1);
    cycles(500);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_errors();
    bring_up(32'h08_08_08_08);
    clear_counters();
    traffic(-1, -1, 16, 96);
    cycles(600);

    // receive faults with exact counts
    inject(INJECT_PAYLOAD, 4);
    inject(INJECT_INVERT, 2);
    inject(INJECT_HEADER, 3);
    inject(INJECT_CUT, 3);
    inject(INJECT_BEYOND, 2);
    inject(INJECT_COUNT, 2);
    inject(INJECT_DUPLICATE, 3);
    inject(INJECT_LOOSE, 2);
    wait_injected(6000);
    cycles(1500);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
    apb_expect(REG_RX_CRC_ERRORS, 32'(injected_crc));
    apb_expect(REG_RX_DROPS, 32'(injected_drops));
    apb_expect(REG_ACK_ERRORS, 32'd0);

    // transmit side: lost, stale and out-of-range acknowledgments, lost ack_out
    link_down();
    configure(32'h08_08_08_08, 400, 64);
    link_up(16'hA000, 16'hB000);
    clear_counters();
    loss_every = 7;
    peer_ack_loss_percent = 20;
    peer_ack_stale_percent = 20;
    dut_ack_loss_percent = 20;
    after_next_pending = 3;
    traffic(-1, -1, 16, 96);
    cycles(4000);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(30000);
    if (after_next_pending != 0) begin
      fail("not every out-of-range acknowledgment was sent");
    end
    apb_expect(REG_ACK_ERRORS, 32'(ack_errors_expected));
    $display("FIGURE ack_errors %0d", ack_errors_expected);

    // The oldest block is lost six times while the window fills, and every fourth block after it once. The base
    // slot is 48, so most of those resends lie past the wrap of the slot ring.
    link_down();
    configure(32'h08_08_08_08);
    link_up(16'hC030, 16'hD000);
    clear_counters();
    loss_every = 0;
    after_next_pending = 0;
    lose_copies[32'hC030] = 6;
    for (int k = 4; k < WINDOW; k += 4) begin
      lose_copies[32'hC030 + k] = 1;
    end
    traffic(-1, -1, 32, 96);
    cycles(5000);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_lane_stall();
    longint start;
    longint delivered;
    seq_t stalled_seq;
    seq_t lost_seq;
    bring_up(32'h08_08_08_08);
    traffic(-1, -1, 32, 128);
    cycles(1500);

    // transmit lane 3 stalled mid-block, capacity kept
    while (!(parser[3].active && parser[3].count > 10 && parser[3].count < 50)) begin
      cycles(1);
    end
    phy_stall[3] = 1'b1;
    delivered = peer_blocks;
    cycles(1500);
    if (peer_blocks - delivered < 20) begin
      fail($sformatf("only %0d blocks reach the peer while lane 3 is stalled", peer_blocks - delivered));
    end
    phy_stall[3] = 1'b0;
    cycles(600);
    if (lane_inverted[3] == 0) begin
      fail("the stalled copy on lane 3 does not end with an inverted frame check sequence");
    end

    // transmit lane 2 stalled mid-block, its capacity then set to 0
    while (!(parser[2].active && parser[2].count > 10 && parser[2].count < 50)) begin
      cycles(1);
    end
    phy_stall[2] = 1'b1;
    delivered = peer_blocks;
    write_tonemap(0, 1000, 32'h08_00_08_08);
    cycles(1500);
    if (peer_blocks - delivered < 20) begin
      fail($sformatf("only %0d blocks reach the peer while lane 2 is stalled", peer_blocks - delivered));
    end
    phy_stall[2] = 1'b0;
    cycles(600);
    write_tonemap(0, 1000, 32'h08_08_08_08);
    if (lane_inverted[2] == 0) begin
      fail("the stalled copy on lane 2 does not end with an inverted frame check sequence");
    end

    // the peer's copy stalled on receive lane 1, then resent in full on another lane, and the stalled copy
    // finished with a bit error while the block still waits for m_axis, so that its late words would show
    while (!(peer_lanes[1].busy && peer_lanes[1].genuine && peer_lanes[1].index > 10 && peer_lanes[1].index < 50)) begin
      cycles(1);
    end
    peer_lanes[1].stalled = 1'b1;
    stalled_seq = peer_lanes[1].seq;
    sink_mode = 2;
    start = cycle;
    while (!rx_watch.covered(stalled_seq)) begin
      cycles(8);
      if (cycle - start > 3000) begin
        fail($sformatf("block 0x%04h, stalled on receive lane 1, is never received", stalled_seq));
        break;
      end
    end
    peer_lanes[1].line[peer_lanes[1].index < 60 ? peer_lanes[1].index + 4 : 65] ^= 16'h0100;
    peer_lanes[1].good = 1'b0;
    peer_lanes[1].stalled = 1'b0;
    while (peer_lanes[1].busy && peer_lanes[1].seq == stalled_seq) begin
      cycles(1);
    end
    cycles(20);
    sink_mode = 0;

    // the same on lane 2, with the late copy ending inverted
    cycles(800);
    while (!(peer_lanes[2].busy && peer_lanes[2].genuine && peer_lanes[2].index > 10 && peer_lanes[2].index < 50)) begin
      cycles(1);
    end
    peer_lanes[2].stalled = 1'b1;
    stalled_seq = peer_lanes[2].seq;
    start = cycle;
    while (!(seq_before(stalled_seq, rx_watch.last_base) || peer_tx.held[slot_of(stalled_seq)] == null)) begin
      cycles(8);
      if (cycle - start > 3000) begin
        fail($sformatf("block 0x%04h, stalled on receive lane 2, is never delivered", stalled_seq));
        break;
      end
    end
    peer_lanes[2].line[66] = ~peer_lanes[2].line[66];
    peer_lanes[2].line[67] = ~peer_lanes[2].line[67];
    peer_lanes[2].good = 1'b0;
    peer_lanes[2].stalled = 1'b0;
    cycles(500);

    // resend aging, one block at a time from slot 61 on
    host_frames_left = 0;
    fill_to_slot(61);
    resend_after_stall(3);
    for (int lane = 1; lane <= LANES; lane++) begin
      resend_after_trickle(lane % LANES);
    end
    write_tonemap(0, 1000, 32'h08_08_08_08);
    set_phy_rates(32'h08_08_08_08);

    // a long timeout, resolved in quarters of 750 cycles
    resend_timeout = 3000;
    apb_write(REG_RESEND_TIMEOUT, 32'd3000);
    send_one(lost_seq);
    lose_copies[int'(lost_seq)] = 1;
    expect_resend(lost_seq, 1);
    wait_tx_idle(4000);
    resend_timeout = 400;
    apb_write(REG_RESEND_TIMEOUT, 32'd400);

    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_host_stall();
    logic [31:0] data;
    bit full;
    longint start;
    longint idle_since;
    int count_before;
    bring_up(32'h08_08_08_08);
    traffic(-1, -1, 32, 128);
    cycles(1000);

    // the design's host stalls, the peer must keep to the window it is given
    sink_mode = 2;
    cycles(2500);
    apb_expect(REG_STATUS, 32'h5, 32'h5);
    apb_read(REG_RX_STATE, data);
    cycles(200);
    apb_expect(REG_RX_STATE, data, 32'h0000_FFFF);

    // every acknowledgment lost while the backlog drains, so only the repeat reopens the peer
    dut_ack_drop = 1'b1;
    sink_mode = 0;
    idle_since = cycle;
    start = cycle;
    while (cycle - idle_since < 64) begin
      cycles(1);
      if (m_axis_tvalid) begin
        idle_since = cycle;
      end
      if (cycle - start > 6000) begin
        fail("m_axis does not drain after the stall");
        break;
      end
    end
    count_before = ack_out_count;
    dut_ack_drop = 1'b0;
    start = cycle;
    while (ack_out_count == count_before) begin
      cycles(1);
      if (cycle - start > ack_interval + 16) begin
        fail("no repeated acknowledgment after ACK_INTERVAL");
        break;
      end
    end
    cycles(1500);

    // the peer's host stalls, the design must not pass ack_limit + 64
    peer_host_stall = 1'b1;
    wait_window_full(200, 10000, full);
    if (!full) begin
      fail("the transmit window never fills while the peer's host stalls");
    end
    cycles(500);
    apb_expect(REG_STATUS, 32'h3, 32'h3);
    apb_read(REG_TX_STATE, data);
    if (seq_distance(data[15:0], data[31:16]) != WINDOW) begin
      fail($sformatf("TX_STATE 0x%08h does not show a full window", data));
    end
    apb_read(REG_RX_STATE, data);
    if (data[31:16] !== peer_rx.rx_base) begin
      fail($sformatf("ack_limit 0x%04h, peer rx_base 0x%04h", data[31:16], peer_rx.rx_base));
    end
    peer_ack_drop_next = 1'b1;
    peer_host_stall = 1'b0;
    cycles(2000);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_wrap();
    logic [31:0] data;
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    configure(32'h06_08_04_08);
    link_up(16'hFFB0, 16'hFFC8);
    loss_every = 10;
    peer_corrupt_percent = 5;
    traffic(-1, -1, 32, 200);
    while (seq_distance(16'hFFB0, host_seq) < 180 || seq_distance(16'hFFC8, peer_tx.tx_next) < 150) begin
      cycles(64);
      if (cycle > 60000) begin
        fail("traffic too slow to cross the wrap");
        break;
      end
    end
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
    if (!seq_before(16'hFFB0, host_seq) || host_seq > 16'h1000) begin
      fail("transmit sequence did not wrap");
    end
    apb_read(REG_RX_STATE, data);
    if (data[15:0] > 16'h1000) begin
      fail($sformatf("rx_base 0x%04h did not wrap", data[15:0]));
    end
  endtask

  task automatic test_tonemap();
    int total;
    int expected[LANES];
    int headers_before[LANES];
    int share;
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    configure(32'h02_02_04_08);
    for (int n = 0; n < LANES; n++) begin
      phy_rate[n] = 256;
    end
    link_up(16'h1200, 16'h2400);
    host_gap_percent = 50;
    traffic(-1, -1, 32, 96);
    cycles(500);

    // shares follow the capacities 8, 4, 2, 2
    for (int n = 0; n < LANES; n++) begin
      headers_before[n] = lane_headers[n];
    end
    cycles(5000);
    total = 0;
    for (int n = 0; n < LANES; n++) begin
      total += lane_headers[n] - headers_before[n];
    end
    expected = '{8, 4, 2, 2};
    for (int n = 0; n < LANES; n++) begin
      share = 1600 * (lane_headers[n] - headers_before[n]) / (total == 0 ? 1 : total);
      $display("FIGURE lane%0d_share_percent %0d", n, share / 16);
      if (share < 50 * expected[n] || share > 150 * expected[n]) begin
        fail($sformatf("lane %0d carries %0d%% of %0d blocks, expected about %0d%%", n, share / 16, total,
                       100 * expected[n] / 16));
      end
    end

    // mid-traffic change with lane 3 at 0
    write_tonemap(0, 1000, 32'h00_04_04_04);
    for (int n = 0; n < LANES; n++) begin
      headers_before[n] = lane_headers[n];
    end
    cycles(2500);
    if (lane_headers[3] - headers_before[3] > 2) begin
      fail("lane 3 keeps getting blocks at capacity 0");
    end

    // two intervals, lane 2 at 0 in the second, followed through the PHY's interval pulse
    write_tonemap(0, 1500, 32'h04_04_04_04);
    write_tonemap(1, 1500, 32'h04_00_04_04);
    tm_count = 2;
    tm_synced = 1'b0;
    apb_write(REG_TONEMAP_COUNT, 32'd2);
    cycles(3);
    interval_pulse_due = 0;
    cycles(6000);

    // pulses every 1000 cycles keep the timer in interval 0
    cycles(10);
    interval_pulse_due = 0;
    cycles(400);
    for (int n = 0; n < LANES; n++) begin
      lane_longest_gap[n] = 0;
    end
    repeat (5) begin
      cycles(1000);
      interval_pulse_due = 0;
    end
    if (cycle - lane_last_header[2] > lane_longest_gap[2]) begin
      lane_longest_gap[2] = cycle - lane_last_header[2];
    end
    if (lane_longest_gap[2] > 900) begin
      fail($sformatf("lane 2 idles %0d cycles although lane_interval_start keeps interval 0", lane_longest_gap[2]));
    end
    $display("FIGURE lane2_longest_gap %0d", lane_longest_gap[2]);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [11:0] unmapped[$];
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);

    // reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_SCRATCH, 32'h0);
    apb_expect(REG_APB_STATUS, 32'h0, 32'h1);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_TX_START, 32'h0);
    apb_expect(REG_RX_START, 32'h0);
    apb_expect(REG_RESEND_TIMEOUT, 32'h400);
    apb_expect(REG_ACK_INTERVAL, 32'h100);
    apb_expect(REG_TONEMAP_COUNT, 32'h1);
    apb_expect(REG_TX_STATE, 32'h0);
    apb_expect(REG_RX_STATE, 32'h0);
    apb_expect(REG_TX_RESENDS, 32'h0);
    apb_expect(REG_ACK_ERRORS, 32'h0);
    apb_expect(REG_RX_CRC_ERRORS, 32'h0);
    apb_expect(REG_RX_DROPS, 32'h0);
    for (int k = 0; k < 16; k++) begin
      apb_expect(REG_TM_DURATION + 12'(8 * k), 32'h0);
      apb_expect(REG_TM_CAPACITY + 12'(8 * k), 32'h0);
    end

    // read-write fields
    apb_write(REG_SCRATCH, 32'hA5C3_0FF1);
    apb_expect(REG_SCRATCH, 32'hA5C3_0FF1);
    apb_write(REG_TX_START, 32'hFFFF_ABCD);
    apb_expect(REG_TX_START, 32'h0000_ABCD);
    apb_write(REG_RX_START, 32'h1234_5678);
    apb_expect(REG_RX_START, 32'h0000_5678);
    apb_write(REG_RESEND_TIMEOUT, 32'hFFFF_0321);
    apb_expect(REG_RESEND_TIMEOUT, 32'h0000_0321);
    apb_write(REG_ACK_INTERVAL, 32'h8000_0040);
    apb_expect(REG_ACK_INTERVAL, 32'h0000_0040);
    apb_write(REG_TONEMAP_COUNT, 32'hFFFF_FFE9);
    apb_expect(REG_TONEMAP_COUNT, 32'h0000_0009);
    apb_write(REG_TONEMAP_COUNT, 32'h0000_0010);
    apb_expect(REG_TONEMAP_COUNT, 32'h0000_0010);
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0);
    for (int k = 0; k < 16; k++) begin
      apb_write(REG_TM_DURATION + 12'(8 * k), 32'hFF00_0000 | 32'(k * 32'h0001_1111 + 32'h00A0_0005));
      apb_write(REG_TM_CAPACITY + 12'(8 * k), 32'h0102_0304 * 32'(k + 1) ^ 32'h8040_2010);
    end
    for (int k = 0; k < 16; k++) begin
      apb_expect(REG_TM_DURATION + 12'(8 * k), 32'(k * 32'h0001_1111 + 32'h00A0_0005) & 32'h00FF_FFFF);
      apb_expect(REG_TM_CAPACITY + 12'(8 * k), 32'h0102_0304 * 32'(k + 1) ^ 32'h8040_2010);
    end

    // read-only registers ignore writes without an error
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_APB_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_APB_STATUS, 32'h0, 32'h1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0);
    apb_write(REG_TX_STATE, 32'hFFFF_FFFF);
    apb_expect(REG_TX_STATE, 32'h0);
    apb_write(REG_RX_STATE, 32'hFFFF_FFFF);
    apb_expect(REG_RX_STATE, 32'h0);

    // address bits 1 and 0 are ignored
    apb_write(REG_SCRATCH + 12'd3, 32'h0BAD_CAFE);
    apb_expect(REG_SCRATCH + 12'd1, 32'h0BAD_CAFE);
    apb_write(REG_RX_START + 12'd2, 32'h0000_4321);
    apb_expect(REG_RX_START + 12'd3, 32'h0000_4321);

    // unmapped addresses end with an error and change nothing
    unmapped = '{12'h00C, 12'h0FC, 12'h11C, 12'h128, 12'h12C, 12'h140, 12'h1FC, 12'h280, 12'h3FC, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    apb_expect(REG_SCRATCH, 32'h0BAD_CAFE);
    apb_expect(REG_TX_START, 32'h0000_ABCD);
    apb_expect(REG_RX_START, 32'h0000_4321);
    apb_expect(REG_RESEND_TIMEOUT, 32'h0000_0321);
    apb_expect(REG_TM_CAPACITY + 12'd120, 32'h0102_0304 * 32'd16 ^ 32'h8040_2010);

    // counters count and clear on any write
    for (int k = 1; k < 16; k++) begin
      write_tonemap(k, 0, 32'h0);
    end
    configure(32'h08_08_08_08);
    link_up(16'h0040, 16'h0080);
    clear_counters();
    traffic(-1, -1, 16, 96);
    loss_every = 20;
    after_next_pending = 1;
    cycles(500);
    inject(INJECT_PAYLOAD, 1);
    inject(INJECT_DUPLICATE, 1);
    wait_injected(4000);
    cycles(1000);
    loss_every = 0;
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
    apb_expect(REG_RX_CRC_ERRORS, 32'd1);
    apb_expect(REG_RX_DROPS, 32'd1);
    apb_expect(REG_ACK_ERRORS, 32'(ack_errors_expected));
    apb_read(REG_TX_RESENDS, data);
    if (data == 0) begin
      fail("TX_RESENDS is 0 after lost blocks");
    end
    apb_write(REG_TX_RESENDS, 32'h0);
    apb_write(REG_ACK_ERRORS, 32'hFFFF_FFFF);
    apb_write(REG_RX_CRC_ERRORS, 32'h1);
    apb_write(REG_RX_DROPS, 32'h8000_0000);
    apb_expect(REG_TX_RESENDS, 32'h0);
    apb_expect(REG_ACK_ERRORS, 32'h0);
    apb_expect(REG_RX_CRC_ERRORS, 32'h0);
    apb_expect(REG_RX_DROPS, 32'h0);

    // link disable in mid-traffic flushes both windows
    traffic(-1, -1, 16, 200);
    cycles(1500);
    link_down();
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_TX_START, 32'h7000);
    apb_write(REG_RX_START, 32'h6000);
    start_session(16'h7000, 16'h6000);
    host_hold = 1'b1;
    peer_rx_enabled = 1'b1;
    link_known = -1;
    apb_write(REG_CTRL, 32'd1);
    link_known = 1;
    link_since = cycle;
    last_ack_out = cycle;
    apb_expect(REG_TX_STATE, 32'h7000_7000);
    apb_expect(REG_RX_STATE, 32'h7000_6000);
    apb_expect(REG_STATUS, 32'h1);
    peer_ack_enabled = 1'b1;
    peer_tx_enabled = 1'b1;
    host_hold = 1'b0;
    cycles(2500);
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(20000);
  endtask

  task automatic test_frames();
    lag_frame frame;
    int words;
    bring_up(32'h08_06_08_06);

    // every length from 1 to 72 words with every ending, both ways
    for (int length = 1; length <= 72; length++) begin
      frame = make_frame(random, 1000 + length, length, length % 4 + 1);
      host_plan.push_back(frame);
      frame = make_frame(random, 2000 + length, 73 - length, (73 - length) % 4 + 1);
      peer_plan.push_back(frame);
    end
    drain(30000);

    // received blocks released back to back across block boundaries
    sink_mode = 2;
    words = 0;
    for (int length = 1; length <= 40; length++) begin
      frame = make_frame(random, 3000 + length, length, (length + 2) % 4 + 1);
      peer_plan.push_back(frame);
      words += length;
    end
    while (!(peer_plan.size() == 0)) begin
      cycles(1);
    end
    while (!(peer_tx.idle() && peer_lanes_idle())) begin
      cycles(16);
    end
    cycles(32);
    burst_words = words;
    sink_mode = 0;
    cycles(words + 20);
    if (burst_words != 0) begin
      fail($sformatf("%0d words of the burst were not released", burst_words));
    end
    $display("FIGURE m_axis_burst_words %0d", words);
    drain(10000);
  endtask

  task automatic test_random();
    int phase_count;
    logic [31:0] capacities;
    bring_up(32'h08_08_08_08, 16'(random.next()), 16'(random.next()));
    traffic(-1, -1, 1, 200);
    phase_count = 5;
    for (int phase = 0; phase < phase_count; phase++) begin
      host_gap_percent = random.percent(50) ? 0 : random.range(5, 60);
      sink_mode = random.percent(60) ? 0 : 1;
      sink_ready_percent = random.range(40, 95);
      ack_out_mode = random.percent(70) ? 0 : 1;
      phy_drop_percent = random.percent(50) ? 0 : random.range(5, 40);
      peer_gap_percent = random.range(0, 40);
      peer_corrupt_percent = random.range(0, 8);
      loss_percent = random.range(0, 8);
      peer_ack_loss_percent = random.range(0, 15);
      peer_ack_stale_percent = random.range(0, 15);
      dut_ack_loss_percent = random.range(0, 15);
      peer_ack_delay = random.range(20, 220);
      dut_ack_delay = random.range(20, 220);
      after_next_pending = random.range(0, 2);
      if (random.percent(60)) begin
        capacities = 32'(random.next()) & 32'h0F0F_0F0F;
        if (capacities == 0) begin
          capacities = 32'h0000_0003;
        end
        write_tonemap(0, 1000, capacities);
        set_phy_rates(capacities);
      end
      if (random.percent(40)) begin
        inject(INJECT_PAYLOAD, random.range(0, 2));
        inject(INJECT_HEADER, random.range(0, 1));
        inject(INJECT_CUT, random.range(0, 1));
        inject(INJECT_DUPLICATE, random.range(0, 2));
        inject(INJECT_LOOSE, random.range(0, 1));
      end
      if (random.percent(30)) begin
        phy_stall[random.below(LANES)] = 1'b1;
      end
      if (random.percent(30)) begin
        peer_lanes[random.below(LANES)].stalled = 1'b1;
      end
      cycles(1200);
      for (int n = 0; n < LANES; n++) begin
        phy_stall[n] = 1'b0;
        peer_lanes[n].stalled = 1'b0;
      end
      if (random.percent(30)) begin
        peer_host_stall = 1'b1;
        cycles(random.range(200, 1500));
        peer_host_stall = 1'b0;
      end
      cycles(800);
    end
    sink_mode = 0;
    ack_out_mode = 0;
    loss_percent = 0;
    peer_ack_loss_percent = 0;
    dut_ack_loss_percent = 0;
    host_frames_left = 0;
    peer_frames_left = 0;
    drain(40000);
  endtask

  // findings of the protocol models

  task automatic expect_uncovered(seq_t seq, string when, ref bit reported);
    if (rx_watch.covered(seq) && !reported) begin
      fail($sformatf("ack_out covers block 0x%04h %s", seq, when));
      reported = 1'b1;
    end
  endtask

  task automatic wait_covered(seq_t seq, int limit);
    longint start;
    start = cycle;
    while (!rx_watch.covered(seq)) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("block 0x%04h is not in ack_out after %0d cycles", seq, limit));
        return;
      end
    end
  endtask

  // Lane 1 sends block S, lane 0 takes the claim with a header of S before lane 1's check, and lane 1 takes it back
  // with a resend at once. The m_axis release of four earlier blocks holds the banks meanwhile.
  task automatic test_reclaim();
    lag_frame frame;
    lag_block block;
    seq_t seq;
    longint words_before;
    longint start;
    int backlog;
    bit reported;
    bring_up(32'h08_08_08_08);
    clear_counters();
    peer_gap_percent = 0;
    sink_mode = 2;

    // backlog for the release
    backlog = 4;
    for (int k = 0; k < backlog; k++) begin
      peer_plan.push_back(make_frame(random, 4000 + k, BLOCK_WORDS, 4));
    end
    for (int k = 0; k < backlog; k++) begin
      wait_covered(session_rx_start + 16'(k), 2000);
    end

    // block S, loaded onto the lanes by hand
    peer_tx_enabled = 1'b0;
    frame = make_frame(random, 4100, BLOCK_WORDS, 3);
    to_host.push(frame);
    peer_tx.push_frame(frame);
    peer_tx.allocate();
    block = peer_tx.take(cycle);
    seq = block.seq;
    words_before = m_words;
    reported = 1'b0;
    sink_mode = 0;
    peer_lanes[1].load(block);
    start = cycle;
    while (peer_lanes[1].index < 40) begin
      cycles(1);
      expect_uncovered(seq, "before any copy that holds its claim has ended", reported);
      if (cycle - start > 400) begin
        fail("the first copy on receive lane 1 does not progress");
        return;
      end
    end

    // the header on lane 0 takes the claim over
    peer_lanes[0].load(block);
    peer_lanes[0].length = 2;
    while (peer_lanes[1].busy) begin
      cycles(1);
      expect_uncovered(seq, "after its claim was taken over", reported);
    end
    if (peer_lanes[0].busy) begin
      fail("the header on receive lane 0 did not arrive before the end of lane 1's copy");
    end

    // the resend on lane 1 takes the claim back
    peer_lanes[1].load(block);
    while (peer_lanes[1].busy) begin
      cycles(1);
      expect_uncovered(seq, "before the check of the copy that holds its claim", reported);
    end
    if (m_words - words_before > longint'(backlog * BLOCK_WORDS)) begin
      fail($sformatf("m_axis gives words of block 0x%04h before the check of the copy that holds its claim", seq));
    end
    wait_covered(seq, 50);

    peer_tx_enabled = 1'b1;
    drain(10000);
    apb_expect(REG_RX_CRC_ERRORS, 32'd0);
    apb_expect(REG_RX_DROPS, 32'd0);
  endtask

  // With ACK_INTERVAL at 0 the design receives a whole window while m_axis is held, so that the peer frees it by
  // bitmap alone. Every ack_out of the release is then lost, and the peer must stay at its send limit.
  task automatic test_ack_interval_zero();
    seq_t limit;
    seq_t top;
    longint start;
    longint words_before;
    int count_before;
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    configure(32'h08_08_08_08, 400, 0);
    link_up(16'h0400, 16'h0C00);
    sink_mode = 2;
    for (int k = 0; k < 2 * WINDOW; k++) begin
      peer_plan.push_back(make_frame(random, 5000 + k, 1, 4));
    end

    // a whole window freed by bitmap
    start = cycle;
    while (seq_distance(peer_tx.ack_limit, peer_tx.tx_base) != WINDOW) begin
      cycles(8);
      if (cycle - start > 4000) begin
        fail($sformatf("the peer holds blocks from 0x%04h to 0x%04h while m_axis is held", peer_tx.tx_base,
                       peer_tx.tx_next));
        return;
      end
    end
    limit = peer_tx.ack_limit;
    top = peer_tx.tx_base;

    // release with every ack_out lost
    dut_ack_drop = 1'b1;
    sink_mode = 0;
    start = cycle;
    while (rx_watch.last_base != top) begin
      cycles(1);
      if (cycle - start > 2000) begin
        fail($sformatf("ack_out_base does not reach 0x%04h after the release", top));
        return;
      end
    end
    cycles(16);
    dut_ack_drop = 1'b0;

    // the stall
    count_before = ack_out_count;
    words_before = m_words;
    cycles(1500);
    if (ack_out_count != count_before) begin
      fail($sformatf("%0d ack_out transfers with ACK_INTERVAL at 0 and no block received",
                     ack_out_count - count_before));
    end
    if (peer_tx.ack_limit != limit || peer_tx.tx_base != top || peer_tx.held_count() == 0
        || m_words != words_before) begin
      fail($sformatf("the peer is not held at its send limit (ack_limit 0x%04h, base 0x%04h, next 0x%04h)",
                     peer_tx.ack_limit, peer_tx.tx_base, peer_tx.tx_next));
    end
    apb_expect(REG_RX_STATE, 32'(top), 32'h0000_FFFF);

    // the reset value of ACK_INTERVAL restarts the link
    start = cycle;
    ack_interval = 16'h0100;
    last_ack_out = cycle;
    apb_write(REG_ACK_INTERVAL, 32'h0100);
    while (ack_out_count == count_before) begin
      cycles(1);
      if (cycle - start > ack_interval) begin
        fail($sformatf("no ack_out within %0d cycles of setting ACK_INTERVAL", ack_interval));
        break;
      end
    end
    start = cycle;
    while (peer_tx.ack_limit != top) begin
      cycles(1);
      if (cycle - start > dut_ack_delay + 16) begin
        fail($sformatf("the peer's ack_limit stays at 0x%04h after the repeated acknowledgment", peer_tx.ack_limit));
        break;
      end
    end
    drain(10000);
  endtask

  // Two acknowledgments in consecutive cycles, the first moving tx_base on and the second based on the old tx_base.
  // The peer's own acknowledgments are held meanwhile.
  task automatic test_stale_ack();
    seq_t tx_start;
    seq_t seq;
    longint start;
    tx_start = 16'h0200;
    peer_ack_quiet = 1'b1;
    bring_up(32'h08_08_08_08, tx_start, 16'h0900);
    clear_counters();
    repeat (4) begin
      send_one(seq);
    end
    start = cycle;
    while (peer_rx.rx_base != tx_start + 16'd4) begin
      cycles(1);
      if (cycle - start > 2000) begin
        fail("the peer does not receive the first four blocks");
        return;
      end
    end

    // base tx_base + 1, then base tx_base
    send_ack_pair(tx_start + 16'd1, 64'h0, tx_start, 64'h0);
    cycles(16);
    apb_expect(REG_RX_STATE, {tx_start + 16'd1, 16'h0}, 32'hFFFF_0000);
    apb_expect(REG_TX_STATE, {tx_start + 16'd4, tx_start + 16'd1});

    // the same with bitmaps, the first freeing two blocks
    send_ack_pair(tx_start + 16'd2, 64'h1, tx_start + 16'd1, 64'h2);
    cycles(16);
    apb_expect(REG_RX_STATE, {tx_start + 16'd2, 16'h0}, 32'hFFFF_0000);
    apb_expect(REG_TX_STATE, {tx_start + 16'd4, tx_start + 16'd3});
    apb_expect(REG_ACK_ERRORS, 32'd0);

    peer_ack_quiet = 1'b0;
    drain(10000);
  endtask

  // the peer's acknowledgment path carries the two values in consecutive cycles
  task automatic send_ack_pair(seq_t first_base, logic [63:0] first_bitmap, seq_t second_base,
                               logic [63:0] second_bitmap);
    ack_due_time.push_back(cycle + 1);
    ack_due_base.push_back(first_base);
    ack_due_bitmap.push_back(first_bitmap);
    ack_due_time.push_back(cycle + 2);
    ack_due_base.push_back(second_base);
    ack_due_bitmap.push_back(second_bitmap);
  endtask

  // Resend candidates while every lane is idle and ready, first one alone and then four that age together. Each
  // must be resent once.
  task automatic test_double_take();
    seq_t first;
    seq_t seq;
    tx_record entry;
    bring_up(32'h08_08_08_08, 16'h0300, 16'h0A00);
    clear_counters();

    // one candidate
    send_one(first);
    lose_copies[int'(first)] = 1;
    expect_resend(first, 1);
    cycles(150);
    entry = tx_watch.record(first);
    if (entry.copies != 2) begin
      fail($sformatf("block 0x%04h has %0d copies after one loss", first, entry.copies));
    end
    apb_expect(REG_TX_RESENDS, 32'd1);
    wait_tx_idle(2000);

    // four candidates at once
    first = host_seq;
    for (int k = 0; k < 4; k++) begin
      send_one(seq);
      lose_copies[int'(first + 16'(k))] = 1;
    end
    wait_tx_idle(4000);
    for (int k = 0; k < 4; k++) begin
      entry = tx_watch.record(first + 16'(k));
      if (entry.copies != 2) begin
        fail($sformatf("block 0x%04h has %0d copies after one loss", first + 16'(k), entry.copies));
      end
    end
    apb_expect(REG_TX_RESENDS, 32'd5);
    drain(10000);
  endtask

  // Each lane sends one block alone, first with the banks free and then while the host writes the next block, its
  // start moved on by one cycle each time. The host goes first and writes the banks in turn, one per cycle, and a
  // lane keeps its request until it is granted, so the first payload halfword may come one cycle later, never two.
  task automatic test_bank_contention();
    lag_frame frame;
    seq_t seq;
    int baseline;
    int wait_cycles;
    int delayed;
    int starts;
    bring_up(lane_only(0), 16'h0500, 16'h0B00);
    peer_ack_delay = 20;
    starts = 10;
    for (int lane = 0; lane < LANES; lane++) begin
      write_tonemap(0, 1000, lane_only(lane));
      set_phy_rates(lane_only(lane));
      wait_tx_idle(4000);
      baseline = -1;
      delayed = 0;
      // offset -1 sends no host block and gives the baseline
      for (int offset = -1; offset < starts; offset++) begin
        seq = host_seq;
        payload_wait.delete(int'(seq));
        frame = make_frame(random, 6000 + 100 * lane + offset, BLOCK_WORDS, 4);
        host_plan.push_back(frame);
        while (!(host_done() && !host_valid)) begin
          cycles(1);
        end
        if (offset >= 0) begin
          cycles(offset);
          frame = make_frame(random, 6050 + 100 * lane + offset, BLOCK_WORDS, 4);
          host_plan.push_back(frame);
        end
        wait_tx_idle(4000);
        if (!payload_wait.exists(int'(seq))) begin
          fail($sformatf("block 0x%04h was not seen on lane %0d", seq, lane));
          continue;
        end
        wait_cycles = payload_wait[int'(seq)];
        if (trace) begin
          $display("trace %0d: lane %0d block 0x%04h, host start %0d, payload %0d cycles after the header", cycle,
                   lane, seq, offset, wait_cycles);
        end
        if (offset < 0) begin
          baseline = wait_cycles;
        end else if (wait_cycles == baseline + 1) begin
          delayed++;
        end else if (wait_cycles != baseline) begin
          fail($sformatf("lane %0d sends block 0x%04h's first payload halfword %0d cycles after the header, %0d %s",
                         lane, seq, wait_cycles, baseline, "with the banks free"));
        end
      end
      $display("lag_tb: lane %0d payload %0d cycles after the header, one more in %0d of %0d host starts", lane,
               baseline, delayed, starts);
      if (delayed == 0) begin
        fail($sformatf("the host's writes never delayed the first read of lane %0d", lane));
      end
    end
    drain(10000);
  endtask

  // A core register read takes its value at the clk edge that performs the access, at most the fourth clk edge after
  // the pclk edge that ends the setup phase. An acknowledgment transferred at the second clk edge after that pclk
  // edge changes tx_base no earlier than the fourth, so the read must return tx_base from before it.
  task automatic test_read_instant();
    seq_t tx_start;
    seq_t seq;
    logic [31:0] data;
    longint start;
    int count;
    tx_start = 16'h0600;
    count = 16;
    peer_ack_quiet = 1'b1;
    bring_up(32'h08_08_08_08, tx_start, 16'h0C00);
    resend_timeout = 4000;
    apb_write(REG_RESEND_TIMEOUT, 32'd4000);
    repeat (count) begin
      send_one(seq);
    end
    start = cycle;
    while (peer_rx.rx_base != tx_start + 16'(count)) begin
      cycles(1);
      if (cycle - start > 3000) begin
        fail($sformatf("the peer does not receive the first %0d blocks", count));
        return;
      end
    end

    // each read starts once the previous handshake is back at idle, so that it raises its request at once
    for (int k = 0; k < count - 2; k++) begin
      repeat (8) @(pclk_drive);
      cycles(k % 3);
      fork
        apb_read(REG_TX_STATE, data);
        begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          @(posedge clk);
          ack_in_valid_q = 1'b1;
          ack_in_base_q = tx_start + 16'(k + 1);
          ack_in_bitmap_q = '0;
        end
      join
      if (data !== {host_seq, tx_start + 16'(k)}) begin
        fail($sformatf("TX_STATE reads 0x%08h with an acknowledgment in the access, expected 0x%08h", data,
                       {host_seq, tx_start + 16'(k)}));
      end
      apb_expect(REG_TX_STATE, {host_seq, tx_start + 16'(k + 1)});
    end

    peer_ack_quiet = 1'b0;
    resend_timeout = 400;
    apb_write(REG_RESEND_TIMEOUT, 32'd400);
    drain(10000);
  endtask

  // Thirty full blocks are received with m_axis_tready low, and their release then holds the receive banks while
  // lane 0 sends block U back to back with a short copy behind it, which the next first halfword cuts after two or
  // three halfwords. The short copy is U + 1 itself, a duplicate or a header beyond the window, and U + 1 follows
  // in full on lane 2. Lane 3 starts one cycle later with the longer cut, so that U's last word still waits for
  // its bank when the cut is seen.
  task automatic test_cut_copy();
    lag_block blocks[$];
    peer_lane cut;
    seq_t rx_start;
    seq_t first;
    longint start;
    longint words_before;
    longint last_word;
    int frames_before;
    int cut_length;
    int kind;
    string kind_name;
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    for (int variant = 0; variant < 6; variant++) begin
      cut_length = variant % 2 == 0 ? 2 : 3;
      kind = variant / 2;
      case (kind)
        0: kind_name = "U + 1";
        1: kind_name = "a duplicate";
        default: kind_name = "beyond the window";
      endcase
      rx_start = 16'h1000 + 16'(variant * 16'h0100);
      if (variant > 0) begin
        link_down();
      end
      configure(32'h01_01_01_01, 400, 20);
      link_up(16'h2000 + 16'(variant * 16'h0100), rx_start);
      peer_gap_percent = 0;
      sink_mode = 2;
      frames_before = to_host.frames;

      // backlog of thirty blocks
      for (int k = 0; k < 30; k++) begin
        peer_plan.push_back(make_frame(random, 7500 + 100 * variant + k, BLOCK_WORDS, 4));
      end
      for (int k = 0; k < 30; k++) begin
        wait_covered(rx_start + 16'(k), 3000);
      end
      start = cycle;
      while (!(peer_tx.idle() && peer_lanes_idle())) begin
        cycles(1);
        if (cycle - start > 1000) begin
          fail("the peer does not see the backlog acknowledged");
          return;
        end
      end
      peer_tx_enabled = 1'b0;

      // blocks U to U + 5, placed on the lanes by hand while the backlog leaves m_axis
      peer_blocks_by_hand(6, 30, blocks);
      first = rx_start + 16'd30;
      if (blocks[0].seq != first) begin
        fail($sformatf("bench: peer block 0x%04h, expected 0x%04h", blocks[0].seq, first));
        return;
      end
      case (kind)
        0: cut = copy_of(blocks[1], cut_length);
        1: cut = foreign_copy(first - 16'd1, cut_length);
        default: cut = foreign_copy(first + 16'd100, cut_length);
      endcase
      sink_mode = 0;
      start = cycle + 4;
      plan_copy(1, start - 1, copy_of(blocks[3]));
      plan_copy(0, start, copy_of(blocks[0]));
      plan_copy(0, start + BLOCK_HALFWORDS, cut);
      plan_copy(0, start + BLOCK_HALFWORDS + cut_length, copy_of(blocks[2]));
      plan_copy(2, start + 9, copy_of(blocks[4]));
      plan_copy(2, start + 9 + BLOCK_HALFWORDS, copy_of(blocks[1]));
      plan_copy(3, start + 8 + cut_length, copy_of(blocks[5]));

      // every block leaves m_axis in order
      words_before = m_words;
      last_word = cycle;
      while (to_host.expected.size() > 0) begin
        cycles(1);
        if (m_words != words_before) begin
          words_before = m_words;
          last_word = cycle;
        end
        if (cycle - start > 2500) begin
          fail($sformatf("m_axis gives no word for %0d cycles after block 0x%04h, and blocks 0x%04h to 0x%04h are not delivered (U = 0x%04h, a copy cut after %0d halfwords, header %s)",
                         cycle - last_word, rx_start + 16'(to_host.frames - frames_before - 1),
                         rx_start + 16'(to_host.frames - frames_before), first + 16'd5, first, cut_length,
                         kind_name));
          break;
        end
      end
      if (to_host.expected.size() == 0) begin
        $display("lag_tb: U = 0x%04h with a copy cut after %0d halfwords, header %s, delivered up to U + 5 %0d cycles after U started",
                 first, cut_length, kind_name, cycle - start);
      end
      while (!planned_idle()) begin
        cycles(1);
      end
      peer_tx_enabled = 1'b1;
    end
    if (to_host.expected.size() == 0) begin
      drain(10000);
    end
  endtask

  // Tone-map intervals of one cycle, written as 1 and as 0, first with lanes 0 and 3 taking turns and then with
  // lanes 0 and 1 against lanes 1 and 2. Every PHY is always ready and no block is resent.
  task automatic test_short_intervals();
    logic [31:0] first_capacity;
    logic [31:0] second_capacity;
    seq_t seq;
    seq_t first;
    longint start;
    int count;
    int headers_before[LANES];
    int carried[LANES];
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    for (int variant = 0; variant < 4; variant++) begin
      first_capacity = variant % 2 == 0 ? 32'h0000_0001 : 32'h0000_0101;
      second_capacity = variant % 2 == 0 ? 32'h0100_0000 : 32'h0001_0100;
      if (variant > 0) begin
        link_down();
        host_plan.delete();
      end
      resend_timeout = 30000;
      apb_write(REG_RESEND_TIMEOUT, 32'd30000);
      write_tonemap(0, variant / 2 == 0 ? 1 : 0, first_capacity);
      write_tonemap(1, variant / 2 == 0 ? 1 : 0, second_capacity);
      tm_count = 2;
      apb_write(REG_TONEMAP_COUNT, 32'd2);
      for (int n = 0; n < LANES; n++) begin
        phy_rate[n] = 256;
      end
      link_up(16'h3000 + 16'(variant * 16'h0100), 16'h3800);
      for (int n = 0; n < LANES; n++) begin
        headers_before[n] = lane_headers[n];
      end

      // one frame alone, then a burst
      count = variant % 2 == 0 ? 8 : 30;
      send_one(first);
      start = cycle;
      while (tx_watch.record(first).copies == 0) begin
        cycles(1);
        if (cycle - start > 300) begin
          fail($sformatf("block 0x%04h is not sent within 300 cycles with one-cycle intervals (TM_DURATION %0d) at capacities 0x%08h and 0x%08h",
                         first, variant / 2 == 0 ? 1 : 0, first_capacity, second_capacity));
          break;
        end
      end
      if (tx_watch.record(first).copies == 0) begin
        continue;
      end
      repeat (count - 1) begin
        send_one(seq);
      end
      start = cycle;
      while (tx_watch.record(seq).copies == 0 || !host_done() || host_valid) begin
        cycles(1);
        if (cycle - start > 40 * count + 200) begin
          fail($sformatf("block 0x%04h is not sent within %0d cycles with one-cycle intervals at capacities 0x%08h and 0x%08h",
                         seq, 40 * count + 200, first_capacity, second_capacity));
          break;
        end
      end
      wait_tx_idle(4000);

      // lanes 0 and 2 take their turns with lane 1, which has capacity in every interval
      for (int n = 0; n < LANES; n++) begin
        carried[n] = lane_headers[n] - headers_before[n];
      end
      $display("lag_tb: intervals of TM_DURATION %0d at 0x%08h and 0x%08h, blocks per lane %0d %0d %0d %0d",
               variant / 2 == 0 ? 1 : 0, first_capacity, second_capacity, carried[0], carried[1], carried[2],
               carried[3]);
      if (variant % 2 == 1 && carried[0] + carried[2] < count / 4) begin
        fail($sformatf("lanes 0, 1 and 2 carry %0d, %0d and %0d of %0d blocks with one-cycle intervals at capacities 0x%08h and 0x%08h, expected about half on lanes 0 and 2",
                       carried[0], carried[1], carried[2], count, first_capacity, second_capacity));
      end
    end
    drain(10000);
  endtask

  // A core register read with rst_n falling at 20 to 137 ns after the pclk edge that ends its setup phase, held
  // low for 80 to 100 ns. The access is performed at the third or fourth clk edge after that pclk edge, so the
  // sweep covers a reset just before it, during the return of the acknowledgment and after the read has ended.
  // Every reset edge lies 0.05 ns off the 0.1 ns grid of the clock edges and sample points, so that no check
  // samples the reset in the time step in which it changes.
  task automatic test_read_at_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    real offset;
    real hold;
    real last_wrong;
    int wrong;
    wrong = 0;
    last_wrong = 0.0;
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    for (int step = 0; step < 40; step++) begin
      offset = 20.05 + 3.0 * real'(step);
      hold = 80.0 + 5.0 * real'(step % 5);
      wait_core_ready(400);
      apb_write(REG_RESEND_TIMEOUT, 32'h0000_DD7B);
      apb_expect(REG_RESEND_TIMEOUT, 32'h0000_DD7B);
      fork
        apb_access(1'b0, REG_RESEND_TIMEOUT, '0, data, error, completed);
        begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          #(offset);
          core_reset_bookkeeping();
          rst_n = 1'b0;
          #(hold);
          rst_n = 1'b1;
        end
      join
      if (!completed) begin
        fail($sformatf("RESEND_TIMEOUT read with rst_n falling %0.2f ns after its setup phase does not end", offset));
      end else if (error && data !== 32'h0) begin
        fail($sformatf("RESEND_TIMEOUT read with rst_n falling %0.2f ns after its setup phase ends with pslverr and 0x%08h",
                       offset, data));
      end else if (!error && data !== 32'h0000_DD7B) begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("RESEND_TIMEOUT read with rst_n falling %0.2f ns after its setup phase ends with OKAY and 0x%08h, expected 0x0000dd7b, or pslverr with 0",
                         offset, data));
        end
        last_wrong = offset;
      end
    end
    if (wrong > 1) begin
      fail($sformatf("%0d of 40 RESEND_TIMEOUT reads end with OKAY and a wrong value, the last with rst_n falling %0.2f ns after the setup phase",
                     wrong, last_wrong));
    end
    wait_core_ready(400);
  endtask

  // rst_n released at a set time after the event, while the test goes on
  always @(core_release) begin
    #(core_release_delay);
    rst_n = 1'b1;
  end

  // the bench's side of a core reset that the test drives itself
  task automatic core_reset_bookkeeping();
    link_known = 0;
    link_since = cycle;
    peer_tx_enabled = 1'b0;
    peer_rx_enabled = 1'b0;
    peer_ack_enabled = 1'b0;
    flush_all();
    reset_register_model();
  endtask

  task automatic wait_core_ready(int limit);
    logic [31:0] data;
    bit error;
    bit completed;
    int reads;
    reads = 0;
    do begin
      apb_access(1'b0, REG_APB_STATUS, '0, data, error, completed);
      reads++;
      if (reads > limit) begin
        fail($sformatf("APB_STATUS bit 0 still reads 1 after %0d reads", limit));
        return;
      end
    end while (!(completed && !error && data[0] == 1'b0));
  endtask

  // Both resets low, then presetn released and rst_n 30 ns to 1.8 us later. Software reads APB_STATUS from the
  // first pclk cycle after the APB domain leaves reset until bit 0 reads 0, and then writes the registers of the
  // bring-up, each of which must be taken. The reset edges are kept off the grid of the clock edges as above.
  task automatic test_status_at_reset();
    logic [31:0] data;
    logic [31:0] values[6];
    logic [11:0] addresses[6];
    bit error;
    bit completed;
    bit first;
    int delays[9];
    int reads;
    bit broken;
    delays = '{30, 45, 60, 90, 150, 300, 600, 1100, 1800};
    addresses = '{REG_TM_DURATION, REG_TM_CAPACITY, REG_RESEND_TIMEOUT, REG_ACK_INTERVAL, REG_TX_START,
                  REG_RX_START};
    wait (rst_n === 1'b1 && presetn === 1'b1 && !core_in_reset);
    cycles(4);
    foreach (delays[i]) begin
      values = '{32'd1000, 32'h0808_0808, 32'd400, 32'd256, 32'h4000 + 32'(i), 32'h4800 + 32'(i)};
      @(pclk_drive);
      #0.05;
      core_reset_bookkeeping();
      presetn = 1'b0;
      rst_n = 1'b0;
      repeat (8) @(pclk_drive);
      #(5.0 * real'(i % 4) + 0.05);
      presetn = 1'b1;
      core_release_delay = real'(delays[i]);
      -> core_release;
      wait (apb_since_rise == 2);
      @(pclk_drive);

      // step 2 of the bring-up
      first = 1'b1;
      reads = 0;
      broken = 1'b0;
      do begin
        apb_access(1'b0, REG_APB_STATUS, '0, data, error, completed, first);
        first = 1'b0;
        reads++;
        if (!completed || error) begin
          fail($sformatf("APB_STATUS read %0d after the APB reset does not end with OKAY (rst_n released %0d ns after presetn)",
                         reads, delays[i]));
          broken = 1'b1;
        end else if (data[0] == 1'b0 && rst_n === 1'b0) begin
          fail($sformatf("APB_STATUS read %0d after the APB reset gives 0x%08h while rst_n is still low (released %0d ns after presetn)",
                         reads, data, delays[i]));
          broken = 1'b1;
        end else if (reads > 200) begin
          fail("APB_STATUS bit 0 still reads 1 after 200 reads");
          broken = 1'b1;
        end
      end while (!broken && data[0] != 1'b0);
      wait (rst_n === 1'b1);
      if (broken) begin
        continue;
      end

      // step 3
      foreach (addresses[k]) begin
        apb_access(1'b1, addresses[k], values[k], data, error, completed);
        if (!completed || error) begin
          fail($sformatf("APB write to 0x%03h after APB_STATUS bit 0 read 0 ends with pslverr (rst_n released %0d ns after presetn)",
                         addresses[k], delays[i]));
          broken = 1'b1;
          break;
        end
      end
      if (broken) begin
        continue;
      end
      foreach (addresses[k]) begin
        apb_read(addresses[k], data);
        if (data !== values[k]) begin
          fail($sformatf("register 0x%03h reads 0x%08h after the bring-up writes, expected 0x%08h (rst_n released %0d ns after presetn)",
                         addresses[k], data, values[k], delays[i]));
          break;
        end
      end
    end

    // the link runs after the last bring-up
    wait_core_ready(400);
    configure(32'h08_08_08_08);
    link_up(16'h4100, 16'h4900);
    traffic(40, 40, 16, 96);
    drain(20000);
  endtask

  // Lane 0 sends a copy with a bad frame check sequence, back to back, and lane 2 sends a good copy of the same
  // block whose halfword 1 comes 3 cycles before to 2 cycles after lane 0's halfword 67. Then lane 0's copy is cut
  // after 40 halfwords by a header beyond the window, with lane 2's halfword 1 from 4 cycles before to 1 cycle
  // after the cutting halfword.
  task automatic test_crc_takeover();
    lag_block blocks[$];
    logic [31:0] data;
    longint start;
    longint last;
    int offsets[$];
    int expected;
    bit cut;
    bring_up(32'h08_08_08_08, 16'h0700, 16'h0D00);
    peer_gap_percent = 0;
    peer_tx_enabled = 1'b0;
    clear_counters();
    offsets = '{-3, -2, -1, 0, 1, 2, -4, -3, -2, -1, 1};
    foreach (offsets[variant]) begin
      cut = variant >= 6;
      expected = offsets[variant] > 0 ? 1 : 0;
      peer_blocks_by_hand(1, BLOCK_WORDS, blocks);
      start = cycle + 4;
      if (cut) begin
        plan_copy(0, start, copy_of(blocks[0], 40));
        plan_copy(0, start + 40, foreign_copy(blocks[0].seq + 16'd100));
        last = start + 40;
      end else begin
        plan_copy(0, start, copy_of(blocks[0], BLOCK_HALFWORDS, 1'b1));
        last = start + BLOCK_HALFWORDS - 1;
      end
      plan_copy(2, last + longint'(offsets[variant]) - 1, copy_of(blocks[0]));
      while (!planned_idle()) begin
        cycles(1);
      end
      wait_covered(blocks[0].seq, 50);
      cycles(8);
      apb_read(REG_RX_CRC_ERRORS, data);
      if (data !== 32'(expected) && cut) begin
        fail($sformatf("RX_CRC_ERRORS reads %0d for a copy cut after 40 halfwords, whose block lane 2 claims with halfword 1 at %0d cycles from the cutting first halfword, expected %0d",
                       data, offsets[variant], expected));
      end else if (data !== 32'(expected)) begin
        fail($sformatf("RX_CRC_ERRORS reads %0d for a copy with a bad frame check sequence, whose block lane 2 claims with halfword 1 at %0d cycles from its halfword 67, expected %0d",
                       data, offsets[variant], expected));
      end
      apb_write(REG_RX_CRC_ERRORS, 32'd0);
    end
    peer_tx_enabled = 1'b1;
    drain(10000);
  endtask

  // With no acknowledgment from the peer the host fills the transmit window, and clearing LINK_EN empties it
  task automatic test_window_full_clear();
    logic [31:0] data;
    bit full;
    peer_ack_quiet = 1'b1;
    bring_up(32'h08_08_08_08, 16'h0E00, 16'h0F00);
    peer_tx_enabled = 1'b0;
    for (int k = 0; k < 80; k++) begin
      host_plan.push_back(make_frame(random, 8000 + k, BLOCK_WORDS, 4));
    end
    wait_window_full(100, 8000, full);
    if (!full) begin
      fail("the transmit window does not fill without acknowledgments");
      return;
    end
    apb_expect(REG_STATUS, 32'h3);

    // LINK_EN cleared with the window full and the host still offering
    peer_ack_enabled = 1'b0;
    host_hold = 1'b1;
    host_abort();
    host_plan.delete();
    link_known = -1;
    apb_write(REG_CTRL, 32'd0);
    link_known = 0;
    link_since = cycle;
    apb_read(REG_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h after LINK_EN was cleared with a full transmit window, expected 0x00000000",
                     data));
    end
    cycles(300);
    apb_read(REG_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h 300 cycles after LINK_EN was cleared with a full transmit window, expected 0x00000000",
                     data));
    end
    peer_rx_enabled = 1'b0;
    flush_all();

    // the link starts again with an empty window
    peer_ack_quiet = 1'b0;
    link_up(16'h0E80, 16'h0F80);
    apb_expect(REG_STATUS, 32'h1);
    apb_expect(REG_TX_STATE, 32'h0E80_0E80);
    traffic(20, 20, 16, 96);
    drain(20000);
  endtask

  // tests of one run, separated by commas
  function automatic void split_names(string text, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic longint cycle_budget(string name);
    case (name)
      "workload": return 40000;
      "random": return 60000;
      "reclaim", "stale_ack", "double_take", "read_instant": return 10000;
      "ack_interval_zero": return 15000;
      "read_at_reset", "crc_takeover": return 10000;
      "short_intervals", "window_full_clear", "status_at_reset": return 20000;
      "cut_copy": return 30000;
      default: return 50000;
    endcase
  endfunction

  task automatic run_test(string name);
    current_test = name;
    case (name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "errors": test_errors();
      "lane_stall": test_lane_stall();
      "host_stall": test_host_stall();
      "wrap": test_wrap();
      "tonemap": test_tonemap();
      "regs": test_regs();
      "frames": test_frames();
      "random": test_random();
      "reclaim": test_reclaim();
      "ack_interval_zero": test_ack_interval_zero();
      "stale_ack": test_stale_ack();
      "double_take": test_double_take();
      "bank_contention": test_bank_contention();
      "read_instant": test_read_instant();
      "cut_copy": test_cut_copy();
      "short_intervals": test_short_intervals();
      "read_at_reset": test_read_at_reset();
      "status_at_reset": test_status_at_reset();
      "crc_takeover": test_crc_takeover();
      "window_full_clear": test_window_full_clear();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // the link goes down between two tests of one run, and the stimulus returns to its defaults
  task automatic next_test();
    link_down();
    clear_counters();
    host_gap_percent = 0;
    host_plan.delete();
    host_frames_left = 0;
    block_start_time.delete();
    sink_mode = 0;
    sink_ready_percent = 100;
    burst_words = 0;
    phy_drop_percent = 0;
    for (int n = 0; n < LANES; n++) begin
      phy_stall[n] = 1'b0;
      peer_lanes[n].stalled = 1'b0;
      lane_inverted[n] = 0;
      lane_headers[n] = 0;
      lane_longest_gap[n] = 0;
    end
    interval_pulse_due = -1;
    peer_host_stall = 1'b0;
    peer_plan.delete();
    peer_frames_left = 0;
    peer_gap_percent = 10;
    peer_corrupt_percent = 0;
    loss_every = 0;
    loss_percent = 0;
    peer_ack_delay = 200;
    peer_ack_loss_percent = 0;
    peer_ack_stale_percent = 0;
    peer_ack_drop_next = 1'b0;
    peer_ack_quiet = 1'b0;
    after_next_pending = 0;
    ack_out_mode = 0;
    dut_ack_delay = 200;
    dut_ack_drop = 1'b0;
    dut_ack_loss_percent = 0;
  endtask

  // watchdog
  initial begin
    wait (cycle > 0);
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: test %s still running at cycle %0d", current_test, cycle_limit));
    finished = 1'b1;
    report_ack_latency();
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // sequence
  initial begin
    lag_block check_block;
    halfword_t line[BLOCK_HALFWORDS];
    logic [31:0] residue;

    // the bench's own frame check sequence against the stated residue
    check_block = new();
    check_block.seq = 16'h1234;
    check_block.count = 3;
    check_block.eof = 1'b1;
    check_block.last_bytes = 2;
    check_block.words[0] = 32'hDEAD_BEEF;
    check_block.words[1] = 32'h0123_4567;
    check_block.words[2] = 32'h0000_89AB;
    check_block.encode(line);
    residue = 32'hFFFF_FFFF;
    for (int i = 0; i < BLOCK_HALFWORDS; i++) begin
      residue = crc_halfword(residue, line[i]);
    end
    if (residue != CRC_RESIDUE) begin
      fail($sformatf("bench CRC residue 0x%08h", residue));
    end

    $display("lag_tb: test %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period);
    split_names(test_name, test_names);
    cycle_limit = cycle_budget(test_names[0]);
    repeat (10) @(clk_drive);
    rst_n = 1'b1;
    presetn = 1'b1;

    foreach (test_names[i]) begin
      if (i > 0) begin
        next_test();
        cycle_limit = cycle + cycle_budget(test_names[i]);
      end
      run_test(test_names[i]);
    end

    report_ack_latency();
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

module lag
  import lag_pkg::LANES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic [63:0] lane_tx_data,
  output logic [3:0]  lane_tx_first,
  output logic [3:0]  lane_tx_valid,
  input  logic [3:0]  lane_tx_ready,
  input  logic [63:0] lane_rx_data,
  input  logic [3:0]  lane_rx_first,
  input  logic [3:0]  lane_rx_valid,
  output logic [3:0]  lane_rx_ready,
  input  logic        lane_interval_start,

  input  logic [63:0] ack_in_bitmap,
  input  logic [15:0] ack_in_base,
  input  logic        ack_in_valid,
  output logic        ack_in_ready,
  output logic [63:0] ack_out_bitmap,
  output logic [15:0] ack_out_base,
  output logic        ack_out_valid,
  input  logic        ack_out_ready
);

  localparam int BANKS = lag_pkg::BANKS;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  lag_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lag_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration and status
  logic                  link_enable;
  logic [15:0]           tx_start;
  logic [15:0]           rx_start;
  logic [15:0]           resend_timeout;
  logic [15:0]           ack_interval;
  logic [4:0]            tonemap_count;
  logic                  tm_write;
  logic [4:0]            tm_addr;
  logic [31:0]           tm_wdata;
  logic [31:0]           tm_rdata;
  logic [LANES-1:0][7:0] lane_capacity;
  logic [15:0]           tx_base;
  logic [15:0]           tx_next;
  logic [15:0]           ack_limit;
  logic [6:0]            tx_held;
  logic                  tx_window_full;
  logic [15:0]           rx_base;
  logic                  rx_head_received;
  logic                  event_resend;
  logic                  event_ack_error;
  logic [LANES-1:0]      event_crc_error;
  logic [LANES-1:0]      event_rx_drop;

  lag_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .link_enable      (link_enable),
    .tx_start         (tx_start),
    .rx_start         (rx_start),
    .resend_timeout   (resend_timeout),
    .ack_interval     (ack_interval),
    .tonemap_count    (tonemap_count),
    .tm_write         (tm_write),
    .tm_addr          (tm_addr),
    .tm_wdata         (tm_wdata),
    .tm_rdata         (tm_rdata),
    .tx_base          (tx_base),
    .tx_next          (tx_next),
    .ack_limit        (ack_limit),
    .tx_window_full   (tx_window_full),
    .rx_base          (rx_base),
    .rx_head_received (rx_head_received),
    .event_resend     (event_resend),
    .event_ack_error  (event_ack_error),
    .event_crc_error  (event_crc_error),
    .event_rx_drop    (event_rx_drop)
  );

  lag_tonemap u_tonemap (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .link_enable         (link_enable),
    .lane_interval_start (lane_interval_start),
    .tonemap_count       (tonemap_count),
    .tm_write            (tm_write),
    .tm_addr             (tm_addr),
    .tm_wdata            (tm_wdata),
    .tm_rdata            (tm_rdata),
    .lane_capacity       (lane_capacity)
  );

  // transmit banks
  logic [BANKS-1:0]            tx_host_req;
  logic [BANKS-1:0]            tx_host_write;
  logic [BANKS-1:0][8:0]       tx_host_addr;
  logic [BANKS-1:0][31:0]      tx_host_wdata;
  logic [LANES-1:0][BANKS-1:0] tx_lane_req;
  logic [LANES-1:0][BANKS-1:0] tx_lane_write;
  logic [LANES-1:0][BANKS-1:0][8:0]  tx_lane_addr;
  logic [LANES-1:0][BANKS-1:0][31:0] tx_lane_wdata;
  logic [LANES-1:0][BANKS-1:0] tx_lane_grant;
  logic [LANES-1:0][BANKS-1:0] tx_lane_rvalid;
  logic [BANKS-1:0][31:0]      tx_rdata;
  logic [BANKS-1:0][LANES-1:0] tx_bank_req;
  logic [BANKS-1:0][LANES-1:0] tx_bank_write;
  logic [BANKS-1:0][LANES-1:0][8:0]  tx_bank_addr;
  logic [BANKS-1:0][LANES-1:0][31:0] tx_bank_wdata;
  logic [BANKS-1:0][LANES-1:0] tx_bank_grant;
  logic [BANKS-1:0][LANES-1:0] tx_bank_rvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]            tx_host_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // receive banks
  logic [BANKS-1:0]            rx_host_req;
  logic                        rx_host_write;
  logic [8:0]                  rx_host_addr;
  logic [31:0]                 rx_host_wdata;
  logic [BANKS-1:0]            rx_host_rvalid;
  logic [BANKS-1:0][31:0]      rx_rdata;
  logic [LANES-1:0][BANKS-1:0] rx_lane_req;
  logic [LANES-1:0]            rx_lane_write;
  logic [LANES-1:0][8:0]       rx_lane_addr;
  logic [LANES-1:0][31:0]      rx_lane_wdata;
  logic [LANES-1:0][BANKS-1:0] rx_lane_grant;
  logic [BANKS-1:0][LANES-1:0] rx_bank_req;
  logic [BANKS-1:0][LANES-1:0] rx_bank_write;
  logic [BANKS-1:0][LANES-1:0][8:0]  rx_bank_addr;
  logic [BANKS-1:0][LANES-1:0][31:0] rx_bank_wdata;
  logic [BANKS-1:0][LANES-1:0] rx_bank_grant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][LANES-1:0] rx_bank_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // lane ports by bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_bank_req[bank][lane] = tx_lane_req[lane][bank];
        tx_bank_write[bank][lane] = tx_lane_write[lane][bank];
        tx_bank_addr[bank][lane] = tx_lane_addr[lane][bank];
        tx_bank_wdata[bank][lane] = tx_lane_wdata[lane][bank];
        tx_lane_grant[lane][bank] = tx_bank_grant[bank][lane];
        tx_lane_rvalid[lane][bank] = tx_bank_rvalid[bank][lane];
        rx_bank_req[bank][lane] = rx_lane_req[lane][bank];
        rx_bank_write[bank][lane] = rx_lane_write[lane];
        rx_bank_addr[bank][lane] = rx_lane_addr[lane];
        rx_bank_wdata[bank][lane] = rx_lane_wdata[lane];
        rx_lane_grant[lane][bank] = rx_bank_grant[bank][lane];
      end
    end
  end

  lag_bank_arbiter u_tx_arb0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (tx_host_req[0]),
    .host_write  (tx_host_write[0]),
    .host_addr   (tx_host_addr[0]),
    .host_wdata  (tx_host_wdata[0]),
    .host_rvalid (tx_host_rvalid[0]),
    .lane_req    (tx_bank_req[0]),
    .lane_write  (tx_bank_write[0]),
    .lane_addr   (tx_bank_addr[0]),
    .lane_wdata  (tx_bank_wdata[0]),
    .lane_grant  (tx_bank_grant[0]),
    .lane_rvalid (tx_bank_rvalid[0]),
    .rdata       (tx_rdata[0])
  );

  lag_bank_arbiter u_tx_arb1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (tx_host_req[1]),
    .host_write  (tx_host_write[1]),
    .host_addr   (tx_host_addr[1]),
    .host_wdata  (tx_host_wdata[1]),
    .host_rvalid (tx_host_rvalid[1]),
    .lane_req    (tx_bank_req[1]),
    .lane_write  (tx_bank_write[1]),
    .lane_addr   (tx_bank_addr[1]),
    .lane_wdata  (tx_bank_wdata[1]),
    .lane_grant  (tx_bank_grant[1]),
    .lane_rvalid (tx_bank_rvalid[1]),
    .rdata       (tx_rdata[1])
  );

  lag_bank_arbiter u_tx_arb2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (tx_host_req[2]),
    .host_write  (tx_host_write[2]),
    .host_addr   (tx_host_addr[2]),
    .host_wdata  (tx_host_wdata[2]),
    .host_rvalid (tx_host_rvalid[2]),
    .lane_req    (tx_bank_req[2]),
    .lane_write  (tx_bank_write[2]),
    .lane_addr   (tx_bank_addr[2]),
    .lane_wdata  (tx_bank_wdata[2]),
    .lane_grant  (tx_bank_grant[2]),
    .lane_rvalid (tx_bank_rvalid[2]),
    .rdata       (tx_rdata[2])
  );

  lag_bank_arbiter u_tx_arb3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (tx_host_req[3]),
    .host_write  (tx_host_write[3]),
    .host_addr   (tx_host_addr[3]),
    .host_wdata  (tx_host_wdata[3]),
    .host_rvalid (tx_host_rvalid[3]),
    .lane_req    (tx_bank_req[3]),
    .lane_write  (tx_bank_write[3]),
    .lane_addr   (tx_bank_addr[3]),
    .lane_wdata  (tx_bank_wdata[3]),
    .lane_grant  (tx_bank_grant[3]),
    .lane_rvalid (tx_bank_rvalid[3]),
    .rdata       (tx_rdata[3])
  );

  lag_bank_arbiter u_rx_arb0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (rx_host_req[0]),
    .host_write  (rx_host_write),
    .host_addr   (rx_host_addr),
    .host_wdata  (rx_host_wdata),
    .host_rvalid (rx_host_rvalid[0]),
    .lane_req    (rx_bank_req[0]),
    .lane_write  (rx_bank_write[0]),
    .lane_addr   (rx_bank_addr[0]),
    .lane_wdata  (rx_bank_wdata[0]),
    .lane_grant  (rx_bank_grant[0]),
    .lane_rvalid (rx_bank_rvalid[0]),
    .rdata       (rx_rdata[0])
  );

  lag_bank_arbiter u_rx_arb1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (rx_host_req[1]),
    .host_write  (rx_host_write),
    .host_addr   (rx_host_addr),
    .host_wdata  (rx_host_wdata),
    .host_rvalid (rx_host_rvalid[1]),
    .lane_req    (rx_bank_req[1]),
    .lane_write  (rx_bank_write[1]),
    .lane_addr   (rx_bank_addr[1]),
    .lane_wdata  (rx_bank_wdata[1]),
    .lane_grant  (rx_bank_grant[1]),
    .lane_rvalid (rx_bank_rvalid[1]),
    .rdata       (rx_rdata[1])
  );

  lag_bank_arbiter u_rx_arb2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (rx_host_req[2]),
    .host_write  (rx_host_write),
    .host_addr   (rx_host_addr),
    .host_wdata  (rx_host_wdata),
    .host_rvalid (rx_host_rvalid[2]),
    .lane_req    (rx_bank_req[2]),
    .lane_write  (rx_bank_write[2]),
    .lane_addr   (rx_bank_addr[2]),
    .lane_wdata  (rx_bank_wdata[2]),
    .lane_grant  (rx_bank_grant[2]),
    .lane_rvalid (rx_bank_rvalid[2]),
    .rdata       (rx_rdata[2])
  );

  lag_bank_arbiter u_rx_arb3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_req    (rx_host_req[3]),
    .host_write  (rx_host_write),
    .host_addr   (rx_host_addr),
    .host_wdata  (rx_host_wdata),
    .host_rvalid (rx_host_rvalid[3]),
    .lane_req    (rx_bank_req[3]),
    .lane_write  (rx_bank_write[3]),
    .lane_addr   (rx_bank_addr[3]),
    .lane_wdata  (rx_bank_wdata[3]),
    .lane_grant  (rx_bank_grant[3]),
    .lane_rvalid (rx_bank_rvalid[3]),
    .rdata       (rx_rdata[3])
  );

  // transmit path
  logic                        block_done;
  logic [5:0]                  block_count;
  logic                        block_eof;
  logic [1:0]                  block_bytes;
  logic                        take_valid;
  logic [1:0]                  take_lane;
  logic [5:0]                  take_slot;
  logic [15:0]                 take_seq;
  logic [lag_pkg::WINDOW-1:0]  take_mask;
  logic [5:0]                  take_count;
  logic                        take_eof;
  logic [1:0]                  take_bytes;
  logic                        resend_valid;
  logic [5:0]                  resend_slot;
  logic [15:0]                 resend_seq;
  logic [lag_pkg::WINDOW-1:0]  block_pending;
  logic [LANES-1:0]            block_request;
  logic [LANES-1:0]            copy_active;
  logic [LANES-1:0][5:0]       copy_slot;
  logic [LANES-1:0][15:0]      copy_seq;
  logic [LANES-1:0]            copy_owned;
  logic [LANES-1:0]            halfword_taken;
  logic [LANES-1:0][5:0]       taken_slot;

  lag_tx_ingress u_tx_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .link_enable   (link_enable),
    .tx_start      (tx_start),
    .tx_held       (tx_held),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .host_req      (tx_host_req),
    .host_write    (tx_host_write),
    .host_addr     (tx_host_addr),
    .host_wdata    (tx_host_wdata),
    .block_done    (block_done),
    .block_count   (block_count),
    .block_eof     (block_eof),
    .block_bytes   (block_bytes)
  );

  lag_tx_window u_tx_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_enable     (link_enable),
    .tx_start        (tx_start),
    .resend_timeout  (resend_timeout),
    .ack_in_bitmap   (ack_in_bitmap),
    .ack_in_base     (ack_in_base),
    .ack_in_valid    (ack_in_valid),
    .ack_in_ready    (ack_in_ready),
    .block_done      (block_done),
    .block_count     (block_count),
    .block_eof       (block_eof),
    .block_bytes     (block_bytes),
    .take_valid      (take_valid),
    .take_lane       (take_lane),
    .take_slot       (take_slot),
    .take_mask       (take_mask),
    .take_count      (take_count),
    .take_eof        (take_eof),
    .take_bytes      (take_bytes),
    .resend_valid    (resend_valid),
    .resend_slot     (resend_slot),
    .resend_seq      (resend_seq),
    .block_pending   (block_pending),
    .copy_active     (copy_active),
    .copy_slot       (copy_slot),
    .copy_seq        (copy_seq),
    .copy_owned      (copy_owned),
    .halfword_taken  (halfword_taken),
    .taken_slot      (taken_slot),
    .tx_base         (tx_base),
    .tx_next         (tx_next),
    .ack_limit       (ack_limit),
    .tx_held         (tx_held),
    .tx_window_full  (tx_window_full),
    .event_ack_error (event_ack_error)
  );

  lag_tx_sched u_tx_sched (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .link_enable   (link_enable),
    .tx_start      (tx_start),
    .lane_capacity (lane_capacity),
    .block_request (block_request),
    .resend_valid  (resend_valid),
    .resend_slot   (resend_slot),
    .resend_seq    (resend_seq),
    .block_pending (block_pending),
    .tx_base       (tx_base),
    .tx_held       (tx_held),
    .ack_limit     (ack_limit),
    .take_valid    (take_valid),
    .take_lane     (take_lane),
    .take_slot     (take_slot),
    .take_seq      (take_seq),
    .take_mask     (take_mask),
    .event_resend  (event_resend)
  );

  lag_tx_lane #(
    .LANE (0)
  ) u_tx_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .take_valid     (take_valid),
    .take_lane      (take_lane),
    .take_slot      (take_slot),
    .take_seq       (take_seq),
    .take_count     (take_count),
    .take_eof       (take_eof),
    .take_bytes     (take_bytes),
    .block_request  (block_request[0]),
    .lane_req       (tx_lane_req[0]),
    .lane_write     (tx_lane_write[0]),
    .lane_addr      (tx_lane_addr[0]),
    .lane_wdata     (tx_lane_wdata[0]),
    .lane_grant     (tx_lane_grant[0]),
    .lane_rvalid    (tx_lane_rvalid[0]),
    .rdata          (tx_rdata),
    .copy_active    (copy_active[0]),
    .copy_slot      (copy_slot[0]),
    .copy_seq       (copy_seq[0]),
    .copy_owned     (copy_owned[0]),
    .halfword_taken (halfword_taken[0]),
    .taken_slot     (taken_slot[0]),
    .lane_tx_data   (lane_tx_data[15:0]),
    .lane_tx_first  (lane_tx_first[0]),
    .lane_tx_valid  (lane_tx_valid[0]),
    .lane_tx_ready  (lane_tx_ready[0])
  );

  lag_tx_lane #(
    .LANE (1)
  ) u_tx_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .take_valid     (take_valid),
    .take_lane      (take_lane),
    .take_slot      (take_slot),
    .take_seq       (take_seq),
    .take_count     (take_count),
    .take_eof       (take_eof),
    .take_bytes     (take_bytes),
    .block_request  (block_request[1]),
    .lane_req       (tx_lane_req[1]),
    .lane_write     (tx_lane_write[1]),
    .lane_addr      (tx_lane_addr[1]),
    .lane_wdata     (tx_lane_wdata[1]),
    .lane_grant     (tx_lane_grant[1]),
    .lane_rvalid    (tx_lane_rvalid[1]),
    .rdata          (tx_rdata),
    .copy_active    (copy_active[1]),
    .copy_slot      (copy_slot[1]),
    .copy_seq       (copy_seq[1]),
    .copy_owned     (copy_owned[1]),
    .halfword_taken (halfword_taken[1]),
    .taken_slot     (taken_slot[1]),
    .lane_tx_data   (lane_tx_data[31:16]),
    .lane_tx_first  (lane_tx_first[1]),
    .lane_tx_valid  (lane_tx_valid[1]),
    .lane_tx_ready  (lane_tx_ready[1])
  );

  lag_tx_lane #(
    .LANE (2)
  ) u_tx_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .take_valid     (take_valid),
    .take_lane      (take_lane),
    .take_slot      (take_slot),
    .take_seq       (take_seq),
    .take_count     (take_count),
    .take_eof       (take_eof),
    .take_bytes     (take_bytes),
    .block_request  (block_request[2]),
    .lane_req       (tx_lane_req[2]),
    .lane_write     (tx_lane_write[2]),
    .lane_addr      (tx_lane_addr[2]),
    .lane_wdata     (tx_lane_wdata[2]),
    .lane_grant     (tx_lane_grant[2]),
    .lane_rvalid    (tx_lane_rvalid[2]),
    .rdata          (tx_rdata),
    .copy_active    (copy_active[2]),
    .copy_slot      (copy_slot[2]),
    .copy_seq       (copy_seq[2]),
    .copy_owned     (copy_owned[2]),
    .halfword_taken (halfword_taken[2]),
    .taken_slot     (taken_slot[2]),
    .lane_tx_data   (lane_tx_data[47:32]),
    .lane_tx_first  (lane_tx_first[2]),
    .lane_tx_valid  (lane_tx_valid[2]),
    .lane_tx_ready  (lane_tx_ready[2])
  );

  lag_tx_lane #(
    .LANE (3)
  ) u_tx_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .take_valid     (take_valid),
    .take_lane      (take_lane),
    .take_slot      (take_slot),
    .take_seq       (take_seq),
    .take_count     (take_count),
    .take_eof       (take_eof),
    .take_bytes     (take_bytes),
    .block_request  (block_request[3]),
    .lane_req       (tx_lane_req[3]),
    .lane_write     (tx_lane_write[3]),
    .lane_addr      (tx_lane_addr[3]),
    .lane_wdata     (tx_lane_wdata[3]),
    .lane_grant     (tx_lane_grant[3]),
    .lane_rvalid    (tx_lane_rvalid[3]),
    .rdata          (tx_rdata),
    .copy_active    (copy_active[3]),
    .copy_slot      (copy_slot[3]),
    .copy_seq       (copy_seq[3]),
    .copy_owned     (copy_owned[3]),
    .halfword_taken (halfword_taken[3]),
    .taken_slot     (taken_slot[3]),
    .lane_tx_data   (lane_tx_data[63:48]),
    .lane_tx_first  (lane_tx_first[3]),
    .lane_tx_valid  (lane_tx_valid[3]),
    .lane_tx_ready  (lane_tx_ready[3])
  );

  // receive path
  logic [LANES-1:0]       header_valid;
  logic [LANES-1:0][15:0] header_seq;
  logic [LANES-1:0][5:0]  header_count;
  logic [LANES-1:0]       header_eof;
  logic [LANES-1:0][1:0]  header_bytes;
  logic [LANES-1:0]       claim_grant;
  logic [LANES-1:0]       claim_revoke;
  logic [LANES-1:0]       block_end_valid;
  logic [LANES-1:0][5:0]  block_end_slot;
  logic [LANES-1:0]       block_end_good;
  logic [LANES-1:0]       last_written_valid;
  logic [LANES-1:0][5:0]  last_written_slot;
  logic                   desc_valid;
  logic [5:0]             desc_slot;
  logic [5:0]             desc_count;
  logic                   desc_eof;
  logic [1:0]             desc_bytes;
  logic                   desc_taken;
  logic                   block_released;

  lag_rx_lane u_rx_lane0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .lane_rx_data       (lane_rx_data[15:0]),
    .lane_rx_first      (lane_rx_first[0]),
    .lane_rx_valid      (lane_rx_valid[0]),
    .lane_rx_ready      (lane_rx_ready[0]),
    .header_valid       (header_valid[0]),
    .header_seq         (header_seq[0]),
    .header_count       (header_count[0]),
    .header_eof         (header_eof[0]),
    .header_bytes       (header_bytes[0]),
    .claim_grant        (claim_grant[0]),
    .claim_revoke       (claim_revoke[0]),
    .block_end_valid    (block_end_valid[0]),
    .block_end_slot     (block_end_slot[0]),
    .block_end_good     (block_end_good[0]),
    .last_written_valid (last_written_valid[0]),
    .last_written_slot  (last_written_slot[0]),
    .lane_req           (rx_lane_req[0]),
    .lane_write         (rx_lane_write[0]),
    .lane_addr          (rx_lane_addr[0]),
    .lane_wdata         (rx_lane_wdata[0]),
    .lane_grant         (rx_lane_grant[0]),
    .event_crc_error    (event_crc_error[0])
  );

  lag_rx_lane u_rx_lane1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .lane_rx_data       (lane_rx_data[31:16]),
    .lane_rx_first      (lane_rx_first[1]),
    .lane_rx_valid      (lane_rx_valid[1]),
    .lane_rx_ready      (lane_rx_ready[1]),
    .header_valid       (header_valid[1]),
    .header_seq         (header_seq[1]),
    .header_count       (header_count[1]),
    .header_eof         (header_eof[1]),
    .header_bytes       (header_bytes[1]),
    .claim_grant        (claim_grant[1]),
    .claim_revoke       (claim_revoke[1]),
    .block_end_valid    (block_end_valid[1]),
    .block_end_slot     (block_end_slot[1]),
    .block_end_good     (block_end_good[1]),
    .last_written_valid (last_written_valid[1]),
    .last_written_slot  (last_written_slot[1]),
    .lane_req           (rx_lane_req[1]),
    .lane_write         (rx_lane_write[1]),
    .lane_addr          (rx_lane_addr[1]),
    .lane_wdata         (rx_lane_wdata[1]),
    .lane_grant         (rx_lane_grant[1]),
    .event_crc_error    (event_crc_error[1])
  );

  lag_rx_lane u_rx_lane2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .lane_rx_data       (lane_rx_data[47:32]),
    .lane_rx_first      (lane_rx_first[2]),
    .lane_rx_valid      (lane_rx_valid[2]),
    .lane_rx_ready      (lane_rx_ready[2]),
    .header_valid       (header_valid[2]),
    .header_seq         (header_seq[2]),
    .header_count       (header_count[2]),
    .header_eof         (header_eof[2]),
    .header_bytes       (header_bytes[2]),
    .claim_grant        (claim_grant[2]),
    .claim_revoke       (claim_revoke[2]),
    .block_end_valid    (block_end_valid[2]),
    .block_end_slot     (block_end_slot[2]),
    .block_end_good     (block_end_good[2]),
    .last_written_valid (last_written_valid[2]),
    .last_written_slot  (last_written_slot[2]),
    .lane_req           (rx_lane_req[2]),
    .lane_write         (rx_lane_write[2]),
    .lane_addr          (rx_lane_addr[2]),
    .lane_wdata         (rx_lane_wdata[2]),
    .lane_grant         (rx_lane_grant[2]),
    .event_crc_error    (event_crc_error[2])
  );

  lag_rx_lane u_rx_lane3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .lane_rx_data       (lane_rx_data[63:48]),
    .lane_rx_first      (lane_rx_first[3]),
    .lane_rx_valid      (lane_rx_valid[3]),
    .lane_rx_ready      (lane_rx_ready[3]),
    .header_valid       (header_valid[3]),
    .header_seq         (header_seq[3]),
    .header_count       (header_count[3]),
    .header_eof         (header_eof[3]),
    .header_bytes       (header_bytes[3]),
    .claim_grant        (claim_grant[3]),
    .claim_revoke       (claim_revoke[3]),
    .block_end_valid    (block_end_valid[3]),
    .block_end_slot     (block_end_slot[3]),
    .block_end_good     (block_end_good[3]),
    .last_written_valid (last_written_valid[3]),
    .last_written_slot  (last_written_slot[3]),
    .lane_req           (rx_lane_req[3]),
    .lane_write         (rx_lane_write[3]),
    .lane_addr          (rx_lane_addr[3]),
    .lane_wdata         (rx_lane_wdata[3]),
    .lane_grant         (rx_lane_grant[3]),
    .event_crc_error    (event_crc_error[3])
  );

  lag_rx_window u_rx_window (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .rx_start           (rx_start),
    .ack_interval       (ack_interval),
    .header_valid       (header_valid),
    .header_seq         (header_seq),
    .header_count       (header_count),
    .header_eof         (header_eof),
    .header_bytes       (header_bytes),
    .claim_grant        (claim_grant),
    .claim_revoke       (claim_revoke),
    .block_end_valid    (block_end_valid),
    .block_end_slot     (block_end_slot),
    .block_end_good     (block_end_good),
    .last_written_valid (last_written_valid),
    .last_written_slot  (last_written_slot),
    .desc_valid         (desc_valid),
    .desc_slot          (desc_slot),
    .desc_count         (desc_count),
    .desc_eof           (desc_eof),
    .desc_bytes         (desc_bytes),
    .desc_taken         (desc_taken),
    .block_released     (block_released),
    .ack_out_bitmap     (ack_out_bitmap),
    .ack_out_base       (ack_out_base),
    .ack_out_valid      (ack_out_valid),
    .ack_out_ready      (ack_out_ready),
    .rx_base            (rx_base),
    .rx_head_received   (rx_head_received),
    .event_rx_drop      (event_rx_drop)
  );

  lag_rx_release u_rx_release (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_count     (desc_count),
    .desc_eof       (desc_eof),
    .desc_bytes     (desc_bytes),
    .desc_taken     (desc_taken),
    .block_released (block_released),
    .host_req       (rx_host_req),
    .host_write     (rx_host_write),
    .host_addr      (rx_host_addr),
    .host_wdata     (rx_host_wdata),
    .host_rvalid    (rx_host_rvalid),
    .rdata          (rx_rdata),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule

`timescale 1ns/1ps
module lag_xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #6.4 clk = ~clk;
  always #10.0 pclk = ~pclk;

  wire [15:0] scan_out;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [3:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire [63:0] lane_tx_data;
  wire [3:0]  lane_tx_first;
  wire [3:0]  lane_tx_valid;
  wire [3:0]  lane_rx_ready;
  wire        ack_in_ready;
  wire [63:0] ack_out_bitmap;
  wire [15:0] ack_out_base;
  wire        ack_out_valid;

  lag dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .s_axis_tdata        (32'd0),
    .s_axis_tkeep        (4'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (1'b1),
    .lane_tx_data        (lane_tx_data),
    .lane_tx_first       (lane_tx_first),
    .lane_tx_valid       (lane_tx_valid),
    .lane_tx_ready       (4'hF),
    .lane_rx_data        (64'd0),
    .lane_rx_first       (4'd0),
    .lane_rx_valid       (4'd0),
    .lane_rx_ready       (lane_rx_ready),
    .lane_interval_start (1'b0),
    .ack_in_bitmap       (64'd0),
    .ack_in_base         (16'd0),
    .ack_in_valid        (1'b0),
    .ack_in_ready        (ack_in_ready),
    .ack_out_bitmap      (ack_out_bitmap),
    .ack_out_base        (ack_out_base),
    .ack_out_valid       (ack_out_valid),
    .ack_out_ready       (1'b1)
  );

  // control outputs
  // m_axis_tlast is qualified by m_axis_tvalid like the data, so it is not
  // among them.
  wire [17:0] control = {
    apb_pready, apb_pslverr, s_axis_tready, m_axis_tvalid,
    lane_tx_first, lane_tx_valid, lane_rx_ready, ack_in_ready, ack_out_valid
  };

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // the synchronizers release each domain two edges after its pin
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx || ^scan_out === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("XCHECK FAIL cycle %0d: control outputs %b, scan_out %h", cycle, control, scan_out);
        end
      end
    end
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown in 64 cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps
module lag_scan_tb;

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // both shift clocks at 25 MHz, in phase
  always #20.0 clk = ~clk;

  lag dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .pclk                (clk),
    .presetn             (1'b1),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         (),
    .s_axis_tdata        (32'd0),
    .s_axis_tkeep        (4'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (),
    .m_axis_tdata        (),
    .m_axis_tkeep        (),
    .m_axis_tlast        (),
    .m_axis_tvalid       (),
    .m_axis_tready       (1'b0),
    .lane_tx_data        (),
    .lane_tx_first       (),
    .lane_tx_valid       (),
    .lane_tx_ready       (4'h0),
    .lane_rx_data        (64'd0),
    .lane_rx_first       (4'd0),
    .lane_rx_valid       (4'd0),
    .lane_rx_ready       (),
    .lane_interval_start (1'b0),
    .ack_in_bitmap       (64'd0),
    .ack_in_base         (16'd0),
    .ack_in_valid        (1'b0),
    .ack_in_ready        (),
    .ack_out_bitmap      (),
    .ack_out_base        (),
    .ack_out_valid       (),
    .ack_out_ready       (1'b0)
  );

  integer length [0:15];
  integer longest;
  integer chain;
  integer cycle;
  integer errors [0:15];
  integer failed;
  reg [4095:0] pattern;
  reg [15:0] lfsr;
  string format;
  integer value;

  initial begin
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors[chain] = 0;
      format = $sformatf("length%02d=%%d", chain);
      if (!$value$plusargs(format, value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end

    // pseudo-random pattern
    lfsr = 16'hACE1;
    for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
      pattern[cycle] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end

    // flush with zeros
    scan_in = 16'd0;
    repeat (longest + 8) @(posedge clk);

    // shift the pattern into every chain and compare it at each output
    for (cycle = 0; cycle < longest + 64; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle >= length[chain] && scan_out[chain] !== pattern[cycle - length[chain]]) begin
          errors[chain] = errors[chain] + 1;
        end
        if (cycle < length[chain] && scan_out[chain] !== 1'b0) begin
          errors[chain] = errors[chain] + 1;
        end
      end
      scan_in = {16{pattern[cycle]}};
    end

    failed = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for a length of %0d", chain, errors[chain], longest + 64, length[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: 16 chains, the longest %0d flops, each shifts its pattern unchanged", longest);
    end
    $finish;
  end

endmodule

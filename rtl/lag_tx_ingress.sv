module lag_tx_ingress
  import lag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            tx_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]             tx_held,

  input  logic [31:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [BANKS-1:0]       host_req,
  output logic [BANKS-1:0]       host_write,
  output logic [BANKS-1:0][8:0]  host_addr,
  output logic [BANKS-1:0][31:0] host_wdata,

  output logic                   block_done,
  output logic [5:0]             block_count,
  output logic                   block_eof,
  output logic [1:0]             block_bytes
);

  // link state
  logic link_q;
  logic link_rise;
  logic link_on;

  assign link_rise = link_enable & ~link_q;
  assign link_on = link_enable & link_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q <= 1'b0;
    end else begin
      link_q <= link_enable;
    end
  end

  // block being filled
  logic [4:0] word;
  logic [5:0] slot;
  logic       accept;
  logic       close;
  logic       stay_in_block;
  logic [6:0] held_pending;
  logic       room;
  logic       room_after_close;
  logic [1:0] last_bytes;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign close = accept & (s_axis_tlast | (word == 5'd31));
  assign stay_in_block = ((word != '0) | accept) & ~close;

  // a block closed in the last cycle is not yet counted by the window
  assign held_pending = tx_held + 7'(block_done);
  assign room = held_pending < 7'(WINDOW);
  assign room_after_close = held_pending < 7'(WINDOW - 1);

  always_comb begin
    case (s_axis_tkeep)
      4'b0001: last_bytes = 2'd0;
      4'b0011: last_bytes = 2'd1;
      4'b0111: last_bytes = 2'd2;
      default: last_bytes = 2'd3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      word <= '0;
      slot <= '0;
      block_done <= 1'b0;
      block_count <= '0;
      block_eof <= 1'b0;
      block_bytes <= '0;
    end else begin
      s_axis_tready <= link_on & (stay_in_block | (close ? room_after_close : room));

      // a partial frame is dropped when the link falls
      if (!link_enable) begin
        word <= '0;
      end else if (accept) begin
        word <= close ? 5'd0 : word + 5'd1;
      end

      if (link_rise) begin
        slot <= tx_start[5:0];
      end else if (close) begin
        slot <= slot + 6'd1;
      end

      block_done <= close & link_enable;
      if (close) begin
        block_count <= {1'b0, word} + 6'd1;
        block_eof <= s_axis_tlast;
        block_bytes <= s_axis_tlast ? last_bytes : 2'd3;
      end
    end
  end

  // bank write, word w to bank w % 4 at {slot, w[4:2]}
  logic        write_clock;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  lag_clock_gate write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= {slot, word[4:2]};
    write_data <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        host_req[bank] <= accept & (word[1:0] == 2'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      host_write[bank] = 1'b1;
      host_addr[bank] = write_address;
      host_wdata[bank] = write_data;
    end
  end

endmodule

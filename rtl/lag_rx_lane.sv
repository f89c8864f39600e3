module lag_rx_lane
  import lag_pkg::LANE_FIFO_DEPTH;
  import lag_pkg::CRC_RESIDUE;
  import lag_pkg::BLOCK_WORDS;
  import lag_pkg::BLOCK_HALFWORDS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_enable,

  input  logic [15:0] lane_rx_data,
  input  logic        lane_rx_first,
  input  logic        lane_rx_valid,
  output logic        lane_rx_ready,

  output logic        header_valid,
  output logic [15:0] header_seq,
  output logic [5:0]  header_count,
  output logic        header_eof,
  output logic [1:0]  header_bytes,
  input  logic        claim_grant,
  input  logic        claim_revoke,

  output logic        block_end_valid,
  output logic [5:0]  block_end_slot,
  output logic        block_end_good,
  output logic        last_written_valid,
  output logic [5:0]  last_written_slot,

  output logic [3:0]  lane_req,
  output logic        lane_write,
  output logic [8:0]  lane_addr,
  output logic [31:0] lane_wdata,
  input  logic [3:0]  lane_grant,

  output logic        event_crc_error
);

  localparam int POINTER_WIDTH = $clog2(LANE_FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(LANE_FIFO_DEPTH + 1);
  localparam int ENTRY_WIDTH = 32 + 6 + 5;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [COUNT_WIDTH-1:0] READY_LIMIT = COUNT_WIDTH'(LANE_FIFO_DEPTH - 2);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(LANE_FIFO_DEPTH - 1);

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 16; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == LAST_POINTER) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_rewind(input logic [POINTER_WIDTH-1:0] pointer,
                                                             input logic [COUNT_WIDTH-1:0] amount);
    logic [POINTER_WIDTH:0] value;
    value = (POINTER_WIDTH + 1)'(pointer) - (POINTER_WIDTH + 1)'(amount);
    if (value[POINTER_WIDTH]) begin
      value = value + (POINTER_WIDTH + 1)'(LANE_FIFO_DEPTH);
    end
    return value[POINTER_WIDTH-1:0];
  endfunction

  logic                     port_valid;
  logic                     port_first;
  logic [15:0]              port_data;
  logic                     port_ready;

  logic                     take;
  logic                     block_start;
  logic                     next_halfword;
  logic                     header_take;
  logic                     payload_take;
  logic                     last_take;
  logic                     cut;
  logic                     in_block;
  logic [6:0]               position;
  logic [4:0]               word_index;
  logic [15:0]              block_seq;
  logic [15:0]              low_half;
  logic [31:0]              crc;
  logic                     check_now;
  logic                     requested;

  logic                     answer_due;
  logic                     answer_lost;
  logic                     grant_current;
  logic                     grant_ended;
  logic                     owned;
  logic                     end_owned;
  logic                     end_bad;
  logic                     kill;

  logic                     push;
  logic [ENTRY_WIDTH-1:0]   push_entry;
  logic [ENTRY_WIDTH-1:0]   row_data [LANE_FIFO_DEPTH];
  logic [ENTRY_WIDTH-1:0]   head_entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill;
  logic [COUNT_WIDTH-1:0]   fill_next;
  logic [COUNT_WIDTH-1:0]   block_entries;
  logic                     head_current;
  logic                     pop;
  logic                     pop_allowed;
  logic [COUNT_WIDTH-1:0]   fill_kept;
  logic [COUNT_WIDTH-1:0]   entries_kept;

  logic                     request_valid;
  logic                     request_current;
  logic [3:0]               request_bank;
  logic [31:0]              request_word;
  logic [5:0]               request_slot;
  logic [4:0]               request_index;
  logic                     request_drop;
  logic                     request_taken;
  logic                     request_open;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_data <= '0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= lane_rx_valid;
      port_first <= lane_rx_first;
      port_data <= lane_rx_data;
      port_ready <= lane_rx_ready;
    end
  end

  // framing
  assign take = port_valid && port_ready;
  assign block_start = take && port_first;
  assign next_halfword = take && !port_first && in_block;
  assign header_take = next_halfword && (position == 7'd1);
  assign payload_take = next_halfword && (position >= 7'd2) && (position <= 7'(BLOCK_HALFWORDS - 3));
  assign last_take = next_halfword && (position == 7'(BLOCK_HALFWORDS - 1));
  assign cut = block_start && in_block && requested;
  assign word_index = position[5:1] - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      position <= '0;
      block_seq <= '0;
      low_half <= '0;
      crc <= '0;
      check_now <= 1'b0;
      requested <= 1'b0;
    end else begin
      if (block_start) begin
        in_block <= 1'b1;
        position <= 7'd1;
        block_seq <= port_data;
      end else if (next_halfword) begin
        position <= position + 7'd1;
        if (last_take) begin
          in_block <= 1'b0;
        end
      end

      if (payload_take && !position[0]) begin
        low_half <= port_data;
      end

      if (block_start) begin
        crc <= crc_step(32'hFFFFFFFF, port_data);
      end else if (next_halfword) begin
        crc <= crc_step(crc, port_data);
      end

      check_now <= last_take;

      if (!link_enable || block_start) begin
        requested <= 1'b0;
      end else if (header_take) begin
        requested <= 1'b1;
      end
    end
  end

  // header request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_count <= '0;
      header_eof <= 1'b0;
      header_bytes <= '0;
    end else begin
      header_valid <= header_take && link_enable;
      if (header_take) begin
        header_count <= port_data[5:0];
        header_eof <= port_data[6];
        header_bytes <= port_data[9:8];
      end
    end
  end

  assign header_seq = block_seq;

  // claim ownership
  // the answer to a header comes back one cycle after the request. When a
  // first halfword arrives before or with the answer, the answer belongs to
  // the block that was cut and only counts for its end report.
  assign grant_current = claim_grant && answer_due && !answer_lost && !block_start;
  assign grant_ended = claim_grant && answer_due && (answer_lost || block_start);
  assign kill = claim_revoke || end_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_due <= 1'b0;
      answer_lost <= 1'b0;
      owned <= 1'b0;
    end else begin
      answer_due <= header_valid;
      answer_lost <= header_valid && block_start;
      if (!link_enable || claim_revoke || block_start || check_now) begin
        owned <= 1'b0;
      end else if (grant_current) begin
        owned <= 1'b1;
      end
    end
  end

  // end report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_valid <= 1'b0;
      block_end_slot <= '0;
      block_end_good <= 1'b0;
      end_bad <= 1'b0;
      end_owned <= 1'b0;
      event_crc_error <= 1'b0;
    end else begin
      block_end_valid <= link_enable && ((check_now && requested) || cut);
      block_end_slot <= block_seq[5:0];
      block_end_good <= check_now && (crc == CRC_RESIDUE);
      end_bad <= link_enable && ((check_now && requested) || cut) && !(check_now && (crc == CRC_RESIDUE));
      end_owned <= (owned || grant_ended) && !claim_revoke;
      event_crc_error <= link_enable && end_bad && (end_owned || grant_ended) && !claim_revoke;
    end
  end

  // lane queue
  assign push = payload_take && position[0] && (owned || grant_current) && !kill && link_enable;
  assign push_entry = {port_data, low_half, block_seq[5:0], word_index};
  assign head_entry = row_data[read_pointer];
  assign head_current = (fill == block_entries);
  assign request_drop = kill && request_current;
  assign request_taken = |lane_grant;
  assign request_open = !request_valid || request_taken || request_drop;
  assign pop_allowed = (fill != '0) && !(kill && head_current) && link_enable;
  assign pop = request_open && pop_allowed;

  for (genvar row = 0; row < LANE_FIFO_DEPTH; row++) begin : g_row
    logic                   row_clk;
    logic [ENTRY_WIDTH-1:0] row_entry;

    lag_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= push_entry;
    end

    assign row_data[row] = row_entry;
  end

  // a kill removes the newest block's entries by moving the write pointer
  // back, because they are always the youngest run in the queue.
  // The counts are formed without the pop and then selected by it, because
  // the pop follows the bank grant, which arrives late from across the band.
  // block_entries and request_current restart at every header request, not at
  // the grant, so a kill of a block that queued no words (header dropped, or
  // cut before its answer) removes nothing. Every kill of the block before
  // arrives no later than that request.
  assign fill_kept = kill ? fill - block_entries : fill + COUNT_WIDTH'(push);
  assign entries_kept = block_entries + COUNT_WIDTH'(push);

  always_comb begin
    if (!link_enable) begin
      fill_next = '0;
    end else if (pop) begin
      fill_next = fill_kept - COUNT_WIDTH'(1);
    end else begin
      fill_next = fill_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      block_entries <= '0;
      lane_rx_ready <= 1'b0;
    end else begin
      fill <= fill_next;

      // words leaving in this cycle are not subtracted, to keep lane_grant
      // off the ready path
      lane_rx_ready <= (fill + COUNT_WIDTH'(push) <= READY_LIMIT);

      if (!link_enable) begin
        write_pointer <= '0;
      end else if (kill) begin
        write_pointer <= pointer_rewind(write_pointer, block_entries);
      end else if (push) begin
        write_pointer <= pointer_step(write_pointer);
      end

      if (!link_enable) begin
        read_pointer <= '0;
      end else if (pop) begin
        read_pointer <= pointer_step(read_pointer);
      end

      if (!link_enable || kill || header_valid) begin
        block_entries <= '0;
      end else begin
        block_entries <= (pop && head_current) ? entries_kept - COUNT_WIDTH'(1) : entries_kept;
      end
    end
  end

  // bank write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_current <= 1'b0;
      request_bank <= '0;
      request_word <= '0;
      request_slot <= '0;
      request_index <= '0;
    end else if (!link_enable) begin
      request_valid <= 1'b0;
      request_current <= 1'b0;
      request_bank <= '0;
    end else if (request_open) begin
      request_valid <= pop;
      request_current <= pop && head_current && !header_valid;
      request_bank <= '0;
      if (pop) begin
        request_bank[head_entry[1:0]] <= 1'b1;
      end

      // the word is loaded whether or not it is popped, so the grant that
      // opens the request reaches these registers only as their enable
      {request_word, request_slot, request_index} <= head_entry;
    end else if (header_valid) begin
      request_current <= 1'b0;
    end
  end

  assign lane_req = request_drop ? 4'b0000 : request_bank;
  assign lane_write = 1'b1;
  assign lane_addr = {request_slot, request_index[4:2]};
  assign lane_wdata = request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written_valid <= 1'b0;
      last_written_slot <= '0;
    end else begin
      last_written_valid <= link_enable && request_taken && (request_index == 5'(BLOCK_WORDS - 1));
      last_written_slot <= request_slot;
    end
  end

endmodule

module lag_tx_lane
  import lag_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_enable,

  input  logic                   take_valid,
  input  logic [1:0]             take_lane,
  input  logic [5:0]             take_slot,
  input  logic [15:0]            take_seq,
  input  logic [5:0]             take_count,
  input  logic                   take_eof,
  input  logic [1:0]             take_bytes,
  output logic                   block_request,

  output logic [BANKS-1:0]       lane_req,
  output logic [BANKS-1:0]       lane_write,
  output logic [BANKS-1:0][8:0]  lane_addr,
  output logic [BANKS-1:0][31:0] lane_wdata,
  input  logic [BANKS-1:0]       lane_grant,
  input  logic [BANKS-1:0]       lane_rvalid,
  input  logic [BANKS-1:0][31:0] rdata,

  output logic                   copy_active,
  output logic [5:0]             copy_slot,
  output logic [15:0]            copy_seq,
  input  logic                   copy_owned,
  output logic                   halfword_taken,
  output logic [5:0]             taken_slot,

  output logic [15:0]            lane_tx_data,
  output logic                   lane_tx_first,
  output logic                   lane_tx_valid,
  input  logic                   lane_tx_ready
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [6:0] LAST_PAYLOAD = 7'(BLOCK_HALFWORDS - 3);
  localparam logic [6:0] CHECK_LOW = 7'(BLOCK_HALFWORDS - 2);

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] value;
    value = crc;
    for (int position = 0; position < 16; position++) begin
      value = (value >> 1) ^ ((value[0] ^ data[position]) ? CRC_POLYNOMIAL : 32'd0);
    end
    crc_update = value;
  endfunction

  // link state and flush
  logic link_q;
  logic link_fall;
  logic flushing;
  logic epoch;

  assign link_fall = link_q & ~link_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      flushing <= 1'b0;
      epoch <= 1'b0;
    end else begin
      link_q <= link_enable;
      flushing <= link_fall;
      if (link_fall) begin
        epoch <= ~epoch;
      end
    end
  end

  // serializer state, loaded only when the PHY is ready
  logic                  serial_active;
  logic                  serial_epoch;
  logic [6:0]            halfword;
  logic [5:0]            current_slot;
  logic [15:0]           current_seq;
  logic [5:0]            current_count;
  logic                  current_eof;
  logic [1:0]            current_bytes;
  logic                  start_toggle;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_phase;
  logic [31:0]           crc;
  logic                  invert_low;
  logic [5:0]            out_slot;
  logic                  out_crc;

  // waiting block
  logic        take_mine;
  logic        take_toggle;
  logic        fetch_toggle;
  logic [5:0]  entry_slot;
  logic [15:0] entry_seq;
  logic [5:0]  entry_count;
  logic        entry_eof;
  logic [1:0]  entry_bytes;

  assign take_mine = take_valid & (take_lane == 2'(LANE)) & link_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_toggle <= 1'b0;
      entry_slot <= '0;
      entry_seq <= '0;
      entry_count <= '0;
      entry_eof <= 1'b0;
      entry_bytes <= '0;
    end else begin
      if (flushing) begin
        take_toggle <= start_toggle;
      end else if (take_mine) begin
        take_toggle <= ~take_toggle;
        entry_slot <= take_slot;
        entry_seq <= take_seq;
        entry_count <= take_count;
        entry_eof <= take_eof;
        entry_bytes <= take_bytes;
      end
    end
  end

  // fifo pointers and occupancy
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_phase;
  logic [COUNT_BITS-1:0] occupancy;
  logic                  fifo_empty;

  assign fifo_empty = (write_index == read_index) & (write_phase == read_phase);

  always_comb begin
    if (write_phase == read_phase) begin
      occupancy = COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
    end else begin
      occupancy = COUNT_BITS'(DEPTH) - COUNT_BITS'(read_index) + COUNT_BITS'(write_index);
    end
  end

  // fetch
  logic                  fetch_active;
  logic [5:0]            fetch_slot;
  logic [5:0]            fetch_count;
  logic [5:0]            fetch_word;
  logic [1:0]            inflight;
  logic                  stale;
  logic                  request_pending;
  logic                  granted;
  logic                  returned;
  logic                  pickup;
  logic [5:0]            word_next;
  logic [5:0]            slot_next;
  logic                  active_next;
  logic [COUNT_BITS+1:0] committed;
  logic                  room;
  logic                  issue;
  logic [31:0]           return_data;

  assign request_pending = |lane_req;
  assign granted = |(lane_req & lane_grant);
  assign returned = |lane_rvalid;
  assign pickup = ~fetch_active & (take_toggle != fetch_toggle) & link_enable & ~flushing & ~stale;

  // both outcomes of the grant are prepared from registers, because the grant arrives late from the bank
  logic [5:0] word_plus;
  logic       more_words;
  logic       more_words_plus;
  logic       room_plus;

  assign word_plus = fetch_word + 6'd1;
  assign more_words = fetch_word < fetch_count;
  assign more_words_plus = word_plus < fetch_count;

  assign word_next = pickup ? 6'd0 : (granted ? word_plus : fetch_word);
  assign slot_next = pickup ? entry_slot : fetch_slot;
  assign active_next = pickup | (fetch_active & link_enable & (granted ? more_words_plus : more_words));

  // words in the fifo plus words read but not yet returned, against the depth
  assign committed = (COUNT_BITS+2)'(occupancy) + (COUNT_BITS+2)'(inflight);
  assign room = committed < (COUNT_BITS+2)'(DEPTH);
  assign room_plus = committed < (COUNT_BITS+2)'(DEPTH - 1);
  assign issue = active_next & (granted ? room_plus : (room & ~request_pending));

  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      return_data = return_data | (lane_rvalid[bank] ? rdata[bank] : 32'd0);
    end
  end

  logic [8:0] request_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_toggle <= 1'b0;
      fetch_active <= 1'b0;
      fetch_slot <= '0;
      fetch_count <= '0;
      fetch_word <= '0;
      lane_req <= '0;
      request_address <= '0;
      inflight <= '0;
      stale <= 1'b0;
    end else begin
      if (flushing) begin
        fetch_toggle <= start_toggle;
      end else if (pickup) begin
        fetch_toggle <= ~fetch_toggle;
        fetch_count <= entry_count;
      end
      fetch_active <= active_next;
      fetch_slot <= slot_next;
      fetch_word <= word_next;

      // a request is held until it is granted, even after the link falls
      if (request_pending & ~granted) begin
        lane_req <= lane_req;
      end else if (issue) begin
        lane_req <= BANKS'(1) << word_next[1:0];
        request_address <= {slot_next, word_next[4:2]};
      end else begin
        lane_req <= '0;
      end

      inflight <= inflight + 2'(granted) - 2'(returned);
      stale <= (stale | link_fall) & ((inflight != '0) | request_pending);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_addr[bank] = request_address;
    end
  end

  assign lane_write = '0;
  assign lane_wdata = '0;

  // fifo write side
  logic push;

  assign push = returned & link_enable & ~flushing & ~stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_phase <= 1'b0;
    end else if (flushing) begin
      write_index <= read_index;
      write_phase <= read_phase;
    end else if (push) begin
      if (write_index == INDEX_BITS'(DEPTH - 1)) begin
        write_index <= '0;
        write_phase <= ~write_phase;
      end else begin
        write_index <= write_index + INDEX_BITS'(1);
      end
    end
  end

  logic [DEPTH-1:0]       row_clock;
  logic [DEPTH-1:0][31:0] row;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_row
    logic [31:0] stored;

    lag_clock_gate row_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (row_clock[entry])
    );

    always_ff @(posedge row_clock[entry]) begin
      stored <= return_data;
    end

    assign row[entry] = stored;
  end

  // serializer next state
  logic        live;
  logic        can_start;
  logic [31:0] head;
  logic [4:0]  payload_word;
  logic        payload;
  logic        word_present;
  logic [31:0] crc_step;
  logic [31:0] crc_next;
  logic        produce;
  logic        pop;
  logic        finish;
  logic        invert_low_next;
  logic [15:0] data_next;

  assign live = serial_active & (serial_epoch == epoch);
  assign can_start = link_enable & ~flushing & (take_toggle != start_toggle);
  assign head = row[read_index];
  assign payload_word = 5'((halfword - 7'd2) >> 1);
  assign payload = (halfword >= 7'd2) & (halfword <= LAST_PAYLOAD);
  assign word_present = {1'b0, payload_word} < current_count;

  // the crc takes each halfword as it leaves the output register, so the sequence sits in it at the block start
  assign crc_step = crc_update(lane_tx_first ? 32'hFFFFFFFF : crc, lane_tx_data);
  assign crc_next = (lane_tx_valid & out_crc) ? crc_step : crc;

  always_comb begin
    produce = 1'b0;
    pop = 1'b0;
    finish = 1'b0;
    invert_low_next = invert_low;
    data_next = lane_tx_data;
    if (live & link_enable) begin
      if (halfword == 7'd1) begin
        produce = 1'b1;
        data_next = {6'd0, current_bytes, 1'b0, current_eof, current_count};
      end else if (payload) begin
        if (!word_present) begin
          produce = 1'b1;
          data_next = '0;
        end else if (!fifo_empty) begin
          produce = 1'b1;
          pop = halfword[0];
          data_next = halfword[0] ? head[31:16] : head[15:0];
        end
      end else if (halfword == CHECK_LOW) begin
        produce = 1'b1;
        invert_low_next = ~copy_owned;
        data_next = copy_owned ? ~crc_step[15:0] : crc_step[15:0];
      end else begin
        produce = 1'b1;
        finish = 1'b1;
        data_next = (copy_owned & ~invert_low) ? ~crc[31:16] : crc[31:16];
      end
    end else if (can_start) begin
      produce = 1'b1;
      data_next = entry_seq;
    end
  end

  // serializer clock
  // lane_tx_ready only opens this clock, so the port input meets the clock
  // gate's enable and one register and no other logic.
  logic serial_clk;

  lag_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (lane_tx_ready),
    .test_enable (scan_en),
    .gated_clk   (serial_clk)
  );

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_epoch <= 1'b0;
      halfword <= '0;
      current_slot <= '0;
      current_seq <= '0;
      current_count <= '0;
      current_eof <= 1'b0;
      current_bytes <= '0;
      start_toggle <= 1'b0;
      read_index <= '0;
      read_phase <= 1'b0;
      crc <= '1;
      invert_low <= 1'b0;
      lane_tx_data <= '0;
      lane_tx_first <= 1'b0;
      lane_tx_valid <= 1'b0;
      out_crc <= 1'b0;
      out_slot <= '0;
    end else begin
      crc <= crc_next;
      invert_low <= invert_low_next;
      lane_tx_valid <= produce;
      lane_tx_first <= produce & ~live;
      if (produce) begin
        lane_tx_data <= data_next;
        out_crc <= ~live | (halfword <= LAST_PAYLOAD);
        out_slot <= live ? current_slot : entry_slot;
      end
      if (pop) begin
        if (read_index == INDEX_BITS'(DEPTH - 1)) begin
          read_index <= '0;
          read_phase <= ~read_phase;
        end else begin
          read_index <= read_index + INDEX_BITS'(1);
        end
      end
      serial_epoch <= epoch;
      if (live & link_enable) begin
        halfword <= halfword + 7'(produce);
        serial_active <= ~finish;
      end else if (can_start) begin
        halfword <= 7'd1;
        serial_active <= 1'b1;
        start_toggle <= ~start_toggle;
        current_slot <= entry_slot;
        current_seq <= entry_seq;
        current_count <= entry_count;
        current_eof <= entry_eof;
        current_bytes <= entry_bytes;
      end else begin
        serial_active <= 1'b0;
      end
    end
  end

  assign copy_active = live;
  assign copy_slot = current_slot;
  assign copy_seq = current_seq;

  // accepted halfwords, reported from registered copies of the port
  logic ready_q;
  logic offered_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
      taken_slot <= '0;
    end else begin
      ready_q <= lane_tx_ready;
      offered_q <= lane_tx_valid;
      taken_slot <= out_slot;
    end
  end

  assign halfword_taken = ready_q & offered_q;

  // a lane asks for its next block once the waiting one has been started and picked up for fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_request <= 1'b0;
    end else begin
      block_request <= link_enable & link_q & ~flushing & ~stale & ~take_mine & (take_toggle == start_toggle)
                       & (take_toggle == fetch_toggle);
    end
  end

endmodule

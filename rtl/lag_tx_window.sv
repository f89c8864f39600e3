module lag_tx_window
  import lag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_enable,
  input  logic [15:0]            tx_start,
  input  logic [15:0]            resend_timeout,

  input  logic [WINDOW-1:0]      ack_in_bitmap,
  input  logic [15:0]            ack_in_base,
  input  logic                   ack_in_valid,
  output logic                   ack_in_ready,

  input  logic                   block_done,
  input  logic [5:0]             block_count,
  input  logic                   block_eof,
  input  logic [1:0]             block_bytes,

  input  logic                   take_valid,
  input  logic [1:0]             take_lane,
  input  logic [5:0]             take_slot,
  input  logic [WINDOW-1:0]      take_mask,
  output logic [5:0]             take_count,
  output logic                   take_eof,
  output logic [1:0]             take_bytes,

  output logic                   resend_valid,
  output logic [5:0]             resend_slot,
  output logic [15:0]            resend_seq,
  output logic [WINDOW-1:0]      block_pending,

  input  logic [LANES-1:0]       copy_active,
  input  logic [LANES-1:0][5:0]  copy_slot,
  input  logic [LANES-1:0][15:0] copy_seq,
  output logic [LANES-1:0]       copy_owned,
  input  logic [LANES-1:0]       halfword_taken,
  input  logic [LANES-1:0][5:0]  taken_slot,

  output logic [15:0]            tx_base,
  output logic [15:0]            tx_next,
  output logic [15:0]            ack_limit,
  output logic [6:0]             tx_held,
  output logic                   tx_window_full,
  output logic                   event_ack_error
);

  localparam logic [2:0] AGE_DUE = 3'd5;

  // lowest set bit of a 64-bit vector as {found, index}
  function automatic logic [6:0] first_set(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] found;
    logic [WINDOW-1:0][5:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (WINDOW / 2) >> level; node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | 6'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    first_set = {found[0], index[0]};
  endfunction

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

  // descriptor state
  logic [WINDOW-1:0]      pending;
  logic [WINDOW-1:0]      sent;
  logic [WINDOW-1:0][2:0] age;
  logic [WINDOW-1:0][1:0] owner;
  logic [15:0]            tx_next_plus;
  logic [8:0]             tx_next_upper_less;
  logic [8:0]             tx_next_plus_upper_less;

  assign block_pending = pending;
  assign tx_held = tx_next[6:0] - tx_base[6:0];

  // port stage
  logic [WINDOW-1:0] port_bitmap;
  logic [15:0]       port_base;
  logic [15:0]       port_base_compare;
  logic              port_valid_raw;
  logic              port_ready;
  logic              port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_in_ready <= 1'b0;
      port_valid_raw <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      ack_in_ready <= 1'b1;
      port_valid_raw <= ack_in_valid;
      port_ready <= ack_in_ready;
    end
  end

  // The window compare has a copy of the base of its own, because the rotator and range selects load port_base
  // with over a hundred pins across the window (T11: 2.6 ns from its clock pin through two buffers of 249 fF on
  // the compare path). The reset keeps synthesis from merging the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_base_compare <= '0;
    end else begin
      port_base_compare <= ack_in_base;
    end
  end

  always_ff @(posedge clk) begin
    port_bitmap <= ack_in_bitmap;
    port_base <= ack_in_base;
  end

  // the ready that was seen at the transfer edge qualifies the raw valid here, so no gate sits on the pins
  assign port_valid = port_valid_raw & port_ready;

  // align stage
  logic [15:0]       distance;
  logic [1:0]        test_next;
  logic [1:0]        test_next_plus;
  logic              distance_below_64;
  logic              distance_below_128;
  logic [WINDOW-1:0] rotated;
  logic [WINDOW-1:0] from_next;
  logic [WINDOW-1:0] from_next_plus;
  logic [WINDOW-1:0] from_base;
  logic [WINDOW-1:0] below_base;

  // {distance below 128, below 64} of a block boundary from the acknowledgment base. The distance is split at bit 7
  // and the upper bits are compared for equality, to keep the carry chain short.
  function automatic logic [1:0] window_test(input logic [15:0] boundary, input logic [8:0] boundary_upper_less,
                                             input logic [15:0] base);
    logic borrow;
    logic bit_6;
    logic below_128;
    borrow = boundary[6:0] < base[6:0];
    bit_6 = boundary[6] ^ base[6] ^ (boundary[5:0] < base[5:0]);
    below_128 = borrow ? (boundary_upper_less == base[15:7]) : (boundary[15:7] == base[15:7]);
    window_test = {below_128, below_128 & ~bit_6};
  endfunction

  // a block completing in this cycle is already counted, because it is held when the apply stage runs, so both
  // boundaries are used and the result is selected late
  assign distance = block_done ? (tx_next_plus - port_base_compare) : (tx_next - port_base_compare);
  assign test_next = window_test(tx_next, tx_next_upper_less, port_base_compare);
  assign test_next_plus = window_test(tx_next_plus, tx_next_plus_upper_less, port_base_compare);
  assign {distance_below_128, distance_below_64} = block_done ? test_next_plus : test_next;

  // bit i of the bitmap moves to slot base + i
  always_comb begin
    rotated = port_bitmap;
    for (int stage = 0; stage < 6; stage++) begin
      if (port_base[stage]) begin
        rotated = (rotated << (1 << stage)) | (rotated >> (WINDOW - (1 << stage)));
      end
    end
  end

  // ring range from the boundary slot up to the base slot, all slots when they are equal
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      from_next[slot] = 6'(slot) >= tx_next[5:0];
      from_next_plus[slot] = 6'(slot) >= tx_next_plus[5:0];
      from_base[slot] = 6'(slot) >= port_base[5:0];
    end
  end

  assign below_base = block_done ? (from_next_plus ^ from_base ^ {WINDOW{tx_next_plus[5:0] >= port_base[5:0]}})
                                 : (from_next ^ from_base ^ {WINDOW{tx_next[5:0] >= port_base[5:0]}});

  // Both masks are registered with the class, and the apply stage selects between them, so the distance
  // comparison drives two flops instead of the 64-bit mask.
  logic              align_valid;
  logic              align_near;
  logic              align_far;
  logic [WINDOW-1:0] align_free_near;
  logic [WINDOW-1:0] align_free_far;
  logic [15:0]       align_base;
  logic [15:0]       align_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_near <= 1'b0;
      align_far <= 1'b0;
    end else begin
      align_valid <= port_valid & link_on;
      align_near <= distance_below_64;
      align_far <= distance_below_128 & ~distance_below_64;
    end
  end

  always_ff @(posedge clk) begin
    align_free_near <= below_base | rotated;
    align_free_far <= below_base & rotated;
    align_base <= port_base;
    align_distance <= distance;
  end

  // apply stage
  logic              apply;
  logic [WINDOW-1:0] free_mask;
  logic [WINDOW-1:0] remaining;
  logic [WINDOW-1:0] take_hit;
  logic [WINDOW-1:0] taken_hit;
  logic [WINDOW-1:0] row_write;
  logic [WINDOW-1:0] candidates;
  logic [WINDOW-1:0] start_mask;
  logic [9:0]        start_upper;
  logic [9:0]        start_upper_plus;

  assign apply = align_valid;
  assign free_mask = ({WINDOW{align_near}} & align_free_near) | ({WINDOW{align_far}} & align_free_far);
  assign remaining = apply ? (pending & ~free_mask) : pending;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      take_hit[slot] = take_valid & take_mask[slot];
      row_write[slot] = block_done & link_on & (tx_next[5:0] == 6'(slot));
      taken_hit[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        taken_hit[slot] = taken_hit[slot] | (halfword_taken[lane] & (taken_slot[lane] == 6'(slot)) & (owner[slot] == 2'(lane)));
      end
      candidates[slot] = remaining[slot] & sent[slot] & (age[slot] == AGE_DUE) & ~take_hit[slot];
    end
  end

  // dual find-first, no rotate and no add
  logic [6:0] base_above;
  logic [6:0] base_any;
  logic [6:0] resend_above;
  logic [6:0] resend_any;
  logic [5:0] base_index;
  logic [9:0] base_upper;
  logic [5:0] resend_index;
  logic [9:0] resend_upper;

  assign base_above = first_set(remaining & start_mask);
  assign base_any = first_set(remaining);
  assign resend_above = first_set(candidates & start_mask);
  assign resend_any = first_set(candidates);

  assign base_index = base_above[6] ? base_above[5:0] : base_any[5:0];
  assign base_upper = base_above[6] ? start_upper : start_upper_plus;
  assign resend_index = resend_above[6] ? resend_above[5:0] : resend_any[5:0];
  assign resend_upper = resend_above[6] ? start_upper : start_upper_plus;

  // acknowledgment class
  logic        base_in_window;
  logic [15:0] excess;
  logic        base_beyond;

  assign base_in_window = (align_distance[15:7] == '0) & (align_distance[6:0] <= tx_held);
  assign excess = align_distance - {9'd0, tx_held};
  assign base_beyond = ~base_in_window & excess[15] & (excess[14:0] != '0);

  // window pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_base <= '0;
      tx_next <= '0;
      tx_next_plus <= 16'd1;
      tx_next_upper_less <= '1;
      tx_next_plus_upper_less <= '1;
      ack_limit <= '0;
      tx_window_full <= 1'b0;
      event_ack_error <= 1'b0;
    end else begin
      if (link_rise) begin
        tx_base <= tx_start;
        tx_next <= tx_start;
        tx_next_plus <= tx_start + 16'd1;
        tx_next_upper_less <= tx_start[15:7] - 9'd1;
        tx_next_plus_upper_less <= 9'(({1'b0, tx_start} + 17'd1) >> 7) - 9'd1;
        ack_limit <= tx_start;
      end else if (link_on) begin
        tx_base <= base_any[6] ? {base_upper, base_index} : tx_next;
        if (block_done) begin
          tx_next <= tx_next_plus;
          tx_next_plus <= tx_next_plus + 16'd1;
          tx_next_upper_less <= tx_next_plus_upper_less;
          tx_next_plus_upper_less <= tx_next_plus[15:7] - ((tx_next_plus[6:0] == 7'h7F) ? 9'd0 : 9'd1);
        end
        if (apply & base_in_window) begin
          ack_limit <= align_base;
        end
      end
      tx_window_full <= link_on & (tx_held == 7'd64);
      event_ack_error <= apply & base_beyond;
    end
  end

  // search start, decoded from the registered base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_mask <= '1;
      start_upper <= '0;
      start_upper_plus <= 10'd1;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        start_mask[slot] <= 6'(slot) >= tx_base[5:0];
      end
      start_upper <= tx_base[15:6];
      start_upper_plus <= tx_base[15:6] + 10'd1;
    end
  end

  // next resend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
      resend_slot <= '0;
      resend_seq <= '0;
    end else begin
      resend_valid <= resend_any[6] & link_on;
      resend_slot <= resend_index;
      resend_seq <= {resend_upper, resend_index};
    end
  end

  // resend aging tick
  logic [15:0] timeout_floor;
  logic [13:0] quarter_length;
  logic [1:0]  quarter_phase;
  logic [13:0] tick_count;
  logic        tick;

  assign timeout_floor = (resend_timeout < 16'd4) ? 16'd4 : resend_timeout;
  assign quarter_length = timeout_floor[15:2] + 14'((quarter_phase + 2'd1) < timeout_floor[1:0]);

  // the quarters differ by at most one cycle and every four of them add up to the timeout exactly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      quarter_phase <= '0;
      tick <= 1'b0;
    end else begin
      tick <= tick_count == '0;
      if (tick_count == '0) begin
        tick_count <= quarter_length - 14'd1;
        quarter_phase <= quarter_phase + 2'd1;
      end else begin
        tick_count <= tick_count - 14'd1;
      end
    end
  end

  // per-descriptor flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      sent <= '0;
      age <= '0;
      owner <= '0;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        pending[slot] <= link_on & (remaining[slot] | row_write[slot]);
        if (row_write[slot]) begin
          sent[slot] <= 1'b0;
        end else if (take_hit[slot]) begin
          sent[slot] <= 1'b1;
        end
        if (take_hit[slot]) begin
          owner[slot] <= take_lane;
        end
        if (take_hit[slot] | taken_hit[slot]) begin
          age[slot] <= '0;
        end else if (tick & sent[slot] & (age[slot] != AGE_DUE)) begin
          age[slot] <= age[slot] + 3'd1;
        end
      end
    end
  end

  // copy ownership for each lane
  logic [LANES-1:0][WINDOW-1:0] owned_by;
  logic [LANES-1:0][15:0]       copy_offset;
  logic [LANES-1:0]             copy_inside;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        owned_by[lane][slot] = pending[slot] & (owner[slot] == 2'(lane));
      end
      copy_offset[lane] = copy_seq[lane] - tx_base;
      copy_inside[lane] = (copy_offset[lane][15:7] == '0) & (copy_offset[lane][6:0] < tx_held);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_owned <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        copy_owned[lane] <= copy_active[lane] & owned_by[lane][copy_slot[lane]] & copy_inside[lane];
      end
    end
  end

  // descriptor rows
  logic [WINDOW-1:0]      row_clock;
  logic [WINDOW-1:0][8:0] row;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_row
    lag_clock_gate row_gate (
      .clk         (clk),
      .enable      (row_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[slot])
    );

    logic [8:0] stored;

    always_ff @(posedge row_clock[slot]) begin
      stored <= {block_count, block_eof, block_bytes};
    end

    assign row[slot] = stored;
  end

  assign {take_count, take_eof, take_bytes} = row[take_slot];

endmodule

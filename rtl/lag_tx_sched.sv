module lag_tx_sched
  import lag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  link_enable,
  input  logic [15:0]           tx_start,

  input  logic [LANES-1:0][7:0] lane_capacity,
  input  logic [LANES-1:0]      block_request,

  input  logic                  resend_valid,
  input  logic [5:0]            resend_slot,
  input  logic [15:0]           resend_seq,
  input  logic [WINDOW-1:0]     block_pending,
  input  logic [15:0]           tx_base,
  input  logic [6:0]            tx_held,
  input  logic [15:0]           ack_limit,

  output logic                  take_valid,
  output logic [1:0]            take_lane,
  output logic [5:0]            take_slot,
  output logic [15:0]           take_seq,
  output logic [WINDOW-1:0]     take_mask,
  output logic                  event_resend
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

  // oldest block never sent
  logic [15:0] send_seq;
  logic [15:0] send_offset;
  logic        send_behind;
  logic        send_unsent;
  logic        send_pending;
  logic        send_open;
  logic        send_skip;
  logic        send_ready;

  assign send_offset = send_seq - tx_base;
  assign send_behind = (send_offset[15:7] != '0) | (send_offset[6:0] > tx_held);
  assign send_unsent = ~send_behind & (send_offset[6:0] != tx_held);
  assign send_pending = block_pending[send_seq[5:0]];
  assign send_open = (send_seq - ack_limit) < 16'd64;

  // a block freed before it was ever sent is passed over
  assign send_skip = send_unsent & ~send_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_ready <= 1'b0;
    end else begin
      send_ready <= link_on & send_unsent & send_pending & send_open;
    end
  end

  // lanes that can take a block
  logic [LANES-1:0]             eligible;
  logic signed [LANES-1:0][11:0] credit;
  logic signed [LANES-1:0][11:0] credit_sum;
  logic [9:0]                   total;
  logic [LANES-1:0]             wins;
  logic [1:0]                   winner;
  logic                         decide;
  logic                         use_resend;

  always_comb begin
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = block_request[lane] & (lane_capacity[lane] != '0);
      credit_sum[lane] = credit[lane] + 12'(lane_capacity[lane]);
      if (eligible[lane]) begin
        total = total + 10'(lane_capacity[lane]);
      end
    end
  end

  // highest credit after adding the capacities, lowest lane on a tie
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wins[lane] = eligible[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          wins[lane] = wins[lane] & (~eligible[other] | ($signed(credit_sum[lane]) > $signed(credit_sum[other])));
        end else if (other > lane) begin
          wins[lane] = wins[lane] & (~eligible[other] | ($signed(credit_sum[lane]) >= $signed(credit_sum[other])));
        end
      end
    end
    winner = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (wins[lane]) begin
        winner = 2'(lane);
      end
    end
  end

  // A take is decided at most every third cycle. The cycle after a take updates the credits, and by the cycle after
  // that the window has dropped the take from its resend search and the lane has lowered its request.
  logic                         settling;
  logic [LANES-1:0]             update_eligible;
  logic [LANES-1:0]             update_wins;
  logic signed [LANES-1:0][11:0] update_sum;
  logic [9:0]                   update_total;

  assign decide = link_on & ~take_valid & ~settling & (eligible != '0) & (resend_valid | send_ready);
  assign use_resend = resend_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
      update_eligible <= '0;
      update_wins <= '0;
      update_total <= '0;
      update_sum <= '0;
      credit <= '0;
    end else begin
      settling <= take_valid;
      update_eligible <= decide ? eligible : '0;
      update_wins <= wins;
      update_total <= total;
      update_sum <= credit_sum;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!link_enable) begin
          credit[lane] <= '0;
        end else if (update_eligible[lane]) begin
          credit[lane] <= update_wins[lane] ? update_sum[lane] - 12'(update_total) : update_sum[lane];
        end
      end
    end
  end

  // registered take
  logic [5:0] chosen_slot;

  assign chosen_slot = use_resend ? resend_slot : send_seq[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_lane <= '0;
      take_slot <= '0;
      take_seq <= '0;
      take_mask <= '0;
      event_resend <= 1'b0;
      send_seq <= '0;
    end else begin
      take_valid <= decide;
      event_resend <= decide & use_resend;
      take_mask <= decide ? (WINDOW'(1) << chosen_slot) : '0;
      if (decide) begin
        take_lane <= winner;
        take_slot <= chosen_slot;
        take_seq <= use_resend ? resend_seq : send_seq;
      end
      if (link_rise) begin
        send_seq <= tx_start;
      end else if (link_on) begin
        if (decide & ~use_resend) begin
          send_seq <= send_seq + 16'd1;
        end else if (send_behind) begin
          send_seq <= tx_base;
        end else if (send_skip) begin
          send_seq <= send_seq + 16'd1;
        end
      end
    end
  end

endmodule

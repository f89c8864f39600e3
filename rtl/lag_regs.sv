module lag_regs
  import lag_pkg::LANES;
(
  input  logic             pclk,
  input  logic             presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  output logic             link_enable,
  output logic [15:0]      tx_start,
  output logic [15:0]      rx_start,
  output logic [15:0]      resend_timeout,
  output logic [15:0]      ack_interval,
  output logic [4:0]       tonemap_count,

  output logic             tm_write,
  output logic [4:0]       tm_addr,
  output logic [31:0]      tm_wdata,
  input  logic [31:0]      tm_rdata,

  input  logic [15:0]      tx_base,
  input  logic [15:0]      tx_next,
  input  logic [15:0]      ack_limit,
  input  logic             tx_window_full,
  input  logic [15:0]      rx_base,
  input  logic             rx_head_received,
  input  logic             event_resend,
  input  logic             event_ack_error,
  input  logic [LANES-1:0] event_crc_error,
  input  logic [LANES-1:0] event_rx_drop
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_4701;

  // word addresses, apb_paddr[9:2]
  localparam logic [7:0] ADDR_CTRL           = 8'h40;
  localparam logic [7:0] ADDR_STATUS         = 8'h41;
  localparam logic [7:0] ADDR_TX_START       = 8'h42;
  localparam logic [7:0] ADDR_RX_START       = 8'h43;
  localparam logic [7:0] ADDR_RESEND_TIMEOUT = 8'h44;
  localparam logic [7:0] ADDR_ACK_INTERVAL   = 8'h45;
  localparam logic [7:0] ADDR_TONEMAP_COUNT  = 8'h46;
  localparam logic [7:0] ADDR_TX_STATE       = 8'h48;
  localparam logic [7:0] ADDR_RX_STATE       = 8'h49;
  localparam logic [7:0] ADDR_TX_RESENDS     = 8'h4C;
  localparam logic [7:0] ADDR_ACK_ERRORS     = 8'h4D;
  localparam logic [7:0] ADDR_RX_CRC_ERRORS  = 8'h4E;
  localparam logic [7:0] ADDR_RX_DROPS       = 8'h4F;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK_LOW,
    APB_WAIT_ACK
  } apb_state_t;

  apb_state_t  apb_state;
  logic        unused_byte_offset;
  logic        setup_phase;
  logic        select_apb;
  logic        select_core;
  logic [31:0] apb_read_value;
  logic [31:0] scratch;

  logic        core_released;
  logic        core_ready;
  logic        request;
  logic        start_request;
  logic [3:0]  apb_settle;
  logic        acknowledge_sync;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_write;

  logic        request_sync;
  logic        request_seen;
  logic        request_rise;
  logic        acknowledge;
  logic [31:0] core_read_value;
  logic [31:0] core_rdata;
  logic        write_strobe;

  logic        resend_q;
  logic        ack_error_q;
  logic [2:0]  crc_error_q;
  logic [2:0]  rx_drop_q;
  logic [15:0] tx_resends;
  logic [15:0] ack_errors;
  logic [15:0] rx_crc_errors;
  logic [15:0] rx_drops;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [2:0] event_total(input logic [LANES-1:0] events);
    logic [2:0] total;
    total = '0;
    for (int n = 0; n < LANES; n++) begin
      total = total + {2'd0, events[n]};
    end
    return total;
  endfunction

  // apb address decode
  // byte offset is ignored
  assign unused_byte_offset = |apb_paddr[1:0];
  assign setup_phase = apb_psel && !apb_penable;
  assign select_apb = (apb_paddr[11:4] == 8'h00) && (apb_paddr[3:2] != 2'b11);

  always_comb begin
    select_core = 1'b0;
    if (apb_paddr[11:10] == 2'b00) begin
      case (apb_paddr[9:2])
        ADDR_CTRL,
        ADDR_STATUS,
        ADDR_TX_START,
        ADDR_RX_START,
        ADDR_RESEND_TIMEOUT,
        ADDR_ACK_INTERVAL,
        ADDR_TONEMAP_COUNT,
        ADDR_TX_STATE,
        ADDR_RX_STATE,
        ADDR_TX_RESENDS,
        ADDR_ACK_ERRORS,
        ADDR_RX_CRC_ERRORS,
        ADDR_RX_DROPS: select_core = 1'b1;
        default: select_core = (apb_paddr[9:7] == 3'b100);
      endcase
    end
  end

  always_comb begin
    case (apb_paddr[3:2])
      2'b00: apb_read_value = ID_VALUE;
      2'b01: apb_read_value = scratch;
      default: apb_read_value = {31'd0, !core_ready};
    endcase
  end

  // core reset as seen from pclk
  // the reset synchronizer stretches any core reset to two pclk edges after
  // its release, so a short core reset is never missed by the sync behind it
  lag_reset_sync u_core_reset_stretch (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_released)
  );

  // core_ready comes out of an apb reset at 0, so the core reads as in reset
  // until its state has crossed, and core accesses wait for apb_settle[1]
  lag_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_released),
    .q     (core_ready)
  );

  // the acknowledge reads high after an apb reset, so a handshake that the
  // reset cut short must finish before the held registers are loaded again
  lag_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // apb side
  // after an apb reset no request is raised for four cycles, so a request
  // that the reset cut short has been taken or dropped by the core before the
  // held registers change
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[2:0], 1'b1};
    end
  end

  always_comb begin
    start_request = 1'b0;
    if (core_ready && !acknowledge_sync && apb_settle[3]) begin
      if (apb_state == APB_IDLE) begin
        start_request = setup_phase && !select_apb && select_core;
      end else if (apb_state == APB_WAIT_ACK_LOW) begin
        start_request = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      scratch <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (setup_phase) begin
            if (select_apb) begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_read_value;
              if (apb_pwrite && (apb_paddr[3:2] == 2'b01)) begin
                scratch <= apb_pwdata;
              end
            end else if (!select_core || (!core_ready && apb_settle[1])) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (start_request) begin
              apb_state <= APB_WAIT_ACK;
              request <= 1'b1;
            end else begin
              apb_state <= APB_WAIT_ACK_LOW;
            end
          end
        end

        APB_WAIT_ACK_LOW: begin
          if (!core_ready && apb_settle[1]) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (start_request) begin
            apb_state <= APB_WAIT_ACK;
            request <= 1'b1;
          end
        end

        APB_WAIT_ACK: begin
          if (!core_ready) begin
            apb_state <= APB_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledge_sync) begin
            apb_state <= APB_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= core_rdata;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held access, loaded as the request rises
  always_ff @(posedge pclk) begin
    if (start_request) begin
      held_addr <= apb_paddr[9:2];
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // core side of the handshake
  // the request sync and request_seen come out of reset high, so a request
  // that is still raised when the core reset ends gives no rising edge
  lag_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign request_rise = request_sync && !request_seen;

  // the access is performed in the cycle of the rising edge, straight from the
  // held registers, which have been stable for at least one clk cycle by then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_rise) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign write_strobe = request_rise && held_write;

  // tone map table
  assign tm_addr = held_addr[4:0];
  assign tm_wdata = held_wdata;
  assign tm_write = write_strobe && (held_addr[7:5] == 3'b100);

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 1'b0;
      tx_start <= '0;
      rx_start <= '0;
      resend_timeout <= 16'h0400;
      ack_interval <= 16'h0100;
      tonemap_count <= 5'd1;
    end else if (write_strobe) begin
      case (held_addr)
        ADDR_CTRL: link_enable <= held_wdata[0];
        ADDR_TX_START: tx_start <= held_wdata[15:0];
        ADDR_RX_START: rx_start <= held_wdata[15:0];
        ADDR_RESEND_TIMEOUT: resend_timeout <= held_wdata[15:0];
        ADDR_ACK_INTERVAL: ack_interval <= held_wdata[15:0];
        ADDR_TONEMAP_COUNT: tonemap_count <= held_wdata[4:0];
        default: ;
      endcase
    end
  end

  // event counters
  // events are registered first because they arrive from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_q <= 1'b0;
      ack_error_q <= 1'b0;
      crc_error_q <= '0;
      rx_drop_q <= '0;
    end else begin
      resend_q <= event_resend;
      ack_error_q <= event_ack_error;
      crc_error_q <= event_total(event_crc_error);
      rx_drop_q <= event_total(event_rx_drop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_resends <= '0;
      ack_errors <= '0;
      rx_crc_errors <= '0;
      rx_drops <= '0;
    end else begin
      if (write_strobe && (held_addr == ADDR_TX_RESENDS)) begin
        tx_resends <= '0;
      end else begin
        tx_resends <= saturating_add(tx_resends, {2'd0, resend_q});
      end

      if (write_strobe && (held_addr == ADDR_ACK_ERRORS)) begin
        ack_errors <= '0;
      end else begin
        ack_errors <= saturating_add(ack_errors, {2'd0, ack_error_q});
      end

      if (write_strobe && (held_addr == ADDR_RX_CRC_ERRORS)) begin
        rx_crc_errors <= '0;
      end else begin
        rx_crc_errors <= saturating_add(rx_crc_errors, crc_error_q);
      end

      if (write_strobe && (held_addr == ADDR_RX_DROPS)) begin
        rx_drops <= '0;
      end else begin
        rx_drops <= saturating_add(rx_drops, rx_drop_q);
      end
    end
  end

  // read data, held until the next request
  always_comb begin
    core_read_value = '0;
    case (held_addr)
      ADDR_CTRL: core_read_value = {31'd0, link_enable};
      ADDR_STATUS: core_read_value = {29'd0, rx_head_received, tx_window_full, link_enable};
      ADDR_TX_START: core_read_value = {16'd0, tx_start};
      ADDR_RX_START: core_read_value = {16'd0, rx_start};
      ADDR_RESEND_TIMEOUT: core_read_value = {16'd0, resend_timeout};
      ADDR_ACK_INTERVAL: core_read_value = {16'd0, ack_interval};
      ADDR_TONEMAP_COUNT: core_read_value = {27'd0, tonemap_count};
      ADDR_TX_STATE: core_read_value = {tx_next, tx_base};
      ADDR_RX_STATE: core_read_value = {ack_limit, rx_base};
      ADDR_TX_RESENDS: core_read_value = {16'd0, tx_resends};
      ADDR_ACK_ERRORS: core_read_value = {16'd0, ack_errors};
      ADDR_RX_CRC_ERRORS: core_read_value = {16'd0, rx_crc_errors};
      ADDR_RX_DROPS: core_read_value = {16'd0, rx_drops};
      default: begin
        if (held_addr[7:5] == 3'b100) begin
          core_read_value = tm_rdata;
        end
      end
    endcase
  end

  // no reset, because the apb side can still take the word for a few pclk
  // edges after a core reset begins
  always_ff @(posedge clk) begin
    if (request_rise) begin
      core_rdata <= core_read_value;
    end
  end

endmodule

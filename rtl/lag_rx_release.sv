module lag_rx_release
  import lag_pkg::BANKS;
#(
  parameter int DESCRIPTOR_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_enable,

  input  logic                   desc_valid,
  input  logic [5:0]             desc_slot,
  input  logic [5:0]             desc_count,
  input  logic                   desc_eof,
  input  logic [1:0]             desc_bytes,
  output logic                   desc_taken,
  output logic                   block_released,

  output logic [BANKS-1:0]       host_req,
  output logic                   host_write,
  output logic [8:0]             host_addr,
  output logic [31:0]            host_wdata,
  input  logic [BANKS-1:0]       host_rvalid,
  input  logic [BANKS-1:0][31:0] rdata,

  output logic [31:0]            m_axis_tdata,
  output logic [3:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_WIDTH = 32 + 4 + 1;
  localparam int DESCRIPTOR_POINTER_WIDTH = $clog2(DESCRIPTOR_DEPTH);
  localparam int DESCRIPTOR_COUNT_WIDTH = $clog2(DESCRIPTOR_DEPTH + 1);
  localparam int DESCRIPTOR_WIDTH = 6 + 5 + 1 + 2;
  localparam int READ_STAGES = 3;

  logic [DESCRIPTOR_WIDTH-1:0]         descriptor_data [DESCRIPTOR_DEPTH];
  logic [DESCRIPTOR_WIDTH-1:0]         descriptor_head;
  logic [DESCRIPTOR_POINTER_WIDTH-1:0] descriptor_write_pointer;
  logic [DESCRIPTOR_POINTER_WIDTH-1:0] descriptor_read_pointer;
  logic [DESCRIPTOR_COUNT_WIDTH-1:0]   descriptor_fill;
  logic                                descriptor_push;
  logic                                descriptor_pop;

  logic                                active;
  logic [5:0]                          active_slot;
  logic [4:0]                          active_last;
  logic                                active_eof;
  logic [1:0]                          active_bytes;
  logic [4:0]                          word;
  logic                                issue;
  logic                                last_issue;
  logic [3:0]                          issue_keep;
  logic                                issue_tlast;

  logic [READ_STAGES-1:0]              stage_valid;
  logic [READ_STAGES-1:0][1:0]         stage_bank;
  logic [READ_STAGES-1:0][3:0]         stage_keep;
  logic [READ_STAGES-1:0]              stage_last;

  logic [QUEUE_WIDTH-1:0]              queue_data [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0]              queue_entry;
  logic [QUEUE_WIDTH-1:0]              queue_head;
  logic [QUEUE_POINTER_WIDTH-1:0]      queue_write_pointer;
  logic [QUEUE_POINTER_WIDTH-1:0]      queue_read_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0]        queue_fill;
  logic [QUEUE_COUNT_WIDTH-1:0]        queue_fill_next;
  logic [QUEUE_COUNT_WIDTH-1:0]        reserved;
  logic                                queue_write;
  logic                                transfer;

  // descriptor queue
  assign descriptor_push = desc_valid && link_enable;
  assign descriptor_head = descriptor_data[descriptor_read_pointer];
  assign descriptor_pop = link_enable && (descriptor_fill != '0) && (!active || last_issue);

  for (genvar row = 0; row < DESCRIPTOR_DEPTH; row++) begin : g_descriptor
    logic                        row_clk;
    logic [DESCRIPTOR_WIDTH-1:0] row_entry;
    logic [4:0]                  row_last;

    assign row_last = 5'(desc_count - 6'd1);

    lag_clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_push && (descriptor_write_pointer == DESCRIPTOR_POINTER_WIDTH'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= {desc_slot, row_last, desc_eof, desc_bytes};
    end

    assign descriptor_data[row] = row_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_fill <= '0;
      desc_taken <= 1'b0;
    end else if (!link_enable) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_fill <= '0;
      desc_taken <= 1'b0;
    end else begin
      if (descriptor_push) begin
        descriptor_write_pointer <= descriptor_write_pointer + 1'b1;
      end
      if (descriptor_pop) begin
        descriptor_read_pointer <= descriptor_read_pointer + 1'b1;
      end
      descriptor_fill <= descriptor_fill + DESCRIPTOR_COUNT_WIDTH'(descriptor_push)
                         - DESCRIPTOR_COUNT_WIDTH'(descriptor_pop);
      desc_taken <= descriptor_pop;
    end
  end

  // read issue
  // every read reserves a queue entry until its word leaves on m_axis, so
  // the queue can never overflow while the host stalls.
  assign issue = active && (reserved != QUEUE_COUNT_WIDTH'(QUEUE_DEPTH));
  assign last_issue = issue && (word == active_last);
  assign issue_tlast = last_issue && active_eof;

  always_comb begin
    issue_keep = 4'b1111;
    if (issue_tlast) begin
      case (active_bytes)
        2'd0: issue_keep = 4'b0001;
        2'd1: issue_keep = 4'b0011;
        2'd2: issue_keep = 4'b0111;
        default: issue_keep = 4'b1111;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slot <= '0;
      active_last <= '0;
      active_eof <= 1'b0;
      active_bytes <= '0;
      word <= '0;
      block_released <= 1'b0;
      host_req <= '0;
      host_addr <= '0;
    end else if (!link_enable) begin
      active <= 1'b0;
      block_released <= 1'b0;
      host_req <= '0;
    end else begin
      if (descriptor_pop) begin
        active <= 1'b1;
        {active_slot, active_last, active_eof, active_bytes} <= descriptor_head;
        word <= '0;
      end else if (last_issue) begin
        active <= 1'b0;
      end else if (issue) begin
        word <= word + 5'd1;
      end

      block_released <= last_issue;

      host_req <= '0;
      if (issue) begin
        host_req[word[1:0]] <= 1'b1;
        host_addr <= {active_slot, word[4:2]};
      end
    end
  end

  assign host_write = 1'b0;
  assign host_wdata = '0;

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_bank <= '0;
      stage_keep <= '0;
      stage_last <= '0;
    end else if (!link_enable) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_STAGES-2:0], issue};
      stage_bank <= {stage_bank[READ_STAGES-2:0], word[1:0]};
      stage_keep <= {stage_keep[READ_STAGES-2:0], issue_keep};
      stage_last <= {stage_last[READ_STAGES-2:0], issue_tlast};
    end
  end

  assign queue_write = stage_valid[READ_STAGES-1] && host_rvalid[stage_bank[READ_STAGES-1]] && link_enable;
  assign queue_entry = {rdata[stage_bank[READ_STAGES-1]], stage_keep[READ_STAGES-1], stage_last[READ_STAGES-1]};

  // output queue
  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_queue
    logic                   row_clk;
    logic [QUEUE_WIDTH-1:0] row_entry;

    lag_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && (queue_write_pointer == QUEUE_POINTER_WIDTH'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= queue_entry;
    end

    assign queue_data[row] = row_entry;
  end

  assign queue_head = queue_data[queue_read_pointer];
  assign m_axis_tdata = queue_head[QUEUE_WIDTH-1:5];
  assign m_axis_tkeep = queue_head[4:1];
  assign m_axis_tlast = queue_head[0];
  assign transfer = m_axis_tvalid && m_axis_tready;

  always_comb begin
    if (!link_enable) begin
      queue_fill_next = '0;
    end else begin
      queue_fill_next = queue_fill + QUEUE_COUNT_WIDTH'(queue_write) - QUEUE_COUNT_WIDTH'(transfer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_fill <= '0;
      reserved <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      queue_fill <= queue_fill_next;
      m_axis_tvalid <= (queue_fill_next != '0);
      if (!link_enable) begin
        queue_write_pointer <= '0;
        queue_read_pointer <= '0;
        reserved <= '0;
      end else begin
        if (queue_write) begin
          queue_write_pointer <= queue_write_pointer + 1'b1;
        end
        if (transfer) begin
          queue_read_pointer <= queue_read_pointer + 1'b1;
        end
        reserved <= reserved + QUEUE_COUNT_WIDTH'(issue) - QUEUE_COUNT_WIDTH'(transfer);
      end
    end
  end

endmodule

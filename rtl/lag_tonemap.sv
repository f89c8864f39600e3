module lag_tonemap
  import lag_pkg::LANES;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  link_enable,
  input  logic                  lane_interval_start,
  input  logic [4:0]            tonemap_count,

  input  logic                  tm_write,
  input  logic [4:0]            tm_addr,
  input  logic [31:0]           tm_wdata,
  output logic [31:0]           tm_rdata,

  output logic [LANES-1:0][7:0] lane_capacity
);

  localparam int INTERVALS = 16;

  logic [INTERVALS-1:0]       duration_write;
  logic [INTERVALS-1:0]       capacity_write;
  logic [INTERVALS-1:0]       duration_clk;
  logic [INTERVALS-1:0]       capacity_clk;
  logic [23:0]                duration_row [INTERVALS];
  logic [31:0]                capacity_row [INTERVALS];
  logic [INTERVALS-1:0]       duration_written;
  logic [INTERVALS-1:0]       capacity_written;

  logic                       interval_start_q;
  logic [3:0]                 interval;
  logic [23:0]                count;
  logic [23:0]                duration;
  logic [3:0]                 last_interval;
  logic [3:0]                 following;
  logic                       interval_done;
  logic                       restart;

  logic [3:0]                 next_interval;
  logic [23:0]                duration_first;
  logic [23:0]                duration_following;
  logic [23:0]                duration_next;
  logic [31:0]                capacity_first;
  logic [31:0]                capacity_following;
  logic [31:0]                capacity_next;
  logic                       forward;

  logic [3:0]                 read_interval;
  logic [23:0]                read_duration;
  logic [31:0]                read_capacity;

  // table rows
  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      duration_write[k] = tm_write && (tm_addr == {4'(k), 1'b0});
      capacity_write[k] = tm_write && (tm_addr == {4'(k), 1'b1});
    end
  end

  for (genvar k = 0; k < INTERVALS; k++) begin : g_row
    lag_clock_gate u_duration_gate (
      .clk         (clk),
      .enable      (duration_write[k]),
      .test_enable (scan_en),
      .gated_clk   (duration_clk[k])
    );

    lag_clock_gate u_capacity_gate (
      .clk         (clk),
      .enable      (capacity_write[k]),
      .test_enable (scan_en),
      .gated_clk   (capacity_clk[k])
    );

    logic [23:0] duration_store;
    logic [31:0] capacity_store;

    always_ff @(posedge duration_clk[k]) begin
      duration_store <= tm_wdata[23:0];
    end

    always_ff @(posedge capacity_clk[k]) begin
      capacity_store <= tm_wdata;
    end

    assign duration_row[k] = duration_store;
    assign capacity_row[k] = capacity_store;
  end

  // rows hold no reset, so a row reads 0 until it is first written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duration_written <= '0;
      capacity_written <= '0;
    end else begin
      duration_written <= duration_written | duration_write;
      capacity_written <= capacity_written | capacity_write;
    end
  end

  // register read port
  assign read_interval = tm_addr[4:1];
  assign read_duration = duration_written[read_interval] ? duration_row[read_interval] : '0;
  assign read_capacity = capacity_written[read_interval] ? capacity_row[read_interval] : '0;
  assign tm_rdata = tm_addr[0] ? read_capacity : {8'd0, read_duration};

  // interval timer
  always_comb begin
    if (tonemap_count[4]) begin
      last_interval = 4'd15;
    end else if (tonemap_count[3:0] == 4'd0) begin
      last_interval = 4'd0;
    end else begin
      last_interval = tonemap_count[3:0] - 4'd1;
    end
  end

  // count is at least 1, so a duration of 0 ends the interval like 1
  assign interval_done = (count >= duration);
  assign restart = !link_enable || interval_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_start_q <= 1'b0;
    end else begin
      interval_start_q <= lane_interval_start;
    end
  end

  // following is registered to take the count decode off the row select,
  // so a TONEMAP_COUNT write takes effect one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following <= '0;
    end else if (next_interval >= last_interval) begin
      following <= '0;
    end else begin
      following <= next_interval + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      count <= 24'd1;
    end else if (restart) begin
      interval <= '0;
      count <= 24'd1;
    end else if (interval_done) begin
      interval <= following;
      count <= 24'd1;
    end else begin
      count <= count + 24'd1;
    end
  end

  // row of the next interval
  // duration and lane_capacity hold the current row, and a write in this
  // cycle is forwarded so that it applies from the next cycle
  assign duration_first = duration_written[0] ? duration_row[0] : '0;
  assign capacity_first = capacity_written[0] ? capacity_row[0] : '0;
  assign duration_following = duration_written[following] ? duration_row[following] : '0;
  assign capacity_following = capacity_written[following] ? capacity_row[following] : '0;

  always_comb begin
    if (restart) begin
      next_interval = '0;
      duration_next = duration_first;
      capacity_next = capacity_first;
    end else if (interval_done) begin
      next_interval = following;
      duration_next = duration_following;
      capacity_next = capacity_following;
    end else begin
      next_interval = interval;
      duration_next = duration;
      capacity_next = lane_capacity;
    end
  end

  assign forward = tm_write && (tm_addr[4:1] == next_interval);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duration <= '0;
      lane_capacity <= '0;
    end else begin
      if (forward && !tm_addr[0]) begin
        duration <= tm_wdata[23:0];
      end else begin
        duration <= duration_next;
      end

      if (forward && tm_addr[0]) begin
        lane_capacity <= tm_wdata;
      end else begin
        lane_capacity <= capacity_next;
      end
    end
  end

endmodule

module lag_bank_arbiter
  import lag_pkg::LANES;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   host_req,
  input  logic                   host_write,
  input  logic [8:0]             host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_rvalid,

  input  logic [LANES-1:0]       lane_req,
  input  logic [LANES-1:0]       lane_write,
  input  logic [LANES-1:0][8:0]  lane_addr,
  input  logic [LANES-1:0][31:0] lane_wdata,
  output logic [LANES-1:0]       lane_grant,
  output logic [LANES-1:0]       lane_rvalid,

  output logic [31:0]            rdata
);

  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper_req;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] lower_candidate;
  logic [LANES-1:0] first_candidate;

  logic             csb;
  logic             web;
  logic [8:0]       addr;
  logic [31:0]      din;
  logic [31:0]      dout;

  logic             host_read_issued;
  logic [LANES-1:0] lane_read_issued;

  // round robin over the lanes
  // after_last marks the lanes numbered above the one granted last, so the
  // search wraps to the lowest requesting lane when none of those requests.
  assign upper_req = lane_req & after_last;
  assign candidates = (|upper_req) ? upper_req : lane_req;

  always_comb begin
    lower_candidate = '0;
    for (int n = 1; n < LANES; n++) begin
      lower_candidate[n] = lower_candidate[n-1] || candidates[n-1];
    end
  end

  assign first_candidate = candidates & ~lower_candidate;

  assign lane_grant = host_req ? '0 : first_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|lane_grant) begin
      for (int n = 0; n < LANES; n++) begin
        after_last[n] <= |(lane_grant & LANES'((1 << n) - 1));
      end
    end
  end

  // macro pins
  assign csb = !(host_req || (|lane_req));

  always_comb begin
    web = 1'b1;
    addr = '0;
    din = '0;
    if (host_req) begin
      web = !host_write;
      addr = host_addr;
      din = host_wdata;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (first_candidate[n]) begin
          web = !lane_write[n];
          addr = lane_addr[n];
          din = lane_wdata[n];
        end
      end
    end
  end

  lag_sram u_sram (
    .clk   (clk),
    .csb   (csb),
    .web   (web),
    .wmask (4'b1111),
    .addr  (addr),
    .din   (din),
    .dout  (dout)
  );

  // read capture
  // the macro drives dout after the falling edge of the cycle after the
  // request, so it is registered at the following rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_issued <= 1'b0;
      lane_read_issued <= '0;
      host_rvalid <= 1'b0;
      lane_rvalid <= '0;
    end else begin
      host_read_issued <= host_req && !host_write;
      lane_read_issued <= lane_grant & ~lane_write;
      host_rvalid <= host_read_issued;
      lane_rvalid <= lane_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_issued || (|lane_read_issued)) begin
      rdata <= dout;
    end
  end

endmodule

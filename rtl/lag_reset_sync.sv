module lag_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // a kit cell keeps the scan bypass as one mux through synthesis
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (sync_stage[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule

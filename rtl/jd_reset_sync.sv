module jd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  // the port is sampled like data, so the internal reset asserts and releases on a clock edge
  jd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule

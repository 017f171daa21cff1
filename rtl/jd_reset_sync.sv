module jd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic [COPIES-1:0] rst_n_synced;

  // the port is sampled like data, so the internal reset asserts and releases on a clock edge
  jd_sync #(
    .WIDTH  (1),
    .STAGES (2),
    .COPIES (COPIES)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  for (genvar k = 0; k < COPIES; k++) begin : gen_copy
    assign rst_n_out[k] = test_mode ? rst_n_in : rst_n_synced[k];
  end

endmodule

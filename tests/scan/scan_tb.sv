`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = 9;
  localparam int DEPTH = 16384;
  localparam real PERIOD = 40.0;

  logic core_clk = 0;
  logic fe_clk = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire cmd_ready;
  wire [31:0] res_data;
  wire res_valid;

  jd_top dut (
    .core_clk(core_clk), .fe_clk(fe_clk), .core_rst_n(1'b1), .fe_rst_n(1'b1),
    .chip_data(16'd0), .chip_valid(1'b0), .chip_slot(1'b0),
    .cmd_data(32'd0), .cmd_valid(1'b0), .cmd_ready(cmd_ready),
    .res_data(res_data), .res_valid(res_valid), .res_ready(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // both domains shift at the scan clock, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fe_clk = ~fe_clk;

  int length [CHAINS];
  int longest;
  int errors = 0;
  int seen [CHAINS];
  bit pattern [CHAINS][DEPTH];

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) $fatal(1, "no length for chain %0d", k);
      length[k] = value;
      if (length[k] < 1 || length[k] > DEPTH - 64) $fatal(1, "chain %0d: length %0d out of range", k, length[k]);
      if (length[k] > longest) longest = length[k];
    end

    // scan_in changes on the falling edge and scan_out is sampled just before the rising edge
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k][cycle] = $urandom_range(0, 1);
        scan_in[k] = pattern[k][cycle];
      end
      #(PERIOD / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          if (scan_out[k] !== pattern[k][cycle - length[k]]) begin
            if (errors < 20) $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], pattern[k][cycle - length[k]]);
            errors++;
          end else begin
            seen[k]++;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits out in order", k, length[k], seen[k]);
      if (seen[k] != longest + 64 - length[k]) errors++;
    end
    if (errors == 0) $display("PASS scan shift through %0d chains", CHAINS);
    else $display("FAIL scan shift: %0d errors", errors);
    $finish;
  end
endmodule

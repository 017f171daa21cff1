`timescale 1ns / 1ps

module xprop_tb;
  localparam real CORE_PERIOD = 7.518;
  localparam real FE_PERIOD = 97.656;
  localparam int RESET_FE_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 2000;

  logic core_clk = 0;
  logic fe_clk = 0;
  logic core_rst_n = 0;
  logic fe_rst_n = 0;
  wire cmd_ready;
  wire [31:0] res_data;
  wire res_valid;
  wire [8:0] scan_out;

  jd_top dut (
    .core_clk(core_clk), .fe_clk(fe_clk), .core_rst_n(core_rst_n), .fe_rst_n(fe_rst_n),
    .chip_data(16'd0), .chip_valid(1'b0), .chip_slot(1'b0),
    .cmd_data(32'd0), .cmd_valid(1'b0), .cmd_ready(cmd_ready),
    .res_data(res_data), .res_valid(res_valid), .res_ready(1'b1),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #13.0;
    forever #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  end

  int errors = 0;

  task automatic check(input string phase, input int cycle);
    if ($isunknown(cmd_ready) || $isunknown(res_valid)) begin
      if (errors < 20) $display("%s cycle %0d: cmd_ready %b res_valid %b", phase, cycle, cmd_ready, res_valid);
      errors++;
    end
  endtask

  // both resets from power-up for the minimum length, released together
  initial begin
    repeat (RESET_FE_CYCLES) @(posedge fe_clk);
    @(negedge core_clk);
    check("in reset", 0);
    if (cmd_ready !== 1'b0) begin
      $display("cmd_ready is %b at the end of reset", cmd_ready);
      errors++;
    end
    @(negedge fe_clk);
    core_rst_n = 1;
    fe_rst_n = 1;
    for (int cycle = 0; cycle < RUN_CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("after reset", cycle);
    end
    if (errors == 0) $display("PASS no unknown control output after reset");
    else $display("FAIL unknown control outputs: %0d cycles", errors);
    $finish;
  end
endmodule

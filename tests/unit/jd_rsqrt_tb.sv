`timescale 1ns / 1ps

module jd_rsqrt_tb;

  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  localparam int LANES = jd_pkg::LANES;

  logic [LANES-1:0]       in_valid = '0;
  logic [LANES-1:0][15:0] pivot = '0;
  logic [15:0] floor = '0;
  logic        out_valid;
  logic [15:0] y;
  logic [2:0]  n;
  logic        clamped;

  jd_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .enable    (enable),
    .in_valid  (in_valid),
    .pivot     (pivot),
    .floor     (floor),
    .out_valid (out_valid),
    .y         (y),
    .n         (n),
    .clamped   (clamped)
  );

  always #5 clk = ~clk;

  int    stim_file;
  int    expect_file;
  string directory;
  int    cycle = 0;
  int    passed = 0;
  int    failed = 0;
  int    idle = 0;
  int    issue_cycles[$];
  bit    running = 1'b0;
  logic [31:0] leftover;

  // one stimulus line per cycle, driven on the falling edge
  task automatic drive_next();
    int count;
    logic [31:0] fields[4];
    count = $fscanf(stim_file, "%h %h %h %h", fields[0], fields[1], fields[2], fields[3]);
    if (count != 4) begin
      enable <= 1'b0;
      in_valid <= '0;
      idle++;
      return;
    end
    // the pivot comes from lane (cycle mod LANES), and the other lanes show unrelated values
    enable <= fields[0][0];
    in_valid <= LANES'(fields[1][0]) << (cycle % LANES);
    for (int l = 0; l < LANES; l++) begin
      pivot[l] <= l == cycle % LANES ? fields[2][15:0] : 16'($urandom);
    end
    floor <= fields[3][15:0];
    if (fields[1][0]) begin
      issue_cycles.push_back(cycle);
    end
  endtask

  task automatic check_result();
    int count;
    int issued;
    logic [31:0] expected_y;
    logic [31:0] expected_n;
    logic [31:0] expected_clamped;
    if (issue_cycles.size() == 0) begin
      $display("cycle %0d: out_valid with no pivot in flight", cycle);
      failed++;
      return;
    end
    issued = issue_cycles.pop_front();
    count = $fscanf(expect_file, "%h %h %h", expected_y, expected_n, expected_clamped);
    if (count != 3) begin
      $display("cycle %0d: result beyond the expected list", cycle);
      failed++;
    end else if (cycle - issued != LATENCY || y !== expected_y[15:0] || n !== expected_n[2:0]
                 || clamped !== expected_clamped[0]) begin
      $display("cycle %0d: pivot at %0d, y %04x n %0d clamped %0d, expected %04x %0d %0d",
               cycle, issued, y, n, clamped, expected_y[15:0], expected_n[2:0], expected_clamped[0]);
      failed++;
    end else begin
      passed++;
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      if (out_valid === 1'b1) begin
        check_result();
      end else if (out_valid !== 1'b0) begin
        $display("cycle %0d: out_valid unknown", cycle);
        failed++;
      end
      while (issue_cycles.size() > 0 && cycle - issue_cycles[0] > LATENCY) begin
        $display("cycle %0d: no result for the pivot at %0d", cycle, issue_cycles.pop_front());
        failed++;
      end
      drive_next();
      cycle++;
      if (idle > LATENCY + 4) begin
        if ($fscanf(expect_file, "%h", leftover) == 1) begin
          $display("expected results left over");
          failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    stim_file = $fopen({directory, "/jd_rsqrt.stim"}, "r");
    expect_file = $fopen({directory, "/jd_rsqrt.expect"}, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $display("cannot open the vectors in %s", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
  end

endmodule

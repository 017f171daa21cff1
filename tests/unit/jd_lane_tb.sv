`timescale 1ns / 1ps

module jd_lane_tb;

  localparam int LATENCY = 9;
  localparam int PIVOT_LATENCY = 6;
  localparam int TAG_W = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             enable = 1'b0;
  logic             step_valid = 1'b0;
  logic             step_first = 1'b0;
  logic             step_last = 1'b0;
  logic [31:0]      a = '0;
  logic [31:0]      b = '0;
  logic             b_conj = 1'b0;
  logic             negate = 1'b0;
  logic             skip = 1'b0;
  logic             init_use = 1'b0;
  logic [31:0]      init = '0;
  logic             init_conj = 1'b0;
  logic             init_negate = 1'b0;
  logic [4:0]       init_shift = '0;
  logic [4:0]       round_shift = '0;
  logic             scale_use = 1'b0;
  logic [4:0]       scale_k0 = '0;
  logic [15:0]      scale_y = '0;
  logic [2:0]       scale_n = '0;
  logic [TAG_W-1:0] tag = '0;
  logic             pivot = 1'b0;
  logic             pivot_valid;
  logic [15:0]      pivot_value;
  logic             result_valid;
  logic [31:0]      result;
  logic [TAG_W-1:0] result_tag;

  jd_lane #(
    .TAG_W (TAG_W)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .enable       (enable),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .a            (a),
    .b            (b),
    .b_conj       (b_conj),
    .negate       (negate),
    .skip         (skip),
    .init_use     (init_use),
    .init         (init),
    .init_conj    (init_conj),
    .init_negate  (init_negate),
    .init_shift   (init_shift),
    .round_shift  (round_shift),
    .scale_use    (scale_use),
    .scale_k0     (scale_k0),
    .scale_y      (scale_y),
    .scale_n      (scale_n),
    .tag          (tag),
    .pivot        (pivot),
    .pivot_valid  (pivot_valid),
    .pivot_value  (pivot_value),
    .result_valid (result_valid),
    .result       (result),
    .result_tag   (result_tag)
  );

  always #5 clk = ~clk;

  int    stim_file;
  int    expect_file;
  string directory;
  int    cycle = 0;
  int    passed = 0;
  int    failed = 0;
  int    idle = 0;
  bit    running = 1'b0;
  logic [31:0] leftover;

  // every dot product in flight, with its expected line; those flagged as pivots also wait for
  // the pivot output, which leaves ahead of the result
  typedef struct {
    int          issued;
    logic [31:0] result;
    logic [31:0] rounded;
    logic [31:0] tag;
  } expected_t;

  expected_t results[$];
  expected_t pivots[$];

  // one stimulus line per cycle, driven on the falling edge
  // bit 1 of the tag marks a pivot, as in the crossbar's tags
  task automatic drive_next();
    int count;
    logic [31:0] fields[20];
    expected_t   entry;
    count = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                    fields[7], fields[8], fields[9], fields[10], fields[11], fields[12], fields[13],
                    fields[14], fields[15], fields[16], fields[17], fields[18], fields[19]);
    if (count != 20) begin
      enable <= 1'b0;
      step_valid <= 1'b0;
      idle++;
      return;
    end
    enable <= fields[0][0];
    step_valid <= fields[1][0];
    step_first <= fields[2][0];
    step_last <= fields[3][0];
    a <= fields[4];
    b <= fields[5];
    b_conj <= fields[6][0];
    negate <= fields[7][0];
    skip <= fields[8][0];
    init_use <= fields[9][0];
    init <= fields[10];
    init_conj <= fields[11][0];
    init_negate <= fields[12][0];
    init_shift <= fields[13][4:0];
    round_shift <= fields[14][4:0];
    scale_use <= fields[15][0];
    scale_k0 <= fields[16][4:0];
    scale_y <= fields[17][15:0];
    scale_n <= fields[18][2:0];
    tag <= fields[19][TAG_W-1:0];
    pivot <= fields[19][1];
    if (fields[1][0] && fields[3][0]) begin
      entry.issued = cycle;
      if ($fscanf(expect_file, "%h %h %h", entry.result, entry.rounded, entry.tag) != 3) begin
        $display("cycle %0d: last step beyond the expected list", cycle);
        failed++;
      end
      results.push_back(entry);
      if (fields[19][1]) begin
        pivots.push_back(entry);
      end
    end
  endtask

  task automatic check_result();
    expected_t entry;
    if (results.size() == 0) begin
      $display("cycle %0d: result_valid with no dot product in flight", cycle);
      failed++;
      return;
    end
    entry = results.pop_front();
    if (cycle - entry.issued != LATENCY || result !== entry.result || result_tag !== entry.tag[TAG_W-1:0]) begin
      $display("cycle %0d: last step at %0d, result %08x tag %02x, expected %08x %02x",
               cycle, entry.issued, result, result_tag, entry.result, entry.tag[TAG_W-1:0]);
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic check_pivot();
    expected_t entry;
    if (pivots.size() == 0) begin
      $display("cycle %0d: pivot_valid with no pivot in flight", cycle);
      failed++;
      return;
    end
    entry = pivots.pop_front();
    if (cycle - entry.issued != PIVOT_LATENCY || pivot_value !== entry.rounded[31:16]) begin
      $display("cycle %0d: last step at %0d, pivot %04x, expected %04x", cycle, entry.issued, pivot_value,
               entry.rounded[31:16]);
      failed++;
    end else begin
      passed++;
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      if (result_valid === 1'b1) begin
        check_result();
      end else if (result_valid !== 1'b0) begin
        $display("cycle %0d: result_valid unknown", cycle);
        failed++;
      end
      if (pivot_valid === 1'b1) begin
        check_pivot();
      end else if (pivot_valid !== 1'b0) begin
        $display("cycle %0d: pivot_valid unknown", cycle);
        failed++;
      end
      while (results.size() > 0 && cycle - results[0].issued > LATENCY) begin
        $display("cycle %0d: no result for the last step at %0d", cycle, results.pop_front().issued);
        failed++;
      end
      while (pivots.size() > 0 && cycle - pivots[0].issued > PIVOT_LATENCY) begin
        $display("cycle %0d: no pivot for the last step at %0d", cycle, pivots.pop_front().issued);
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
    stim_file = $fopen({directory, "/jd_lane.stim"}, "r");
    expect_file = $fopen({directory, "/jd_lane.expect"}, "r");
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

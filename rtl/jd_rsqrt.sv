module jd_rsqrt #(
  parameter int LATENCY = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,
  input  logic                           enable,
  input  logic [jd_pkg::LANES-1:0]       in_valid,
  input  logic [jd_pkg::LANES-1:0][15:0] pivot,
  input  logic [15:0]                    floor,
  output logic                           out_valid,
  output logic [15:0]                    y,
  output logic [2:0]                     n,
  output logic                           clamped
);

  function automatic logic [39:0] csa_sum(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // radix-4 booth row of a 17-bit multiplicand, sign bit inverted
  function automatic logic [17:0] booth_row(
    input logic [16:0] multiplicand,
    input logic [2:0]  bits,
    input logic        minus
  );
    logic one;
    logic two;
    logic [17:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] ^ bits[1]) & ~one;
    magnitude = '0;
    if (one) begin
      magnitude = {multiplicand[16], multiplicand};
    end
    if (two) begin
      magnitude = {multiplicand, 1'b0};
    end
    magnitude = magnitude ^ {18{minus}};
    return {~magnitude[17], magnitude[16:0]};
  endfunction

  // clock gate
  logic gclk;
  logic gate_enable;
  logic busy;

  assign gate_enable = enable | (|in_valid) | busy | ~rst_n;

  jd_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // input registers
  // The lanes send their pivots straight here, at most one in a cycle, and the pick is made on
  // this side of the wires.
  logic        pivot_valid;
  logic [15:0] pivot_in;
  logic [15:0] pivot_value;
  logic [15:0] floor_value;

  always_comb begin
    pivot_in = '0;
    for (int l = 0; l < jd_pkg::LANES; l++) begin
      pivot_in = pivot_in | (pivot[l] & {16{in_valid[l]}});
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= |in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pivot_value <= pivot_in;
    floor_value <= floor;
  end

  // largest exponent that keeps the value below 2^16 after a shift by twice its size
  function automatic logic [2:0] exponent_of(input logic [15:0] value);
    logic [2:0] exponent;
    exponent = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if ((value >> (16 - 2 * k)) == 16'd0) begin
        exponent = 3'(k);
      end
    end
    return exponent;
  endfunction

  // clamp to the floor
  // Both candidates are normalized before the compare picks one, to keep the compare, the
  // normalization and the seed table out of one series chain.
  logic [15:0] floor_least;
  logic        at_floor;
  logic [2:0]  pivot_exponent;
  logic [2:0]  floor_exponent;
  logic [2:0]  clamp_exponent;
  logic [15:0] clamp_mantissa;

  assign floor_least = (floor_value == 16'd0) ? 16'd1 : floor_value;
  assign at_floor = pivot_value[15] | (pivot_value <= floor_least);
  assign pivot_exponent = exponent_of(pivot_value);
  assign floor_exponent = exponent_of(floor_least);
  assign clamp_exponent = at_floor ? floor_exponent : pivot_exponent;
  assign clamp_mantissa = at_floor ? floor_least << {floor_exponent, 1'b0} : pivot_value << {pivot_exponent, 1'b0};

  // normalized pivot
  logic        norm_valid;
  logic [15:0] norm_mantissa;
  logic [2:0]  norm_exponent;
  logic        norm_clamped;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= pivot_valid;
    end
  end

  always_ff @(posedge gclk) begin
    norm_mantissa <= clamp_mantissa;
    norm_exponent <= clamp_exponent;
    norm_clamped <= at_floor;
  end

  // seed table
  // The square of each seed, shifted right by 14, is stored beside it to save a multiply. The top
  // six bits of a normalized mantissa are at least 16. The tables are constant vectors rather than
  // a case, which synthesis would turn into a memory and retime across the normalize register.
  localparam logic [47:0][14:0] SEEDS = {
    15'd16448, 15'd16579, 15'd16714, 15'd16851, 15'd16992, 15'd17137, 15'd17285, 15'd17438,
    15'd17594, 15'd17755, 15'd17920, 15'd18090, 15'd18264, 15'd18444, 15'd18630, 15'd18821,
    15'd19018, 15'd19221, 15'd19431, 15'd19649, 15'd19873, 15'd20106, 15'd20346, 15'd20596,
    15'd20855, 15'd21124, 15'd21404, 15'd21695, 15'd21999, 15'd22315, 15'd22646, 15'd22992,
    15'd23354, 15'd23733, 15'd24132, 15'd24552, 15'd24994, 15'd25462, 15'd25956, 15'd26481,
    15'd27038, 15'd27632, 15'd28268, 15'd28949, 15'd29682, 15'd30474, 15'd31332, 15'd32268
  };

  localparam logic [47:0][15:0] SQUARES = {
    16'd16512, 16'd16776, 16'd17050, 16'd17331, 16'd17622, 16'd17924, 16'd18235, 16'd18559,
    16'd18893, 16'd19240, 16'd19600, 16'd19973, 16'd20359, 16'd20763, 16'd21183, 16'd21620,
    16'd22075, 16'd22549, 16'd23044, 16'd23564, 16'd24104, 16'd24673, 16'd25266, 16'd25890,
    16'd26546, 16'd27235, 16'd27962, 16'd28727, 16'd29538, 16'd30393, 16'd31301, 16'd32265,
    16'd33289, 16'd34378, 16'd35544, 16'd36792, 16'd38128, 16'd39569, 16'd41120, 16'd42800,
    16'd44619, 16'd46602, 16'd48771, 16'd51150, 16'd53773, 16'd56681, 16'd59917, 16'd63551
  };

  logic [5:0]  table_index;
  logic [14:0] seed;
  logic [15:0] square;

  assign table_index = norm_mantissa[15:10] - 6'd16;
  assign seed = SEEDS[table_index];
  assign square = SQUARES[table_index];

  // error of the seed
  // the newton factor 3 * 2^14 - ((m * s) >> 16) lies within 2^15 +- 497 for every mantissa.
  // only its offset from 2^15 is formed, as bits [25:16] of 65535 - m * s modulo 2^26.
  logic [18:0]      error_window;
  logic             error_minus;
  logic [8:0][39:0] error_rows;
  logic [5:0][39:0] error_level1;
  logic [3:0][39:0] error_level2;
  logic [3:0][25:0] error_level3;
  logic [2:0][25:0] error_level4;
  logic [25:0]      error_total;

  always_comb begin
    error_window = {2'b00, norm_mantissa, 1'b0};
    error_rows = '0;
    for (int j = 0; j < 9; j++) begin
      error_minus = ~error_window[2 * j + 2];
      error_rows[j] = error_rows[j] | (40'(booth_row({1'b0, square}, error_window[2 * j +: 3], error_minus)) << (2 * j));
      if (j < 8) begin
        error_rows[j + 1] = error_rows[j + 1] | (40'(error_minus) << (2 * j));
      end
    end
    for (int i = 0; i < 3; i++) begin
      error_level1[2 * i] = csa_sum(error_rows[3 * i], error_rows[3 * i + 1], error_rows[3 * i + 2]);
      error_level1[2 * i + 1] = csa_carry(error_rows[3 * i], error_rows[3 * i + 1], error_rows[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      error_level2[2 * i] = csa_sum(error_level1[3 * i], error_level1[3 * i + 1], error_level1[3 * i + 2]);
      error_level2[2 * i + 1] = csa_carry(error_level1[3 * i], error_level1[3 * i + 1], error_level1[3 * i + 2]);
    end
  end

  // seed and the error in four carry-save rows, modulo 2^26
  // the last three levels of the sum go to the next stage, which has only the final add. The tenth
  // row is constant and is added there: the borrow of row 8, always 1 because the top bit of the
  // window is 0, the 65535 and the offsets of the inverted sign bits. The low bit of a carry row is
  // always 0 and is not stored.
  localparam logic [25:0] ERROR_OFFSET = 26'((40'd1 << 16) | 40'hffff | (40'd0 - (40'd87381 << 17)));

  logic             seed_valid;
  logic [14:0]      seed_value;
  logic [25:0]      seed_sum_low;
  logic [25:1]      seed_carry_low;
  logic [25:0]      seed_sum_high;
  logic [25:1]      seed_carry_high;
  logic [2:0]       seed_exponent;
  logic             seed_clamped;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= norm_valid;
    end
  end

  always_ff @(posedge gclk) begin
    seed_value <= seed;
    seed_sum_low <= error_level2[0][25:0];
    seed_carry_low <= error_level2[1][25:1];
    seed_sum_high <= error_level2[2][25:0];
    seed_carry_high <= error_level2[3][25:1];
    seed_exponent <= norm_exponent;
    seed_clamped <= norm_clamped;
  end

  function automatic logic [25:0] short_sum(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [25:0] short_carry(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    error_level3[0] = short_sum(seed_sum_low, {seed_carry_low, 1'b0}, seed_sum_high);
    error_level3[1] = short_carry(seed_sum_low, {seed_carry_low, 1'b0}, seed_sum_high);
    error_level3[2] = {seed_carry_high, 1'b0};
    error_level3[3] = ERROR_OFFSET;
    error_level4[0] = short_sum(error_level3[0], error_level3[1], error_level3[2]);
    error_level4[1] = short_carry(error_level3[0], error_level3[1], error_level3[2]);
    error_level4[2] = error_level3[3];
    error_total = short_sum(error_level4[0], error_level4[1], error_level4[2]) + short_carry(error_level4[0], error_level4[1], error_level4[2]);
  end

  logic        error_valid;
  logic [9:0]  error;
  logic [14:0] error_seed;
  logic [2:0]  error_exponent;
  logic        error_clamped;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= seed_valid;
    end
  end

  always_ff @(posedge gclk) begin
    error <= error_total[25:16];
    error_seed <= seed_value;
    error_exponent <= seed_exponent;
    error_clamped <= seed_clamped;
  end

  // newton step as (seed * 2^15 + seed * offset + 2^14) >> 15
  // the clamps of the step never act for a mantissa in range, which the unit testbench
  // checks for every mantissa
  logic [10:0]      newton_window;
  logic             newton_minus;
  logic [6:0][39:0] newton_rows;
  logic [4:0][39:0] newton_level1;
  logic [3:0][39:0] newton_level2;
  logic [2:0][39:0] newton_level3;
  logic [39:0]      newton_sum;
  logic [39:0]      newton_carry;
  logic [30:0]      newton_total;

  always_comb begin
    newton_window = {error, 1'b0};
    newton_rows = '0;
    for (int j = 0; j < 5; j++) begin
      newton_minus = newton_window[2 * j + 2];
      newton_rows[j] = newton_rows[j] | (40'(booth_row({2'b00, error_seed}, newton_window[2 * j +: 3], newton_minus)) << (2 * j));
      newton_rows[j + 1] = newton_rows[j + 1] | (40'(newton_minus) << (2 * j));
    end
    newton_rows[5] = newton_rows[5] | 40'h4000 | (40'd0 - (40'd341 << 17));
    newton_rows[6] = 40'(error_seed) << 15;
    newton_level1[0] = csa_sum(newton_rows[0], newton_rows[1], newton_rows[2]);
    newton_level1[1] = csa_carry(newton_rows[0], newton_rows[1], newton_rows[2]);
    newton_level1[2] = csa_sum(newton_rows[3], newton_rows[4], newton_rows[5]);
    newton_level1[3] = csa_carry(newton_rows[3], newton_rows[4], newton_rows[5]);
    newton_level1[4] = newton_rows[6];
    newton_level2[0] = csa_sum(newton_level1[0], newton_level1[1], newton_level1[2]);
    newton_level2[1] = csa_carry(newton_level1[0], newton_level1[1], newton_level1[2]);
    newton_level2[2] = newton_level1[3];
    newton_level2[3] = newton_level1[4];
    newton_level3[0] = csa_sum(newton_level2[0], newton_level2[1], newton_level2[2]);
    newton_level3[1] = csa_carry(newton_level2[0], newton_level2[1], newton_level2[2]);
    newton_level3[2] = newton_level2[3];
    newton_sum = csa_sum(newton_level3[0], newton_level3[1], newton_level3[2]);
    newton_carry = csa_carry(newton_level3[0], newton_level3[1], newton_level3[2]);
  end

  // newton step in carry-save form
  logic        newton_valid;
  logic [30:0] newton_partial_sum;
  logic [30:0] newton_partial_carry;
  logic [2:0]  newton_exponent;
  logic        newton_clamped;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      newton_valid <= 1'b0;
    end else begin
      newton_valid <= error_valid;
    end
  end

  always_ff @(posedge gclk) begin
    newton_partial_sum <= newton_sum[30:0];
    newton_partial_carry <= newton_carry[30:0];
    newton_exponent <= error_exponent;
    newton_clamped <= error_clamped;
  end

  assign newton_total = newton_partial_sum + newton_partial_carry;

  // output registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= newton_valid;
    end
  end

  always_ff @(posedge gclk) begin
    y <= newton_total[30:15];
    n <= newton_exponent;
    clamped <= newton_valid & newton_clamped;
  end

  assign busy = pivot_valid | norm_valid | seed_valid | error_valid | newton_valid | out_valid;

endmodule

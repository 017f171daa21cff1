module jd_rsqrt #(
  parameter int LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [15:0] pivot,
  input  logic [15:0] floor,
  output logic        out_valid,
  output logic [15:0] y,
  output logic [2:0]  n,
  output logic        clamped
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

  assign gate_enable = enable | in_valid | busy | ~rst_n;

  jd_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // input registers
  logic        pivot_valid;
  logic [15:0] pivot_value;
  logic [15:0] floor_value;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pivot_value <= pivot;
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
  logic [14:0] seed;
  logic [15:0] square;

  // the square of each seed, shifted right by 14, is stored beside it to save a multiply
  always_comb begin
    case (norm_mantissa[15:10])
      6'd16: begin
        seed = 15'd32268;
        square = 16'd63551;
      end
      6'd17: begin
        seed = 15'd31332;
        square = 16'd59917;
      end
      6'd18: begin
        seed = 15'd30474;
        square = 16'd56681;
      end
      6'd19: begin
        seed = 15'd29682;
        square = 16'd53773;
      end
      6'd20: begin
        seed = 15'd28949;
        square = 16'd51150;
      end
      6'd21: begin
        seed = 15'd28268;
        square = 16'd48771;
      end
      6'd22: begin
        seed = 15'd27632;
        square = 16'd46602;
      end
      6'd23: begin
        seed = 15'd27038;
        square = 16'd44619;
      end
      6'd24: begin
        seed = 15'd26481;
        square = 16'd42800;
      end
      6'd25: begin
        seed = 15'd25956;
        square = 16'd41120;
      end
      6'd26: begin
        seed = 15'd25462;
        square = 16'd39569;
      end
      6'd27: begin
        seed = 15'd24994;
        square = 16'd38128;
      end
      6'd28: begin
        seed = 15'd24552;
        square = 16'd36792;
      end
      6'd29: begin
        seed = 15'd24132;
        square = 16'd35544;
      end
      6'd30: begin
        seed = 15'd23733;
        square = 16'd34378;
      end
      6'd31: begin
        seed = 15'd23354;
        square = 16'd33289;
      end
      6'd32: begin
        seed = 15'd22992;
        square = 16'd32265;
      end
      6'd33: begin
        seed = 15'd22646;
        square = 16'd31301;
      end
      6'd34: begin
        seed = 15'd22315;
        square = 16'd30393;
      end
      6'd35: begin
        seed = 15'd21999;
        square = 16'd29538;
      end
      6'd36: begin
        seed = 15'd21695;
        square = 16'd28727;
      end
      6'd37: begin
        seed = 15'd21404;
        square = 16'd27962;
      end
      6'd38: begin
        seed = 15'd21124;
        square = 16'd27235;
      end
      6'd39: begin
        seed = 15'd20855;
        square = 16'd26546;
      end
      6'd40: begin
        seed = 15'd20596;
        square = 16'd25890;
      end
      6'd41: begin
        seed = 15'd20346;
        square = 16'd25266;
      end
      6'd42: begin
        seed = 15'd20106;
        square = 16'd24673;
      end
      6'd43: begin
        seed = 15'd19873;
        square = 16'd24104;
      end
      6'd44: begin
        seed = 15'd19649;
        square = 16'd23564;
      end
      6'd45: begin
        seed = 15'd19431;
        square = 16'd23044;
      end
      6'd46: begin
        seed = 15'd19221;
        square = 16'd22549;
      end
      6'd47: begin
        seed = 15'd19018;
        square = 16'd22075;
      end
      6'd48: begin
        seed = 15'd18821;
        square = 16'd21620;
      end
      6'd49: begin
        seed = 15'd18630;
        square = 16'd21183;
      end
      6'd50: begin
        seed = 15'd18444;
        square = 16'd20763;
      end
      6'd51: begin
        seed = 15'd18264;
        square = 16'd20359;
      end
      6'd52: begin
        seed = 15'd18090;
        square = 16'd19973;
      end
      6'd53: begin
        seed = 15'd17920;
        square = 16'd19600;
      end
      6'd54: begin
        seed = 15'd17755;
        square = 16'd19240;
      end
      6'd55: begin
        seed = 15'd17594;
        square = 16'd18893;
      end
      6'd56: begin
        seed = 15'd17438;
        square = 16'd18559;
      end
      6'd57: begin
        seed = 15'd17285;
        square = 16'd18235;
      end
      6'd58: begin
        seed = 15'd17137;
        square = 16'd17924;
      end
      6'd59: begin
        seed = 15'd16992;
        square = 16'd17622;
      end
      6'd60: begin
        seed = 15'd16851;
        square = 16'd17331;
      end
      6'd61: begin
        seed = 15'd16714;
        square = 16'd17050;
      end
      6'd62: begin
        seed = 15'd16579;
        square = 16'd16776;
      end
      6'd63: begin
        seed = 15'd16448;
        square = 16'd16512;
      end
      default: begin
        seed = 15'd0;
        square = 16'd0;
      end
    endcase
  end

  // error of the seed
  // the newton factor 3 * 2^14 - ((m * s) >> 16) lies within 2^15 +- 497 for every mantissa.
  // only its offset from 2^15 is formed, as bits [25:16] of 65535 - m * s modulo 2^26.
  logic [18:0]      error_window;
  logic             error_minus;
  logic [9:0][39:0] error_rows;
  logic [6:0][39:0] error_level1;
  logic [4:0][39:0] error_level2;
  logic [3:0][39:0] error_level3;
  logic [2:0][39:0] error_level4;
  logic [39:0]      error_sum;
  logic [39:0]      error_carry;
  logic [25:0]      error_total;

  always_comb begin
    error_window = {2'b00, norm_mantissa, 1'b0};
    error_rows = '0;
    for (int j = 0; j < 9; j++) begin
      error_minus = ~error_window[2 * j + 2];
      error_rows[j] = error_rows[j] | (40'(booth_row({1'b0, square}, error_window[2 * j +: 3], error_minus)) << (2 * j));
      error_rows[j + 1] = error_rows[j + 1] | (40'(error_minus) << (2 * j));
    end
    error_rows[9] = error_rows[9] | 40'hffff | (40'd0 - (40'd87381 << 17));
    for (int i = 0; i < 3; i++) begin
      error_level1[2 * i] = csa_sum(error_rows[3 * i], error_rows[3 * i + 1], error_rows[3 * i + 2]);
      error_level1[2 * i + 1] = csa_carry(error_rows[3 * i], error_rows[3 * i + 1], error_rows[3 * i + 2]);
    end
    error_level1[6] = error_rows[9];
    for (int i = 0; i < 2; i++) begin
      error_level2[2 * i] = csa_sum(error_level1[3 * i], error_level1[3 * i + 1], error_level1[3 * i + 2]);
      error_level2[2 * i + 1] = csa_carry(error_level1[3 * i], error_level1[3 * i + 1], error_level1[3 * i + 2]);
    end
    error_level2[4] = error_level1[6];
    error_level3[0] = csa_sum(error_level2[0], error_level2[1], error_level2[2]);
    error_level3[1] = csa_carry(error_level2[0], error_level2[1], error_level2[2]);
    error_level3[2] = error_level2[3];
    error_level3[3] = error_level2[4];
    error_level4[0] = csa_sum(error_level3[0], error_level3[1], error_level3[2]);
    error_level4[1] = csa_carry(error_level3[0], error_level3[1], error_level3[2]);
    error_level4[2] = error_level3[3];
    error_sum = csa_sum(error_level4[0], error_level4[1], error_level4[2]);
    error_carry = csa_carry(error_level4[0], error_level4[1], error_level4[2]);
  end

  // seed and the error in carry-save form
  logic        seed_valid;
  logic [14:0] seed_value;
  logic [25:0] seed_sum;
  logic [25:0] seed_carry;
  logic [2:0]  seed_exponent;
  logic        seed_clamped;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= norm_valid;
    end
  end

  always_ff @(posedge gclk) begin
    seed_value <= seed;
    seed_sum <= error_sum[25:0];
    seed_carry <= error_carry[25:0];
    seed_exponent <= norm_exponent;
    seed_clamped <= norm_clamped;
  end

  assign error_total = seed_sum + seed_carry;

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
    clamped <= newton_clamped;
  end

  assign busy = pivot_valid | norm_valid | seed_valid | error_valid | newton_valid | out_valid;

endmodule

module jd_lane #(
  parameter int TAG_W = 8,
  parameter int LATENCY = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             enable,
  input  logic             step_valid,
  input  logic             step_first,
  input  logic             step_last,
  input  logic [31:0]      a,
  input  logic [31:0]      b,
  input  logic             b_conj,
  input  logic             negate,
  input  logic             skip,
  input  logic             init_use,
  input  logic [31:0]      init,
  input  logic             init_conj,
  input  logic             init_negate,
  input  logic [4:0]       init_shift,
  input  logic [4:0]       round_shift,
  input  logic             scale_use,
  input  logic [4:0]       scale_k0,
  input  logic [15:0]      scale_y,
  input  logic [2:0]       scale_n,
  input  logic [TAG_W-1:0] tag,
  input  logic             pivot,
  output logic             pivot_valid,
  output logic [15:0]      pivot_value,
  output logic             result_valid,
  output logic [31:0]      result,
  output logic [TAG_W-1:0] result_tag
);

  // every booth row is stored with its sign bit inverted, and this constant takes the
  // eight offsets of one product back out, modulo 2^40
  localparam logic [39:0] SIGN_FIX = 40'd0 - (40'd21845 << 17);

  // radix-4 booth row of a 17-bit multiplicand, sign bit inverted
  function automatic logic [17:0] booth_row(
    input logic [16:0] multiplicand,
    input logic        one,
    input logic        two,
    input logic        minus
  );
    logic [17:0] magnitude;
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

  // booth digits of a 16-bit multiplier, negated on flip: one, two and minus of each row
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] minus;
  } digits_t;

  function automatic digits_t booth_digits(input logic [15:0] multiplier, input logic flip);
    logic [16:0] window;
    digits_t     digits;
    window = {multiplier, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits.one[j] = window[2 * j + 1] ^ window[2 * j];
      digits.two[j] = (window[2 * j + 2] ^ window[2 * j + 1]) & ~digits.one[j];
      digits.minus[j] = window[2 * j + 2] ^ flip;
    end
    return digits;
  endfunction

  function automatic logic [39:0] csa_sum(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // signed 16-bit multiplier, given by its booth digits, times signed 17-bit multiplicand
  // the borrow of each row sits below the next row, and the last one beside the offset constant
  function automatic logic [1:0][39:0] product(
    input logic [16:0] multiplicand,
    input digits_t     digits
  );
    logic [8:0][39:0] rows;
    logic [5:0][39:0] level1;
    logic [3:0][39:0] level2;
    logic [2:0][39:0] level3;
    rows = '0;
    for (int j = 0; j < 8; j++) begin
      rows[j] = rows[j] | (40'(booth_row(multiplicand, digits.one[j], digits.two[j], digits.minus[j])) << (2 * j));
      rows[j + 1] = rows[j + 1] | (40'(digits.minus[j]) << (2 * j));
    end
    rows[8] = rows[8] | SIGN_FIX;
    for (int i = 0; i < 3; i++) begin
      level1[2 * i] = csa_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return {csa_carry(level3[0], level3[1], level3[2]), csa_sum(level3[0], level3[1], level3[2])};
  endfunction

  // two products and the initial term to sum and carry, the initial term entering last
  function automatic logic [1:0][39:0] combine(
    input logic [1:0][39:0] first,
    input logic [1:0][39:0] second,
    input logic [39:0]      init_row,
    input logic             init_carry
  );
    logic [39:0] sum_one;
    logic [39:0] carry_one;
    logic [39:0] sum_two;
    logic [39:0] carry_two;
    sum_one = csa_sum(first[0], first[1], second[0]);
    carry_one = csa_carry(first[0], first[1], second[0]);
    sum_two = csa_sum(sum_one, carry_one, second[1]);
    carry_two = csa_carry(sum_one, carry_one, second[1]);
    return {csa_carry(sum_two, carry_two, init_row) | 40'(init_carry), csa_sum(sum_two, carry_two, init_row)};
  endfunction

  // bits p of a shift s with p at least s, the overflow window of round_part
  function automatic logic [23:0] reach_of(input logic [4:0] shift);
    logic [23:0] reach;
    for (int p = 0; p < 24; p++) begin
      reach[p] = 5'(p) >= shift;
    end
    return reach;
  endfunction

  // round half up and saturate to 16 bits, for a shift of 0 to 31
  // the overflow test looks at every bit from s + 15 up in parallel, through a window decoded from
  // the shift a stage earlier, so the shift only drives the barrel shifter
  function automatic logic [15:0] round_part(input logic [39:0] value, input logic [4:0] shift, input logic [23:0] reach);
    logic [40:0] shifted;
    logic [23:0] above;
    logic overflow;
    logic [15:0] quotient;
    logic half;
    logic [8:0] low;
    logic [7:0] high;
    logic [7:0] high_next;
    shifted = {value, 1'b0};
    for (int level = 4; level >= 0; level--) begin
      if (shift[level]) begin
        shifted = 41'($signed(shifted) >>> (1 << level));
      end
    end
    quotient = shifted[16:1];
    half = shifted[0];
    for (int p = 0; p < 24; p++) begin
      above[p] = (value[p + 15] ^ value[39]) & reach[p];
    end
    overflow = |above;
    if (!value[39] && (overflow || (&quotient[14:0] && half))) begin
      return 16'h7fff;
    end
    if (value[39] && overflow) begin
      return 16'h8000;
    end
    low = {1'b0, quotient[7:0]} + 9'(half);
    high = quotient[15:8];
    high_next = quotient[15:8] + 8'd1;
    return {low[8] ? high_next : high, low[7:0]};
  endfunction

  // clock gate
  logic gclk;
  logic gate_enable;
  logic busy;

  assign gate_enable = enable | step_valid | busy | ~rst_n;

  jd_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // input registers
  // nothing is decoded ahead of these, because the ports come over long wires from the crossbar
  logic             in_valid;
  logic             in_first;
  logic             in_last;
  logic             in_pivot;
  logic [31:0]      in_a;
  logic [31:0]      in_b;
  logic             in_conj;
  logic             in_negate;
  logic             in_skip;
  logic             in_init_use;
  logic [31:0]      in_init;
  logic             in_init_conj;
  logic             in_init_negate;
  logic [4:0]       in_init_shift;
  logic [4:0]       in_round_shift;
  logic             in_scale_use;
  logic [4:0]       in_scale_k0;
  logic [15:0]      in_scale_y;
  logic [2:0]       in_scale_n;
  logic [TAG_W-1:0] in_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= step_valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_first <= step_first;
    in_last <= step_last;
    in_pivot <= pivot;
    in_a <= a;
    in_b <= b;
    in_conj <= b_conj;
    in_negate <= negate;
    in_skip <= skip;
    in_init_use <= init_use;
    in_init <= init;
    in_init_conj <= init_conj;
    in_init_negate <= init_negate;
    in_init_shift <= init_shift;
    in_round_shift <= round_shift;
    in_scale_use <= scale_use;
    in_scale_k0 <= scale_k0;
    in_scale_y <= scale_y;
    in_scale_n <= scale_n;
    in_tag <= tag;
  end

  // operands of the three multiplies
  // re = br (ar + ai) - ai (br + bi) and im = br (ar + ai) - ar (br - bi), with bi negated for
  // the conjugate. both sums of b are formed and swapped for it, because a negated bi would
  // need 17 bits of its own. a bubble or a skipped term clears the three multipliers, so
  // every product is zero and the accumulator adds nothing. the multipliers are booth-coded
  // here, which takes the coding and the sign off the product stage.
  logic        in_zero;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic [16:0] a_sum;
  logic [16:0] b_sum;
  logic [16:0] b_difference;

  assign in_zero = in_skip | ~in_valid;
  assign a_re = in_a[31:16];
  assign a_im = in_a[15:0];
  assign b_re = in_b[31:16];
  assign b_im = in_b[15:0];
  assign a_sum = 17'($signed(a_re)) + 17'($signed(a_im));
  assign b_sum = 17'($signed(b_re)) + 17'($signed(b_im));
  assign b_difference = 17'($signed(b_re)) - 17'($signed(b_im));

  logic             pre_valid;
  logic             pre_done;
  logic             pre_pivot;
  logic             pre_first;
  logic [16:0]      pre_common_multiplicand;
  logic [16:0]      pre_real_multiplicand;
  logic [16:0]      pre_imag_multiplicand;
  digits_t          pre_common_digits;
  digits_t          pre_real_digits;
  digits_t          pre_imag_digits;
  logic             pre_init_active;
  logic [31:0]      pre_init;
  logic             pre_init_re_minus;
  logic             pre_init_im_minus;
  logic [4:0]       pre_init_shift;
  logic [4:0]       pre_round_shift;
  logic             pre_scale_use;
  logic [4:0]       pre_scale_shift;
  logic [15:0]      pre_scale_y;
  logic [TAG_W-1:0] pre_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_done <= 1'b0;
    end else begin
      pre_valid <= in_valid;
      pre_done <= in_valid & in_last;
    end
  end

  always_ff @(posedge gclk) begin
    pre_pivot <= in_pivot;
    pre_first <= in_valid & in_first;
    pre_common_multiplicand <= a_sum;
    pre_real_multiplicand <= in_conj ? b_difference : b_sum;
    pre_imag_multiplicand <= in_conj ? b_sum : b_difference;
    pre_common_digits <= booth_digits(in_zero ? 16'd0 : b_re, in_negate);
    pre_real_digits <= booth_digits(in_zero ? 16'd0 : a_im, ~in_negate);
    pre_imag_digits <= booth_digits(in_zero ? 16'd0 : a_re, ~in_negate);
    pre_init_active <= in_valid & in_first & in_init_use;
    pre_init <= in_init;
    pre_init_re_minus <= in_init_negate;
    pre_init_im_minus <= in_init_negate ^ in_init_conj;
    pre_init_shift <= in_init_shift;
    pre_round_shift <= in_round_shift;
    pre_scale_use <= in_scale_use;
    pre_scale_shift <= in_scale_k0 - 5'(in_scale_n);
    pre_scale_y <= in_scale_y;
    pre_tag <= in_tag;
  end

  // products and the initial term
  // a negated initial term is a ones' complement, with its carry in the free low bit of
  // the carry row
  logic [1:0][39:0] common;
  logic [1:0][39:0] real_term;
  logic [1:0][39:0] imag_term;
  logic             init_re_minus;
  logic             init_im_minus;
  logic [39:0]      init_re;
  logic [39:0]      init_im;

  assign common = product(pre_common_multiplicand, pre_common_digits);
  assign real_term = product(pre_real_multiplicand, pre_real_digits);
  assign imag_term = product(pre_imag_multiplicand, pre_imag_digits);
  assign init_re_minus = pre_init_active & pre_init_re_minus;
  assign init_im_minus = pre_init_active & pre_init_im_minus;
  assign init_re = pre_init_active ? (40'($signed(pre_init[31:16])) << pre_init_shift) ^ {40{init_re_minus}} : 40'd0;
  assign init_im = pre_init_active ? (40'($signed(pre_init[15:0])) << pre_init_shift) ^ {40{init_im_minus}} : 40'd0;

  logic             tree_valid;
  logic             tree_done;
  logic             tree_pivot;
  logic [1:0]       tree_first;
  logic [1:0][39:0] tree_re;
  logic [1:0][39:0] tree_im;
  logic [4:0]       tree_round_shift;
  logic             tree_scale_use;
  logic [4:0]       tree_scale_shift;
  logic [15:0]      tree_scale_y;
  logic [TAG_W-1:0] tree_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_done <= 1'b0;
    end else begin
      tree_valid <= pre_valid;
      tree_done <= pre_done;
    end
  end

  // The first flag is held once for each part to halve its fanout, each in a block of its own and
  // kept, so that synthesis does not merge the two flops again.
  (* keep *)
  always_ff @(posedge gclk) begin
    tree_first[0] <= pre_first;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    tree_first[1] <= pre_first;
  end

  always_ff @(posedge gclk) begin
    tree_pivot <= pre_pivot;
    tree_re <= combine(common, real_term, init_re, init_re_minus);
    tree_im <= combine(common, imag_term, init_im, init_im_minus);
    tree_round_shift <= pre_round_shift;
    tree_scale_use <= pre_scale_use;
    tree_scale_shift <= pre_scale_shift;
    tree_scale_y <= pre_scale_y;
    tree_tag <= pre_tag;
  end

  // accumulate in carry-save form
  // the first term of a dot product carries its initial term, so the old sum is dropped. The sum
  // and carry rows wrap modulo 2^40 like the resolved sum, which the next stage forms. The low bit
  // of a carry row is always 0 and is not stored.
  logic [39:0]      acc_sum_re;
  logic [39:1]      acc_carry_re;
  logic [39:0]      acc_sum_im;
  logic [39:1]      acc_carry_im;
  logic [1:0][39:0] acc_re;
  logic [1:0][39:0] acc_im;
  logic [1:0][39:0] base_re;
  logic [1:0][39:0] base_im;
  logic [1:0][39:0] half_re;
  logic [1:0][39:0] half_im;
  logic [39:0]      next_carry_re;
  logic [39:0]      next_carry_im;

  assign acc_re = {{acc_carry_re, 1'b0}, acc_sum_re};
  assign acc_im = {{acc_carry_im, 1'b0}, acc_sum_im};
  assign base_re = acc_re & {80{~tree_first[0]}};
  assign base_im = acc_im & {80{~tree_first[1]}};
  assign half_re = {csa_carry(base_re[0], base_re[1], tree_re[0]), csa_sum(base_re[0], base_re[1], tree_re[0])};
  assign half_im = {csa_carry(base_im[0], base_im[1], tree_im[0]), csa_sum(base_im[0], base_im[1], tree_im[0])};

  logic             acc_done;
  logic             acc_pivot;
  logic [4:0]       acc_round_shift;
  logic             acc_scale_use;
  logic [4:0]       acc_scale_shift;
  logic [15:0]      acc_scale_y;
  logic [TAG_W-1:0] acc_tag;

  assign next_carry_re = csa_carry(half_re[0], half_re[1], tree_re[1]);
  assign next_carry_im = csa_carry(half_im[0], half_im[1], tree_im[1]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tree_done;
    end
  end

  always_ff @(posedge gclk) begin
    acc_sum_re <= csa_sum(half_re[0], half_re[1], tree_re[1]);
    acc_carry_re <= next_carry_re[39:1];
    acc_sum_im <= csa_sum(half_im[0], half_im[1], tree_im[1]);
    acc_carry_im <= next_carry_im[39:1];
    acc_pivot <= tree_pivot;
    acc_round_shift <= tree_round_shift;
    acc_scale_use <= tree_scale_use;
    acc_scale_shift <= tree_scale_shift;
    acc_scale_y <= tree_scale_y;
    acc_tag <= tree_tag;
  end

  // resolved sum
  logic             total_done;
  logic             total_pivot;
  logic [39:0]      total_re;
  logic [39:0]      total_im;
  logic [4:0]       total_round_shift_re;
  logic [4:0]       total_round_shift_im;
  logic [23:0]      total_reach;
  logic             total_scale_use;
  logic [4:0]       total_scale_shift;
  logic [15:0]      total_scale_y;
  logic [TAG_W-1:0] total_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      total_done <= 1'b0;
    end else begin
      total_done <= acc_done;
    end
  end

  // the round shift is held once for each part in the same way
  (* keep *)
  always_ff @(posedge gclk) begin
    total_round_shift_re <= acc_round_shift;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    total_round_shift_im <= acc_round_shift;
  end

  always_ff @(posedge gclk) begin
    total_re <= acc_re[0] + acc_re[1];
    total_im <= acc_im[0] + acc_im[1];
    total_pivot <= acc_pivot;
    total_reach <= reach_of(acc_round_shift);
    total_scale_use <= acc_scale_use;
    total_scale_shift <= acc_scale_shift;
    total_scale_y <= acc_scale_y;
    total_tag <= acc_tag;
  end

  // round
  // A pivot leaves from here for the pivot unit, ahead of the scaling stages.
  logic             round_done;
  logic [31:0]      round_value;
  logic             round_scale_use;
  logic [4:0]       round_scale_shift;
  logic [15:0]      round_scale_y;
  logic [TAG_W-1:0] round_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      round_done <= 1'b0;
      pivot_valid <= 1'b0;
    end else begin
      round_done <= total_done;
      pivot_valid <= total_done & total_pivot;
    end
  end

  always_ff @(posedge gclk) begin
    round_value <= {round_part(total_re, total_round_shift_re, total_reach), round_part(total_im, total_round_shift_im, total_reach)};
    round_scale_use <= total_scale_use;
    round_scale_shift <= total_scale_shift;
    round_scale_y <= total_scale_y;
    round_tag <= total_tag;
  end

  assign pivot_value = round_value[31:16];

  // scale product, exact in 32 bits, in carry-save form with the carry row's low bit, always 0, left out
  logic [1:0][39:0] scale_tree_re;
  logic [1:0][39:0] scale_tree_im;

  assign scale_tree_re = product({1'b0, round_scale_y}, booth_digits(round_value[31:16], 1'b0));
  assign scale_tree_im = product({1'b0, round_scale_y}, booth_digits(round_value[15:0], 1'b0));

  logic             product_done;
  logic [31:0]      product_sum_re;
  logic [31:1]      product_carry_re;
  logic [31:0]      product_sum_im;
  logic [31:1]      product_carry_im;
  logic [31:0]      product_rounded;
  logic             product_scale_use;
  logic [4:0]       product_scale_shift;
  logic [TAG_W-1:0] product_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_done <= 1'b0;
    end else begin
      product_done <= round_done;
    end
  end

  always_ff @(posedge gclk) begin
    product_sum_re <= scale_tree_re[0][31:0];
    product_carry_re <= scale_tree_re[1][31:1];
    product_sum_im <= scale_tree_im[0][31:0];
    product_carry_im <= scale_tree_im[1][31:1];
    product_rounded <= round_value;
    product_scale_use <= round_scale_use;
    product_scale_shift <= round_scale_shift;
    product_tag <= round_tag;
  end

  logic             scale_done;
  logic [31:0]      scale_re;
  logic [31:0]      scale_im;
  logic [31:0]      scale_rounded;
  logic             scale_use_delayed;
  logic [4:0]       scale_shift_re;
  logic [4:0]       scale_shift_im;
  logic [23:0]      scale_reach;
  logic [TAG_W-1:0] scale_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scale_done <= 1'b0;
    end else begin
      scale_done <= product_done;
    end
  end

  always_ff @(posedge gclk) begin
    scale_re <= product_sum_re + {product_carry_re, 1'b0};
    scale_im <= product_sum_im + {product_carry_im, 1'b0};
    scale_rounded <= product_rounded;
    scale_use_delayed <= product_scale_use;
    scale_reach <= reach_of(product_scale_shift);
    scale_tag <= product_tag;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    scale_shift_re <= product_scale_shift;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    scale_shift_im <= product_scale_shift;
  end

  // scaled result into the output registers
  logic [31:0] scaled;

  assign scaled = {round_part(40'($signed(scale_re)), scale_shift_re, scale_reach), round_part(40'($signed(scale_im)), scale_shift_im, scale_reach)};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= scale_done;
    end
  end

  always_ff @(posedge gclk) begin
    result <= scale_use_delayed ? scaled : scale_rounded;
    result_tag <= scale_tag;
  end

  assign busy = in_valid | pre_valid | tree_valid | acc_done | total_done | round_done | pivot_valid | product_done |
                scale_done | result_valid;

endmodule

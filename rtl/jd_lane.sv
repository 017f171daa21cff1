module jd_lane #(
  parameter int TAG_W = 8,
  parameter int LATENCY = 7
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
  output logic             result_valid,
  output logic [31:0]      result,
  output logic [31:0]      rounded,
  output logic [TAG_W-1:0] result_tag
);

  // every booth row is stored with its sign bit inverted, and these constants
  // take the resulting 2^18 offsets of eight rows back out, modulo 2^40
  localparam logic [39:0] SIGN_FIX_ONE = 40'd0 - (40'd21845 << 18);
  localparam logic [39:0] SIGN_FIX_TWO = 40'd0 - (40'd21845 << 19);

  // radix-4 booth row, sign bit inverted
  function automatic logic [18:0] booth_row(
    input logic [16:0] multiplicand,
    input logic [2:0]  bits,
    input logic        minus
  );
    logic one;
    logic two;
    logic [18:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] ^ bits[1]) & ~one;
    magnitude = '0;
    if (one) begin
      magnitude = {{2{multiplicand[16]}}, multiplicand};
    end
    if (two) begin
      magnitude = {multiplicand[16], multiplicand, 1'b0};
    end
    magnitude = magnitude ^ {19{minus}};
    return {~magnitude[18], magnitude[17:0]};
  endfunction

  // eight rows of one signed product, the borrow of each row placed below the next
  function automatic logic [8:0][39:0] product_rows(
    input logic [16:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        flip
  );
    logic [16:0] window;
    logic minus;
    logic [8:0][39:0] rows;
    window = {multiplier, 1'b0};
    rows = '0;
    for (int j = 0; j < 8; j++) begin
      minus = window[2 * j + 2] ^ flip;
      rows[j] = rows[j] | (40'(booth_row(multiplicand, window[2 * j +: 3], minus)) << (2 * j));
      rows[j + 1] = rows[j + 1] | (40'(minus) << (2 * j));
    end
    return rows;
  endfunction

  function automatic logic [39:0] csa_sum(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // wallace tree, 18 rows and a late one to sum and carry
  function automatic logic [1:0][39:0] compress(input logic [17:0][39:0] rows, input logic [39:0] late);
    logic [11:0][39:0] level1;
    logic [8:0][39:0] level2;
    logic [5:0][39:0] level3;
    logic [3:0][39:0] level4;
    logic [2:0][39:0] level5;
    for (int i = 0; i < 6; i++) begin
      level1[2 * i] = csa_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[8] = late;
    for (int i = 0; i < 3; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = csa_sum(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      level4[2 * i + 1] = csa_carry(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return {csa_carry(level5[0], level5[1], level5[2]), csa_sum(level5[0], level5[1], level5[2])};
  endfunction

  // sum of two signed products with their own signs and a shifted initial term
  function automatic logic [1:0][39:0] product_pair(
    input logic [15:0] first_multiplicand,
    input logic [15:0] first_multiplier,
    input logic        first_flip,
    input logic [15:0] second_multiplicand,
    input logic [15:0] second_multiplier,
    input logic        second_flip,
    input logic [39:0] initial_term,
    input logic        initial_carry
  );
    logic [8:0][39:0] first_rows;
    logic [8:0][39:0] second_rows;
    first_rows = product_rows({first_multiplicand[15], first_multiplicand}, first_multiplier, first_flip);
    second_rows = product_rows({second_multiplicand[15], second_multiplicand}, second_multiplier, second_flip);
    first_rows[8] = first_rows[8] | SIGN_FIX_TWO | 40'(initial_carry);
    return compress({first_rows, second_rows}, initial_term);
  endfunction

  // signed product by an unsigned factor, plus half of the rounding step
  function automatic logic [1:0][39:0] product_scale(input logic [15:0] value, input logic [15:0] factor, input logic [4:0] shift);
    logic [8:0][39:0] rows;
    logic [39:0] half;
    rows = product_rows({1'b0, factor}, value, 1'b0);
    rows[8] = rows[8] | SIGN_FIX_ONE;
    half = (shift == 5'd0) ? 40'd0 : 40'd1 << (shift - 5'd1);
    return compress({rows, 360'd0}, half);
  endfunction

  // round half up and saturate, the half left out where it was added before
  function automatic logic [15:0] round_part(input logic [39:0] value, input logic [4:0] shift, input logic half);
    logic [40:0] shifted;
    logic [39:0] quotient;
    logic high;
    logic low;
    shifted = 41'($signed({value, 1'b0}) >>> shift);
    quotient = shifted[40:1];
    high = ~quotient[39] & ((|quotient[38:15]) | (&quotient[14:0]));
    low = quotient[39] & ~(&quotient[38:15]);
    if (high) begin
      return 16'h7fff;
    end
    if (low) begin
      return 16'h8000;
    end
    return quotient[15:0] + 16'(shifted[0] & half);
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
  logic             in_valid;
  logic             in_first;
  logic             in_last;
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

  // product tree
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic        flip_rr;
  logic        flip_ii;
  logic        flip_ir;
  logic        flip_ri;

  assign a_re = in_a[31:16];
  assign a_im = in_a[15:0];
  assign b_re = in_skip ? 16'd0 : in_b[31:16];
  assign b_im = in_skip ? 16'd0 : in_b[15:0];
  assign flip_rr = in_negate;
  assign flip_ii = ~(in_conj ^ in_negate);
  assign flip_ir = in_negate;
  assign flip_ri = in_conj ^ in_negate;

  // initial term, negated as ones' complement with the carry added in the tree
  logic [39:0] init_re_shifted;
  logic [39:0] init_im_shifted;
  logic        init_re_minus;
  logic        init_im_minus;
  logic [39:0] init_re;
  logic [39:0] init_im;
  logic        init_re_carry;
  logic        init_im_carry;

  assign init_re_shifted = 40'($signed(in_init[31:16])) << in_init_shift;
  assign init_im_shifted = 40'($signed(in_init[15:0])) << in_init_shift;
  assign init_re_minus = in_init_negate;
  assign init_im_minus = in_init_negate ^ in_init_conj;
  assign init_re = (in_init_use & in_first) ? init_re_shifted ^ {40{init_re_minus}} : 40'd0;
  assign init_im = (in_init_use & in_first) ? init_im_shifted ^ {40{init_im_minus}} : 40'd0;
  assign init_re_carry = in_init_use & in_first & init_re_minus;
  assign init_im_carry = in_init_use & in_first & init_im_minus;

  logic             tree_valid;
  logic             tree_done;
  logic             tree_first;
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
      tree_valid <= in_valid;
      tree_done <= in_valid & in_last;
    end
  end

  always_ff @(posedge gclk) begin
    tree_first <= in_first;
    tree_re <= product_pair(a_re, b_re, flip_rr, a_im, b_im, flip_ii, init_re, init_re_carry);
    tree_im <= product_pair(a_im, b_re, flip_ir, a_re, b_im, flip_ri, init_im, init_im_carry);
    tree_round_shift <= in_round_shift;
    tree_scale_use <= in_scale_use;
    tree_scale_shift <= in_scale_k0 - 5'(in_scale_n);
    tree_scale_y <= in_scale_y;
    tree_tag <= in_tag;
  end

  // accumulate
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] acc_re;
  logic [39:0] acc_im;

  assign base_re = tree_first ? 40'd0 : acc_re;
  assign base_im = tree_first ? 40'd0 : acc_im;

  logic             acc_done;
  logic [4:0]       acc_round_shift;
  logic             acc_scale_use;
  logic [4:0]       acc_scale_shift;
  logic [15:0]      acc_scale_y;
  logic [TAG_W-1:0] acc_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tree_done;
    end
  end

  always_ff @(posedge gclk) begin
    if (tree_valid) begin
      acc_re <= csa_sum(base_re, tree_re[0], tree_re[1]) + csa_carry(base_re, tree_re[0], tree_re[1]);
      acc_im <= csa_sum(base_im, tree_im[0], tree_im[1]) + csa_carry(base_im, tree_im[0], tree_im[1]);
    end
  end

  always_ff @(posedge gclk) begin
    acc_round_shift <= tree_round_shift;
    acc_scale_use <= tree_scale_use;
    acc_scale_shift <= tree_scale_shift;
    acc_scale_y <= tree_scale_y;
    acc_tag <= tree_tag;
  end

  // round
  logic             round_done;
  logic [31:0]      round_value;
  logic             round_scale_use;
  logic [4:0]       round_scale_shift;
  logic [15:0]      round_scale_y;
  logic [TAG_W-1:0] round_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      round_done <= 1'b0;
    end else begin
      round_done <= acc_done;
    end
  end

  always_ff @(posedge gclk) begin
    round_value <= {round_part(acc_re, acc_round_shift, 1'b1), round_part(acc_im, acc_round_shift, 1'b1)};
    round_scale_use <= acc_scale_use;
    round_scale_shift <= acc_scale_shift;
    round_scale_y <= acc_scale_y;
    round_tag <= acc_tag;
  end

  // scale product tree
  logic [1:0][39:0] scale_tree_re;
  logic [1:0][39:0] scale_tree_im;

  assign scale_tree_re = product_scale(round_value[31:16], round_scale_y, round_scale_shift);
  assign scale_tree_im = product_scale(round_value[15:0], round_scale_y, round_scale_shift);

  logic             scale_done;
  logic [1:0][32:0] scale_re;
  logic [1:0][32:0] scale_im;
  logic [31:0]      scale_rounded;
  logic             scale_use_delayed;
  logic [4:0]       scale_shift;
  logic [TAG_W-1:0] scale_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scale_done <= 1'b0;
    end else begin
      scale_done <= round_done;
    end
  end

  always_ff @(posedge gclk) begin
    scale_re <= {scale_tree_re[1][32:0], scale_tree_re[0][32:0]};
    scale_im <= {scale_tree_im[1][32:0], scale_tree_im[0][32:0]};
    scale_rounded <= round_value;
    scale_use_delayed <= round_scale_use;
    scale_shift <= round_scale_shift;
    scale_tag <= round_tag;
  end

  // scale product sum
  logic             product_done;
  logic [32:0]      product_re;
  logic [32:0]      product_im;
  logic [31:0]      product_rounded;
  logic             product_scale_use;
  logic [4:0]       product_shift;
  logic [TAG_W-1:0] product_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_done <= 1'b0;
    end else begin
      product_done <= scale_done;
    end
  end

  always_ff @(posedge gclk) begin
    product_re <= scale_re[0] + scale_re[1];
    product_im <= scale_im[0] + scale_im[1];
    product_rounded <= scale_rounded;
    product_scale_use <= scale_use_delayed;
    product_shift <= scale_shift;
    product_tag <= scale_tag;
  end

  // output registers
  logic [31:0] scaled;

  assign scaled = {round_part(40'($signed(product_re)), product_shift, 1'b0), round_part(40'($signed(product_im)), product_shift, 1'b0)};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_done;
    end
  end

  always_ff @(posedge gclk) begin
    result <= product_scale_use ? scaled : product_rounded;
    rounded <= product_rounded;
    result_tag <= product_tag;
  end

  assign busy = in_valid | tree_valid | acc_done | round_done | scale_done | product_done | result_valid;

endmodule

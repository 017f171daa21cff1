module jd_kalman #(
  parameter int MEMS = 11,
  parameter int TAG_W = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  output logic                                done,
  input  logic                                track_index,
  input  logic                                track_was_valid,
  input  logic [15:0]                         cur_ar,
  input  logic [15:0]                         cur_q,
  input  logic [15:0]                         cur_r,
  input  logic [15:0]                         cur_p0,
  input  logic [4:0]                          shift_tap,
  output logic                                op_valid,
  input  logic                                op_ready,
  output logic [MEMS-1:0]                     op_rd,
  output logic [MEMS-1:0][7:0]                op_addr,
  output logic                                op_chip_rd,
  output logic [9:0]                          op_chip_word,
  output logic                                op_chip_odd,
  output logic [jd_pkg::LANES-1:0]            op_step,
  output logic [jd_pkg::LANES-1:0]            op_first,
  output logic [jd_pkg::LANES-1:0]            op_last,
  output logic [jd_pkg::LANES-1:0]            op_skip,
  output logic [jd_pkg::LANES-1:0]            op_negate,
  output logic [jd_pkg::LANES-1:0]            op_conj,
  output logic [jd_pkg::LANES-1:0][4:0]       op_a_sel,
  output logic [jd_pkg::LANES-1:0][4:0]       op_b_sel,
  output logic [jd_pkg::LANES-1:0][4:0]       op_c_sel,
  output logic [jd_pkg::LANES-1:0][2:0]       op_const_sel,
  output logic [jd_pkg::LANES-1:0]            op_init_use,
  output logic [jd_pkg::LANES-1:0]            op_init_conj,
  output logic [jd_pkg::LANES-1:0]            op_init_negate,
  output logic [jd_pkg::LANES-1:0]            op_scale_use,
  output logic [jd_pkg::LANES-1:0][TAG_W-1:0] op_tag,
  output logic [4:0]                          op_init_shift,
  output logic [4:0]                          op_round_shift,
  output logic [4:0]                          op_scale_k0,
  input  logic                                engine_idle,
  input  logic [jd_pkg::LANES-1:0]            lane_credit,
  input  logic                                pivot_valid,
  input  logic                                pivot_clamped,
  output logic                                pivot_base_load,
  output logic [3:0]                          pivot_mem,
  output logic [7:0]                          pivot_base
);

  always_ff @(posedge clk) begin
    done <= start;
    if (!rst_n) begin
      done <= 1'b0;
    end
  end

  assign op_valid = 1'b0;
  assign op_rd = '0;
  assign op_addr = '0;
  assign op_chip_rd = 1'b0;
  assign op_chip_word = '0;
  assign op_chip_odd = 1'b0;
  assign op_step = '0;
  assign op_first = '0;
  assign op_last = '0;
  assign op_skip = '0;
  assign op_negate = '0;
  assign op_conj = '0;
  assign op_a_sel = '0;
  assign op_b_sel = '0;
  assign op_c_sel = '0;
  assign op_const_sel = '0;
  assign op_init_use = '0;
  assign op_init_conj = '0;
  assign op_init_negate = '0;
  assign op_scale_use = '0;
  assign op_tag = '0;
  assign op_init_shift = '0;
  assign op_round_shift = '0;
  assign op_scale_k0 = '0;
  assign pivot_base_load = 1'b0;
  assign pivot_mem = '0;
  assign pivot_base = '0;

endmodule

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
  output logic                                issue_valid,
  input  logic                                op_ready,
  output logic [MEMS-1:0]                     issue_rd,
  output logic [MEMS-1:0][7:0]                issue_addr,
  output logic [jd_pkg::LANES-1:0]            issue_step,
  output logic [jd_pkg::LANES-1:0]            issue_first,
  output logic [jd_pkg::LANES-1:0]            issue_last,
  output logic [jd_pkg::LANES-1:0]            issue_skip,
  output logic [jd_pkg::LANES-1:0]            issue_negate,
  output logic [jd_pkg::LANES-1:0]            issue_conj,
  output logic [jd_pkg::LANES-1:0][4:0]       issue_a_sel,
  output logic [jd_pkg::LANES-1:0][4:0]       issue_b_sel,
  output logic [jd_pkg::LANES-1:0][4:0]       issue_c_sel,
  output logic [jd_pkg::LANES-1:0][2:0]       issue_const_sel,
  output logic [jd_pkg::LANES-1:0]            issue_init_use,
  output logic [jd_pkg::LANES-1:0]            issue_init_conj,
  output logic [jd_pkg::LANES-1:0]            issue_scale_use,
  output logic [jd_pkg::LANES-1:0][TAG_W-1:0] issue_tag,
  output logic [4:0]                          issue_init_shift,
  output logic [4:0]                          issue_round_shift,
  output logic [4:0]                          issue_scale_k0,
  input  logic                                engine_idle,
  input  logic [jd_pkg::LANES-1:0]            lane_credit,
  input  logic                                pivot_valid,
  input  logic                                pivot_clamped,
  output logic                                pivot_base_load,
  output logic [3:0]                          pivot_mem,
  output logic [7:0]                          pivot_base
);

  import jd_pkg::*;

  // memory numbers and operand sources
  localparam int MEM_TP = 0;
  localparam int MEM_CV0 = 1;
  localparam int MEM_CV3 = 4;
  localparam int MEM_FR0 = 6;
  localparam int MEM_VC0 = 9;
  localparam int MEM_VC1 = 10;
  localparam int SHARED_MEMS = 6;
  localparam logic [4:0] SRC_CONST = 5'd23;
  localparam logic [2:0] CONST_ONE = 3'd0;
  localparam logic [2:0] CONST_AR = 3'd1;
  localparam logic [2:0] CONST_Q = 3'd2;
  localparam logic [2:0] CONST_R = 3'd3;
  localparam logic [2:0] CONST_P0 = 3'd5;

  // word bases of the scratch areas
  localparam logic [7:0] CONST_WORD = 8'd64;
  localparam logic [7:0] NOISE_WORD = 8'd160;
  localparam logic [7:0] ROW_COPY_WORD = 8'd64;
  localparam logic [7:0] INNOVATION_WORD = 8'd128;
  localparam logic [7:0] FACTOR_WORD = 8'd64;
  localparam logic [7:0] RECIP_WORD = 8'd224;
  localparam logic [7:0] HLS_WORD = 8'd224;
  localparam logic [7:0] PRED_WORD = 8'd128;

  // from this column on every row below the pivot lies in another factor memory than the pivot row
  localparam logic [4:0] LAST_ROW_COPY = 5'd9;

  // a result is written 15 cycles after its last step is accepted and a reciprocal pivot 19 cycles after,
  // the waits add margin for a write that queues behind another lane of the same macro
  localparam int WAIT_WRITE = 19;
  localparam int WAIT_PIVOT = 22;

  typedef enum logic [3:0] {
    PT_IDLE,
    PT_CONST,
    PT_PRED_TAP,
    PT_PRED_COV,
    PT_INNOVATION,
    PT_ROW_COPY,
    PT_PIVOT,
    PT_FACTOR,
    PT_WHITEN,
    PT_GAIN,
    PT_TAP_UPDATE,
    PT_COV_UPDATE,
    PT_DRAIN
  } part_t;

  typedef struct packed {
    logic       mem_use;
    logic [3:0] mem;
    logic [7:0] addr;
    logic       entry;
    logic [2:0] konst;
  } source_t;

  function automatic source_t from_mem(input logic [3:0] mem, input logic [7:0] addr, input logic entry);
    source_t value;
    value.mem_use = 1'b1;
    value.mem = mem;
    value.addr = addr;
    value.entry = entry;
    value.konst = CONST_ONE;
    return value;
  endfunction

  function automatic source_t from_const(input logic [2:0] konst);
    source_t value;
    value = '0;
    value.konst = konst;
    return value;
  endfunction

  function automatic logic [4:0] select(input source_t value);
    return value.mem_use ? {value.mem, value.entry} : SRC_CONST;
  endfunction

  function automatic logic [TAG_W-1:0] write_tag(input source_t value);
    return TAG_W'({1'b1, value.mem, value.addr, value.entry, 1'b0, 1'b0});
  endfunction

  // the crossbar also writes such a result to the same word of u_fr0 (from u_vc0) or u_fr1 (from u_vc1)
  function automatic logic [TAG_W-1:0] write_twice_tag(input source_t value);
    return TAG_W'({1'b1, value.mem, value.addr, value.entry, 1'b0, 1'b1});
  endfunction

  // upper triangle, row offsets of a 16x16 matrix
  function automatic logic [7:0] row_offset(input logic [3:0] row);
    case (row)
      4'd0: return 8'd0;
      4'd1: return 8'd16;
      4'd2: return 8'd31;
      4'd3: return 8'd45;
      4'd4: return 8'd58;
      4'd5: return 8'd70;
      4'd6: return 8'd81;
      4'd7: return 8'd91;
      4'd8: return 8'd100;
      4'd9: return 8'd108;
      4'd10: return 8'd115;
      4'd11: return 8'd121;
      4'd12: return 8'd126;
      4'd13: return 8'd130;
      4'd14: return 8'd133;
      default: return 8'd135;
    endcase
  endfunction

  // update order of the upper triangle by 4x4 blocks, so that a group reads one word of each copy of Y
  function automatic logic [7:0] update_entry(input logic [7:0] position);
    logic [7:0] block_start;
    logic [1:0] block_row;
    logic [1:0] block_col;
    logic [3:0] offset;
    logic [1:0] row;
    logic [1:0] col;
    block_start = 8'd0;
    block_row = 2'd0;
    block_col = 2'd0;
    for (int b = 0; b < 10; b++) begin
      automatic logic [7:0] first;
      automatic logic [1:0] first_row;
      automatic logic [1:0] first_col;
      case (b)
        0: begin first = 8'd0; first_row = 2'd0; first_col = 2'd0; end
        1: begin first = 8'd10; first_row = 2'd0; first_col = 2'd1; end
        2: begin first = 8'd26; first_row = 2'd1; first_col = 2'd1; end
        3: begin first = 8'd36; first_row = 2'd0; first_col = 2'd2; end
        4: begin first = 8'd52; first_row = 2'd1; first_col = 2'd2; end
        5: begin first = 8'd68; first_row = 2'd2; first_col = 2'd2; end
        6: begin first = 8'd78; first_row = 2'd0; first_col = 2'd3; end
        7: begin first = 8'd94; first_row = 2'd1; first_col = 2'd3; end
        8: begin first = 8'd110; first_row = 2'd2; first_col = 2'd3; end
        default: begin first = 8'd126; first_row = 2'd3; first_col = 2'd3; end
      endcase
      if (position >= first) begin
        block_start = first;
        block_row = first_row;
        block_col = first_col;
      end
    end
    offset = 4'(position - block_start);
    if (block_row != block_col) begin
      row = offset[3:2];
      col = offset[1:0];
    end else begin
      case (offset)
        4'd0: begin row = 2'd0; col = 2'd0; end
        4'd1: begin row = 2'd0; col = 2'd1; end
        4'd2: begin row = 2'd0; col = 2'd2; end
        4'd3: begin row = 2'd0; col = 2'd3; end
        4'd4: begin row = 2'd1; col = 2'd1; end
        4'd5: begin row = 2'd1; col = 2'd2; end
        4'd6: begin row = 2'd1; col = 2'd3; end
        4'd7: begin row = 2'd2; col = 2'd2; end
        4'd8: begin row = 2'd2; col = 2'd3; end
        default: begin row = 2'd3; col = 2'd3; end
      endcase
    end
    return {block_row, row, block_col, col};
  endfunction

  // covariance entry (row, column), row at most column, is word W = 68 (8 track + shift) + position / 2,
  // held in u_cv(W mod 5) at W div 5. W div 5 is taken as 13 block + (3 block + position / 2) div 5 to keep the divider small,
  // and the sum is formed one stage ahead of the division.
  function automatic logic [12:0] cov_word(input logic track, input logic [2:0] shift, input logic [3:0] row, input logic [3:0] column);
    logic [7:0] position;
    logic [3:0] block;
    position = row_offset(row) + 8'(column - row);
    block = {track, shift};
    return {position[0], block, 8'(block) * 8'd3 + 8'(position[7:1])};
  endfunction

  function automatic source_t cov_place(input logic [12:0] word);
    logic [15:0] product;
    logic [4:0]  quotient;
    logic [7:0]  remainder;
    product = 16'(word[7:0]) * 16'd205;
    quotient = product[14:10];
    remainder = word[7:0] - 8'(quotient) * 8'd5;
    return from_mem(4'(MEM_CV0) + remainder[3:0], 8'(word[11:8]) * 8'd13 + 8'(quotient), word[12]);
  endfunction

  // factor entry L[row][column], row above column, of one shift
  function automatic logic [4:0] factor_base(input logic [2:0] pair, input logic [1:0] class_index);
    case ({pair, class_index})
      {3'd1, 2'd0}: return 5'd1;
      {3'd2, 2'd0}: return 5'd2;
      {3'd2, 2'd1}: return 5'd1;
      {3'd2, 2'd2}: return 5'd1;
      {3'd3, 2'd0}: return 5'd4;
      {3'd3, 2'd1}: return 5'd2;
      {3'd3, 2'd2}: return 5'd3;
      {3'd4, 2'd0}: return 5'd7;
      {3'd4, 2'd1}: return 5'd4;
      {3'd4, 2'd2}: return 5'd5;
      {3'd5, 2'd0}: return 5'd10;
      {3'd5, 2'd1}: return 5'd7;
      {3'd5, 2'd2}: return 5'd8;
      {3'd6, 2'd0}: return 5'd14;
      {3'd6, 2'd1}: return 5'd10;
      {3'd6, 2'd2}: return 5'd12;
      {3'd7, 2'd0}: return 5'd19;
      {3'd7, 2'd1}: return 5'd14;
      {3'd7, 2'd2}: return 5'd16;
      default: return 5'd0;
    endcase
  endfunction

  // base-4 digits sum to the value modulo 3
  function automatic logic [1:0] modulo_three(input logic [4:0] value);
    logic [2:0] digits;
    digits = 3'(value[1:0]) + 3'(value[3:2]) + 3'(value[4]);
    case (digits)
      3'd0, 3'd3, 3'd6: return 2'd0;
      3'd1, 3'd4, 3'd7: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic source_t factor_at(input logic [2:0] shift, input logic [3:0] row, input logic [3:0] column);
    logic [2:0] pair;
    logic [1:0] class_index;
    logic [1:0] bank;
    logic [7:0] third;
    pair = row[3:1];
    class_index = modulo_three(5'(pair) + 5'(column));
    bank = modulo_three(5'(pair) + 5'(column) + 5'(shift));
    third = 8'(column) * 8'd11;
    return from_mem(4'(MEM_FR0) + 4'(bank), FACTOR_WORD + 8'(shift) * 8'd24 + 8'(factor_base(pair, class_index)) + 8'(third[7:5]), row[0]);
  endfunction

  function automatic source_t recip_at(input logic [3:0] column, input logic [2:0] shift);
    return from_mem(4'(MEM_CV0) + 4'(column[3]), RECIP_WORD + {3'b000, column[2:0], 2'b00} + 8'(shift[2:1]), shift[0]);
  endfunction

  function automatic source_t tap_at(input logic [7:0] base, input logic [2:0] shift, input logic [3:0] tap);
    return from_mem(4'(MEM_TP), base + {2'b00, shift, 3'b000} + 8'(tap[3:1]), tap[0]);
  endfunction

  function automatic source_t estimate_at(input logic [2:0] shift, input logic [3:0] tap);
    logic [6:0] index;
    index = {shift, tap};
    return from_mem(4'(MEM_CV3) + 4'(index[6]), HLS_WORD + 8'(index[5:1]), index[0]);
  endfunction

  // innovation and whitened innovation of all shifts, shift pairs share a word
  function automatic source_t innovation_at(input logic [2:0] shift, input logic [3:0] index);
    return from_mem(4'(MEM_VC0) + 4'(shift[1] ^ index[0]), INNOVATION_WORD + {3'b000, index, 1'b0} + 8'(shift[2]), shift[0]);
  endfunction

  function automatic source_t row_copy_at(input logic [2:0] shift, input logic [3:0] column);
    return from_mem(4'(MEM_VC0), ROW_COPY_WORD + {2'b00, shift, 3'b000} + 8'(column[3:1]), column[0]);
  endfunction

  function automatic source_t const_word_at(input logic entry);
    return from_mem(4'(MEM_VC1), CONST_WORD, entry);
  endfunction

  // q is kept in memory as well, because a lane takes one constant per step
  function automatic source_t noise_word_at();
    return from_mem(4'(MEM_VC0), NOISE_WORD, 1'b0);
  endfunction

  // gain Y of the current shift, row-major, word pairs alternate between the vector memories
  function automatic source_t gain_at(input logic [3:0] row, input logic [3:0] column);
    return from_mem(4'(MEM_VC0) + 4'(column[1]), {2'b00, row, column[3:2]}, column[0]);
  endfunction

  // second copy of Y in the factor memories, same words as in the vector memories
  function automatic source_t gain_copy_at(input logic [3:0] row, input logic [3:0] column);
    return from_mem(4'(MEM_FR0) + 4'(column[1]), {2'b00, row, column[3:2]}, column[0]);
  endfunction

  // sequence state, the prediction of rows 1 to 15 runs between the groups of the factorization
  part_t       part;
  logic [2:0]  shift;
  logic [4:0]  column;
  logic [6:0]  group;
  part_t       side_part;
  logic [4:0]  side_row;
  logic [2:0]  side_shift;
  logic [2:0]  side_group;
  logic        turn;
  logic [4:0]  step;
  logic [LANES-1:0] served;
  logic [4:0]  sigma;
  logic [4:0]  white_k0;
  logic        track;
  logic        prior_valid;

  // plan register, the generated step with factor and covariance entries still given by position
  typedef struct packed {
    logic [LANES-1:0]            on;
    source_t [LANES-1:0]         a;
    source_t [LANES-1:0]         b;
    source_t [LANES-1:0]         c;
    logic [LANES-1:0]            c_read;
    logic [LANES-1:0]            skip;
    logic [LANES-1:0]            negate;
    logic [LANES-1:0]            conj;
    logic [LANES-1:0]            init;
    logic [LANES-1:0]            init_conj;
    logic [LANES-1:0]            scale;
    logic [LANES-1:0]            pivot;
    logic [LANES-1:0][TAG_W-1:0] tag;
    logic [LANES-1:0][10:0]      cov_index;
    logic [LANES-1:0]            cov_a;
    logic [LANES-1:0]            cov_c;
    logic [LANES-1:0]            cov_tag;
    logic [LANES-1:0][10:0]      factor_a;
    logic [LANES-1:0][10:0]      factor_tag;
    logic [LANES-1:0]            factor_use;
    logic [LANES-1:0]            factor_b;
    logic [LANES-1:0]            same_ab;
    logic                        factor_write;
    logic [3:0]                  column;
    logic [4:0]                  init_shift;
    logic [4:0]                  round_shift;
    logic [4:0]                  scale_k0;
    logic                        first;
    logic                        last;
    logic [2:0]                  group;
    logic                        main_last;
    logic                        copy;
    logic                        gain;
    logic                        pivot_last;
    logic                        row_done;
    logic                        row_odd;
  } plan_t;

  plan_t plan;
  plan_t planned;
  logic  plan_valid;
  logic  plan_load;

  // draft register, the step with factor words and covariance sums, before the division by 5
  typedef struct packed {
    logic [LANES-1:0]            on;
    source_t [LANES-1:0]         a;
    source_t [LANES-1:0]         b;
    source_t [LANES-1:0]         c;
    logic [LANES-1:0]            c_read;
    logic [LANES-1:0]            skip;
    logic [LANES-1:0]            negate;
    logic [LANES-1:0]            conj;
    logic [LANES-1:0]            init;
    logic [LANES-1:0]            init_conj;
    logic [LANES-1:0]            scale;
    logic [LANES-1:0]            pivot;
    logic [LANES-1:0][TAG_W-1:0] tag;
    logic [LANES-1:0][12:0]      cov_word;
    logic [LANES-1:0]            cov_a;
    logic [LANES-1:0]            cov_c;
    logic [LANES-1:0]            cov_tag;
    logic [4:0]                  init_shift;
    logic [4:0]                  round_shift;
    logic [4:0]                  scale_k0;
    logic                        first;
    logic                        last;
    logic [2:0]                  group;
    logic                        main_last;
    logic                        copy;
    logic                        gain;
    logic                        pivot_last;
    logic                        row_done;
    logic                        row_odd;
  } draft_t;

  draft_t draft;
  draft_t drafted;
  logic   draft_valid;
  logic   draft_load;

  // step register, a generated step waits here for its read ports, credits and the operation register
  logic                        hold_valid;
  logic [LANES-1:0]            hold_on;
  source_t [LANES-1:0]         hold_a;
  source_t [LANES-1:0]         hold_b;
  source_t [LANES-1:0]         hold_c;
  logic [LANES-1:0]            hold_c_read;
  logic [LANES-1:0]            hold_skip;
  logic [LANES-1:0]            hold_negate;
  logic [LANES-1:0]            hold_conj;
  logic [LANES-1:0]            hold_init;
  logic [LANES-1:0]            hold_init_conj;
  logic [LANES-1:0]            hold_scale;
  logic [LANES-1:0]            hold_pivot;
  logic [LANES-1:0][TAG_W-1:0] hold_tag;
  logic [LANES-1:0][LANES-1:0] hold_clash;
  logic [2**LANES-1:0]         hold_crowded;
  logic [LANES-1:0][MEMS-1:0][2:0] hold_read;
  logic [4:0]                  hold_init_shift;
  logic [4:0]                  hold_round_shift;
  logic [4:0]                  hold_scale_k0;
  logic                        hold_first;
  logic                        hold_last;
  logic [2:0]                  hold_group;
  logic                        hold_main_last;
  logic                        hold_copy;
  logic                        hold_gain;
  logic                        hold_pivot_last;
  logic                        hold_row_done;
  logic                        hold_row_odd;
  logic                        hold_load;
  logic                        hold_done;

  // arbitration of the held step
  logic [LANES-1:0]     take;
  logic [MEMS-1:0]      gen_rd;
  logic [MEMS-1:0][7:0] gen_addr;
  logic                 step_complete;
  logic                 launch_open;
  logic                 gen_fire;
  logic                 group_done;
  logic [2:0]           pivot_shift;

  // wait counters, loaded when an operation is accepted and counted down to zero
  logic [4:0]       wait_write;
  logic [4:0]       wait_copy;
  logic [7:0][4:0]  wait_pivot;
  logic [5:0][4:0]  wait_gain;
  logic [1:0][4:0]  wait_row;

  // the operation still in the register counts as accepted now
  logic             op_main_last;
  logic             op_copy;
  logic             op_gain;
  logic [2:0]       op_gain_group;
  logic             op_pivot;
  logic [2:0]       op_pivot_shift;
  logic             op_row_done;
  logic             op_row_odd;
  logic             clear_write;
  logic             clear_copy;
  logic [7:0]       clear_pivot;
  logic [5:0]       clear_gain;
  logic [1:0]       clear_row;

  // operation as issued, held in the spare while the operation register waits
  typedef struct packed {
    logic [MEMS-1:0]            rd;
    logic [MEMS-1:0][7:0]       addr;
    logic [LANES-1:0]           step;
    logic                       first;
    logic                       last;
    logic [LANES-1:0]           skip;
    logic [LANES-1:0]           negate;
    logic [LANES-1:0]           conj;
    logic [LANES-1:0][4:0]      a_sel;
    logic [LANES-1:0][4:0]      b_sel;
    logic [LANES-1:0][4:0]      c_sel;
    logic [LANES-1:0][2:0]      const_sel;
    logic [LANES-1:0]           init_use;
    logic [LANES-1:0]           init_conj;
    logic [LANES-1:0]           scale_use;
    logic [LANES-1:0][TAG_W-1:0] tag;
    logic [4:0]                 init_shift;
    logic [4:0]                 round_shift;
    logic [4:0]                 scale_k0;
    logic                       main_last;
    logic                       copy;
    logic                       gain;
    logic [2:0]                 gain_group;
    logic                       pivot;
    logic [2:0]                 pivot_shift;
    logic                       row_done;
    logic                       row_odd;
  } issue_t;

  issue_t issued;
  issue_t spare;
  issue_t next_op;
  logic   spare_valid;

  always_comb begin
    clear_write = wait_write == '0 && !(op_valid && op_main_last) && !(spare_valid && spare.main_last) &&
                  !(hold_valid && hold_main_last) && !(draft_valid && draft.main_last) && !(plan_valid && plan.main_last);
    clear_copy = wait_copy == '0 && !(op_valid && op_copy) && !(spare_valid && spare.copy) && !(hold_valid && hold_copy) &&
                 !(draft_valid && draft.copy) && !(plan_valid && plan.copy);
    for (int s = 0; s < 8; s++) begin
      clear_pivot[s] = wait_pivot[s] == '0 && !(op_valid && op_pivot && op_pivot_shift == 3'(s)) &&
                       !(spare_valid && spare.pivot && spare.pivot_shift == 3'(s)) &&
                       !(hold_valid && hold_pivot_last) && !(draft_valid && draft.pivot_last) && !(plan_valid && plan.pivot_last);
    end
    for (int g = 0; g < 6; g++) begin
      clear_gain[g] = wait_gain[g] == '0 && !(op_valid && op_gain && op_gain_group == 3'(g)) &&
                      !(spare_valid && spare.gain && spare.gain_group == 3'(g)) &&
                      !(hold_valid && hold_gain && hold_group == 3'(g)) && !(draft_valid && draft.gain && draft.group == 3'(g)) &&
                      !(plan_valid && plan.gain && plan.group == 3'(g));
    end
    for (int r = 0; r < 2; r++) begin
      clear_row[r] = wait_row[r] == '0 && !(op_valid && op_row_done && op_row_odd == 1'(r)) &&
                     !(spare_valid && spare.row_done && spare.row_odd == 1'(r)) &&
                     !(hold_valid && hold_row_done && hold_row_odd == 1'(r)) &&
                     !(draft_valid && draft.row_done && draft.row_odd == 1'(r)) &&
                     !(plan_valid && plan.row_done && plan.row_odd == 1'(r));
    end
  end

  // barriers of the main stream, checked at the start of a group
  logic main_ready;
  logic side_ready;
  logic group_start;
  logic row_ready;

  assign group_start = step == 5'd0;
  assign row_ready = column == 5'd0 ||
                     ((side_part != PT_PRED_COV || side_row > column) && clear_row[column[0]]);

  always_comb begin
    main_ready = 1'b1;
    case (part)
      PT_PRED_TAP: begin
        main_ready = shift != 3'd0 || group != 7'd0 || clear_write;
      end
      PT_ROW_COPY: begin
        main_ready = shift != 3'd0 || group != 7'd0 || (clear_write && row_ready);
      end
      PT_PIVOT: begin
        main_ready = group != 7'd0 || (column != 5'd0 && column <= LAST_ROW_COPY) ||
                     (clear_write && row_ready);
      end
      PT_FACTOR: begin
        main_ready = !group_start ||
                     (clear_pivot[shift] && clear_copy);
      end
      PT_WHITEN: begin
        for (int l = 0; l < LANES; l++) begin
          automatic logic [3:0] lane_shift;
          lane_shift = 4'(3 * group + l);
          if (group_start && lane_shift < 4'd8 && !clear_pivot[lane_shift[2:0]]) begin
            main_ready = 1'b0;
          end
        end
      end
      PT_GAIN: begin
        main_ready = !group_start ||
                     (column == 5'd0 ? shift != 3'd0 || clear_write :
                                       clear_gain[group[2:0]]);
      end
      PT_TAP_UPDATE: begin
        main_ready = group != 7'd0 || !group_start || clear_write;
      end
      PT_IDLE, PT_DRAIN: begin
        main_ready = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign side_ready = side_part == PT_PRED_COV;

  // the stream that issues now
  part_t      gen_part;
  logic [2:0] gen_shift;
  logic [4:0] gen_column;
  logic [6:0] gen_group;
  logic       ready;

  assign gen_part = turn ? side_part : part;
  assign gen_shift = turn ? side_shift : shift;
  assign gen_column = turn ? side_row : column;
  assign gen_group = turn ? 7'(side_group) : group;
  assign ready = turn ? side_ready : main_ready;

  // lane operations of the current step
  logic [LANES-1:0]            lane_on;
  source_t [LANES-1:0]         a_src;
  source_t [LANES-1:0]         b_src;
  source_t [LANES-1:0]         c_src;
  logic [LANES-1:0]            lane_skip;
  logic [LANES-1:0]            lane_negate;
  logic [LANES-1:0]            lane_conj;
  logic [LANES-1:0]            lane_init;
  logic [LANES-1:0]            lane_init_conj;
  logic [LANES-1:0]            lane_scale;
  logic [LANES-1:0]            lane_pivot;
  logic [LANES-1:0][TAG_W-1:0] lane_tag;
  logic [LANES-1:0][10:0]      cov_index;
  logic [LANES-1:0]            cov_a;
  logic [LANES-1:0]            cov_c;
  logic [LANES-1:0]            cov_tag;
  logic [LANES-1:0][10:0]      factor_a;
  logic [LANES-1:0][10:0]      factor_tag;
  logic [LANES-1:0]            factor_use;
  logic [LANES-1:0]            factor_b;
  logic [LANES-1:0]            same_ab;
  logic [4:0]                  steps;
  logic                        last_group;
  logic [4:0]                  init_shift;
  logic [4:0]                  round_shift;
  logic [4:0]                  scale_k0;
  logic                        step_first;
  logic                        step_last;

  always_comb begin
    case (gen_part)
      PT_INNOVATION: steps = 5'd2;
      PT_PIVOT: steps = gen_column + 5'd1;
      PT_WHITEN: steps = (gen_column == 5'd0 ? 5'd1 : gen_column) + 5'd1;
      PT_FACTOR, PT_GAIN: steps = gen_column < 5'd2 ? 5'd2 : gen_column;
      PT_TAP_UPDATE, PT_COV_UPDATE: steps = 5'd16;
      default: steps = 5'd1;
    endcase
  end

  assign step_first = step == 5'd0;
  assign step_last = step == steps - 5'd1;

  always_comb begin
    lane_on = '0;
    a_src = '0;
    b_src = '0;
    c_src = '0;
    lane_skip = '0;
    lane_negate = '0;
    lane_conj = '0;
    lane_init = '0;
    lane_init_conj = '0;
    lane_scale = '0;
    lane_pivot = '0;
    lane_tag = '0;
    cov_index = '0;
    cov_a = '0;
    cov_c = '0;
    cov_tag = '0;
    factor_a = '0;
    factor_tag = '0;
    factor_use = '0;
    factor_b = '0;
    same_ab = '0;
    last_group = 1'b1;
    init_shift = '0;
    round_shift = '0;
    scale_k0 = 5'd15;

    case (gen_part)

      // a2, the constant 16384 and q
      PT_CONST: begin
        round_shift = 5'd15;
        last_group = gen_group == 7'd1;
        lane_on[0] = 1'b1;
        if (gen_group == 7'd0) begin
          init_shift = 5'd29;
          a_src[0] = from_const(CONST_AR);
          b_src[0] = from_const(CONST_AR);
          lane_tag[0] = write_tag(const_word_at(1'b1));
          lane_on[1] = 1'b1;
          lane_skip[1] = 1'b1;
          lane_init[1] = 1'b1;
          c_src[1] = from_const(CONST_ONE);
          lane_tag[1] = write_tag(const_word_at(1'b0));
        end else begin
          init_shift = 5'd15;
          lane_skip[0] = 1'b1;
          lane_init[0] = 1'b1;
          c_src[0] = from_const(CONST_Q);
          lane_tag[0] = write_tag(noise_word_at());
        end
      end

      // predicted taps
      PT_PRED_TAP: begin
        round_shift = 5'd15;
        last_group = gen_group == 7'd5;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] tap;
          tap = 6'(3 * gen_group + l);
          lane_on[l] = tap < 6'd16;
          lane_tag[l] = write_tag(tap_at(PRED_WORD + {1'b0, track, 6'd0}, gen_shift, tap[3:0]));
          if (prior_valid) begin
            a_src[l] = tap_at({1'b0, track, 6'd0}, gen_shift, tap[3:0]);
            b_src[l] = from_const(CONST_AR);
          end else begin
            lane_skip[l] = 1'b1;
          end
        end
      end

      // predicted covariance, row gen_column, written over the previous one
      PT_PRED_COV: begin
        init_shift = 5'd15;
        round_shift = 5'd15;
        last_group = gen_column + 5'(3 * gen_group + 3) > 5'd15;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] col;
          col = gen_column + 5'(3 * gen_group + l);
          lane_on[l] = col < 5'd16;
          lane_init[l] = col == gen_column;
          c_src[l] = noise_word_at();
          cov_index[l] = {gen_shift, gen_column[3:0], col[3:0]};
          cov_tag[l] = 1'b1;
          if (prior_valid) begin
            cov_a[l] = 1'b1;
            b_src[l] = const_word_at(1'b1);
          end else if (col == gen_column) begin
            a_src[l] = from_const(CONST_P0);
            b_src[l] = const_word_at(1'b1);
          end else begin
            lane_skip[l] = 1'b1;
          end
        end
      end

      // innovation v from the least-squares and predicted taps
      PT_INNOVATION: begin
        last_group = gen_group == 7'd5;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] tap;
          tap = 6'(3 * gen_group + l);
          lane_on[l] = tap < 6'd16;
          lane_tag[l] = write_tag(innovation_at(gen_shift, tap[3:0]));
          if (step_first) begin
            lane_init[l] = 1'b1;
            lane_skip[l] = 1'b1;
            c_src[l] = estimate_at(gen_shift, tap[3:0]);
          end else begin
            a_src[l] = tap_at(PRED_WORD + {1'b0, track, 6'd0}, gen_shift, tap[3:0]);
            b_src[l] = from_const(CONST_ONE);
            lane_negate[l] = 1'b1;
          end
        end
      end

      // copy of row gen_column of the factor, the broadcast operand of the column
      PT_ROW_COPY: begin
        last_group = 5'(3 * gen_group + 3) >= gen_column;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] k;
          k = 5'(3 * gen_group + l);
          lane_on[l] = k < gen_column;
          factor_use[l] = 1'b1;
            factor_a[l] = {gen_shift, gen_column[3:0], k[3:0]};
          b_src[l] = from_const(CONST_ONE);
          lane_tag[l] = write_tag(row_copy_at(gen_shift, k[3:0]));
        end
      end

      // pivots of the column, shifts 3 group + lane
      PT_PIVOT: begin
        init_shift = 5'd14;
        round_shift = 5'd14;
        last_group = gen_group == 7'd2;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [3:0] lane_shift;
          automatic logic [3:0] k;
          lane_shift = 4'(3 * gen_group + l);
          k = 4'(step - 5'd1);
          lane_on[l] = lane_shift < 4'd8;
          lane_pivot[l] = 1'b1;
          lane_tag[l] = TAG_W'(2);
          if (step_first) begin
            lane_init[l] = 1'b1;
            cov_index[l] = {lane_shift[2:0], gen_column[3:0], gen_column[3:0]};
            cov_c[l] = 1'b1;
            a_src[l] = from_const(CONST_R);
            b_src[l] = const_word_at(1'b0);
          end else begin
            factor_use[l] = 1'b1;
            factor_a[l] = {lane_shift[2:0], gen_column[3:0], k};
            same_ab[l] = 1'b1;
            lane_conj[l] = 1'b1;
            lane_negate[l] = 1'b1;
          end
        end
      end

      // entries below the pivot, rows column + 1 + 3 group + lane
      PT_FACTOR: begin
        init_shift = 5'd14;
        round_shift = 5'd14;
        last_group = 5'(3 * gen_group + 3) >= 5'd15 - gen_column;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] row;
          automatic logic [3:0] k;
          row = gen_column + 5'd1 + 5'(3 * gen_group + l);
          k = step[3:0];
          lane_on[l] = row < 5'd16;
          factor_tag[l] = {gen_shift, row[3:0], gen_column[3:0]};
          if (step < gen_column) begin
            factor_use[l] = 1'b1;
            factor_a[l] = {gen_shift, row[3:0], k};
            if (gen_column <= LAST_ROW_COPY) begin
              b_src[l] = row_copy_at(gen_shift, k);
            end else begin
              factor_b[l] = 1'b1;
            end
            lane_conj[l] = 1'b1;
            lane_negate[l] = 1'b1;
          end else begin
            lane_skip[l] = 1'b1;
          end
          if (step_first) begin
            lane_init[l] = 1'b1;
            lane_init_conj[l] = 1'b1;
            cov_index[l] = {gen_shift, gen_column[3:0], row[3:0]};
            cov_c[l] = 1'b1;
          end
          if (step_last) begin
            lane_scale[l] = 1'b1;
            c_src[l] = recip_at(gen_column[3:0], gen_shift);
          end
        end
      end

      // whitened innovation u of every shift, element gen_column
      PT_WHITEN: begin
        init_shift = sigma;
        round_shift = sigma;
        scale_k0 = white_k0;
        last_group = gen_group == 7'd2;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [3:0] lane_shift;
          automatic logic [3:0] k;
          lane_shift = 4'(3 * gen_group + l);
          k = 4'(step - 5'd1);
          lane_on[l] = lane_shift < 4'd8;
          lane_tag[l] = write_tag(innovation_at(lane_shift[2:0], gen_column[3:0]));
          if (step_first) begin
            lane_init[l] = 1'b1;
            lane_skip[l] = 1'b1;
            c_src[l] = innovation_at(lane_shift[2:0], gen_column[3:0]);
          end else if (gen_column == 5'd0) begin
            lane_skip[l] = 1'b1;
          end else begin
            factor_use[l] = 1'b1;
            factor_a[l] = {lane_shift[2:0], gen_column[3:0], k};
            b_src[l] = innovation_at(lane_shift[2:0], k);
            lane_negate[l] = 1'b1;
          end
          if (step_last) begin
            lane_scale[l] = 1'b1;
            c_src[l] = recip_at(gen_column[3:0], lane_shift[2:0]);
          end
        end
      end

      // gain Y, row gen_column, columns 3 group + lane
      PT_GAIN: begin
        init_shift = 5'd14;
        round_shift = 5'd14;
        last_group = gen_group == 7'd5;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] col;
          automatic logic [3:0] k;
          col = 6'(3 * gen_group + l);
          k = step[3:0];
          lane_on[l] = col < 6'd16;
          lane_tag[l] = write_twice_tag(gain_at(gen_column[3:0], col[3:0]));
          if (step < gen_column) begin
            factor_use[l] = 1'b1;
            factor_a[l] = {gen_shift, gen_column[3:0], k};
            b_src[l] = gain_at(k, col[3:0]);
            lane_negate[l] = 1'b1;
          end else begin
            lane_skip[l] = 1'b1;
          end
          if (step_first) begin
            lane_init[l] = 1'b1;
            cov_c[l] = 1'b1;
            if (col[4:0] >= gen_column) begin
              cov_index[l] = {gen_shift, gen_column[3:0], col[3:0]};
            end else begin
              cov_index[l] = {gen_shift, col[3:0], gen_column[3:0]};
              lane_init_conj[l] = 1'b1;
            end
          end
          if (step_last) begin
            lane_scale[l] = 1'b1;
            c_src[l] = recip_at(gen_column[3:0], gen_shift);
          end
        end
      end

      // posterior taps
      PT_TAP_UPDATE: begin
        init_shift = sigma;
        round_shift = sigma;
        last_group = gen_group == 7'd5;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] tap;
          automatic logic [3:0] k;
          tap = 6'(3 * gen_group + l);
          k = step[3:0];
          lane_on[l] = tap < 6'd16;
          lane_tag[l] = write_tag(tap_at({1'b0, track, 6'd0}, gen_shift, tap[3:0]));
          a_src[l] = innovation_at(gen_shift, k);
          b_src[l] = gain_copy_at(k, tap[3:0]);
          lane_conj[l] = 1'b1;
          if (step_first) begin
            lane_init[l] = 1'b1;
            c_src[l] = tap_at(PRED_WORD + {1'b0, track, 6'd0}, gen_shift, tap[3:0]);
          end
        end
      end

      // posterior covariance in 4x4 blocks, written over the prediction
      PT_COV_UPDATE: begin
        init_shift = 5'd14;
        round_shift = 5'd14;
        last_group = gen_group == 7'd45;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [7:0] position;
          automatic logic [3:0] row;
          automatic logic [3:0] col;
          automatic logic [3:0] k;
          position = 8'(3 * gen_group + l);
          {row, col} = update_entry(position);
          k = step[3:0];
          lane_on[l] = position < 8'd136;
          cov_index[l] = {gen_shift, row, col};
          cov_tag[l] = 1'b1;
          a_src[l] = gain_at(k, col);
          b_src[l] = gain_copy_at(k, row);
          lane_conj[l] = 1'b1;
          lane_negate[l] = 1'b1;
          if (step_first) begin
            lane_init[l] = 1'b1;
            cov_c[l] = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase

  end

  always_comb begin
    planned.on = lane_on;
    planned.a = a_src;
    planned.b = b_src;
    planned.c = c_src;
    planned.c_read = (lane_init & {LANES{step_first}}) | (lane_scale & {LANES{step_last}});
    planned.skip = lane_skip;
    planned.negate = lane_negate;
    planned.conj = lane_conj;
    planned.init = lane_init;
    planned.init_conj = lane_init_conj;
    planned.scale = lane_scale;
    planned.pivot = lane_pivot;
    planned.tag = lane_tag;
    planned.cov_index = cov_index;
    planned.cov_a = cov_a;
    planned.cov_c = cov_c;
    planned.cov_tag = cov_tag;
    planned.factor_a = factor_a;
    planned.factor_tag = factor_tag;
    planned.factor_use = factor_use;
    planned.factor_b = factor_b;
    planned.same_ab = same_ab;
    planned.factor_write = gen_part == PT_FACTOR;
    planned.column = gen_column[3:0];
    planned.init_shift = init_shift;
    planned.round_shift = round_shift;
    planned.scale_k0 = scale_k0;
    planned.first = step_first;
    planned.last = step_last;
    planned.group = gen_group[2:0];
    planned.main_last = step_last && !turn && gen_part != PT_PIVOT;
    planned.copy = step_last && gen_part == PT_ROW_COPY;
    planned.gain = step_last && gen_part == PT_GAIN;
    planned.pivot_last = step_last && gen_part == PT_PIVOT;
    planned.row_done = turn && gen_part == PT_PRED_COV && last_group && side_shift == 3'd7;
    planned.row_odd = side_row[0];
  end

  // factor words and covariance sums
  always_comb begin
    drafted.on = plan.on;
    drafted.a = plan.a;
    drafted.b = plan.b;
    drafted.c = plan.c;
    drafted.c_read = plan.c_read;
    drafted.skip = plan.skip;
    drafted.negate = plan.negate;
    drafted.conj = plan.conj;
    drafted.init = plan.init;
    drafted.init_conj = plan.init_conj;
    drafted.scale = plan.scale;
    drafted.pivot = plan.pivot;
    drafted.tag = plan.tag;
    drafted.cov_a = plan.cov_a;
    drafted.cov_c = plan.cov_c;
    drafted.cov_tag = plan.cov_tag;
    for (int l = 0; l < LANES; l++) begin
      automatic source_t factor_location;
      drafted.cov_word[l] = cov_word(track, plan.cov_index[l][10:8], plan.cov_index[l][7:4], plan.cov_index[l][3:0]);
      factor_location = factor_at(plan.factor_a[l][10:8], plan.factor_a[l][7:4], plan.factor_a[l][3:0]);
      if (plan.factor_use[l]) begin
        drafted.a[l] = factor_location;
      end
      if (plan.same_ab[l]) begin
        drafted.b[l] = factor_location;
      end
      if (plan.factor_b[l]) begin
        drafted.b[l] = factor_at(plan.factor_a[l][10:8], plan.column, plan.factor_a[l][3:0]);
      end
      if (plan.factor_write) begin
        drafted.tag[l] = write_tag(factor_at(plan.factor_tag[l][10:8], plan.factor_tag[l][7:4], plan.factor_tag[l][3:0]));
      end
    end
    drafted.init_shift = plan.init_shift;
    drafted.round_shift = plan.round_shift;
    drafted.scale_k0 = plan.scale_k0;
    drafted.first = plan.first;
    drafted.last = plan.last;
    drafted.group = plan.group;
    drafted.main_last = plan.main_last;
    drafted.copy = plan.copy;
    drafted.gain = plan.gain;
    drafted.pivot_last = plan.pivot_last;
    drafted.row_done = plan.row_done;
    drafted.row_odd = plan.row_odd;
  end

  // covariance addresses, the division by 5 takes the second stage
  source_t [LANES-1:0]         final_a;
  source_t [LANES-1:0]         final_b;
  source_t [LANES-1:0]         final_c;
  logic [LANES-1:0][TAG_W-1:0] final_tag;

  always_comb begin
    final_a = draft.a;
    final_b = draft.b;
    final_c = draft.c;
    final_tag = draft.tag;
    for (int l = 0; l < LANES; l++) begin
      automatic source_t cov_location;
      cov_location = cov_place(draft.cov_word[l]);
      if (draft.cov_a[l]) begin
        final_a[l] = cov_location;
      end
      if (draft.cov_c[l]) begin
        final_c[l] = cov_location;
      end
      if (draft.cov_tag[l]) begin
        final_tag[l] = write_tag(cov_location);
      end
    end
  end

  // read clash between two lanes, one word per macro and one word of u_tp and u_cv0..4 together
  function automatic logic clash(input source_t first, input source_t second);
    if (!first.mem_use || !second.mem_use) begin
      return 1'b0;
    end
    if (first.mem < 4'(SHARED_MEMS) && second.mem < 4'(SHARED_MEMS)) begin
      return first.mem != second.mem || first.addr != second.addr;
    end
    return first.mem == second.mem && first.addr != second.addr;
  endfunction

  // clashes are decided on the covariance sums, to keep the division by 5 off this path. a sum names
  // exactly one word, and covariance words (0..217) never share a word with another read of u_cv0..4 (224 up)
  typedef struct packed {
    logic        read;
    logic        cov;
    logic [11:0] word;
    logic [3:0]  mem;
    logic [7:0]  addr;
    logic        entry;
  } read_t;

  function automatic logic early_clash(input read_t first, input read_t second);
    if (!first.read || !second.read) begin
      return 1'b0;
    end
    if (first.cov && second.cov) begin
      return first.word != second.word;
    end
    if (first.cov) begin
      return second.mem < 4'(SHARED_MEMS);
    end
    if (second.cov) begin
      return first.mem < 4'(SHARED_MEMS);
    end
    if (first.mem < 4'(SHARED_MEMS) && second.mem < 4'(SHARED_MEMS)) begin
      return first.mem != second.mem || first.addr != second.addr;
    end
    return first.mem == second.mem && first.addr != second.addr;
  endfunction

  read_t [LANES-1:0][2:0]      read_view;
  logic [LANES-1:0][LANES-1:0] final_clash;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int operand = 0; operand < 3; operand++) begin
        automatic source_t value;
        value = operand == 0 ? draft.a[l] : (operand == 1 ? draft.b[l] : draft.c[l]);
        read_view[l][operand].cov = (operand == 0 && draft.cov_a[l]) || (operand == 2 && draft.cov_c[l]);
        read_view[l][operand].read = (value.mem_use || read_view[l][operand].cov) && (operand != 2 || draft.c_read[l]);
        read_view[l][operand].word = draft.cov_word[l][11:0];
        read_view[l][operand].mem = value.mem;
        read_view[l][operand].addr = value.addr;
        read_view[l][operand].entry = read_view[l][operand].cov ? draft.cov_word[l][12] : value.entry;
      end
    end
    final_clash = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        for (int x = 0; x < 3; x++) begin
          for (int y = 0; y < 3; y++) begin
            if (early_clash(read_view[first][x], read_view[second][y])) begin
              final_clash[first][second] = 1'b1;
            end
          end
        end
      end
    end
  end

  // lane sets that would read more halves than the crossbar has buses
  // Two covariance reads share a half when their sums and entries match. A covariance read and any
  // other read are counted apart, which is exact for every set of lanes that does not clash.
  function automatic logic early_same_half(input read_t first, input read_t second);
    if (!first.read || !second.read || first.entry != second.entry || first.cov != second.cov) begin
      return 1'b0;
    end
    return first.cov ? first.word == second.word : first.mem == second.mem;
  endfunction

  localparam int READS = 3 * LANES;
  localparam int SETS = 2 ** LANES;

  logic [READS-1:0][READS-1:0] read_same;
  logic [SETS-1:0]             final_crowded;

  always_comb begin
    read_same = '0;
    for (int j = 0; j < READS; j++) begin
      for (int i = 0; i < j; i++) begin
        read_same[j][i] = early_same_half(read_view[i / 3][i % 3], read_view[j / 3][j % 3]);
      end
    end
    for (int set = 0; set < SETS; set++) begin
      automatic int halves_read;
      halves_read = 0;
      for (int j = 0; j < READS; j++) begin
        automatic logic fresh;
        fresh = set[j / 3] && read_view[j / 3][j % 3].read;
        for (int i = 0; i < j; i++) begin
          if (set[i / 3] && read_same[j][i]) begin
            fresh = 1'b0;
          end
        end
        halves_read = halves_read + int'(fresh);
      end
      final_crowded[set] = halves_read > BUSES;
    end
  end

  // address operand of each lane and macro
  logic [LANES-1:0][MEMS-1:0][2:0] final_read;

  always_comb begin
    final_read = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int operand = 0; operand < 3; operand++) begin
        automatic source_t value;
        value = operand == 0 ? final_a[l] : (operand == 1 ? final_b[l] : final_c[l]);
        if (value.mem_use && (operand != 2 || draft.c_read[l])) begin
          final_read[l][value.mem] = 3'b001 << operand;
        end
      end
    end
  end

  // draft and step register load and release
  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan <= planned;
    end
    if (draft_load) begin
      draft <= drafted;
    end
    if (hold_load) begin
      hold_on <= draft.on;
      hold_a <= final_a;
      hold_b <= final_b;
      hold_c <= final_c;
      hold_c_read <= draft.c_read;
      hold_skip <= draft.skip;
      hold_negate <= draft.negate;
      hold_conj <= draft.conj;
      hold_init <= draft.init;
      hold_init_conj <= draft.init_conj;
      hold_scale <= draft.scale;
      hold_pivot <= draft.pivot;
      hold_tag <= final_tag;
      hold_clash <= final_clash;
      hold_crowded <= final_crowded;
      hold_read <= final_read;
      hold_init_shift <= draft.init_shift;
      hold_round_shift <= draft.round_shift;
      hold_scale_k0 <= draft.scale_k0;
      hold_first <= draft.first;
      hold_last <= draft.last;
      hold_group <= draft.group;
      hold_main_last <= draft.main_last;
      hold_copy <= draft.copy;
      hold_gain <= draft.gain;
      hold_pivot_last <= draft.pivot_last;
      hold_row_done <= draft.row_done;
      hold_row_odd <= draft.row_odd;
    end
    if (plan_load) begin
      plan_valid <= 1'b1;
    end else if (draft_load) begin
      plan_valid <= 1'b0;
    end
    if (draft_load) begin
      draft_valid <= 1'b1;
    end else if (hold_load) begin
      draft_valid <= 1'b0;
    end
    if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_done) begin
      hold_valid <= 1'b0;
    end
    if (hold_load || hold_done) begin
      served <= '0;
    end else if (gen_fire) begin
      served <= served | take;
    end
    if (!rst_n || start) begin
      plan_valid <= 1'b0;
      draft_valid <= 1'b0;
      hold_valid <= 1'b0;
      served <= '0;
    end
  end

  // clash check on the divided addresses
  logic [LANES-1:0][LANES-1:0] address_clash;

  always_comb begin
    address_clash = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        automatic source_t [2:0] one;
        automatic source_t [2:0] two;
        one = {hold_c[first], hold_b[first], hold_a[first]};
        two = {hold_c[second], hold_b[second], hold_a[second]};
        one[2].mem_use = hold_c[first].mem_use && hold_c_read[first];
        two[2].mem_use = hold_c[second].mem_use && hold_c_read[second];
        for (int x = 0; x < 3; x++) begin
          for (int y = 0; y < 3; y++) begin
            if (clash(one[x], two[y])) begin
              address_clash[first][second] = 1'b1;
            end
          end
        end
      end
    end
  end

  early_clash_exact: assert property (@(posedge clk) disable iff (!rst_n) hold_valid |-> hold_clash == address_clash);

  // halves on the divided addresses, for every lane set that does not clash
  logic [SETS-1:0] address_crowded;
  logic [SETS-1:0] set_clash;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      automatic logic [2 * MEMS-1:0] used;
      automatic int halves_read;
      used = '0;
      set_clash[set] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (set[l]) begin
          if (hold_a[l].mem_use) begin
            used[{hold_a[l].mem, hold_a[l].entry}] = 1'b1;
          end
          if (hold_b[l].mem_use) begin
            used[{hold_b[l].mem, hold_b[l].entry}] = 1'b1;
          end
          if (hold_c[l].mem_use && hold_c_read[l]) begin
            used[{hold_c[l].mem, hold_c[l].entry}] = 1'b1;
          end
          for (int other = 0; other < l; other++) begin
            if (set[other] && address_clash[other][l]) begin
              set_clash[set] = 1'b1;
            end
          end
        end
      end
      halves_read = 0;
      for (int half = 0; half < 2 * MEMS; half++) begin
        halves_read = halves_read + int'(used[half]);
      end
      address_crowded[set] = halves_read > BUSES;
    end
  end

  early_crowd_exact: assert property (@(posedge clk) disable iff (!rst_n) hold_valid |-> ((hold_crowded ^ address_crowded) & ~set_clash) == '0);

  // lanes taken this cycle, at most one pivot, no two lanes whose reads clash on a port and no more
  // halves than the crossbar has buses
  always_comb begin
    automatic logic pivot_taken;
    take = '0;
    gen_rd = '0;
    gen_addr = '0;
    pivot_taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      automatic logic ok;
      ok = hold_valid && hold_on[l] && !served[l];
      ok = ok && (!hold_last || lane_credit[l]);
      ok = ok && !(hold_last && hold_pivot[l] && pivot_taken);
      for (int other = 0; other < l; other++) begin
        ok = ok && !(take[other] && hold_clash[other][l]);
      end
      ok = ok && !hold_crowded[take | (LANES'(1) << l)];
      take[l] = ok;
      if (ok && hold_last && hold_pivot[l]) begin
        pivot_taken = 1'b1;
      end
    end
    // taken lanes never read two words of one macro, so their addresses are ORed
    for (int m = 0; m < MEMS; m++) begin
      for (int l = 0; l < LANES; l++) begin
        gen_rd[m] = gen_rd[m] || (take[l] && hold_read[l][m] != '0);
        gen_addr[m] = gen_addr[m] | ({8{take[l] && hold_read[l][m][0]}} & hold_a[l].addr) |
                      ({8{take[l] && hold_read[l][m][1]}} & hold_b[l].addr) |
                      ({8{take[l] && hold_read[l][m][2]}} & hold_c[l].addr);
      end
    end
  end

  assign step_complete = ((hold_on & ~served & ~take) == '0);

  // The step completes when every lane still owed can be taken together. This is formed from the
  // registers alone, so the load enables of the step, draft and plan registers skip the lane-by-lane
  // arbitration above.
  logic [LANES-1:0] owed_lanes;
  logic             owed_credit;
  logic             owed_clash;
  logic             owed_crowded;
  logic             owed_pivots;

  always_comb begin
    automatic int pivots;
    owed_lanes = hold_on & ~served;
    owed_credit = !hold_last || ((lane_credit | ~owed_lanes) == '1);
    owed_clash = 1'b0;
    pivots = 0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        if (owed_lanes[first] && owed_lanes[second] && hold_clash[first][second]) begin
          owed_clash = 1'b1;
        end
      end
      if (owed_lanes[first] && hold_pivot[first]) begin
        pivots = pivots + 1;
      end
    end
    owed_pivots = !hold_last || pivots <= 1;
  end

  assign owed_crowded = hold_crowded[owed_lanes];

  // operation register

  always_comb begin
    pivot_shift = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (take[l] && hold_pivot[l]) begin
        pivot_shift = 3'(3 * hold_group + l);
      end
    end
  end

  assign gen_fire = (|take) && !spare_valid;
  assign hold_done = hold_valid && !spare_valid && owed_lanes != '0 && owed_credit && !owed_clash && !owed_crowded && owed_pivots;
  assign hold_load = draft_valid && (!hold_valid || hold_done);
  assign draft_load = plan_valid && (!draft_valid || hold_load);
  assign plan_load = ready && gen_part != PT_IDLE && gen_part != PT_DRAIN && (!plan_valid || draft_load);
  assign group_done = plan_load && step_last;

  always_comb begin
    issued.rd = gen_rd;
    issued.addr = gen_addr;
    issued.step = take;
    issued.first = hold_first;
    issued.last = hold_last;
    issued.skip = hold_skip;
    issued.negate = hold_negate;
    issued.conj = hold_conj;
    for (int l = 0; l < LANES; l++) begin
      issued.a_sel[l] = select(hold_a[l]);
      issued.b_sel[l] = select(hold_b[l]);
      issued.c_sel[l] = select(hold_c[l]);
      issued.const_sel[l] = hold_a[l].konst | hold_b[l].konst | hold_c[l].konst;
    end
    issued.init_use = hold_init;
    issued.init_conj = hold_init_conj;
    issued.scale_use = hold_scale;
    issued.tag = hold_tag;
    issued.init_shift = hold_init_shift;
    issued.round_shift = hold_round_shift;
    issued.scale_k0 = hold_scale_k0;
    issued.main_last = hold_main_last;
    issued.copy = hold_copy;
    issued.gain = hold_gain;
    issued.gain_group = hold_group;
    issued.pivot = hold_pivot_last;
    issued.pivot_shift = pivot_shift;
    issued.row_done = hold_row_done;
    issued.row_odd = hold_row_odd;
  end

  // operation register
  // The register itself sits in the sequencer, which loads it from here during KAL. This unit keeps
  // only its valid bit and the bits that its wait counters need, loaded in the same cycles. The step
  // register issues only into a free spare, so op_ready reaches no counter and only selects what the
  // register loads. a lane can then have two last steps issued and not yet owed, which the credit
  // rule of the crossbar allows for
  logic op_valid;

  assign launch_open = !op_valid || op_ready;
  assign next_op = spare_valid ? spare : issued;

  assign issue_valid = spare_valid || gen_fire;
  assign issue_rd = next_op.rd;
  assign issue_addr = next_op.addr;
  assign issue_step = next_op.step;
  assign issue_first = {LANES{next_op.first}};
  assign issue_last = {LANES{next_op.last}};
  assign issue_skip = next_op.skip;
  assign issue_negate = next_op.negate;
  assign issue_conj = next_op.conj;
  assign issue_a_sel = next_op.a_sel;
  assign issue_b_sel = next_op.b_sel;
  assign issue_c_sel = next_op.c_sel;
  assign issue_const_sel = next_op.const_sel;
  assign issue_init_use = next_op.init_use;
  assign issue_init_conj = next_op.init_conj;
  assign issue_scale_use = next_op.scale_use;
  assign issue_tag = next_op.tag;
  assign issue_init_shift = next_op.init_shift;
  assign issue_round_shift = next_op.round_shift;
  assign issue_scale_k0 = next_op.scale_k0;

  always_ff @(posedge clk) begin
    if (launch_open) begin
      op_valid <= issue_valid;
      spare_valid <= 1'b0;
      op_main_last <= next_op.main_last;
      op_copy <= next_op.copy;
      op_gain <= next_op.gain;
      op_gain_group <= next_op.gain_group;
      op_pivot <= next_op.pivot;
      op_pivot_shift <= next_op.pivot_shift;
      op_row_done <= next_op.row_done;
      op_row_odd <= next_op.row_odd;
    end else if (gen_fire) begin
      spare_valid <= 1'b1;
    end
    if (!spare_valid) begin
      spare <= issued;
    end
    if (!rst_n) begin
      op_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

  step_done_exact: assert property (@(posedge clk) disable iff (!rst_n) hold_done == (gen_fire && step_complete));
  spare_only_behind_register: assert property (@(posedge clk) disable iff (!rst_n) spare_valid |-> op_valid);

  logic op_fire;

  assign op_fire = op_valid && op_ready;

  always_ff @(posedge clk) begin
    wait_write <= wait_write - 5'(wait_write != '0);
    wait_copy <= wait_copy - 5'(wait_copy != '0);
    for (int s = 0; s < 8; s++) begin
      wait_pivot[s] <= wait_pivot[s] - 5'(wait_pivot[s] != '0);
    end
    for (int g = 0; g < 6; g++) begin
      wait_gain[g] <= wait_gain[g] - 5'(wait_gain[g] != '0);
    end
    for (int r = 0; r < 2; r++) begin
      wait_row[r] <= wait_row[r] - 5'(wait_row[r] != '0);
    end
    if (op_fire && op_main_last) begin
      wait_write <= 5'(WAIT_WRITE - 1);
    end
    if (op_fire && op_copy) begin
      wait_copy <= 5'(WAIT_WRITE - 1);
    end
    if (op_fire && op_pivot) begin
      wait_pivot[op_pivot_shift] <= 5'(WAIT_PIVOT - 1);
    end
    if (op_fire && op_gain) begin
      wait_gain[op_gain_group] <= 5'(WAIT_WRITE - 1);
    end
    if (op_fire && op_row_done) begin
      wait_row[op_row_odd] <= 5'(WAIT_WRITE - 1);
    end
    if (!rst_n) begin
      wait_write <= '0;
      wait_copy <= '0;
      wait_pivot <= '0;
      wait_gain <= '0;
      wait_row <= '0;
    end
  end

  // loop counters
  logic [4:0] next_column;
  logic [2:0] pivot_column;

  assign next_column = column + 5'd1;
  assign pivot_base = RECIP_WORD + {3'b000, pivot_column, 2'b00};

  always_ff @(posedge clk) begin
    done <= 1'b0;
    pivot_base_load <= 1'b0;

    if (plan_load && !step_last) begin
      step <= step + 5'd1;
    end

    // prediction rows run one group at a time, between the groups of the main stream or while it waits
    if (turn) begin
      if (group_done) begin
        turn <= !main_ready;
      end else if (step == 5'd0 && !side_ready) begin
        turn <= 1'b0;
      end
    end else if (side_ready && (group_done || (group_start && !main_ready))) begin
      turn <= 1'b1;
    end

    if (group_done && turn) begin
      step <= '0;
      side_group <= side_group + 3'd1;
      if (last_group) begin
        side_group <= '0;
        side_shift <= side_shift + 3'd1;
        if (side_shift == 3'd7) begin
          side_row <= side_row + 5'd1;
          if (side_row == 5'd15) begin
            side_part <= PT_IDLE;
          end
        end
      end
    end

    if (group_done && !turn) begin
      step <= '0;
      group <= group + 7'd1;
      if (last_group) begin
        group <= '0;
        case (part)
          PT_CONST: begin
            part <= PT_PRED_TAP;
          end
          PT_PRED_TAP: begin
            shift <= shift + 3'd1;
            if (shift == 3'd7) begin
              part <= PT_PRED_COV;
            end
          end
          PT_PRED_COV: begin
            shift <= shift + 3'd1;
            if (shift == 3'd7) begin
              part <= PT_INNOVATION;
            end
          end
          PT_INNOVATION: begin
            shift <= shift + 3'd1;
            if (shift == 3'd7) begin
              part <= PT_PIVOT;
              pivot_base_load <= 1'b1;
              pivot_mem <= 4'(MEM_CV0);
              pivot_column <= 3'd0;
              side_part <= PT_PRED_COV;
              side_row <= 5'd1;
              side_shift <= '0;
              side_group <= '0;
            end
          end
          PT_ROW_COPY: begin
            shift <= shift + 3'd1;
            if (shift == 3'd7) begin
              part <= PT_PIVOT;
              pivot_base_load <= 1'b1;
              pivot_mem <= 4'(MEM_CV0) + 4'(column[3]);
              pivot_column <= column[2:0];
            end
          end
          PT_PIVOT: begin
            shift <= '0;
            part <= column == 5'd15 ? PT_WHITEN : PT_FACTOR;
          end
          PT_FACTOR: begin
            shift <= shift + 3'd1;
            if (shift == 3'd7) begin
              part <= PT_WHITEN;
            end
          end
          PT_WHITEN: begin
            shift <= '0;
            column <= next_column;
            if (column == 5'd15) begin
              column <= '0;
              part <= PT_GAIN;
            end else if (column >= LAST_ROW_COPY) begin
              part <= PT_PIVOT;
              pivot_base_load <= 1'b1;
              pivot_mem <= 4'(MEM_CV0) + 4'(next_column[3]);
              pivot_column <= next_column[2:0];
            end else begin
              part <= PT_ROW_COPY;
            end
          end
          PT_GAIN: begin
            column <= next_column;
            if (column == 5'd15) begin
              column <= '0;
              part <= PT_TAP_UPDATE;
            end
          end
          PT_TAP_UPDATE: begin
            part <= PT_COV_UPDATE;
          end
          PT_COV_UPDATE: begin
            shift <= shift + 3'd1;
            part <= shift == 3'd7 ? PT_DRAIN : PT_GAIN;
          end
          default: begin
            part <= PT_DRAIN;
          end
        endcase
      end
    end

    if (part == PT_DRAIN && engine_idle && !op_valid && !spare_valid && !hold_valid && !draft_valid && !plan_valid) begin
      part <= PT_IDLE;
      done <= 1'b1;
    end

    if (start) begin
      part <= PT_CONST;
      side_part <= PT_IDLE;
      turn <= 1'b0;
      shift <= '0;
      column <= '0;
      group <= '0;
      step <= '0;
      track <= track_index;
      prior_valid <= track_was_valid;
      sigma <= 5'd7 + shift_tap;
      white_k0 <= 5'd22 - shift_tap;
    end

    if (!rst_n) begin
      part <= PT_IDLE;
      side_part <= PT_IDLE;
      turn <= 1'b0;
      done <= 1'b0;
      pivot_base_load <= 1'b0;
      step <= '0;
    end
  end

endmodule

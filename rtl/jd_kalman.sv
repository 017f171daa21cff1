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

  // a result is written 12 cycles after its last step is taken, a reciprocal pivot 19 cycles after
  localparam int WAIT_WRITE = 16;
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
    PT_GAIN_COPY,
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

  function automatic logic [3:0] triangle_row(input logic [7:0] position);
    logic [3:0] row;
    row = '0;
    for (int r = 1; r < 16; r++) begin
      if (position >= row_offset(4'(r))) begin
        row = 4'(r);
      end
    end
    return row;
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

  // covariance entry (row, column), row at most column, of one shift of the tracked slot
  function automatic source_t cov_at(input logic track, input logic [2:0] shift, input logic [3:0] row, input logic [3:0] column);
    logic [7:0]  position;
    logic [10:0] word;
    logic [20:0] product;
    logic [7:0]  quotient;
    logic [10:0] remainder;
    position = row_offset(row) + 8'(column - row);
    word = (track ? 11'd544 : 11'd0) + 11'(shift) * 11'd68 + 11'(position[7:1]);
    product = 21'(word) * 21'd1639;
    quotient = product[20:13];
    remainder = word - 11'(quotient) * 11'd5;
    return from_mem(4'(MEM_CV0) + remainder[3:0], quotient, position[0]);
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

  function automatic source_t factor_at(input logic [2:0] shift, input logic [3:0] row, input logic [3:0] column);
    logic [2:0] pair;
    logic [1:0] class_index;
    logic [1:0] bank;
    pair = row[3:1];
    class_index = 2'((5'(pair) + 5'(column)) % 5'd3);
    bank = 2'((5'(pair) + 5'(column) + 5'(shift)) % 5'd3);
    return from_mem(4'(MEM_FR0) + 4'(bank), FACTOR_WORD + 8'(shift) * 8'd24 + 8'(factor_base(pair, class_index)) + 8'(column / 4'd3), row[0]);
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

  // copy of Y in the factor memories, same words as in the vector memories
  function automatic source_t gain_copy_at(input logic [3:0] row, input logic [3:0] column);
    return from_mem(4'(MEM_FR0) + 4'(column[1]), {2'b00, row, column[3:2]}, column[0]);
  endfunction

  // sequence state, the main stream and the single-term jobs run between its groups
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

  // ready stamps, taken when an operation is accepted
  logic [16:0]      now;
  logic [16:0]      stamp_write;
  logic [16:0]      stamp_copy;
  logic [7:0][16:0] stamp_pivot;
  logic [5:0][16:0] stamp_gain;
  logic [1:0][16:0] stamp_row;

  function automatic logic waited(input logic [16:0] current, input logic [16:0] stamp, input int delay);
    return (current - stamp) >= 17'(delay);
  endfunction

  // the operation still in the register counts as taken now
  logic             op_main_last;
  logic             op_copy;
  logic             op_gain;
  logic [2:0]       op_gain_group;
  logic             op_pivot;
  logic [2:0]       op_pivot_shift;
  logic             op_row_done;
  logic             op_row_odd;
  logic [16:0]      pending_write;
  logic [16:0]      pending_copy;
  logic [7:0][16:0] pending_pivot;
  logic [5:0][16:0] pending_gain;
  logic [1:0][16:0] pending_row;

  always_comb begin
    pending_write = op_valid && op_main_last ? now : stamp_write;
    pending_copy = op_valid && op_copy ? now : stamp_copy;
    for (int s = 0; s < 8; s++) begin
      pending_pivot[s] = op_valid && op_pivot && op_pivot_shift == 3'(s) ? now : stamp_pivot[s];
    end
    for (int g = 0; g < 6; g++) begin
      pending_gain[g] = op_valid && op_gain && op_gain_group == 3'(g) ? now : stamp_gain[g];
    end
    for (int r = 0; r < 2; r++) begin
      pending_row[r] = op_valid && op_row_done && op_row_odd == 1'(r) ? now : stamp_row[r];
    end
  end

  // barriers of the main stream, checked at the start of a group
  logic main_ready;
  logic side_ready;
  logic group_start;
  logic row_ready;

  assign group_start = step == 5'd0 && served == '0;
  assign row_ready = column == 5'd0 ||
                     ((side_part != PT_PRED_COV || side_row > column) && waited(now, pending_row[column[0]], WAIT_WRITE));

  always_comb begin
    main_ready = 1'b1;
    case (part)
      PT_PRED_TAP: begin
        main_ready = shift != 3'd0 || group != 7'd0 || waited(now, pending_write, WAIT_WRITE);
      end
      PT_ROW_COPY: begin
        main_ready = shift != 3'd0 || group != 7'd0 || (waited(now, pending_write, WAIT_WRITE) && row_ready);
      end
      PT_PIVOT: begin
        main_ready = group != 7'd0 || (column != 5'd0 && column <= LAST_ROW_COPY) ||
                     (waited(now, pending_write, WAIT_WRITE) && row_ready);
      end
      PT_FACTOR: begin
        main_ready = !group_start ||
                     (waited(now, pending_pivot[shift], WAIT_PIVOT) && waited(now, pending_copy, WAIT_WRITE));
      end
      PT_WHITEN: begin
        for (int l = 0; l < LANES; l++) begin
          automatic logic [3:0] lane_shift;
          lane_shift = 4'(3 * group + l);
          if (group_start && lane_shift < 4'd8 && !waited(now, pending_pivot[lane_shift[2:0]], WAIT_PIVOT)) begin
            main_ready = 1'b0;
          end
        end
      end
      PT_GAIN: begin
        main_ready = !group_start ||
                     (column == 5'd0 ? shift != 3'd0 || waited(now, pending_write, WAIT_WRITE) :
                                       waited(now, pending_gain[group[2:0]], WAIT_WRITE));
      end
      PT_TAP_UPDATE, PT_COV_UPDATE: begin
        main_ready = group != 7'd0 || !group_start || waited(now, pending_copy, WAIT_WRITE);
      end
      PT_IDLE, PT_GAIN_COPY, PT_DRAIN: begin
        main_ready = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // a row of Y is copied group by group behind the next row, whose groups have waited for it
  always_comb begin
    side_ready = 1'b0;
    case (side_part)
      PT_PRED_COV: begin
        side_ready = 1'b1;
      end
      PT_GAIN_COPY: begin
        if (part == PT_GAIN) begin
          side_ready = side_row + 5'd1 < column || (side_row + 5'd1 == column && 7'(side_group) < group);
        end else if (part == PT_GAIN_COPY) begin
          side_ready = side_row != 5'd15 || waited(now, pending_gain[side_group], WAIT_WRITE);
        end
      end
      default: begin
      end
    endcase
  end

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
          lane_tag[l] = write_tag(cov_at(track, gen_shift, gen_column[3:0], col[3:0]));
          if (prior_valid) begin
            a_src[l] = cov_at(track, gen_shift, gen_column[3:0], col[3:0]);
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
          a_src[l] = factor_at(gen_shift, gen_column[3:0], k[3:0]);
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
            c_src[l] = cov_at(track, lane_shift[2:0], gen_column[3:0], gen_column[3:0]);
            a_src[l] = from_const(CONST_R);
            b_src[l] = const_word_at(1'b0);
          end else begin
            a_src[l] = factor_at(lane_shift[2:0], gen_column[3:0], k);
            b_src[l] = factor_at(lane_shift[2:0], gen_column[3:0], k);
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
          lane_tag[l] = write_tag(factor_at(gen_shift, row[3:0], gen_column[3:0]));
          if (step < gen_column) begin
            a_src[l] = factor_at(gen_shift, row[3:0], k);
            b_src[l] = gen_column <= LAST_ROW_COPY ? row_copy_at(gen_shift, k) : factor_at(gen_shift, gen_column[3:0], k);
            lane_conj[l] = 1'b1;
            lane_negate[l] = 1'b1;
          end else begin
            lane_skip[l] = 1'b1;
          end
          if (step_first) begin
            lane_init[l] = 1'b1;
            lane_init_conj[l] = 1'b1;
            c_src[l] = cov_at(track, gen_shift, gen_column[3:0], row[3:0]);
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
            a_src[l] = factor_at(lane_shift[2:0], gen_column[3:0], k);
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
          lane_tag[l] = write_tag(gain_at(gen_column[3:0], col[3:0]));
          if (step < gen_column) begin
            a_src[l] = factor_at(gen_shift, gen_column[3:0], k);
            b_src[l] = gain_at(k, col[3:0]);
            lane_negate[l] = 1'b1;
          end else begin
            lane_skip[l] = 1'b1;
          end
          if (step_first) begin
            lane_init[l] = 1'b1;
            if (col[4:0] >= gen_column) begin
              c_src[l] = cov_at(track, gen_shift, gen_column[3:0], col[3:0]);
            end else begin
              c_src[l] = cov_at(track, gen_shift, col[3:0], gen_column[3:0]);
              lane_init_conj[l] = 1'b1;
            end
          end
          if (step_last) begin
            lane_scale[l] = 1'b1;
            c_src[l] = recip_at(gen_column[3:0], gen_shift);
          end
        end
      end

      // copy of row gen_column of Y for the updates
      PT_GAIN_COPY: begin
        last_group = gen_group == 7'd5;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] col;
          col = 6'(3 * gen_group + l);
          lane_on[l] = col < 6'd16;
          a_src[l] = gain_at(gen_column[3:0], col[3:0]);
          b_src[l] = from_const(CONST_ONE);
          lane_tag[l] = write_tag(gain_copy_at(gen_column[3:0], col[3:0]));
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
          lane_tag[l] = write_tag(cov_at(track, gen_shift, row, col));
          a_src[l] = gain_at(k, col);
          b_src[l] = gain_copy_at(k, row);
          lane_conj[l] = 1'b1;
          lane_negate[l] = 1'b1;
          if (step_first) begin
            lane_init[l] = 1'b1;
            c_src[l] = cov_at(track, gen_shift, row, col);
          end
        end
      end

      default: begin
      end
    endcase
  end

  // lanes taken this cycle, one read per port and at most one pivot
  logic [LANES-1:0]     take;
  logic [MEMS-1:0]      gen_rd;
  logic [MEMS-1:0][7:0] gen_addr;
  logic                 step_complete;

  function automatic logic fits(
    input source_t              value,
    input logic [MEMS-1:0]      used,
    input logic [MEMS-1:0][7:0] used_addr,
    input logic                 shared_used,
    input logic [3:0]           shared_mem,
    input logic [7:0]           shared_addr
  );
    if (!value.mem_use) begin
      return 1'b1;
    end
    if (value.mem < 4'(SHARED_MEMS)) begin
      return !shared_used || (shared_mem == value.mem && shared_addr == value.addr);
    end
    return !used[value.mem] || used_addr[value.mem] == value.addr;
  endfunction

  always_comb begin
    automatic logic       shared_used;
    automatic logic [3:0] shared_mem;
    automatic logic [7:0] shared_addr;
    automatic logic       pivot_taken;
    take = '0;
    gen_rd = '0;
    gen_addr = '0;
    shared_used = 1'b0;
    shared_mem = '0;
    shared_addr = '0;
    pivot_taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      automatic source_t c_read;
      automatic logic    ok;
      c_read = c_src[l];
      if (!((step_first && lane_init[l]) || (step_last && lane_scale[l]))) begin
        c_read.mem_use = 1'b0;
      end
      ok = lane_on[l] && !served[l] && ready;
      ok = ok && fits(a_src[l], gen_rd, gen_addr, shared_used, shared_mem, shared_addr);
      ok = ok && fits(b_src[l], gen_rd, gen_addr, shared_used, shared_mem, shared_addr);
      ok = ok && fits(c_read, gen_rd, gen_addr, shared_used, shared_mem, shared_addr);
      ok = ok && (!step_last || lane_credit[l]);
      ok = ok && !(step_last && lane_pivot[l] && pivot_taken);
      if (ok) begin
        take[l] = 1'b1;
        if (step_last && lane_pivot[l]) begin
          pivot_taken = 1'b1;
        end
        for (int operand = 0; operand < 3; operand++) begin
          automatic source_t value;
          value = operand == 0 ? a_src[l] : (operand == 1 ? b_src[l] : c_read);
          if (value.mem_use) begin
            gen_rd[value.mem] = 1'b1;
            gen_addr[value.mem] = value.addr;
            if (value.mem < 4'(SHARED_MEMS)) begin
              shared_used = 1'b1;
              shared_mem = value.mem;
              shared_addr = value.addr;
            end
          end
        end
      end
    end
  end

  assign step_complete = ((lane_on & ~served & ~take) == '0);

  // operation register
  logic       launch_open;
  logic       gen_fire;
  logic       group_done;
  logic [2:0] pivot_shift;

  always_comb begin
    pivot_shift = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (take[l] && lane_pivot[l]) begin
        pivot_shift = 3'(3 * gen_group + l);
      end
    end
  end

  assign launch_open = !op_valid || op_ready;
  assign gen_fire = (|take) && launch_open;
  assign group_done = gen_fire && step_complete && step_last;

  always_ff @(posedge clk) begin
    if (launch_open) begin
      op_valid <= gen_fire;
      op_rd <= gen_rd;
      op_addr <= gen_addr;
      op_init_shift <= init_shift;
      op_round_shift <= round_shift;
      op_scale_k0 <= scale_k0;
      op_main_last <= step_last && !turn && gen_part != PT_PIVOT;
      op_copy <= step_last && (gen_part == PT_ROW_COPY || gen_part == PT_GAIN_COPY);
      op_gain <= step_last && gen_part == PT_GAIN;
      op_gain_group <= gen_group[2:0];
      op_pivot <= step_last && gen_part == PT_PIVOT;
      op_pivot_shift <= pivot_shift;
      op_row_done <= turn && gen_part == PT_PRED_COV && last_group && side_shift == 3'd7;
      op_row_odd <= side_row[0];
      for (int l = 0; l < LANES; l++) begin
        op_step[l] <= take[l];
        op_first[l] <= step_first;
        op_last[l] <= step_last;
        op_skip[l] <= lane_skip[l];
        op_negate[l] <= lane_negate[l];
        op_conj[l] <= lane_conj[l];
        op_a_sel[l] <= select(a_src[l]);
        op_b_sel[l] <= select(b_src[l]);
        op_c_sel[l] <= select(c_src[l]);
        op_const_sel[l] <= a_src[l].konst | b_src[l].konst | c_src[l].konst;
        op_init_use[l] <= lane_init[l];
        op_init_conj[l] <= lane_init_conj[l];
        op_init_negate[l] <= 1'b0;
        op_scale_use[l] <= lane_scale[l];
        op_tag[l] <= lane_tag[l];
      end
    end
    if (!rst_n) begin
      op_valid <= 1'b0;
    end
  end

  assign op_chip_rd = 1'b0;
  assign op_chip_word = '0;
  assign op_chip_odd = 1'b0;

  logic op_fire;

  assign op_fire = op_valid && op_ready;

  always_ff @(posedge clk) begin
    now <= now + 17'd1;
    if (op_fire && op_main_last) begin
      stamp_write <= now;
    end
    if (op_fire && op_copy) begin
      stamp_copy <= now;
    end
    if (op_fire && op_pivot) begin
      stamp_pivot[op_pivot_shift] <= now;
    end
    if (op_fire && op_gain) begin
      stamp_gain[op_gain_group] <= now;
    end
    if (op_fire && op_row_done) begin
      stamp_row[op_row_odd] <= now;
    end
    if (start) begin
      now <= 17'd64;
      stamp_write <= '0;
      stamp_copy <= '0;
      stamp_pivot <= '0;
      stamp_gain <= '0;
      stamp_row <= '0;
    end
  end

  // loop counters
  logic [4:0] next_column;

  assign next_column = column + 5'd1;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    pivot_base_load <= 1'b0;

    if (gen_fire) begin
      served <= step_complete ? '0 : served | take;
      if (step_complete && !step_last) begin
        step <= step + 5'd1;
      end
    end

    // single-term jobs run one group at a time, while the main stream waits or between its groups
    if (turn) begin
      if (group_done) begin
        turn <= !main_ready;
      end else if (served == '0 && !side_ready) begin
        turn <= 1'b0;
      end
    end else if (side_ready && (group_done || (group_start && !main_ready && !gen_fire))) begin
      turn <= 1'b1;
    end

    if (group_done && turn) begin
      step <= '0;
      side_group <= side_group + 3'd1;
      if (last_group) begin
        side_group <= '0;
        if (side_part == PT_PRED_COV) begin
          side_shift <= side_shift + 3'd1;
          if (side_shift == 3'd7) begin
            side_row <= side_row + 5'd1;
          end
        end else begin
          side_row <= side_row + 5'd1;
        end
        if (side_row == 5'd15 && (side_part != PT_PRED_COV || side_shift == 3'd7)) begin
          side_part <= PT_IDLE;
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
              pivot_base <= RECIP_WORD;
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
              pivot_base <= RECIP_WORD + {3'b000, column[2:0], 2'b00};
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
              side_part <= PT_GAIN_COPY;
              side_row <= '0;
              side_group <= '0;
            end else if (column >= LAST_ROW_COPY) begin
              part <= PT_PIVOT;
              pivot_base_load <= 1'b1;
              pivot_mem <= 4'(MEM_CV0) + 4'(next_column[3]);
              pivot_base <= RECIP_WORD + {3'b000, next_column[2:0], 2'b00};
            end else begin
              part <= PT_ROW_COPY;
            end
          end
          PT_GAIN: begin
            column <= next_column;
            if (column == 5'd15) begin
              column <= '0;
              part <= PT_GAIN_COPY;
            end
          end
          PT_TAP_UPDATE: begin
            part <= PT_COV_UPDATE;
          end
          PT_COV_UPDATE: begin
            shift <= shift + 3'd1;
            part <= PT_DRAIN;
            if (shift != 3'd7) begin
              part <= PT_GAIN;
              side_part <= PT_GAIN_COPY;
              side_row <= '0;
              side_group <= '0;
            end
          end
          default: begin
            part <= PT_DRAIN;
          end
        endcase
      end
    end

    if (part == PT_GAIN_COPY && side_part == PT_IDLE) begin
      part <= PT_TAP_UPDATE;
    end

    if (part == PT_DRAIN && engine_idle && !op_valid) begin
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
      served <= '0;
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
      served <= '0;
      step <= '0;
    end
  end

endmodule

module jd_sequencer #(
  parameter int MEMS = 11,
  parameter int TAG_W = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ctrl_enable,
  input  logic [127:0]                        midamble,
  input  logic [15:0]                         scramble,
  input  logic                                chip_slot_ready,
  input  logic                                chip_slot_half,
  input  logic [3:0]                          chip_slot_number,
  input  logic [1:0]                          chip_slot_epoch,
  output logic                                chip_slot_take,
  output logic [1:0]                          half_release,
  input  logic                                fe_in_reset,
  input  logic                                epoch_advance,
  input  logic                                slot_valid,
  input  logic                                slot_arriving,
  input  logic [3:0]                          slot_codes,
  input  logic [3:0]                          slot_number,
  input  logic [1:0]                          slot_epoch,
  input  logic [1:0]                          slot_track,
  input  logic [7:0]                          slot_subframe,
  input  logic [15:0][3:0]                    slot_code_number,
  input  logic [15:0][2:0]                    slot_code_shift,
  input  logic [15:0]                         slot_ar,
  input  logic [15:0]                         slot_q,
  input  logic [15:0]                         slot_r,
  input  logic [15:0]                         slot_sigma2,
  input  logic [15:0]                         slot_p0,
  input  logic [15:0]                         slot_floor,
  output logic                                slot_pop,
  output logic [15:0]                         cur_ar,
  output logic [15:0]                         cur_q,
  output logic [15:0]                         cur_r,
  output logic [15:0]                         cur_sigma2,
  output logic [15:0]                         cur_p0,
  output logic [15:0]                         cur_floor,
  output logic [15:0][3:0]                    cur_code_number,
  input  logic [4:0]                          shift_corr,
  input  logic [4:0]                          shift_tap,
  input  logic [4:0]                          shift_resp,
  input  logic [4:0]                          shift_sys,
  input  logic [4:0]                          shift_mf,
  input  logic [4:0]                          shift_soft,
  output logic [4:0]                          cur_shift_soft,
  output logic                                ls_allow,
  input  logic                                ls_busy,
  input  logic                                ls_held,
  output logic                                count_clamp,
  output logic                                count_unmatched,
  output logic [1:0]                          track_valid,
  output logic                                busy,
  output logic [15:0]                         cycles_half,
  output logic                                hdr_valid,
  output logic [31:0]                         hdr_word,
  input  logic                                hdr_ready,
  output logic                                event_valid,
  output logic [31:0]                         event_word,
  input  logic                                event_ready,
  input  logic                                drained,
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
  output logic                                op_pivot_load,
  input  logic                                engine_idle,
  input  logic                                results_owed,
  input  logic [jd_pkg::LANES-1:0]            lane_credit,
  input  logic                                pivot_valid,
  input  logic                                pivot_clamped,
  output logic                                pivot_base_load,
  output logic [3:0]                          pivot_mem,
  output logic [7:0]                          pivot_base,
  output logic                                sym_start,
  output logic [3:0]                          sym_codes,
  input  logic                                sym_busy
);

  import jd_pkg::*;

  // memory numbers and operand sources
  localparam int MEM_TP = 0;
  localparam int MEM_CV0 = 1;
  localparam int MEM_CV3 = 4;
  localparam int MEM_FR0 = 6;
  localparam int MEM_VC0 = 9;
  localparam int MEM_VC1 = 10;
  localparam logic [4:0] SRC_CHIP = 5'd22;
  localparam logic [4:0] SRC_CONST = 5'd23;
  localparam logic [4:0] SRC_PIVOT = 5'd24;
  localparam logic [2:0] CONST_ONE = 3'd0;
  localparam logic [2:0] CONST_SIGMA2 = 3'd4;

  // word bases
  localparam int LS_WORD = 192;
  localparam int HLS_WORD = 224;
  localparam int EDGE_WORD = 176;
  localparam int T0_WORD = 96;
  localparam int T1_WORD = 144;
  localparam int CHIP_WINDOW = 368;
  localparam int SCRATCH_WORD = 224;

  typedef enum logic [3:0] {
    PH_CORR,
    PH_KAL,
    PH_MID1,
    PH_MID2,
    PH_SYSB,
    PH_SYSC,
    PH_SYST0,
    PH_SYST1,
    PH_MF,
    PH_CHOL,
    PH_SUB,
    PH_END
  } phase_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PAIR,
    ST_RUN,
    ST_DRAIN,
    ST_WAIT_MF,
    ST_KAL,
    ST_FINISH,
    ST_START
  } state_t;

  state_t state;
  phase_t phase;

  // slot context
  logic             cur_half;
  logic [3:0]       cur_slot;
  logic [3:0]       cur_codes;
  logic [1:0]       cur_track;
  logic [7:0]       cur_subframe;
  logic [15:0][2:0] cur_code_shift;
  logic [4:0]       cur_shift_corr;
  logic [4:0]       cur_shift_tap;
  logic [4:0]       cur_shift_resp;
  logic [4:0]       cur_shift_sys;
  logic [4:0]       cur_shift_mf;
  logic [7:0]       clamp_count;
  logic [16:0]      cycle_count;
  logic [9:0]       half_base;
  logic             tracked;

  assign half_base = cur_half ? 10'd432 : 10'd0;
  assign tracked = cur_track != 2'd3;

  // loop counters
  logic [5:0] group1;
  logic [4:0] group2;
  logic [4:0] group3;
  logic [7:0] term;
  logic [2:0] shift_index;
  logic [4:0] tap_index;
  logic [4:0] codes_total;
  logic [4:0] codes_last;

  assign codes_last = {1'b0, cur_codes};

  // code chip sign, 1 for -1
  function automatic logic code_negative(input logic [3:0] walsh_row, input logic [3:0] chip, input logic [15:0] scramble_bits);
    return (^(walsh_row & chip)) ^ !scramble_bits[chip];
  endfunction

  // midamble chip of a shift, 1 for +1
  function automatic logic midamble_positive(input logic [127:0] bits, input logic [2:0] shift, input logic [7:0] index);
    logic [6:0] position;
    position = 7'(index - 8'd16 - {shift, 4'd0});
    return bits[position];
  endfunction

  function automatic logic [TAG_W-1:0] make_tag(input logic [3:0] mem, input logic [7:0] addr, input logic entry);
    return {1'b1, mem, addr, entry, 1'b0, 1'b0};
  endfunction

  function automatic logic [4:0] mem_src(input logic [3:0] mem, input logic entry);
    return {mem, entry};
  endfunction

  // control of the next operation
  logic                         gen_valid;
  logic                         gen_group_end;
  logic                         gen_phase_end;
  logic [LANES-1:0]             gen_step;
  logic [LANES-1:0]             gen_last;

  // group shape
  logic       group_prologue;
  logic [LANES-1:0] lane_on;

  // taps of the slot: posterior in u_tp when tracked, least-squares estimate otherwise
  function automatic logic [12:0] tap_location(input logic is_tracked, input logic track_index, input logic [6:0] tap);
    if (is_tracked) begin
      return {4'(MEM_TP), 1'b0, track_index, tap[6:1], tap[0]};
    end
    return {4'(MEM_CV3 + tap[6]), 8'(HLS_WORD) + {3'b000, tap[5:1]}, tap[0]};
  endfunction

  // factor blocks in u_fr0..u_fr2: row r of a block in u_fr(r mod 3)
  localparam int RECIP_WORD = 248;
  localparam int M_COPY_WORD = 128;
  localparam int L_COPY_WORD = 224;

  typedef enum logic [2:0] {
    CS_LOAD,
    CS_PROLOGUE,
    CS_TERM,
    CS_WAIT,
    CS_DEFER
  } chol_stage_t;

  chol_stage_t      stage;
  logic [1:0]       block;
  logic             forming_m;
  logic [3:0]       column;
  logic [2:0]       row_group;
  logic [5:0]       step;
  logic             backward;
  logic [4:0]       symbol;
  logic [3:0]       entry;
  logic             barrier_clear;
  logic [3:0]       term_k;
  logic             term_m;

  // word offset of row r inside an L block, rows of one bank packed by length
  function automatic logic [4:0] l_offset(input logic [3:0] row);
    case (row)
      4'd4: return 5'd1;
      4'd5: return 5'd1;
      4'd6: return 5'd2;
      4'd7: return 5'd3;
      4'd8: return 5'd4;
      4'd9: return 5'd5;
      4'd10: return 5'd7;
      4'd11: return 5'd8;
      4'd12: return 5'd10;
      4'd13: return 5'd12;
      4'd14: return 5'd14;
      4'd15: return 5'd16;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [7:0] l_base(input logic [1:0] factor_block);
    case (factor_block)
      2'd1: return 8'd192;
      2'd2: return 8'd224;
      default: return 8'd160;
    endcase
  endfunction

  function automatic logic [7:0] m_base(input logic [1:0] factor_block);
    return factor_block == 2'd2 ? 8'd0 : 8'd48;
  endfunction

  // location of L[row][k] and M[row][k]: {mem, word, entry}
  function automatic logic [12:0] l_entry(input logic [1:0] factor_block, input logic [3:0] row, input logic [3:0] k);
    return {4'(MEM_FR0 + row % 3), l_base(factor_block) + {3'b000, l_offset(row)} + {5'b00000, k[3:1]}, k[0]};
  endfunction

  function automatic logic [12:0] m_entry(input logic [1:0] factor_block, input logic [3:0] row, input logic [3:0] k);
    return {4'(MEM_FR0 + row % 3), m_base(factor_block) + {2'b00, 3'(row / 3), 3'b000} + {5'b00000, k[3:1]}, k[0]};
  endfunction

  // broadcast copies written beside every factor entry
  function automatic logic [12:0] l_copy(input logic [3:0] row, input logic [3:0] k);
    return {4'(2 + row % 3), 8'(L_COPY_WORD) + {3'b000, l_offset(row)} + {5'b00000, k[3:1]}, k[0]};
  endfunction

  function automatic logic [12:0] m_copy(input logic [3:0] row, input logic [3:0] k);
    return {4'(MEM_TP), 8'(M_COPY_WORD) + {1'b0, row, 3'b000} + {5'b00000, k[3:1]}, k[0]};
  endfunction

  function automatic logic [12:0] recip_entry(input logic [1:0] factor_block, input logic [3:0] row);
    return {4'(MEM_FR0 + factor_block - 2'd1), 8'(RECIP_WORD) + {5'b00000, row[3:1]}, row[0]};
  endfunction

  function automatic logic [TAG_W-1:0] factor_tag(input logic [12:0] location);
    return {1'b1, location, 1'b0, 1'b1};
  endfunction

  // factor blocks of symbol n in the substitutions
  function automatic logic [1:0] sub_block(input logic [4:0] n);
    return n == 5'd0 ? 2'd1 : (n == 5'd1 ? 2'd2 : 2'd3);
  endfunction

  // draft stage
  // The draft holds the counters of the operation last generated. The control bits come from the
  // live counters, while the operation fields are built from the draft a cycle later.
  logic                         draft_valid;
  logic [LANES-1:0]             draft_last_step;
  logic                         draft_base_load;
  phase_t                       draft_phase;
  logic [5:0]                   draft_group1;
  logic [4:0]                   draft_group2;
  logic [4:0]                   draft_group3;
  logic [7:0]                   draft_term;
  logic [2:0]                   draft_shift_index;
  logic [4:0]                   draft_tap_index;
  chol_stage_t                  draft_stage;
  logic [1:0]                   draft_block;
  logic                         draft_forming_m;
  logic [3:0]                   draft_column;
  logic [2:0]                   draft_row_group;
  logic [5:0]                   draft_step;
  logic                         draft_backward;
  logic [4:0]                   draft_symbol;
  logic [3:0]                   draft_entry;
  logic [3:0]                   draft_term_k;
  logic                         draft_term_m;
  logic                         draft_prologue;
  logic [LANES-1:0]             draft_lane_on;
  logic [LANES-1:0][12:0]       draft_a_at;
  logic [LANES-1:0][12:0]       draft_c_at;
  logic [LANES-1:0]             draft_diagonal;
  logic [12:0]                  draft_b_at;
  logic [1:0]                   draft_recip_block;
  logic [3:0]                   draft_recip_row;
  logic [12:0]                  draft_recip_at;
  logic [7:0]                   draft_vector_word;
  logic                         draft_no_terms;
  logic                         draft_final_step;
  logic [MEMS-1:0]              draft_op_rd;
  logic [MEMS-1:0][7:0]         draft_op_addr;
  logic                         draft_op_chip_rd;
  logic [9:0]                   draft_op_chip_word;
  logic                         draft_op_chip_odd;
  logic [LANES-1:0]             draft_op_step;
  logic [LANES-1:0]             draft_op_first;
  logic [LANES-1:0]             draft_op_last;
  logic [LANES-1:0]             draft_op_skip;
  logic [LANES-1:0]             draft_op_negate;
  logic [LANES-1:0]             draft_op_conj;
  logic [LANES-1:0][4:0]        draft_op_a_sel;
  logic [LANES-1:0][4:0]        draft_op_b_sel;
  logic [LANES-1:0][4:0]        draft_op_c_sel;
  logic [LANES-1:0][2:0]        draft_op_const_sel;
  logic [LANES-1:0]             draft_op_init_use;
  logic [LANES-1:0]             draft_op_init_conj;
  logic [LANES-1:0]             draft_op_init_negate;
  logic [LANES-1:0]             draft_op_scale_use;
  logic [LANES-1:0][TAG_W-1:0]  draft_op_tag;
  logic [4:0]                   draft_op_init_shift;
  logic [4:0]                   draft_op_round_shift;
  logic [4:0]                   draft_op_scale_k0;
  logic                         draft_op_pivot_load;

  // factor and substitution locations for the draft
  logic [LANES-1:0][12:0] lead_a_at;
  logic [LANES-1:0][12:0] lead_c_at;
  logic [LANES-1:0]       lead_diagonal;
  logic [12:0]            lead_b_at;
  logic [1:0]             lead_recip_block;
  logic [3:0]             lead_recip_row;
  logic [7:0]             lead_vector_word;
  logic                   lead_no_terms;
  logic                   lead_final_step;
  logic [LANES-1:0][1:0]  lead_code_bank;
  logic [LANES-1:0][2:0]  lead_code_row;
  logic [1:0]             lead_group_bank;
  logic [2:0]             lead_group_row;
  logic [LANES-1:0][1:0]  draft_code_bank;
  logic [LANES-1:0][2:0]  draft_code_row;
  logic [1:0]             draft_group_bank;
  logic [2:0]             draft_group_row;
  logic [5:0]             last_step_q;
  logic                   no_terms_q;
  logic [LANES-1:0][3:0]  row_q;
  logic [17:0]            lead_source;
  logic [17:0]            lead_source_q;
  logic                   lead_fresh;

  always_comb begin
    gen_valid = 1'b0;
    gen_group_end = 1'b0;
    gen_phase_end = 1'b0;
    gen_step = '0;
    gen_last = '0;
    group_prologue = 1'b0;
    lane_on = '0;

    case (phase)

      // least-squares correlation, taps p = 3 group1 + lane
      PH_CORR: begin
        gen_valid = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [7:0] tap;
          tap = 8'(3 * group1 + l);
          lane_on[l] = tap < 8'd128;
        end
        gen_group_end = term == 8'd127;
        gen_phase_end = gen_group_end && group1 == 6'd42;
      end

      // midamble removal before and after the midamble, chips j = group1 + lane
      PH_MID1, PH_MID2: begin
        automatic logic [4:0]  tap_high;
        automatic logic        after;
        after = phase == PH_MID2;
        gen_valid = 1'b1;
        group_prologue = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          lane_on[l] = group1 + 5'(l) < 5'd15;
        end
        if (term < 8'd3) begin
          for (int l = 0; l < LANES; l++) begin
            gen_step[l] = lane_on[l] && term == 8'(l);
          end
        end else begin
          tap_high = after ? 5'd15 : group1 + 5'd2;
          if (tap_high > 5'd15) begin
            tap_high = 5'd15;
          end
          for (int l = 0; l < LANES; l++) begin
            gen_step[l] = lane_on[l];
            gen_last[l] = shift_index == 3'd7 && tap_index == tap_high;
          end
          gen_group_end = shift_index == 3'd7 && tap_index == tap_high;
          gen_phase_end = gen_group_end && group1 == 5'd12;
        end
      end

      // code responses, q = group2 + lane of code group1
      PH_SYSB: begin
        automatic logic [4:0]  tap_high;
        gen_valid = 1'b1;
        tap_high = 6'(group2) + 6'd2 > 6'd15 ? 5'd15 : group2 + 5'd2;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] q;
          q = 6'(group2) + 6'(l);
          lane_on[l] = q <= 6'd30;
          gen_step[l] = lane_on[l];
          gen_last[l] = tap_index == tap_high;
        end
        gen_group_end = tap_index == tap_high;
        gen_phase_end = gen_group_end && group2 == 5'd30 && group1 == codes_last;
      end

      // response of code group1 copied to the scratch words, two entries a cycle
      PH_SYSC: begin
        gen_valid = 1'b1;
        for (int l = 0; l < 2; l++) begin
          lane_on[l] = group2 != 5'd15 || l == 0;
          gen_step[l] = lane_on[l];
          gen_last[l] = 1'b1;
        end
        gen_group_end = 1'b1;
        gen_phase_end = group2 == 5'd15;
      end

      // row group1 of both blocks against codes group2 + lane, the row read from the scratch words
      PH_SYST0, PH_SYST1: begin
        automatic logic       upper;
        upper = phase == PH_SYST1;
        gen_valid = 1'b1;
        group_prologue = !upper && 6'(group2) == group1;
        for (int l = 0; l < LANES; l++) begin
          lane_on[l] = group2 + 5'(l) < codes_total;
        end
        if (group_prologue && term < 8'd3) begin
          for (int l = 0; l < LANES; l++) begin
            gen_step[l] = term == 8'(l);
          end
        end else begin
          automatic logic [7:0] q_term;
          q_term = group_prologue ? term - 8'd3 : term;
          for (int l = 0; l < LANES; l++) begin
            gen_step[l] = 1'b1;
            gen_last[l] = q_term == (upper ? 8'd14 : 8'd30);
          end
          gen_group_end = q_term == (upper ? 8'd14 : 8'd30);
          gen_phase_end = gen_group_end && group2 + 5'd3 >= codes_total;
        end
      end

      // matched filter, field group1, symbol group2, codes group3 + lane
      PH_MF: begin
        automatic logic [4:0] q;
        gen_valid = 1'b1;
        q = 5'(term);
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] code;
          code = group3 + 5'(l);
          lane_on[l] = code < codes_total;
          gen_step[l] = lane_on[l];
          gen_last[l] = q == 5'd30;
        end
        gen_group_end = q == 5'd30;
        gen_phase_end = gen_group_end && group1 == 5'd1 && group2 == 5'd21 && group3 + 5'd3 >= codes_total;
      end

      // block cholesky, rows column + 3 row_group + lane (L) or 3 row_group + lane (M)
      PH_CHOL: begin
        automatic logic        group_zero;
        group_zero = row_group == 3'd0;
        // The rows of a step must lie in the three factor macros, so a fourth lane stays idle.
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] row;
          row = (forming_m ? 5'd0 : {1'b0, column}) + 5'(3 * row_group) + 5'(l);
          lane_on[l] = l < 3 && row < codes_total;
        end

        case (stage)
          CS_LOAD: begin
            gen_valid = 1'b1;
          end

          CS_PROLOGUE: begin
            gen_valid = 1'b1;
            gen_step = '1;
          end

          CS_TERM, CS_DEFER: begin
            automatic logic final_step;
            automatic logic pivot_step;
            // Lane 0 takes the last step of the pivot alone. Lanes 1 and 2 hold their accumulators
            // and take theirs in CS_DEFER, once the reciprocal pivot is in the pivot register.
            // The last step of group 0 is the first to read the previous column, hence the barrier.
            final_step = step == last_step_q;
            pivot_step = final_step && !forming_m && group_zero && stage == CS_TERM;
            gen_valid = !(final_step && group_zero && !barrier_clear && stage == CS_TERM);
            for (int l = 0; l < LANES; l++) begin
              gen_step[l] = pivot_step ? l == 0 : (stage == CS_DEFER ? l != 0 : 1'b1);
              gen_last[l] = final_step;
            end
            gen_phase_end = pivot_step && block == 2'd3 && {1'b0, column} == codes_last;
          end

          default: begin
          end
        endcase
      end

      // forward then back substitution of both fields, field f on lane f
      PH_SUB: begin
        lane_on = '0;
        lane_on[0] = 1'b1;
        lane_on[1] = 1'b1;
        // the first back entry starts from the last z written
        if (stage == CS_PROLOGUE) begin
          gen_valid = !(backward && symbol == 5'd21 && {1'b0, entry} == codes_last && !barrier_clear);
          for (int l = 0; l < 2; l++) begin
            gen_step[l] = 1'b1;
          end
        end else begin
          automatic logic final_step;
          final_step = step == last_step_q;
          gen_valid = !(final_step && !barrier_clear);
          for (int l = 0; l < 2; l++) begin
            gen_step[l] = 1'b1;
            gen_last[l] = final_step;
          end
          gen_phase_end = final_step && backward && symbol == 5'd0 && entry == 4'd0;
        end
      end

      default: begin
      end
    endcase

    // lanes outside the group never step
    gen_step = gen_step & lane_on;
    if (phase == PH_CORR) begin
      gen_step = lane_on;
      gen_last = {LANES{term == 8'd127}};
    end
  end

  // operation fields from the draft
  always_comb begin
    draft_op_rd = '0;
    draft_op_addr = '0;
    draft_op_chip_rd = 1'b0;
    draft_op_chip_word = '0;
    draft_op_chip_odd = 1'b0;
    draft_op_step = '0;
    draft_op_first = '0;
    draft_op_last = '0;
    draft_op_skip = '0;
    draft_op_negate = '0;
    draft_op_conj = '0;
    draft_op_a_sel = '0;
    draft_op_b_sel = '0;
    draft_op_c_sel = '0;
    draft_op_const_sel = '0;
    draft_op_init_use = '0;
    draft_op_init_conj = '0;
    draft_op_init_negate = '0;
    draft_op_scale_use = '0;
    draft_op_tag = '0;
    draft_op_init_shift = '0;
    draft_op_round_shift = '0;
    draft_op_scale_k0 = '0;
    draft_op_pivot_load = 1'b0;

    case (draft_phase)

      // least-squares correlation, taps p = 3 group1 + lane
      PH_CORR: begin
        automatic logic [6:0] ls_first;
        automatic logic [6:0] ls_third;
        automatic logic [9:0] chip;
        chip = 10'(CHIP_WINDOW) + {2'b00, draft_term};
        draft_op_chip_rd = 1'b1;
        draft_op_chip_word = half_base + {1'b0, chip[9:1]};
        draft_op_chip_odd = chip[0];
        ls_first = 7'(draft_term[6:0] - 7'(3 * draft_group1));
        ls_third = ls_first - 7'd2;
        draft_op_rd[MEM_VC0 + ls_first[1]] = 1'b1;
        draft_op_addr[MEM_VC0 + ls_first[1]] = 8'(LS_WORD) + {3'b000, ls_first[6:2]};
        draft_op_rd[MEM_VC0 + ls_third[1]] = 1'b1;
        draft_op_addr[MEM_VC0 + ls_third[1]] = 8'(LS_WORD) + {3'b000, ls_third[6:2]};
        draft_op_round_shift = cur_shift_corr;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [6:0] ls_index;
          automatic logic [7:0] tap;
          tap = 8'(3 * draft_group1 + l);
          ls_index = ls_first - 7'(l);
          draft_op_a_sel[l] = SRC_CHIP;
          draft_op_b_sel[l] = mem_src(4'(MEM_VC0 + ls_index[1]), ls_index[0]);
          draft_op_tag[l] = make_tag(4'(MEM_CV3 + tap[6]), 8'(HLS_WORD) + {3'b000, tap[5:1]}, tap[0]);
        end
      end

      // midamble removal before and after the midamble, chips j = group1 + lane
      PH_MID1, PH_MID2: begin
        automatic logic [4:0]  tap_low;
        automatic logic [4:0]  tap_high;
        automatic logic [12:0] tap_at;
        automatic logic        after;
        after = draft_phase == PH_MID2;
        draft_op_init_shift = 5'd8;
        draft_op_round_shift = 5'd8;
        for (int l = 0; l < LANES; l++) begin
          draft_op_tag[l] = make_tag(after ? 4'(MEM_VC1) : 4'(MEM_VC0), 8'(EDGE_WORD) + 8'((draft_group1 + 5'(l)) >> 1), draft_group1[0] ^ l[0]);
        end
        if (draft_term < 8'd3) begin
          automatic logic [9:0] chip;
          chip = (after ? 10'd496 : 10'd352) + 10'(draft_group1) + 10'(draft_term);
          draft_op_chip_rd = 1'b1;
          draft_op_chip_word = half_base + {1'b0, chip[9:1]};
          draft_op_chip_odd = chip[0];
          for (int l = 0; l < LANES; l++) begin
            draft_op_step[l] = draft_lane_on[l] && draft_term == 8'(l);
            draft_op_first[l] = 1'b1;
            draft_op_skip[l] = 1'b1;
            draft_op_init_use[l] = 1'b1;
            draft_op_c_sel[l] = SRC_CHIP;
          end
        end else begin
          tap_low = after ? draft_group1 + 5'd1 : 5'd0;
          tap_high = after ? 5'd15 : draft_group1 + 5'd2;
          if (tap_high > 5'd15) begin
            tap_high = 5'd15;
          end
          tap_at = tap_location(tracked, cur_track[0], {draft_shift_index, draft_tap_index[3:0]});
          draft_op_rd[tap_at[12:9]] = 1'b1;
          draft_op_addr[tap_at[12:9]] = tap_at[8:1];
          for (int l = 0; l < LANES; l++) begin
            automatic logic [4:0] chip_j;
            automatic logic       in_range;
            chip_j = draft_group1 + 5'(l);
            in_range = after ? draft_tap_index > chip_j : draft_tap_index <= chip_j;
            draft_op_step[l] = draft_lane_on[l];
            draft_op_skip[l] = !in_range;
            draft_op_a_sel[l] = mem_src(tap_at[12:9], tap_at[0]);
            draft_op_b_sel[l] = SRC_CONST;
            draft_op_const_sel[l] = CONST_ONE;
            draft_op_negate[l] = midamble_positive(midamble, draft_shift_index,
              after ? 8'(8'd144 + 8'(chip_j) - 8'(draft_tap_index)) : 8'(chip_j - draft_tap_index));
            draft_op_last[l] = draft_shift_index == 3'd7 && draft_tap_index == tap_high;
          end
        end
      end

      // code responses, q = group2 + lane of code group1
      PH_SYSB: begin
        automatic logic [3:0] walsh_row;
        automatic logic [2:0] shift;
        automatic logic [4:0]  tap_low;
        automatic logic [4:0]  tap_high;
        automatic logic [12:0] tap_at;
        automatic logic [1:0]  bank;
        automatic logic [2:0]  row;
        walsh_row = cur_code_number[draft_group1[3:0]];
        shift = cur_code_shift[draft_group1[3:0]];
        tap_low = draft_group2 > 5'd15 ? draft_group2 - 5'd15 : 5'd0;
        tap_high = 6'(draft_group2) + 6'd2 > 6'd15 ? 5'd15 : draft_group2 + 5'd2;
        tap_at = tap_location(tracked, cur_track[0], {shift, draft_tap_index[3:0]});
        draft_op_rd[tap_at[12:9]] = 1'b1;
        draft_op_addr[tap_at[12:9]] = tap_at[8:1];
        draft_op_round_shift = cur_shift_resp;
        bank = draft_group_bank;
        row = draft_group_row;
        for (int l = 0; l < LANES; l++) begin
          automatic logic [5:0] q;
          automatic logic [5:0] chip;
          q = 6'(draft_group2) + 6'(l);
          chip = q - 6'(draft_tap_index);
          draft_op_step[l] = draft_lane_on[l];
          draft_op_first[l] = draft_tap_index == tap_low;
          draft_op_last[l] = draft_tap_index == tap_high;
          draft_op_skip[l] = q < 6'(draft_tap_index) || chip > 6'd15;
          draft_op_a_sel[l] = mem_src(tap_at[12:9], tap_at[0]);
          draft_op_b_sel[l] = SRC_CONST;
          draft_op_const_sel[l] = CONST_ONE;
          draft_op_negate[l] = code_negative(walsh_row, chip[3:0], scramble);
          draft_op_tag[l] = make_tag(4'(MEM_FR0 + bank), {1'b0, row, q[4:1]}, q[0]);
        end
      end

      // response of code group1 copied to the scratch words, two entries a cycle
      PH_SYSC: begin
        automatic logic [1:0] row_bank;
        automatic logic [2:0] row_row;
        row_bank = draft_group_bank;
        row_row = draft_group_row;
        draft_op_rd[MEM_FR0 + row_bank] = 1'b1;
        draft_op_addr[MEM_FR0 + row_bank] = {1'b0, row_row, draft_group2[3:0]};
        for (int l = 0; l < 2; l++) begin
          draft_op_step[l] = draft_lane_on[l];
          draft_op_first[l] = 1'b1;
          draft_op_last[l] = 1'b1;
          draft_op_a_sel[l] = mem_src(4'(MEM_FR0 + row_bank), 1'(l));
          draft_op_b_sel[l] = SRC_CONST;
          draft_op_const_sel[l] = CONST_ONE;
          draft_op_tag[l] = make_tag(4'(MEM_VC0), 8'(SCRATCH_WORD) + {4'd0, draft_group2[3:0]}, 1'(l));
        end
      end

      // row group1 of both blocks against codes group2 + lane, the row read from the scratch words
      PH_SYST0, PH_SYST1: begin
        automatic logic       upper;
        automatic logic [4:0] q_row;
        automatic logic [4:0] q_col;
        upper = draft_phase == PH_SYST1;
        draft_op_init_shift = cur_shift_sys;
        draft_op_round_shift = cur_shift_sys;
        if (draft_prologue && draft_term < 8'd3) begin
          for (int l = 0; l < LANES; l++) begin
            draft_op_step[l] = draft_term == 8'(l);
            draft_op_first[l] = 1'b1;
            draft_op_skip[l] = 1'b1;
            draft_op_init_use[l] = l == 0;
            draft_op_c_sel[l] = SRC_CONST;
            draft_op_const_sel[l] = CONST_SIGMA2;
          end
        end else begin
          automatic logic [7:0] q_term;
          q_term = draft_prologue ? draft_term - 8'd3 : draft_term;
          q_col = 5'(q_term);
          q_row = upper ? q_col + 5'd16 : q_col;
          draft_op_rd[MEM_VC0] = 1'b1;
          draft_op_addr[MEM_VC0] = 8'(SCRATCH_WORD) + {4'd0, q_row[4:1]};
          for (int l = 0; l < LANES; l++) begin
            automatic logic [4:0] code;
            automatic logic [1:0] bank;
            automatic logic [2:0] row;
            code = draft_group2 + 5'(l);
            bank = draft_code_bank[l];
            row = draft_code_row[l];
            if (draft_lane_on[l]) begin
              draft_op_rd[MEM_FR0 + bank] = 1'b1;
              draft_op_addr[MEM_FR0 + bank] = {1'b0, row, q_col[4:1]};
            end
            draft_op_step[l] = 1'b1;
            draft_op_first[l] = !draft_prologue && q_term == 8'd0;
            draft_op_last[l] = q_term == (upper ? 8'd14 : 8'd30);
            draft_op_a_sel[l] = mem_src(4'(MEM_FR0 + bank), q_col[0]);
            draft_op_b_sel[l] = mem_src(4'(MEM_VC0), q_row[0]);
            draft_op_conj[l] = 1'b1;
            draft_op_tag[l] = make_tag(4'(MEM_FR0 + bank), 8'(upper ? T1_WORD : T0_WORD) + {1'b0, row, 3'b000} + 8'(draft_group1 >> 1), draft_group1[0]);
          end
        end
      end

      // matched filter, field group1, symbol group2, codes group3 + lane
      PH_MF: begin
        automatic logic [9:0] position;
        automatic logic       edge_chip;
        automatic logic [4:0] edge_index;
        automatic logic [4:0] q;
        q = 5'(draft_term);
        position = {1'b0, draft_group2, 4'd0} + 10'(q);
        draft_op_round_shift = cur_shift_mf;
        if (draft_group1 == 5'd0) begin
          edge_chip = position >= 10'd352;
          edge_index = 5'(position - 10'd352);
        end else begin
          edge_chip = position < 10'd15;
          edge_index = 5'(position);
        end
        if (edge_chip) begin
          draft_op_rd[draft_group1[0] ? MEM_VC1 : MEM_VC0] = 1'b1;
          draft_op_addr[draft_group1[0] ? MEM_VC1 : MEM_VC0] = 8'(EDGE_WORD) + 8'(edge_index >> 1);
        end else begin
          automatic logic [9:0] chip;
          chip = draft_group1[0] ? position + 10'd496 : position;
          draft_op_chip_rd = 1'b1;
          draft_op_chip_word = half_base + {1'b0, chip[9:1]};
          draft_op_chip_odd = chip[0];
        end
        for (int l = 0; l < LANES; l++) begin
          automatic logic [4:0] code;
          automatic logic [1:0] bank;
          automatic logic [2:0] row;
          automatic logic [8:0] out_entry;
          code = draft_group3 + 5'(l);
          bank = draft_code_bank[l];
          row = draft_code_row[l];
          out_entry = {draft_group2, code[3:0]};
          if (draft_lane_on[l]) begin
            draft_op_rd[MEM_FR0 + bank] = 1'b1;
            draft_op_addr[MEM_FR0 + bank] = {1'b0, row, q[4:1]};
          end
          draft_op_step[l] = draft_lane_on[l];
          draft_op_first[l] = q == 5'd0;
          draft_op_last[l] = q == 5'd30;
          draft_op_a_sel[l] = edge_chip ? mem_src(draft_group1[0] ? 4'(MEM_VC1) : 4'(MEM_VC0), edge_index[0]) : SRC_CHIP;
          draft_op_b_sel[l] = mem_src(4'(MEM_FR0 + bank), q[0]);
          draft_op_conj[l] = 1'b1;
          draft_op_tag[l] = make_tag(draft_group1[0] ? 4'(MEM_VC1) : 4'(MEM_VC0), out_entry[8:1], out_entry[0]);
        end
      end

      // block cholesky, rows column + 3 row_group + lane (L) or 3 row_group + lane (M)
      PH_CHOL: begin
        automatic logic group_zero;
        draft_op_init_shift = 5'd14;
        draft_op_round_shift = 5'd14;
        draft_op_scale_k0 = 5'd15;
        group_zero = draft_row_group == 3'd0;

        case (draft_stage)
          CS_LOAD: begin
            draft_op_pivot_load = 1'b1;
            draft_op_rd[draft_recip_at[12:9]] = 1'b1;
            draft_op_addr[draft_recip_at[12:9]] = draft_recip_at[8:1];
            draft_op_c_sel[LANES-1] = mem_src(draft_recip_at[12:9], draft_recip_at[0]);
          end

          CS_PROLOGUE: begin
            for (int l = 0; l < LANES; l++) begin
              if (draft_lane_on[l]) begin
                draft_op_rd[draft_c_at[l][12:9]] = 1'b1;
                draft_op_addr[draft_c_at[l][12:9]] = draft_c_at[l][8:1];
              end
              draft_op_step[l] = 1'b1;
              draft_op_first[l] = 1'b1;
              draft_op_skip[l] = 1'b1;
              draft_op_init_use[l] = 1'b1;
              draft_op_init_conj[l] = draft_forming_m || !draft_diagonal[l];
              draft_op_c_sel[l] = mem_src(draft_c_at[l][12:9], draft_c_at[l][0]);
            end
          end

          CS_TERM, CS_DEFER: begin
            automatic logic pivot_step;
            pivot_step = draft_final_step && !draft_forming_m && group_zero && draft_stage == CS_TERM;
            if (!draft_no_terms) begin
              draft_op_rd[draft_b_at[12:9]] = 1'b1;
              draft_op_addr[draft_b_at[12:9]] = draft_b_at[8:1];
            end
            for (int l = 0; l < LANES; l++) begin
              if (draft_lane_on[l] && !draft_no_terms) begin
                draft_op_rd[draft_a_at[l][12:9]] = 1'b1;
                draft_op_addr[draft_a_at[l][12:9]] = draft_a_at[l][8:1];
              end
              draft_op_step[l] = pivot_step ? l == 0 : (draft_stage == CS_DEFER ? l != 0 : 1'b1);
              draft_op_last[l] = draft_final_step;
              draft_op_skip[l] = draft_no_terms;
              draft_op_negate[l] = 1'b1;
              draft_op_conj[l] = 1'b1;
              draft_op_a_sel[l] = mem_src(draft_a_at[l][12:9], draft_a_at[l][0]);
              draft_op_b_sel[l] = mem_src(draft_b_at[12:9], draft_b_at[0]);
              draft_op_scale_use[l] = draft_forming_m || !draft_diagonal[l];
              draft_op_c_sel[l] = SRC_PIVOT;
              draft_op_tag[l] = draft_diagonal[l] && !draft_forming_m ? {1'b0, 13'd0, 1'b1, 1'b0} : factor_tag(draft_c_at[l]);
            end
          end

          default: begin
          end
        endcase
      end

      // forward then back substitution of both fields, field f on lane f
      PH_SUB: begin
        automatic logic [7:0] own_word;
        own_word = {draft_symbol, draft_entry[3:1]};
        draft_op_init_shift = draft_backward ? 5'd12 : 5'd14;
        draft_op_round_shift = draft_backward ? 5'd12 : 5'd14;
        draft_op_scale_k0 = draft_backward ? 5'd17 : 5'd15;
        for (int l = 0; l < 2; l++) begin
          draft_op_tag[l] = make_tag(4'(MEM_VC0 + l), own_word, draft_entry[0]);
        end
        if (draft_stage == CS_PROLOGUE) begin
          draft_op_pivot_load = 1'b1;
          draft_op_rd[draft_recip_at[12:9]] = 1'b1;
          draft_op_addr[draft_recip_at[12:9]] = draft_recip_at[8:1];
          draft_op_c_sel[LANES-1] = mem_src(draft_recip_at[12:9], draft_recip_at[0]);
          draft_op_rd[MEM_VC0] = 1'b1;
          draft_op_rd[MEM_VC1] = 1'b1;
          draft_op_addr[MEM_VC0] = own_word;
          draft_op_addr[MEM_VC1] = own_word;
          for (int l = 0; l < 2; l++) begin
            draft_op_step[l] = 1'b1;
            draft_op_first[l] = 1'b1;
            draft_op_skip[l] = 1'b1;
            draft_op_init_use[l] = 1'b1;
            draft_op_c_sel[l] = mem_src(4'(MEM_VC0 + l), draft_entry[0]);
          end
        end else begin
          if (!draft_no_terms) begin
            draft_op_rd[draft_b_at[12:9]] = 1'b1;
            draft_op_addr[draft_b_at[12:9]] = draft_b_at[8:1];
            draft_op_rd[MEM_VC0] = 1'b1;
            draft_op_rd[MEM_VC1] = 1'b1;
            draft_op_addr[MEM_VC0] = draft_vector_word;
            draft_op_addr[MEM_VC1] = draft_vector_word;
          end
          for (int l = 0; l < 2; l++) begin
            draft_op_step[l] = 1'b1;
            draft_op_last[l] = draft_final_step;
            draft_op_skip[l] = draft_no_terms;
            draft_op_negate[l] = 1'b1;
            draft_op_conj[l] = draft_backward;
            draft_op_a_sel[l] = draft_backward ? mem_src(4'(MEM_VC0 + l), draft_term_k[0]) : mem_src(draft_b_at[12:9], draft_b_at[0]);
            draft_op_b_sel[l] = draft_backward ? mem_src(draft_b_at[12:9], draft_b_at[0]) : mem_src(4'(MEM_VC0 + l), draft_term_k[0]);
            draft_op_scale_use[l] = 1'b1;
            draft_op_c_sel[l] = SRC_PIVOT;
          end
        end
      end

      default: begin
      end
    endcase

    // lanes outside the group never step
    draft_op_step = draft_op_step & draft_lane_on;
    if (draft_phase == PH_CORR) begin
      draft_op_step = draft_lane_on;
      draft_op_first = {LANES{draft_term == 8'd0}};
      draft_op_last = {LANES{draft_term == 8'd127}};
    end
  end

  // kalman unit, which loads the operation register during KAL
  logic                         kal_start;
  logic                         kal_done;
  logic                         kal_select;
  logic                         kal_issue_valid;
  logic [MEMS-1:0]              kal_issue_rd;
  logic [MEMS-1:0][7:0]         kal_issue_addr;
  logic [LANES-1:0]             kal_issue_step;
  logic [LANES-1:0]             kal_issue_first;
  logic [LANES-1:0]             kal_issue_last;
  logic [LANES-1:0]             kal_issue_skip;
  logic [LANES-1:0]             kal_issue_negate;
  logic [LANES-1:0]             kal_issue_conj;
  logic [LANES-1:0][4:0]        kal_issue_a_sel;
  logic [LANES-1:0][4:0]        kal_issue_b_sel;
  logic [LANES-1:0][4:0]        kal_issue_c_sel;
  logic [LANES-1:0][2:0]        kal_issue_const_sel;
  logic [LANES-1:0]             kal_issue_init_use;
  logic [LANES-1:0]             kal_issue_init_conj;
  logic [LANES-1:0]             kal_issue_scale_use;
  logic [LANES-1:0][TAG_W-1:0]  kal_issue_tag;
  logic [4:0]                   kal_issue_init_shift;
  logic [4:0]                   kal_issue_round_shift;
  logic [4:0]                   kal_issue_scale_k0;
  logic                         kal_pivot_base_load;
  logic [3:0]                   kal_pivot_mem;
  logic [7:0]                   kal_pivot_base;

  jd_kalman #(
    .MEMS(MEMS),
    .TAG_W(TAG_W)
  ) u_kalman (
    .clk(clk),
    .rst_n(rst_n),
    .start(kal_start),
    .done(kal_done),
    .track_index(cur_track[0]),
    .track_was_valid(track_valid[cur_track[0]]),
    .cur_ar(cur_ar),
    .cur_q(cur_q),
    .cur_r(cur_r),
    .cur_p0(cur_p0),
    .shift_tap(cur_shift_tap),
    .issue_valid(kal_issue_valid),
    .op_ready(op_ready),
    .issue_rd(kal_issue_rd),
    .issue_addr(kal_issue_addr),
    .issue_step(kal_issue_step),
    .issue_first(kal_issue_first),
    .issue_last(kal_issue_last),
    .issue_skip(kal_issue_skip),
    .issue_negate(kal_issue_negate),
    .issue_conj(kal_issue_conj),
    .issue_a_sel(kal_issue_a_sel),
    .issue_b_sel(kal_issue_b_sel),
    .issue_c_sel(kal_issue_c_sel),
    .issue_const_sel(kal_issue_const_sel),
    .issue_init_use(kal_issue_init_use),
    .issue_init_conj(kal_issue_init_conj),
    .issue_scale_use(kal_issue_scale_use),
    .issue_tag(kal_issue_tag),
    .issue_init_shift(kal_issue_init_shift),
    .issue_round_shift(kal_issue_round_shift),
    .issue_scale_k0(kal_issue_scale_k0),
    .engine_idle(engine_idle),
    .lane_credit(lane_credit),
    .pivot_valid(pivot_valid),
    .pivot_clamped(pivot_clamped),
    .pivot_base_load(kal_pivot_base_load),
    .pivot_mem(kal_pivot_mem),
    .pivot_base(kal_pivot_base)
  );

  // draft, operation register and spare
  // The generator waits only on a draft that is free or moving on, and the draft only on a free
  // spare, so op_ready reaches no counter and only selects what the register loads. The credit
  // rule is applied to the registered last steps of the draft, as they leave it, so a lane still
  // has at most two last steps issued and not yet in lane_owed.
  localparam int OP_BITS = MEMS + MEMS * 8 + 12 + LANES * (6 + 15 + 3 + 4 + TAG_W) + 16;

  logic                draft_credit;
  logic                draft_fire;
  logic                gen_fire;
  logic                launch_open;
  logic                spare_valid;
  logic [OP_BITS-1:0]  draft_bundle;
  logic [OP_BITS-1:0]  spare_bundle;
  logic [OP_BITS-1:0]  kal_bundle;
  logic [OP_BITS-1:0]  load_bundle;
  logic [LANES-1:0]    spare_last_step;

  assign draft_credit = !(|(draft_last_step & ~lane_credit));
  assign draft_fire = draft_valid && draft_credit && !spare_valid;
  assign gen_fire = state == ST_RUN && gen_valid && lead_fresh && (!draft_valid || draft_fire);
  assign launch_open = !op_valid || op_ready;

  always_ff @(posedge clk) begin
    if (gen_fire) begin
      draft_valid <= 1'b1;
    end else if (draft_fire) begin
      draft_valid <= 1'b0;
    end
    if (!rst_n) begin
      draft_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_fire) begin
      draft_last_step <= gen_step & gen_last;
      draft_base_load <= phase == PH_CHOL && !forming_m && column == 4'd0 && row_group == 3'd0 && stage == CS_PROLOGUE;
      draft_phase <= phase;
      draft_group1 <= group1;
      draft_group2 <= group2;
      draft_group3 <= group3;
      draft_term <= term;
      draft_shift_index <= shift_index;
      draft_tap_index <= tap_index;
      draft_stage <= stage;
      draft_block <= block;
      draft_forming_m <= forming_m;
      draft_column <= column;
      draft_row_group <= row_group;
      draft_step <= step;
      draft_backward <= backward;
      draft_symbol <= symbol;
      draft_entry <= entry;
      draft_term_k <= term_k;
      draft_term_m <= term_m;
      draft_prologue <= group_prologue;
      draft_lane_on <= lane_on;
      draft_a_at <= lead_a_at;
      draft_c_at <= lead_c_at;
      draft_diagonal <= lead_diagonal;
      draft_b_at <= lead_b_at;
      draft_recip_block <= lead_recip_block;
      draft_recip_row <= lead_recip_row;
      draft_vector_word <= lead_vector_word;
      draft_no_terms <= lead_no_terms;
      draft_final_step <= lead_final_step;
      draft_code_bank <= lead_code_bank;
      draft_code_row <= lead_code_row;
      draft_group_bank <= lead_group_bank;
      draft_group_row <= lead_group_row;
    end
  end

  // Only the block and row of the reciprocal are registered. The upper address bits are constant,
  // and stored they would form registers that synthesis removes and the RTL proof cannot pair.
  assign draft_recip_at = recip_entry(draft_recip_block, draft_recip_row);

  assign draft_bundle = {
    draft_op_rd, draft_op_addr, draft_op_chip_rd, draft_op_chip_word, draft_op_chip_odd,
    draft_op_step, draft_op_first, draft_op_last, draft_op_skip, draft_op_negate, draft_op_conj,
    draft_op_a_sel, draft_op_b_sel, draft_op_c_sel, draft_op_const_sel,
    draft_op_init_use, draft_op_init_conj, draft_op_init_negate, draft_op_scale_use, draft_op_tag,
    draft_op_init_shift, draft_op_round_shift, draft_op_scale_k0, draft_op_pivot_load
  };
  assign kal_bundle = {
    kal_issue_rd, kal_issue_addr, 1'b0, 10'd0, 1'b0,
    kal_issue_step, kal_issue_first, kal_issue_last, kal_issue_skip, kal_issue_negate, kal_issue_conj,
    kal_issue_a_sel, kal_issue_b_sel, kal_issue_c_sel, kal_issue_const_sel,
    kal_issue_init_use, kal_issue_init_conj, {LANES{1'b0}}, kal_issue_scale_use, kal_issue_tag,
    kal_issue_init_shift, kal_issue_round_shift, kal_issue_scale_k0, 1'b0
  };

  // The operation register drives the crossbar and the correlator with no logic after it, so the
  // choice between the two sources is made before it.
  always_comb begin
    if (kal_select) begin
      load_bundle = kal_bundle;
    end else if (spare_valid) begin
      load_bundle = spare_bundle;
    end else begin
      load_bundle = draft_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_open) begin
      {
        op_rd, op_addr, op_chip_rd, op_chip_word, op_chip_odd,
        op_step, op_first, op_last, op_skip, op_negate, op_conj,
        op_a_sel, op_b_sel, op_c_sel, op_const_sel,
        op_init_use, op_init_conj, op_init_negate, op_scale_use, op_tag,
        op_init_shift, op_round_shift, op_scale_k0, op_pivot_load
      } <= load_bundle;
      op_valid <= kal_select ? kal_issue_valid : spare_valid || draft_fire;
      spare_valid <= 1'b0;
    end else if (draft_fire) begin
      spare_valid <= 1'b1;
    end
    if (!rst_n) begin
      op_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_bundle <= draft_bundle;
      spare_last_step <= draft_last_step;
    end
  end

  draft_only_in_phase: assert property (@(posedge clk) disable iff (!rst_n) draft_valid |-> state == ST_RUN || state == ST_DRAIN);
  spare_only_behind_register: assert property (@(posedge clk) disable iff (!rst_n) spare_valid |-> op_valid);

  // phase order
  function automatic phase_t phase_after(input phase_t current, input logic with_kal);
    case (current)
      PH_CORR: return with_kal ? PH_KAL : PH_MID1;
      PH_KAL: return PH_MID1;
      PH_MID1: return PH_MID2;
      PH_MID2: return PH_SYSB;
      PH_SYSB: return PH_SYSC;
      PH_SYSC: return PH_SYST0;
      PH_SYST1: return PH_MF;
      PH_MF: return PH_CHOL;
      PH_CHOL: return PH_SUB;
      default: return PH_END;
    endcase
  endfunction

  function automatic logic phase_built(input phase_t current);
    return current == PH_CORR || current == PH_MID1 || current == PH_MID2 || current == PH_SYSB ||
           current == PH_SYSC || current == PH_SYST0 || current == PH_SYST1 || current == PH_MF ||
           current == PH_CHOL || current == PH_SUB;
  endfunction

  // loop counter advance
  always_ff @(posedge clk) begin
    if (state == ST_DRAIN || state == ST_PAIR) begin
      group1 <= '0;
      group2 <= '0;
      group3 <= '0;
      term <= '0;
      shift_index <= '0;
      tap_index <= '0;
      if (state == ST_DRAIN && phase == PH_MID1) begin
        tap_index <= 5'd1;
      end
      if (state == ST_DRAIN && phase == PH_MID2) begin
        tap_index <= 5'd0;
      end
      if (state == ST_DRAIN && phase == PH_SYSC) begin
        group1 <= group1;
        group2 <= 5'(group1);
      end
    end else if (gen_fire) begin
      term <= term + 8'd1;
      case (phase)
        PH_MID1, PH_MID2: begin
          if (term >= 8'd3) begin
            automatic logic [4:0] tap_high;
            tap_high = phase == PH_MID2 ? 5'd15 : (group1 + 5'd2 > 5'd15 ? 5'd15 : group1 + 5'd2);
            if (tap_index == tap_high) begin
              tap_index <= phase == PH_MID2 ? group1 + 5'd1 : 5'd0;
              shift_index <= shift_index + 3'd1;
            end else begin
              tap_index <= tap_index + 5'd1;
            end
          end
          if (gen_group_end) begin
            term <= '0;
            shift_index <= '0;
            group1 <= group1 + 5'd3;
            tap_index <= phase == PH_MID2 ? group1 + 5'd4 : 5'd0;
          end
        end
        PH_SYSB: begin
          tap_index <= tap_index + 5'd1;
          if (gen_group_end) begin
            if (group2 == 5'd30) begin
              group2 <= '0;
              group1 <= group1 + 5'd1;
              tap_index <= '0;
            end else begin
              group2 <= group2 + 5'd3;
              tap_index <= group2 + 5'd3 > 5'd15 ? group2 - 5'd12 : 5'd0;
            end
          end
        end
        PH_SYSC: begin
          term <= '0;
          group2 <= gen_phase_end ? 5'(group1) : group2 + 5'd1;
        end
        PH_SYST0, PH_SYST1: begin
          if (gen_group_end) begin
            term <= '0;
            if (gen_phase_end) begin
              group2 <= '0;
              if (phase == PH_SYST1) begin
                group1 <= group1 + 6'd1;
              end
            end else begin
              group2 <= group2 + 5'd3;
            end
          end
        end
        PH_MF: begin
          if (gen_group_end) begin
            term <= '0;
            if (group3 + 5'd3 >= codes_total) begin
              group3 <= '0;
              if (group2 == 5'd21) begin
                group2 <= '0;
                group1 <= group1 + 5'd1;
              end else begin
                group2 <= group2 + 5'd1;
              end
            end else begin
              group3 <= group3 + 5'd3;
            end
          end
        end
        default: begin
          if (gen_group_end) begin
            term <= '0;
            group1 <= group1 + 5'd1;
          end
        end
      endcase
    end
    if (!rst_n) begin
      group1 <= '0;
      group2 <= '0;
      group3 <= '0;
      term <= '0;
      shift_index <= '0;
      tap_index <= '0;
    end
  end

  // factor and substitution counters
  logic [5:0] chol_terms;
  logic [5:0] sub_terms;
  logic       last_group;
  logic       defer_lanes;

  assign chol_terms = forming_m ? {2'b00, column} : ((block != 2'd1 ? {1'b0, codes_total} : 6'd0) + {2'b00, column});
  assign sub_terms = ((backward ? symbol != 5'd21 : symbol != 5'd0) ? {1'b0, codes_total} : 6'd0) +
                     (backward ? 6'(codes_last - {1'b0, entry}) : {2'b00, entry});
  assign last_group = (forming_m ? 6'd0 : {2'b00, column}) + 6'(3 * row_group) + 6'd3 >= {1'b0, codes_total};
  assign defer_lanes = {1'b0, column} + 5'd1 < codes_total;
  assign barrier_clear = !results_owed && !(op_valid && |(op_step & op_last)) &&
                         !(spare_valid && |spare_last_step) && !(draft_valid && |draft_last_step);

  always_comb begin
    automatic logic [1:0] l_block;
    automatic logic [1:0] m_block;
    l_block = sub_block(symbol);
    m_block = backward ? sub_block(symbol + 5'd1) : l_block;
    if (phase == PH_SUB) begin
      lead_recip_block = l_block;
      lead_recip_row = entry;
      if (term_m) begin
        lead_b_at = backward ? m_entry(m_block, term_k, entry) : m_entry(m_block, entry, term_k);
        lead_vector_word = {backward ? symbol + 5'd1 : symbol - 5'd1, term_k[3:1]};
      end else begin
        lead_b_at = backward ? l_entry(l_block, term_k, entry) : l_entry(l_block, entry, term_k);
        lead_vector_word = {symbol, term_k[3:1]};
      end
    end else begin
      lead_recip_block = block - 2'd1;
      lead_recip_row = column;
      lead_b_at = term_m ? m_copy(column, term_k) : l_copy(column, term_k);
      lead_vector_word = '0;
    end
    lead_no_terms = no_terms_q;
    lead_final_step = step == last_step_q;
    for (int l = 0; l < LANES; l++) begin
      automatic logic [3:0] row;
      row = row_q[l];
      lead_diagonal[l] = row == column;
      if (term_m || forming_m) begin
        lead_a_at[l] = m_entry(block, row, term_k);
      end else begin
        lead_a_at[l] = l_entry(block, row, term_k);
      end
      if (stage == CS_PROLOGUE) begin
        lead_c_at[l] = {4'(MEM_FR0 + row % 3), 8'(forming_m ? T1_WORD : T0_WORD) + {2'b00, 3'(row / 3), 3'b000} + {5'b00000, column[3:1]}, column[0]};
      end else if (forming_m) begin
        lead_c_at[l] = m_entry(block, row, column);
      end else begin
        lead_c_at[l] = l_entry(block, row, column);
      end
    end
  end

  // step limits and factor rows, registered
  // These follow the factor and substitution counters a cycle late. The generator stalls for the
  // cycle after any of those counters moves, which costs a cycle per factor group and per entry.
  assign lead_source = {forming_m, block, column, row_group, backward, symbol, entry};
  assign lead_fresh = lead_source == lead_source_q;

  always_ff @(posedge clk) begin
    lead_source_q <= lead_source;
    if (phase == PH_SUB) begin
      last_step_q <= sub_terms == 6'd0 ? 6'd1 : sub_terms;
      no_terms_q <= sub_terms == 6'd0;
    end else begin
      last_step_q <= chol_terms == 6'd0 ? 6'd1 : chol_terms;
      no_terms_q <= chol_terms == 6'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      row_q[l] <= 4'((forming_m ? 5'd0 : {1'b0, column}) + 5'(3 * row_group) + 5'(l));
    end
  end

  chol_limit_current: assert property (@(posedge clk) disable iff (!rst_n)
    state == ST_RUN && lead_fresh && phase == PH_CHOL |-> last_step_q == (chol_terms == 6'd0 ? 6'd1 : chol_terms));
  sub_limit_current: assert property (@(posedge clk) disable iff (!rst_n)
    state == ST_RUN && lead_fresh && phase == PH_SUB |-> last_step_q == (sub_terms == 6'd0 ? 6'd1 : sub_terms));

  // code banks and rows for the draft
  always_comb begin
    lead_group_bank = 2'(group1 % 3);
    lead_group_row = 3'(group1 / 3);
    for (int l = 0; l < LANES; l++) begin
      automatic logic [4:0] code;
      code = (phase == PH_MF ? group3 : group2) + 5'(l);
      lead_code_bank[l] = 2'(code % 3);
      lead_code_row[l] = 3'(code / 3);
    end
  end

  always_ff @(posedge clk) begin
    if (state != ST_RUN) begin
      stage <= CS_PROLOGUE;
      block <= 2'd1;
      forming_m <= 1'b0;
      column <= '0;
      row_group <= '0;
      step <= '0;
      backward <= 1'b0;
      symbol <= '0;
      entry <= '0;
    end else if (phase == PH_CHOL) begin
      automatic logic group_done;
      group_done = 1'b0;
      if (stage == CS_WAIT) begin
        if (pivot_valid) begin
          if (defer_lanes) begin
            stage <= CS_DEFER;
          end else begin
            group_done = 1'b1;
          end
        end
      end else if (gen_fire) begin
        case (stage)
          CS_LOAD: begin
            stage <= CS_PROLOGUE;
          end
          CS_PROLOGUE: begin
            stage <= CS_TERM;
            step <= 6'd1;
            term_k <= '0;
            term_m <= !forming_m && block != 2'd1;
          end
          CS_TERM: begin
            if (term_m && {1'b0, term_k} == codes_last) begin
              term_k <= '0;
              term_m <= 1'b0;
            end else begin
              term_k <= term_k + 4'd1;
            end
            if (step == last_step_q) begin
              term_k <= term_k;
              term_m <= term_m;
              if (!forming_m && row_group == 3'd0) begin
                stage <= CS_WAIT;
              end else begin
                group_done = 1'b1;
              end
            end else begin
              step <= step + 6'd1;
            end
          end
          default: begin
            group_done = 1'b1;
          end
        endcase
      end
      if (group_done) begin
        step <= '0;
        if (!last_group) begin
          row_group <= row_group + 3'd1;
          stage <= CS_PROLOGUE;
        end else begin
          row_group <= '0;
          if ({1'b0, column} != codes_last) begin
            column <= column + 4'd1;
            stage <= forming_m ? CS_LOAD : CS_PROLOGUE;
          end else begin
            column <= '0;
            forming_m <= !forming_m;
            stage <= forming_m ? CS_PROLOGUE : CS_LOAD;
            if (!forming_m) begin
              block <= block + 2'd1;
            end
          end
        end
      end
    end else if (phase == PH_SUB && gen_fire) begin
      if (stage == CS_PROLOGUE) begin
        stage <= CS_TERM;
        step <= 6'd1;
        term_k <= backward ? 4'(codes_last) : 4'd0;
        term_m <= backward ? symbol != 5'd21 : symbol != 5'd0;
      end else if (step != last_step_q) begin
        step <= step + 6'd1;
        if (term_m && term_k == (backward ? 4'd0 : 4'(codes_last))) begin
          term_k <= backward ? 4'(codes_last) : 4'd0;
          term_m <= 1'b0;
        end else begin
          term_k <= backward ? term_k - 4'd1 : term_k + 4'd1;
        end
      end else begin
        stage <= CS_PROLOGUE;
        step <= '0;
        if (!backward) begin
          if ({1'b0, entry} != codes_last) begin
            entry <= entry + 4'd1;
          end else if (symbol != 5'd21) begin
            entry <= '0;
            symbol <= symbol + 5'd1;
          end else begin
            backward <= 1'b1;
          end
        end else begin
          if (entry != 4'd0) begin
            entry <= entry - 4'd1;
          end else begin
            entry <= 4'(codes_last);
            symbol <= symbol - 5'd1;
          end
        end
      end
    end
    if (!rst_n) begin
      stage <= CS_PROLOGUE;
      block <= 2'd1;
      forming_m <= 1'b0;
    end
  end

  // sequence writes allowed from a register
  // The enable falls in the cycle that a slot starts and rises one cycle after the engine is
  // free, which keeps this unit's logic off the crossbar and decoder paths. A slot starts only
  // once no sequence word is left to write, so no write is granted after its start.
  logic leave_idle;
  logic formatter_free;
  logic command_match;
  logic start_ready;
  logic start_slot;

  assign leave_idle = chip_slot_ready && !chip_slot_take && !event_valid;
  assign formatter_free = !sym_busy && drained && !hdr_valid;
  assign start_ready = ctrl_enable && !ls_busy && !ls_held;
  assign start_slot = start_ready && (state == ST_START || (state == ST_PAIR && !slot_pop && command_match));

  always_ff @(posedge clk) begin
    ls_allow <= (state == ST_IDLE || state == ST_PAIR || state == ST_START) && !start_slot && formatter_free;
    if (!rst_n) begin
      ls_allow <= 1'b0;
    end
  end

  // slot context
  // The context follows the oldest command in every cycle of pairing, so the match itself only
  // moves the state, and the load does not wait for the compare of slot numbers.
  always_ff @(posedge clk) begin
    if (state == ST_PAIR) begin
      cur_slot <= slot_number;
      cur_codes <= slot_codes;
      codes_total <= {1'b0, slot_codes} + 5'd1;
      cur_track <= slot_track;
      cur_subframe <= slot_subframe;
      cur_code_number <= slot_code_number;
      cur_code_shift <= slot_code_shift;
      cur_ar <= slot_ar;
      cur_q <= slot_q;
      cur_r <= slot_r;
      cur_sigma2 <= slot_sigma2;
      cur_p0 <= slot_p0;
      cur_floor <= slot_floor;
      cur_shift_corr <= shift_corr;
      cur_shift_tap <= shift_tap;
      cur_shift_resp <= shift_resp;
      cur_shift_sys <= shift_sys;
      cur_shift_mf <= shift_mf;
      cur_shift_soft <= shift_soft;
    end
    if (!rst_n) begin
      cur_shift_soft <= '0;
      cur_codes <= '0;
      codes_total <= 5'd1;
      cur_track <= 2'd3;
    end
  end

  // pivot write base
  // Both bases lie at 224 plus four times a column: the sequencer's 248 in CHOL and the Kalman unit's
  // 224 to 252 in KAL. Only the column is registered, so no register holds a constant bit.
  logic [2:0] pivot_column;

  assign pivot_base = {3'b111, pivot_column, 2'b00};

  // slot control
  // Epochs are compared before numbers, because numbers restart after a front-end reset. Each
  // epoch is held as its age in front-end resets, which saturates at 2. Two items of age 2 may be
  // of different epochs, so they never match, and a command of age 2 is discarded and a half of
  // age 2 released. Otherwise, of a command and a half of different ages, the older one goes.
  logic [3:0] chip_slot;
  logic [1:0] chip_epoch;
  logic [3:0] command_age;
  logic       epoch_match;
  logic       command_stale;
  logic [3:0] event_slot;
  logic [25:0] hdr_fields;

  assign command_age = chip_slot - slot_number;
  assign epoch_match = slot_epoch == chip_epoch && slot_epoch != 2'd2;
  assign command_stale = slot_epoch == 2'd2 || (epoch_match ? command_age >= 4'd1 && command_age <= 4'd8 : slot_epoch > chip_epoch);

  // age of the taken half, which follows the pending half until it is taken
  always_ff @(posedge clk) begin
    if (state == ST_IDLE) begin
      chip_epoch <= epoch_aged(chip_slot_epoch, epoch_advance);
    end else begin
      chip_epoch <= epoch_aged(chip_epoch, epoch_advance);
    end
  end

  // kind and fixed fields of the event and header words stay out of the registers
  assign event_word = {KIND_EVENT, 4'd0, event_slot, 17'd0, 3'b100};
  assign hdr_word = {KIND_SLOT, hdr_fields[25:16], 2'b00, hdr_fields[15:0]};

  // a match in pairing, which the sequence write enable also sees
  assign command_match = slot_valid && epoch_match && slot_number == chip_slot;

  always_ff @(posedge clk) begin
    slot_pop <= 1'b0;
    chip_slot_take <= 1'b0;
    count_unmatched <= 1'b0;
    half_release <= '0;
    sym_start <= 1'b0;
    kal_start <= 1'b0;
    // the base of the pivot writes, from the draft in CHOL or a cycle after the kalman unit sets it
    pivot_base_load <= 1'b0;
    if (draft_fire && draft_base_load) begin
      pivot_base_load <= 1'b1;
      pivot_mem <= 4'(MEM_FR0 + draft_block - 2'd1);
      pivot_column <= 3'(RECIP_WORD >> 2);
    end else if (kal_pivot_base_load) begin
      pivot_base_load <= 1'b1;
      pivot_mem <= kal_pivot_mem;
      pivot_column <= kal_pivot_base[4:2];
    end
    // clamps are counted from their own register, a cycle after the pivot unit reports them
    count_clamp <= pivot_clamped;
    if (count_clamp && clamp_count != 8'hFF) begin
      clamp_count <= clamp_count + 8'd1;
    end
    if (state != ST_IDLE && cycle_count != '1) begin
      cycle_count <= cycle_count + 17'd1;
    end
    if (hdr_valid && hdr_ready) begin
      hdr_valid <= 1'b0;
    end
    if (event_valid && event_ready) begin
      event_valid <= 1'b0;
    end

    case (state)
      ST_IDLE: begin
        if (leave_idle) begin
          cur_half <= chip_slot_half;
          chip_slot <= chip_slot_number;
          chip_slot_take <= 1'b1;
          state <= ST_PAIR;
        end
      end

      ST_PAIR: begin
        if (slot_pop) begin
        end else if (slot_valid && epoch_match && slot_number == chip_slot) begin
          slot_pop <= 1'b1;
          clamp_count <= '0;
          cycle_count <= '0;
          phase <= PH_CORR;
          state <= start_slot ? ST_RUN : ST_START;
        end else if (slot_valid && command_stale) begin
          slot_pop <= 1'b1;
          count_unmatched <= 1'b1;
        end else if (!slot_valid && slot_arriving) begin
          // with the queue empty, a SLOT whose header is taken is compared once it is in the queue
        end else begin
          half_release[cur_half] <= 1'b1;
          count_unmatched <= 1'b1;
          event_valid <= 1'b1;
          event_slot <= chip_slot;
          state <= ST_IDLE;
        end
      end

      ST_START: begin
        if (start_slot) begin
          cycle_count <= '0;
          state <= ST_RUN;
        end
      end

      ST_RUN: begin
        if (!phase_built(phase)) begin
          state <= ST_DRAIN;
        end else if (gen_fire && gen_phase_end) begin
          if (phase == PH_SYST0) begin
            phase <= PH_SYST1;
          end else if (phase == PH_SYST1 && group1 != 6'(codes_last)) begin
            phase <= PH_SYSC;
          end else begin
            state <= ST_DRAIN;
          end
        end
      end

      // KAL writes the vector words that still hold the previous slot's symbols
      ST_DRAIN: begin
        if (engine_idle && !op_valid && !draft_valid && !(phase == PH_CORR && tracked && !formatter_free)) begin
          if (phase == PH_MF) begin
            half_release[cur_half] <= 1'b1;
          end
          phase <= phase_after(phase, tracked);
          if (phase == PH_SUB) begin
            state <= ST_FINISH;
          end else if (phase == PH_CORR && tracked) begin
            kal_start <= 1'b1;
            kal_select <= 1'b1;
            state <= ST_KAL;
          end else if (phase == PH_SYST1) begin
            state <= ST_WAIT_MF;
          end else begin
            state <= ST_RUN;
          end
        end
      end

      ST_KAL: begin
        if (kal_done) begin
          track_valid[cur_track[0]] <= 1'b1;
          kal_select <= 1'b0;
          phase <= PH_MID1;
          state <= ST_RUN;
        end
      end

      ST_WAIT_MF: begin
        if (formatter_free) begin
          state <= ST_RUN;
        end
      end

      ST_FINISH: begin
        if (!hdr_valid && !sym_busy) begin
          hdr_valid <= 1'b1;
          hdr_fields <= {cur_codes, cur_slot, cur_track, cur_subframe, clamp_count};
          sym_start <= 1'b1;
          sym_codes <= cur_codes;
          cycles_half <= cycle_count[16:1];
          state <= ST_IDLE;
        end
      end

      default: begin
        state <= ST_IDLE;
      end
    endcase

    if (!rst_n) begin
      state <= ST_IDLE;
      phase <= PH_CORR;
      cur_half <= 1'b0;
      chip_slot_take <= 1'b0;
      track_valid <= '0;
      hdr_valid <= 1'b0;
      event_valid <= 1'b0;
      slot_pop <= 1'b0;
      count_unmatched <= 1'b0;
      count_clamp <= 1'b0;
      half_release <= '0;
      sym_start <= 1'b0;
      kal_start <= 1'b0;
      kal_select <= 1'b0;
      pivot_base_load <= 1'b0;
      cycles_half <= '0;
      clamp_count <= '0;
      cycle_count <= '0;
    end
  end

  assign busy = state != ST_IDLE;

endmodule

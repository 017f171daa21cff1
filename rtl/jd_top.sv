module jd_top (
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic [15:0] chip_data,
  input  logic        chip_valid,
  input  logic        chip_slot,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import jd_pkg::*;

  localparam int MEMS = 11;
  localparam int TAG_W = 16;

  logic fe_rst_n_i;

  // core reset copies
  // Each unit, and each row of single-port macros, takes its reset from a second synchronizer stage
  // of its own, so the shared first stage drives a few nets instead of one across the die.
  localparam int RESET_COPIES = 10 + LANES;

  logic [RESET_COPIES-1:0] core_rst_n_i;
  logic                    rst_n_chip_buffer;
  logic                    rst_n_decoder;
  logic                    rst_n_formatter;
  logic                    rst_n_sequencer;
  logic                    rst_n_correlator;
  logic                    rst_n_crossbar;
  logic                    rst_n_rsqrt;
  logic [LANES-1:0]        rst_n_lane;
  logic                    rst_n_north;
  logic                    rst_n_south;
  logic                    rst_n_east;

  // u_tp and u_fr0..2 in the north rows, u_vc0..1 in the south row, u_cv0..4 in the east stack
  assign {rst_n_east, rst_n_south, rst_n_north, rst_n_lane, rst_n_rsqrt, rst_n_crossbar, rst_n_correlator,
          rst_n_sequencer, rst_n_formatter, rst_n_decoder, rst_n_chip_buffer} = core_rst_n_i;

  // chains are stitched by the flow
  assign scan_out = '0;

  // reset synchronizers
  jd_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_i)
  );

  jd_reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n_i)
  );

  // chip buffer
  logic [3:0]       cb_rd_req;
  logic [3:0][7:0]  cb_rd_addr;
  logic [3:0][31:0] cb_rd_data;
  logic [3:0]       cb_rd_valid;
  logic             chip_slot_ready;
  logic             chip_slot_half;
  logic [3:0]       chip_slot_number;
  logic [1:0]       chip_slot_epoch;
  logic             chip_slot_take;
  logic [1:0]       half_release;
  logic [1:0]       half_busy;
  logic             cb_event_valid;
  logic [31:0]      cb_event_word;
  logic             cb_event_ready;
  logic             lost_pulse;
  logic             dropped_pulse;
  logic [3:0]       last_strobe;
  logic             fe_in_reset;
  logic             epoch_advance;

  jd_chip_buffer u_chip_buffer (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n_i),
    .chip_data     (chip_data),
    .chip_valid    (chip_valid),
    .chip_slot     (chip_slot),
    .core_clk      (core_clk),
    .core_rst_n    (rst_n_chip_buffer),
    .test_mode     (test_mode),
    .test_en       (scan_en),
    .rd_req        (cb_rd_req),
    .rd_addr       (cb_rd_addr),
    .rd_data       (cb_rd_data),
    .rd_valid      (cb_rd_valid),
    .slot_ready    (chip_slot_ready),
    .slot_half     (chip_slot_half),
    .slot_number   (chip_slot_number),
    .slot_epoch    (chip_slot_epoch),
    .slot_take     (chip_slot_take),
    .half_release  (half_release),
    .half_busy     (half_busy),
    .event_valid   (cb_event_valid),
    .event_word    (cb_event_word),
    .event_ready   (cb_event_ready),
    .lost_pulse    (lost_pulse),
    .dropped_pulse (dropped_pulse),
    .last_strobe   (last_strobe),
    .fe_in_reset   (fe_in_reset),
    .epoch_advance (epoch_advance)
  );

  // command decoder
  logic             ctrl_enable;
  logic [127:0]     midamble;
  logic [15:0]      scramble;
  logic [4:0]       shift_corr;
  logic [4:0]       shift_tap;
  logic [4:0]       shift_resp;
  logic [4:0]       shift_sys;
  logic [4:0]       shift_mf;
  logic [4:0]       shift_soft;
  logic             slot_valid;
  logic             slot_arriving;
  logic [3:0]       slot_codes;
  logic [3:0]       slot_number;
  logic [1:0]       slot_epoch;
  logic [1:0]       slot_track;
  logic [7:0]       slot_subframe;
  logic [15:0]      slot_ar;
  logic [15:0]      slot_q;
  logic [15:0]      slot_r;
  logic [15:0]      slot_sigma2;
  logic [15:0]      slot_p0;
  logic [15:0]      slot_floor;
  logic [15:0][3:0] slot_code_number;
  logic [15:0][2:0] slot_code_shift;
  logic             slot_pop;
  logic             ls_valid;
  logic [6:0]       ls_index;
  logic [31:0]      ls_data;
  logic             ls_ready;
  logic             ls_busy;
  logic             ls_held;
  logic             count_clamp;
  logic             count_unmatched;
  logic [1:0]       track_valid;
  logic             engine_busy;
  logic [15:0]      cycles_half;
  logic             rb_valid;
  logic [31:0]      rb_word;
  logic             rb_ready;
  logic             ls_allow;
  logic [4:0]       cur_shift_soft;

  jd_cmd_decoder u_cmd_decoder (
    .clk              (core_clk),
    .rst_n            (rst_n_decoder),
    .cmd_data         (cmd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .epoch_advance    (epoch_advance),
    .ctrl_enable      (ctrl_enable),
    .midamble         (midamble),
    .scramble         (scramble),
    .shift_corr       (shift_corr),
    .shift_tap        (shift_tap),
    .shift_resp       (shift_resp),
    .shift_sys        (shift_sys),
    .shift_mf         (shift_mf),
    .shift_soft       (shift_soft),
    .slot_valid       (slot_valid),
    .slot_arriving    (slot_arriving),
    .slot_codes       (slot_codes),
    .slot_number      (slot_number),
    .slot_epoch       (slot_epoch),
    .slot_track       (slot_track),
    .slot_subframe    (slot_subframe),
    .slot_ar          (slot_ar),
    .slot_q           (slot_q),
    .slot_r           (slot_r),
    .slot_sigma2      (slot_sigma2),
    .slot_p0          (slot_p0),
    .slot_floor       (slot_floor),
    .slot_code_number (slot_code_number),
    .slot_code_shift  (slot_code_shift),
    .slot_pop         (slot_pop),
    .ls_valid         (ls_valid),
    .ls_index         (ls_index),
    .ls_data          (ls_data),
    .ls_ready         (ls_ready),
    .ls_busy          (ls_busy),
    .count_lost       (lost_pulse),
    .count_dropped    (dropped_pulse),
    .count_clamp      (count_clamp),
    .count_unmatched  (count_unmatched),
    .last_strobe      (last_strobe),
    .track_valid      (track_valid),
    .busy             (engine_busy),
    .cycles_half      (cycles_half),
    .rb_valid         (rb_valid),
    .rb_word          (rb_word),
    .rb_ready         (rb_ready)
  );

  // formatter
  logic        hdr_valid;
  logic [31:0] hdr_word;
  logic        hdr_ready;
  logic        sym_valid;
  logic [31:0] sym_entry;
  logic        sym_ready;
  logic        seq_event_valid;
  logic [31:0] seq_event_word;
  logic        seq_event_ready;
  logic        drained;

  jd_formatter u_formatter (
    .clk        (core_clk),
    .rst_n      (rst_n_formatter),
    .shift_soft (cur_shift_soft),
    .hdr_valid  (hdr_valid),
    .hdr_word   (hdr_word),
    .hdr_ready  (hdr_ready),
    .sym_valid  (sym_valid),
    .sym_entry  (sym_entry),
    .sym_ready  (sym_ready),
    .rb_valid   (rb_valid),
    .rb_word    (rb_word),
    .rb_ready   (rb_ready),
    .ev_valid   (cb_event_valid),
    .ev_word    (cb_event_word),
    .ev_ready   (cb_event_ready),
    .ev2_valid  (seq_event_valid),
    .ev2_word   (seq_event_word),
    .ev2_ready  (seq_event_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .drained    (drained)
  );

  // engine: sequencer, correlator, crossbar
  logic                         op_valid;
  logic                         op_ready;
  logic [MEMS-1:0]              op_rd;
  logic [MEMS-1:0][7:0]         op_addr;
  logic                         op_chip_rd;
  logic [9:0]                   op_chip_word;
  logic                         op_chip_odd;
  logic [LANES-1:0]             op_step;
  logic [LANES-1:0]             op_first;
  logic [LANES-1:0]             op_last;
  logic [LANES-1:0]             op_skip;
  logic [LANES-1:0]             op_negate;
  logic [LANES-1:0]             op_conj;
  logic [LANES-1:0][4:0]        op_a_sel;
  logic [LANES-1:0][4:0]        op_b_sel;
  logic [LANES-1:0][4:0]        op_c_sel;
  logic [LANES-1:0][2:0]        op_const_sel;
  logic [LANES-1:0]             op_init_use;
  logic [LANES-1:0]             op_init_conj;
  logic [LANES-1:0]             op_init_negate;
  logic [LANES-1:0]             op_scale_use;
  logic [LANES-1:0][TAG_W-1:0]  op_tag;
  logic [4:0]                   op_init_shift;
  logic [4:0]                   op_round_shift;
  logic [4:0]                   op_scale_k0;
  logic [31:0]                  chip_entry;
  logic                         engine_idle;
  logic                         results_owed;
  logic                         op_pivot_load;
  logic [LANES-1:0]             lane_credit;
  logic                         pivot_valid;
  logic                         pivot_clamped;
  logic                         pivot_base_load;
  logic [3:0]                   pivot_mem;
  logic [7:0]                   pivot_base;
  logic                         sym_start;
  logic [3:0]                   sym_codes;
  logic                         sym_busy;
  logic [15:0]                  cur_ar;
  logic [15:0]                  cur_q;
  logic [15:0]                  cur_r;
  logic [15:0]                  cur_sigma2;
  logic [15:0]                  cur_p0;
  logic [15:0]                  cur_floor;
  logic [15:0][3:0]             cur_code_number;

  jd_sequencer #(
    .MEMS  (MEMS),
    .TAG_W (TAG_W)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n_sequencer),
    .ctrl_enable      (ctrl_enable),
    .midamble         (midamble),
    .scramble         (scramble),
    .chip_slot_ready  (chip_slot_ready),
    .chip_slot_half   (chip_slot_half),
    .chip_slot_number (chip_slot_number),
    .chip_slot_epoch  (chip_slot_epoch),
    .chip_slot_take   (chip_slot_take),
    .half_release     (half_release),
    .fe_in_reset      (fe_in_reset),
    .epoch_advance    (epoch_advance),
    .slot_valid       (slot_valid),
    .slot_arriving    (slot_arriving),
    .slot_codes       (slot_codes),
    .slot_number      (slot_number),
    .slot_epoch       (slot_epoch),
    .slot_track       (slot_track),
    .slot_subframe    (slot_subframe),
    .slot_code_number (slot_code_number),
    .slot_code_shift  (slot_code_shift),
    .slot_ar          (slot_ar),
    .slot_q           (slot_q),
    .slot_r           (slot_r),
    .slot_sigma2      (slot_sigma2),
    .slot_p0          (slot_p0),
    .slot_floor       (slot_floor),
    .slot_pop         (slot_pop),
    .cur_ar           (cur_ar),
    .cur_q            (cur_q),
    .cur_r            (cur_r),
    .cur_sigma2       (cur_sigma2),
    .cur_p0           (cur_p0),
    .cur_floor        (cur_floor),
    .cur_code_number  (cur_code_number),
    .shift_corr       (shift_corr),
    .shift_tap        (shift_tap),
    .shift_resp       (shift_resp),
    .shift_sys        (shift_sys),
    .shift_mf         (shift_mf),
    .shift_soft       (shift_soft),
    .cur_shift_soft   (cur_shift_soft),
    .ls_allow         (ls_allow),
    .ls_busy          (ls_busy),
    .ls_held          (ls_held),
    .count_clamp      (count_clamp),
    .count_unmatched  (count_unmatched),
    .track_valid      (track_valid),
    .busy             (engine_busy),
    .cycles_half      (cycles_half),
    .hdr_valid        (hdr_valid),
    .hdr_word         (hdr_word),
    .hdr_ready        (hdr_ready),
    .event_valid      (seq_event_valid),
    .event_word       (seq_event_word),
    .event_ready      (seq_event_ready),
    .drained          (drained),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_rd            (op_rd),
    .op_addr          (op_addr),
    .op_chip_rd       (op_chip_rd),
    .op_chip_word     (op_chip_word),
    .op_chip_odd      (op_chip_odd),
    .op_step          (op_step),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_skip          (op_skip),
    .op_negate        (op_negate),
    .op_conj          (op_conj),
    .op_a_sel         (op_a_sel),
    .op_b_sel         (op_b_sel),
    .op_c_sel         (op_c_sel),
    .op_const_sel     (op_const_sel),
    .op_init_use      (op_init_use),
    .op_init_conj     (op_init_conj),
    .op_init_negate   (op_init_negate),
    .op_scale_use     (op_scale_use),
    .op_tag           (op_tag),
    .op_init_shift    (op_init_shift),
    .op_round_shift   (op_round_shift),
    .op_scale_k0      (op_scale_k0),
    .op_pivot_load    (op_pivot_load),
    .engine_idle      (engine_idle),
    .results_owed     (results_owed),
    .lane_credit      (lane_credit),
    .pivot_valid      (pivot_valid),
    .pivot_clamped    (pivot_clamped),
    .pivot_base_load  (pivot_base_load),
    .pivot_mem        (pivot_mem),
    .pivot_base       (pivot_base),
    .sym_start        (sym_start),
    .sym_codes        (sym_codes),
    .sym_busy         (sym_busy)
  );

  jd_correlator u_correlator (
    .clk              (core_clk),
    .rst_n            (rst_n_correlator),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_chip_rd       (op_chip_rd),
    .op_chip_word     (op_chip_word),
    .op_chip_odd      (op_chip_odd),
    .cb_rd_req        (cb_rd_req),
    .cb_rd_addr       (cb_rd_addr),
    .cb_rd_data       (cb_rd_data),
    .chip_entry       (chip_entry)
  );

  // memory ports, in the order u_tp, u_cv0..4, u_fr0..2, u_vc0..1
  logic [MEMS-1:0]       mem_req;
  logic [MEMS-1:0]       mem_we;
  logic [MEMS-1:0][7:0]  mem_addr;
  logic [MEMS-1:0][63:0] mem_wdata;
  logic [MEMS-1:0][1:0]  mem_wmask;
  logic [MEMS-1:0][63:0] mem_rdata;
  logic [MEMS-1:0]       mem_rvalid;

  // lanes
  logic [LANES-1:0]             lane_enable;
  logic [LANES-1:0]             lane_step_valid;
  logic [LANES-1:0]             lane_step_first;
  logic [LANES-1:0]             lane_step_last;
  logic [LANES-1:0][31:0]       lane_a;
  logic [LANES-1:0][31:0]       lane_b;
  logic [LANES-1:0]             lane_b_conj;
  logic [LANES-1:0]             lane_negate;
  logic [LANES-1:0]             lane_skip;
  logic [LANES-1:0]             lane_init_use;
  logic [LANES-1:0][31:0]       lane_init;
  logic [LANES-1:0]             lane_init_conj;
  logic [LANES-1:0]             lane_init_negate;
  logic [LANES-1:0][4:0]        lane_init_shift;
  logic [LANES-1:0][4:0]        lane_round_shift;
  logic [LANES-1:0]             lane_scale_use;
  logic [LANES-1:0][4:0]        lane_scale_k0;
  logic [LANES-1:0][15:0]       lane_scale_y;
  logic [LANES-1:0][2:0]        lane_scale_n;
  logic [LANES-1:0][TAG_W-1:0]  lane_tag;
  logic [LANES-1:0]             lane_pivot;
  logic [LANES-1:0]             lane_pivot_valid;
  logic [LANES-1:0][15:0]       lane_pivot_value;
  logic [LANES-1:0]             lane_result_valid;
  logic [LANES-1:0][31:0]       lane_result;
  logic [LANES-1:0][TAG_W-1:0]  lane_result_tag;

  // pivot unit
  logic        rsqrt_enable;
  logic        rsqrt_out_valid;
  logic [15:0] rsqrt_y;
  logic [2:0]  rsqrt_n;
  logic        rsqrt_clamped;

  jd_crossbar #(
    .MEMS  (MEMS),
    .TAG_W (TAG_W)
  ) u_crossbar (
    .clk               (core_clk),
    .rst_n             (rst_n_crossbar),
    .const_ar          (cur_ar),
    .const_q           (cur_q),
    .const_r           (cur_r),
    .const_sigma2      (cur_sigma2),
    .const_p0          (cur_p0),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_rd             (op_rd),
    .op_addr           (op_addr),
    .op_step           (op_step),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_skip           (op_skip),
    .op_negate         (op_negate),
    .op_conj           (op_conj),
    .op_a_sel          (op_a_sel),
    .op_b_sel          (op_b_sel),
    .op_c_sel          (op_c_sel),
    .op_const_sel      (op_const_sel),
    .op_init_use       (op_init_use),
    .op_init_conj      (op_init_conj),
    .op_init_negate    (op_init_negate),
    .op_scale_use      (op_scale_use),
    .op_tag            (op_tag),
    .op_init_shift     (op_init_shift),
    .op_round_shift    (op_round_shift),
    .op_scale_k0       (op_scale_k0),
    .op_pivot_load     (op_pivot_load),
    .chip_entry        (chip_entry),
    .engine_idle       (engine_idle),
    .results_owed      (results_owed),
    .lane_credit       (lane_credit),
    .mem_req           (mem_req),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_wmask         (mem_wmask),
    .mem_rdata         (mem_rdata),
    .lane_enable       (lane_enable),
    .lane_step_valid   (lane_step_valid),
    .lane_step_first   (lane_step_first),
    .lane_step_last    (lane_step_last),
    .lane_a            (lane_a),
    .lane_b            (lane_b),
    .lane_b_conj       (lane_b_conj),
    .lane_negate       (lane_negate),
    .lane_skip         (lane_skip),
    .lane_init_use     (lane_init_use),
    .lane_init         (lane_init),
    .lane_init_conj    (lane_init_conj),
    .lane_init_negate  (lane_init_negate),
    .lane_init_shift   (lane_init_shift),
    .lane_round_shift  (lane_round_shift),
    .lane_scale_use    (lane_scale_use),
    .lane_scale_k0     (lane_scale_k0),
    .lane_scale_y      (lane_scale_y),
    .lane_scale_n      (lane_scale_n),
    .lane_tag          (lane_tag),
    .lane_pivot        (lane_pivot),
    .lane_pivot_valid  (lane_pivot_valid),
    .lane_result_valid (lane_result_valid),
    .lane_result       (lane_result),
    .lane_result_tag   (lane_result_tag),
    .rsqrt_enable      (rsqrt_enable),
    .rsqrt_out_valid   (rsqrt_out_valid),
    .rsqrt_y           (rsqrt_y),
    .rsqrt_n           (rsqrt_n),
    .rsqrt_clamped     (rsqrt_clamped),
    .pivot_valid       (pivot_valid),
    .pivot_clamped     (pivot_clamped),
    .pivot_base_load   (pivot_base_load),
    .pivot_mem         (pivot_mem),
    .pivot_base        (pivot_base),
    .ls_allow          (ls_allow),
    .ls_valid          (ls_valid),
    .ls_index          (ls_index),
    .ls_data           (ls_data),
    .ls_ready          (ls_ready),
    .ls_held           (ls_held),
    .sym_start         (sym_start),
    .sym_codes         (sym_codes),
    .sym_busy          (sym_busy),
    .sym_valid         (sym_valid),
    .sym_entry         (sym_entry),
    .sym_ready         (sym_ready)
  );

  // tap memory
  jd_sram_1p u_tp (
    .clk       (core_clk),
    .rst_n     (rst_n_north),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[0]),
    .we        (mem_we[0]),
    .addr      (mem_addr[0]),
    .wdata     (mem_wdata[0]),
    .wmask     (mem_wmask[0]),
    .rdata     (mem_rdata[0]),
    .rvalid    (mem_rvalid[0])
  );

  // covariance memories
  jd_sram_1p u_cv0 (
    .clk       (core_clk),
    .rst_n     (rst_n_east),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[1]),
    .we        (mem_we[1]),
    .addr      (mem_addr[1]),
    .wdata     (mem_wdata[1]),
    .wmask     (mem_wmask[1]),
    .rdata     (mem_rdata[1]),
    .rvalid    (mem_rvalid[1])
  );

  jd_sram_1p u_cv1 (
    .clk       (core_clk),
    .rst_n     (rst_n_east),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[2]),
    .we        (mem_we[2]),
    .addr      (mem_addr[2]),
    .wdata     (mem_wdata[2]),
    .wmask     (mem_wmask[2]),
    .rdata     (mem_rdata[2]),
    .rvalid    (mem_rvalid[2])
  );

  jd_sram_1p u_cv2 (
    .clk       (core_clk),
    .rst_n     (rst_n_east),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[3]),
    .we        (mem_we[3]),
    .addr      (mem_addr[3]),
    .wdata     (mem_wdata[3]),
    .wmask     (mem_wmask[3]),
    .rdata     (mem_rdata[3]),
    .rvalid    (mem_rvalid[3])
  );

  jd_sram_1p u_cv3 (
    .clk       (core_clk),
    .rst_n     (rst_n_east),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[4]),
    .we        (mem_we[4]),
    .addr      (mem_addr[4]),
    .wdata     (mem_wdata[4]),
    .wmask     (mem_wmask[4]),
    .rdata     (mem_rdata[4]),
    .rvalid    (mem_rvalid[4])
  );

  jd_sram_1p u_cv4 (
    .clk       (core_clk),
    .rst_n     (rst_n_east),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[5]),
    .we        (mem_we[5]),
    .addr      (mem_addr[5]),
    .wdata     (mem_wdata[5]),
    .wmask     (mem_wmask[5]),
    .rdata     (mem_rdata[5]),
    .rvalid    (mem_rvalid[5])
  );

  // factor memories
  jd_sram_1p u_fr0 (
    .clk       (core_clk),
    .rst_n     (rst_n_north),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[6]),
    .we        (mem_we[6]),
    .addr      (mem_addr[6]),
    .wdata     (mem_wdata[6]),
    .wmask     (mem_wmask[6]),
    .rdata     (mem_rdata[6]),
    .rvalid    (mem_rvalid[6])
  );

  jd_sram_1p u_fr1 (
    .clk       (core_clk),
    .rst_n     (rst_n_north),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[7]),
    .we        (mem_we[7]),
    .addr      (mem_addr[7]),
    .wdata     (mem_wdata[7]),
    .wmask     (mem_wmask[7]),
    .rdata     (mem_rdata[7]),
    .rvalid    (mem_rvalid[7])
  );

  jd_sram_1p u_fr2 (
    .clk       (core_clk),
    .rst_n     (rst_n_north),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[8]),
    .we        (mem_we[8]),
    .addr      (mem_addr[8]),
    .wdata     (mem_wdata[8]),
    .wmask     (mem_wmask[8]),
    .rdata     (mem_rdata[8]),
    .rvalid    (mem_rvalid[8])
  );

  // vector memories
  jd_sram_1p u_vc0 (
    .clk       (core_clk),
    .rst_n     (rst_n_south),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[9]),
    .we        (mem_we[9]),
    .addr      (mem_addr[9]),
    .wdata     (mem_wdata[9]),
    .wmask     (mem_wmask[9]),
    .rdata     (mem_rdata[9]),
    .rvalid    (mem_rvalid[9])
  );

  jd_sram_1p u_vc1 (
    .clk       (core_clk),
    .rst_n     (rst_n_south),
    .test_mode (test_mode),
    .test_en   (scan_en),
    .req       (mem_req[10]),
    .we        (mem_we[10]),
    .addr      (mem_addr[10]),
    .wdata     (mem_wdata[10]),
    .wmask     (mem_wmask[10]),
    .rdata     (mem_rdata[10]),
    .rvalid    (mem_rvalid[10])
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    jd_lane #(
      .TAG_W (TAG_W)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n_lane[l]),
      .test_en      (scan_en),
      .enable       (lane_enable[l]),
      .step_valid   (lane_step_valid[l]),
      .step_first   (lane_step_first[l]),
      .step_last    (lane_step_last[l]),
      .a            (lane_a[l]),
      .b            (lane_b[l]),
      .b_conj       (lane_b_conj[l]),
      .negate       (lane_negate[l]),
      .skip         (lane_skip[l]),
      .init_use     (lane_init_use[l]),
      .init         (lane_init[l]),
      .init_conj    (lane_init_conj[l]),
      .init_negate  (lane_init_negate[l]),
      .init_shift   (lane_init_shift[l]),
      .round_shift  (lane_round_shift[l]),
      .scale_use    (lane_scale_use[l]),
      .scale_k0     (lane_scale_k0[l]),
      .scale_y      (lane_scale_y[l]),
      .scale_n      (lane_scale_n[l]),
      .tag          (lane_tag[l]),
      .pivot        (lane_pivot[l]),
      .pivot_valid  (lane_pivot_valid[l]),
      .pivot_value  (lane_pivot_value[l]),
      .result_valid (lane_result_valid[l]),
      .result       (lane_result[l]),
      .result_tag   (lane_result_tag[l])
    );
  end

  jd_rsqrt u_rsqrt (
    .clk       (core_clk),
    .rst_n     (rst_n_rsqrt),
    .test_en   (scan_en),
    .enable    (rsqrt_enable),
    .in_valid  (lane_pivot_valid),
    .pivot     (lane_pivot_value),
    .floor     (cur_floor),
    .out_valid (rsqrt_out_valid),
    .y         (rsqrt_y),
    .n         (rsqrt_n),
    .clamped   (rsqrt_clamped)
  );

endmodule

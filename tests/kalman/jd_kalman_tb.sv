`timescale 1ns / 1ps

module jd_kalman_tb;

  import jd_pkg::*;

  localparam int MEMS = 11;
  localparam int TAG_W = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 clk = !clk;

  // vectors
  string vec;
  logic [31:0] setup [49];
  logic [31:0] params [6];
  logic [15:0] chips [864];
  logic [31:0] ls [128];
  logic [31:0] exp_h_pred [128];
  logic [31:0] exp_p_pred [2048];
  logic [31:0] exp_factor [2048];
  logic [31:0] exp_recip [128];
  logic [31:0] exp_gain [2048];
  logic [31:0] exp_white [128];
  logic [31:0] exp_h_post [128];
  logic [31:0] exp_p_post [2048];
  logic [31:0] exp_e1 [15];
  logic [31:0] exp_e2 [15];
  logic [31:0] exp_b [496];
  logic [31:0] exp_t0 [256];
  logic [31:0] exp_t1 [256];
  logic [31:0] exp_y1 [352];
  logic [31:0] exp_y2 [352];

  // decoder side
  logic             slot_valid;
  logic [3:0]       slot_codes;
  logic [1:0]       slot_track;
  logic [15:0][3:0] slot_code_number;
  logic [15:0][2:0] slot_code_shift;
  logic [15:0]      slot_ar;
  logic [15:0]      slot_q;
  logic [15:0]      slot_r;
  logic [15:0]      slot_sigma2;
  logic [15:0]      slot_p0;
  logic [15:0]      slot_floor;
  logic             slot_pop;
  logic [127:0]     midamble;
  logic [15:0]      scramble;
  logic [4:0]       shift_corr;
  logic [4:0]       shift_tap;
  logic [4:0]       shift_resp;
  logic [4:0]       shift_sys;
  logic [4:0]       shift_mf;
  logic             ls_valid;
  logic [6:0]       ls_index;
  logic [31:0]      ls_data;
  logic             ls_ready;
  logic             ls_allow;
  logic             ls_held;

  // chip buffer model
  logic             chip_slot_ready;
  logic             chip_slot_take;
  logic [1:0]       half_release;
  logic [3:0]       cb_rd_req;
  logic [3:0][7:0]  cb_rd_addr;
  logic [3:0][31:0] cb_rd_data;
  logic [3:0][31:0] cb_stage;
  logic [31:0]      bank [4][256];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cb_rd_req[b]) begin
        cb_stage[b] <= bank[b][cb_rd_addr[b]];
      end
      cb_rd_data[b] <= cb_stage[b];
    end
  end

  // engine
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
  logic                         op_pivot_load;
  logic [31:0]                  chip_entry;
  logic                         engine_idle;
  logic                         results_owed;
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
  logic                         hdr_valid;
  logic [31:0]                  hdr_word;
  logic                         event_valid;
  logic [31:0]                  event_word;
  logic                         count_clamp;
  logic                         count_unmatched;
  logic [1:0]                   track_valid;
  logic                         busy;
  logic [15:0]                  cycles_half;
  logic                         sym_valid;
  logic [31:0]                  sym_entry;

  jd_sequencer #(.MEMS(MEMS), .TAG_W(TAG_W)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .ctrl_enable(1'b1), .midamble(midamble), .scramble(scramble),
    .chip_slot_ready(chip_slot_ready), .chip_slot_half(1'b0), .chip_slot_number(4'd0),
    .chip_slot_take(chip_slot_take), .half_release(half_release), .fe_in_reset(1'b0),
    .slot_valid(slot_valid), .slot_arriving(1'b0), .slot_codes(slot_codes), .slot_number(4'd0), .slot_track(slot_track),
    .slot_subframe(8'd0), .slot_code_number(slot_code_number), .slot_code_shift(slot_code_shift),
    .slot_ar(slot_ar), .slot_q(slot_q), .slot_r(slot_r), .slot_sigma2(slot_sigma2), .slot_p0(slot_p0),
    .slot_floor(slot_floor), .slot_pop(slot_pop),
    .cur_ar(cur_ar), .cur_q(cur_q), .cur_r(cur_r), .cur_sigma2(cur_sigma2), .cur_p0(cur_p0),
    .cur_floor(cur_floor), .cur_code_number(cur_code_number),
    .shift_corr(shift_corr), .shift_tap(shift_tap), .shift_resp(shift_resp), .shift_sys(shift_sys),
    .shift_mf(shift_mf), .shift_soft(5'd6), .cur_shift_soft(), .ls_allow(ls_allow), .ls_busy(1'b0), .ls_held(ls_held), .count_clamp(count_clamp),
    .count_unmatched(count_unmatched), .track_valid(track_valid), .busy(busy), .cycles_half(cycles_half),
    .hdr_valid(hdr_valid), .hdr_word(hdr_word), .hdr_ready(1'b1),
    .event_valid(event_valid), .event_word(event_word), .event_ready(1'b1), .drained(1'b1),
    .op_valid(op_valid), .op_ready(op_ready), .op_rd(op_rd), .op_addr(op_addr),
    .op_chip_rd(op_chip_rd), .op_chip_word(op_chip_word), .op_chip_odd(op_chip_odd),
    .op_step(op_step), .op_first(op_first), .op_last(op_last), .op_skip(op_skip),
    .op_negate(op_negate), .op_conj(op_conj), .op_a_sel(op_a_sel), .op_b_sel(op_b_sel),
    .op_c_sel(op_c_sel), .op_const_sel(op_const_sel), .op_init_use(op_init_use),
    .op_init_conj(op_init_conj), .op_init_negate(op_init_negate), .op_scale_use(op_scale_use),
    .op_tag(op_tag), .op_init_shift(op_init_shift), .op_round_shift(op_round_shift),
    .op_scale_k0(op_scale_k0), .op_pivot_load(op_pivot_load), .engine_idle(engine_idle),
    .results_owed(results_owed), .lane_credit(lane_credit),
    .pivot_valid(pivot_valid), .pivot_clamped(pivot_clamped), .pivot_base_load(pivot_base_load),
    .pivot_mem(pivot_mem), .pivot_base(pivot_base), .sym_start(sym_start), .sym_codes(sym_codes),
    .sym_busy(sym_busy)
  );

  jd_correlator u_correlator (
    .clk(clk), .rst_n(rst_n), .op_valid(op_valid), .op_ready(op_ready), .op_chip_rd(op_chip_rd),
    .op_chip_word(op_chip_word), .op_chip_odd(op_chip_odd), .cb_rd_req(cb_rd_req),
    .cb_rd_addr(cb_rd_addr), .cb_rd_data(cb_rd_data), .chip_entry(chip_entry)
  );

  logic [MEMS-1:0]       mem_req;
  logic [MEMS-1:0]       mem_we;
  logic [MEMS-1:0][7:0]  mem_addr;
  logic [MEMS-1:0][63:0] mem_wdata;
  logic [MEMS-1:0][1:0]  mem_wmask;
  logic [MEMS-1:0][63:0] mem_rdata;
  logic [MEMS-1:0]       mem_rvalid;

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
  logic [LANES-1:0]             lane_result_valid;
  logic [LANES-1:0][31:0]       lane_result;
  logic [LANES-1:0]             lane_pivot;
  logic [LANES-1:0]             lane_pivot_valid;
  logic [LANES-1:0][15:0]       lane_pivot_value;
  logic [LANES-1:0][TAG_W-1:0]  lane_result_tag;
  logic        rsqrt_enable;
  logic        rsqrt_out_valid;
  logic [15:0] rsqrt_y;
  logic [2:0]  rsqrt_n;
  logic        rsqrt_clamped;

  jd_crossbar #(.MEMS(MEMS), .TAG_W(TAG_W)) u_crossbar (
    .clk(clk), .rst_n(rst_n), .const_ar(cur_ar), .const_q(cur_q), .const_r(cur_r),
    .const_sigma2(cur_sigma2), .const_p0(cur_p0),
    .op_valid(op_valid), .op_ready(op_ready), .op_rd(op_rd), .op_addr(op_addr),
    .op_step(op_step), .op_first(op_first), .op_last(op_last), .op_skip(op_skip),
    .op_negate(op_negate), .op_conj(op_conj), .op_a_sel(op_a_sel), .op_b_sel(op_b_sel),
    .op_c_sel(op_c_sel), .op_const_sel(op_const_sel), .op_init_use(op_init_use),
    .op_init_conj(op_init_conj), .op_init_negate(op_init_negate), .op_scale_use(op_scale_use),
    .op_tag(op_tag), .op_init_shift(op_init_shift), .op_round_shift(op_round_shift),
    .op_scale_k0(op_scale_k0), .op_pivot_load(op_pivot_load), .chip_entry(chip_entry),
    .engine_idle(engine_idle), .results_owed(results_owed),
    .lane_credit(lane_credit), .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr),
    .mem_wdata(mem_wdata), .mem_wmask(mem_wmask), .mem_rdata(mem_rdata),
    .lane_enable(lane_enable), .lane_step_valid(lane_step_valid), .lane_step_first(lane_step_first),
    .lane_step_last(lane_step_last), .lane_a(lane_a), .lane_b(lane_b), .lane_b_conj(lane_b_conj),
    .lane_negate(lane_negate), .lane_skip(lane_skip), .lane_init_use(lane_init_use),
    .lane_init(lane_init), .lane_init_conj(lane_init_conj), .lane_init_negate(lane_init_negate),
    .lane_init_shift(lane_init_shift), .lane_round_shift(lane_round_shift),
    .lane_scale_use(lane_scale_use), .lane_scale_k0(lane_scale_k0), .lane_scale_y(lane_scale_y),
    .lane_scale_n(lane_scale_n), .lane_tag(lane_tag), .lane_pivot(lane_pivot), .lane_pivot_valid(lane_pivot_valid), .lane_result_valid(lane_result_valid),
    .lane_result(lane_result), .lane_result_tag(lane_result_tag),
    .rsqrt_enable(rsqrt_enable),
    .rsqrt_out_valid(rsqrt_out_valid), .rsqrt_y(rsqrt_y), .rsqrt_n(rsqrt_n),
    .rsqrt_clamped(rsqrt_clamped), .pivot_valid(pivot_valid), .pivot_clamped(pivot_clamped),
    .pivot_base_load(pivot_base_load), .pivot_mem(pivot_mem), .pivot_base(pivot_base),
    .ls_allow(ls_allow), .ls_valid(ls_valid), .ls_index(ls_index), .ls_data(ls_data), .ls_ready(ls_ready), .ls_held(ls_held),
    .sym_start(sym_start), .sym_codes(sym_codes), .sym_busy(sym_busy), .sym_valid(sym_valid),
    .sym_entry(sym_entry), .sym_ready(1'b1)
  );

  for (genvar m = 0; m < MEMS; m++) begin : gen_mem
    jd_sram_1p u_sram (
      .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .test_en(1'b0), .req(mem_req[m]), .we(mem_we[m]),
      .addr(mem_addr[m]), .wdata(mem_wdata[m]), .wmask(mem_wmask[m]), .rdata(mem_rdata[m]),
      .rvalid(mem_rvalid[m])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    jd_lane #(.TAG_W(TAG_W)) u_lane (
      .clk(clk), .rst_n(rst_n), .test_en(1'b0), .enable(lane_enable[l]),
      .step_valid(lane_step_valid[l]), .step_first(lane_step_first[l]), .step_last(lane_step_last[l]),
      .a(lane_a[l]), .b(lane_b[l]), .b_conj(lane_b_conj[l]), .negate(lane_negate[l]), .skip(lane_skip[l]),
      .init_use(lane_init_use[l]), .init(lane_init[l]), .init_conj(lane_init_conj[l]),
      .init_negate(lane_init_negate[l]), .init_shift(lane_init_shift[l]), .round_shift(lane_round_shift[l]),
      .scale_use(lane_scale_use[l]), .scale_k0(lane_scale_k0[l]), .scale_y(lane_scale_y[l]),
      .scale_n(lane_scale_n[l]), .tag(lane_tag[l]), .pivot(lane_pivot[l]), .pivot_valid(lane_pivot_valid[l]),
      .pivot_value(lane_pivot_value[l]), .result_valid(lane_result_valid[l]),
      .result(lane_result[l]), .result_tag(lane_result_tag[l])
    );
  end

  jd_rsqrt u_rsqrt (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0), .enable(rsqrt_enable), .in_valid(lane_pivot_valid),
    .pivot(lane_pivot_value), .floor(cur_floor), .out_valid(rsqrt_out_valid), .y(rsqrt_y), .n(rsqrt_n),
    .clamped(rsqrt_clamped)
  );

  // shadow of every memory write, the first write of KAL to each covariance entry, and a copy at the end of KAL
  logic [31:0] shadow [MEMS][256][2];
  logic [31:0] first_write [MEMS][256][2];
  bit          written [MEMS][256][2];
  logic [31:0] after_kal [MEMS][256][2];
  logic        in_kal;
  logic        kal_done;

  assign in_kal = u_sequencer.u_kalman.part != 0;
  assign kal_done = u_sequencer.u_kalman.done;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      if (mem_req[m] && mem_we[m]) begin
        for (int e = 0; e < 2; e++) begin
          if (mem_wmask[m][e]) begin
            shadow[m][mem_addr[m]][e] <= mem_wdata[m][32 * e +: 32];
            if (in_kal && !written[m][mem_addr[m]][e]) begin
              first_write[m][mem_addr[m]][e] <= mem_wdata[m][32 * e +: 32];
              written[m][mem_addr[m]][e] <= 1'b1;
            end
          end
        end
      end
    end
    if (kal_done) begin
      after_kal <= shadow;
    end
  end

  // system blocks before CHOL takes their words
  logic [31:0] before_chol [MEMS][256][2];
  logic [3:0]  seen_phase;

  always_ff @(posedge clk) begin
    seen_phase <= u_sequencer.phase;
    if (u_sequencer.phase == 4'd9 && seen_phase != 4'd9) begin
      before_chol <= shadow;
    end
  end

  // cycles spent in each part of KAL
  int part_cycles [16];
  int part_base [16];

  int part_stall [16];
  int part_empty [16];
  int part_ready_wait [16];

  always_ff @(posedge clk) begin
    part_cycles[u_sequencer.u_kalman.part] <= part_cycles[u_sequencer.u_kalman.part] + 1;
    if (u_sequencer.u_kalman.op_valid && !op_ready) part_stall[u_sequencer.u_kalman.part] <= part_stall[u_sequencer.u_kalman.part] + 1;
    if (!u_sequencer.u_kalman.op_valid) part_empty[u_sequencer.u_kalman.part] <= part_empty[u_sequencer.u_kalman.part] + 1;
    if (!u_sequencer.u_kalman.ready) part_ready_wait[u_sequencer.u_kalman.part] <= part_ready_wait[u_sequencer.u_kalman.part] + 1;
  end

  // layout of the kalman scratch and state, as the unit places it
  function automatic int cov_mem(input int track, input int shift, input int row, input int col);
    int position = row * 16 - row * (row - 1) / 2 + col - row;
    int word = track * 544 + shift * 68 + position / 2;
    return 1 + word % 5;
  endfunction

  function automatic int cov_addr(input int track, input int shift, input int row, input int col);
    int position = row * 16 - row * (row - 1) / 2 + col - row;
    int word = track * 544 + shift * 68 + position / 2;
    return word / 5;
  endfunction

  function automatic int cov_entry(input int row, input int col);
    int position = row * 16 - row * (row - 1) / 2 + col - row;
    return position % 2;
  endfunction

  int factor_base [8][3] = '{'{0, 0, 0}, '{1, 0, 0}, '{2, 1, 1}, '{4, 2, 3}, '{7, 4, 5}, '{10, 7, 8},
                             '{14, 10, 12}, '{19, 14, 16}};

  function automatic logic [31:0] factor_value(input int shift, input int row, input int col);
    int pair = row / 2;
    int mem = 6 + (pair + col + shift) % 3;
    int addr = 64 + shift * 24 + factor_base[pair][(pair + col) % 3] + col / 3;
    return after_kal[mem][addr][row % 2];
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 200) $display("MISMATCH %s[%0d]: got %08x want %08x", name, index, got, want);
    end
  endtask

  // phase timing
  int cycle = 0;
  int kal_begin = 0;
  int kal_end = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_sequencer.u_kalman.start) kal_begin <= cycle;
    if (kal_done) kal_end <= cycle;
  end

  int codes;
  int slots;

  task automatic run_slot(input int slot);
    string dir;
    dir = $sformatf("%s/slot%0d", vec, slot);
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/chips.hex"}, chips);
    $readmemh({dir, "/h_pred.hex"}, exp_h_pred);
    $readmemh({dir, "/p_pred.hex"}, exp_p_pred);
    $readmemh({dir, "/factor.hex"}, exp_factor);
    $readmemh({dir, "/recip.hex"}, exp_recip);
    $readmemh({dir, "/gain.hex"}, exp_gain);
    $readmemh({dir, "/white.hex"}, exp_white);
    $readmemh({dir, "/h_post.hex"}, exp_h_post);
    $readmemh({dir, "/p_post.hex"}, exp_p_post);
    $readmemh({dir, "/e1.hex"}, exp_e1);
    $readmemh({dir, "/e2.hex"}, exp_e2);
    $readmemh({dir, "/b.hex"}, exp_b);
    $readmemh({dir, "/t0.hex"}, exp_t0);
    $readmemh({dir, "/t1.hex"}, exp_t1);
    $readmemh({dir, "/y1.hex"}, exp_y1);
    $readmemh({dir, "/y2.hex"}, exp_y2);
    slot_ar = params[0][15:0];
    slot_q = params[1][15:0];
    slot_r = params[2][15:0];
    slot_sigma2 = params[3][15:0];
    slot_p0 = params[4][15:0];
    slot_floor = params[5][15:0];
    for (int w = 0; w < 432; w++) begin
      bank[w % 4][w / 4] = {chips[2 * w + 1], chips[2 * w]};
    end
    for (int m = 0; m < MEMS; m++) begin
      for (int a = 0; a < 256; a++) begin
        written[m][a][0] = 1'b0;
        written[m][a][1] = 1'b0;
      end
    end

    slot_valid <= 1'b1;
    chip_slot_ready <= 1'b1;
    @(posedge clk);
    while (!slot_pop) @(posedge clk);
    slot_valid <= 1'b0;
    chip_slot_ready <= 1'b0;

    fork
      begin
        while (!hdr_valid) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("TIMEOUT in phase %0d, kalman part %0d", u_sequencer.phase, u_sequencer.u_kalman.part);
      end
    join_any
    disable fork;
    @(posedge clk);

    // kalman state and scratch
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 16; t++) begin
        check("h_pred", 16 * s + t, after_kal[0][128 + 8 * s + t / 2][t % 2], exp_h_pred[16 * s + t]);
        check("h_post", 16 * s + t, after_kal[0][8 * s + t / 2][t % 2], exp_h_post[16 * s + t]);
        check("white", 16 * s + t, after_kal[9 + ((s / 2 + t) % 2)][128 + 2 * t + s / 4][s % 2], exp_white[16 * s + t]);
        check("recip", 16 * s + t, after_kal[1 + t / 8][224 + 4 * (t % 8) + s / 2][s % 2], exp_recip[16 * t + s]);
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i <= j) begin
            check("p_pred", 256 * s + 16 * i + j,
              first_write[cov_mem(0, s, i, j)][cov_addr(0, s, i, j)][cov_entry(i, j)], exp_p_pred[256 * s + 16 * i + j]);
            check("p_post", 256 * s + 16 * i + j,
              after_kal[cov_mem(0, s, i, j)][cov_addr(0, s, i, j)][cov_entry(i, j)], exp_p_post[256 * s + 16 * i + j]);
          end
          if (i > j) begin
            check("factor", 256 * s + 16 * i + j, factor_value(s, i, j), exp_factor[256 * s + 16 * i + j]);
          end
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        check("gain7", 16 * k + c, after_kal[9 + (c / 2) % 2][4 * k + c / 4][c % 2], exp_gain[256 * 7 + 16 * k + c]);
      end
    end

    // phases that read the tracked taps
    for (int j = 0; j < 15; j++) check("e1", j, shadow[9][176 + j / 2][j % 2], exp_e1[j]);
    for (int j = 0; j < 15; j++) check("e2", j, shadow[10][176 + j / 2][j % 2], exp_e2[j]);
    for (int k = 0; k < codes; k++) begin
      for (int q = 0; q < 31; q++) check("b", 31 * k + q, before_chol[6 + k % 3][(k / 3) * 16 + q / 2][q % 2], exp_b[31 * k + q]);
    end
    for (int k1 = 0; k1 < codes; k1++) begin
      for (int k2 = 0; k2 < codes; k2++) begin
        if (k1 <= k2) check("t0", codes * k1 + k2, before_chol[6 + k2 % 3][96 + (k2 / 3) * 8 + k1 / 2][k1 % 2], exp_t0[codes * k1 + k2]);
        check("t1", codes * k1 + k2, before_chol[6 + k2 % 3][144 + (k2 / 3) * 8 + k1 / 2][k1 % 2], exp_t1[codes * k1 + k2]);
      end
    end
    $display("slot %0d: prior %s, KAL %0d cycles, slot %0d cycles", slot, slot == 0 ? "p0" : "stored",
      kal_end - kal_begin, 2 * cycles_half);
    $write("  cycles by part:");
    for (int p = 1; p < 15; p++) begin
      $write(" %0d", part_cycles[p] - part_base[p]);
      part_base[p] = part_cycles[p];
    end
    $write("\n  stalled:");
    for (int p = 1; p < 15; p++) $write(" %0d", part_stall[p]);
    $write("\n  no op:  ");
    for (int p = 1; p < 15; p++) $write(" %0d", part_empty[p]);
    $write("\n  barrier:");
    for (int p = 1; p < 15; p++) $write(" %0d", part_ready_wait[p]);
    $write("\n");
  endtask

  initial begin
    if (!$value$plusargs("vec=%s", vec)) vec = "build/kalman/vec";
    $readmemh({vec, "/setup.hex"}, setup);
    $readmemh({vec, "/ls.hex"}, ls);

    codes = setup[0] + 1;
    slot_codes = setup[0][3:0];
    slot_track = setup[1][1:0];
    scramble = setup[2][15:0];
    shift_corr = setup[3][4:0];
    shift_tap = setup[4][4:0];
    shift_resp = setup[5][4:0];
    shift_sys = setup[6][4:0];
    shift_mf = setup[7][4:0];
    slots = setup[8];
    for (int w = 0; w < 8; w++) midamble[16 * w +: 16] = setup[9 + w][15:0];
    for (int k = 0; k < 16; k++) begin
      slot_code_number[k] = setup[17 + k][3:0];
      slot_code_shift[k] = setup[33 + k][2:0];
    end

    slot_valid = 1'b0;
    ls_valid = 1'b0;
    chip_slot_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int i = 0; i < 128; i++) begin
      ls_valid <= 1'b1;
      ls_index <= 7'(i);
      ls_data <= ls[i];
      @(posedge clk);
      while (!ls_ready) @(posedge clk);
    end
    ls_valid <= 1'b0;
    repeat (4) @(posedge clk);

    for (int slot = 0; slot < slots; slot++) begin
      run_slot(slot);
      repeat (20) @(posedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

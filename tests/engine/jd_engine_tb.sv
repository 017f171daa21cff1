`timescale 1ns / 1ps

module jd_engine_tb;

  import jd_pkg::*;

  localparam int MEMS = 11;
  localparam int TAG_W = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 clk = !clk;

  // vectors
  string vec;
  logic [31:0] setup [54];
  logic [15:0] chips [864];
  logic [31:0] ls [128];
  logic [31:0] exp_h_ls [128];
  logic [31:0] exp_e1 [15];
  logic [31:0] exp_e2 [15];
  logic [31:0] exp_b [496];
  logic [31:0] exp_t0 [256];
  logic [31:0] exp_t1 [256];
  logic [31:0] exp_y1 [352];
  logic [31:0] exp_y2 [352];
  logic [31:0] exp_l [1:3][256];
  logic [31:0] exp_m [2:3][256];
  logic [31:0] exp_r [1:3][16];
  logic [31:0] exp_z [2][352];
  logic [31:0] exp_x [2][352];
  logic [31:0] exp_clamps [1];
  logic [31:0] load_block [256];
  logic [31:0] load_recip [16];
  logic [31:0] load_vector [352];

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
    .shift_mf(shift_mf), .shift_soft(5'd6), .cur_shift_soft(), .ls_allow(ls_allow), .ls_busy(1'b0), .ls_held(ls_held), .count_clamp(count_clamp), .count_unmatched(count_unmatched),
    .track_valid(track_valid), .busy(busy), .cycles_half(cycles_half),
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

  // shadow of every memory write
  logic [31:0] shadow [MEMS][256][2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      if (mem_req[m] && mem_we[m]) begin
        if (mem_wmask[m][0]) shadow[m][mem_addr[m]][0] <= mem_wdata[m][31:0];
        if (mem_wmask[m][1]) shadow[m][mem_addr[m]][1] <= mem_wdata[m][63:32];
      end
    end
  end

  // matched filter before the substitutions overwrite it, and the first substitution write of every entry
  logic [31:0] y_snapshot [2][176][2];
  logic [31:0] before_chol [MEMS][256][2];
  logic [31:0] z_capture [2][176][2];
  bit          z_written [2][176][2];
  logic [3:0]  seen_phase;

  always_ff @(posedge clk) begin
    seen_phase <= u_sequencer.phase;
    if (u_sequencer.phase == 4'd9 && seen_phase != 4'd9) begin
      before_chol <= shadow;
      for (int f = 0; f < 2; f++) begin
        for (int w = 0; w < 176; w++) begin
          y_snapshot[f][w][0] <= shadow[9 + f][w][0];
          y_snapshot[f][w][1] <= shadow[9 + f][w][1];
        end
      end
    end
    if (u_sequencer.phase == 4'd10) begin
      for (int f = 0; f < 2; f++) begin
        if (mem_req[9 + f] && mem_we[9 + f] && mem_addr[9 + f] < 8'd176) begin
          for (int e = 0; e < 2; e++) begin
            if (mem_wmask[9 + f][e] && !z_written[f][mem_addr[9 + f]][e]) begin
              z_written[f][mem_addr[9 + f]][e] <= 1'b1;
              z_capture[f][mem_addr[9 + f]][e] <= mem_wdata[9 + f][32 * e +: 32];
            end
          end
        end
      end
    end
  end

  // soft-symbol stream read back from the vector memories
  logic [31:0] stream [704];
  int          stream_count = 0;

  always_ff @(posedge clk) begin
    if (sym_valid && stream_count < 704) begin
      stream[stream_count] <= sym_entry;
      stream_count <= stream_count + 1;
    end
  end

  function automatic int l_offset(input int row);
    int offsets [16] = '{0, 0, 0, 0, 1, 1, 2, 3, 4, 5, 7, 8, 10, 12, 14, 16};
    return offsets[row];
  endfunction

  // optional write trace of one memory word
  int trace_mem = -1;
  int trace_addr = 0;

  initial begin
    void'($value$plusargs("trace_mem=%d", trace_mem));
    void'($value$plusargs("trace_addr=%d", trace_addr));
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      if (m == trace_mem && mem_req[m] && mem_we[m] && mem_addr[m] == 8'(trace_addr)) begin
        $display("%0d mem %0d word %0d mask %b data %016x phase %0d", cycle, m, trace_addr, mem_wmask[m], mem_wdata[m], u_sequencer.phase);
      end
    end
  end

  // phase timing
  int cycle;

  initial for (int p = 0; p < 16; p++) phase_enter[p] = 0;
  int phase_enter [16];
  logic [3:0] last_phase;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_sequencer.phase != last_phase && phase_enter[u_sequencer.phase] == 0) begin
      phase_enter[u_sequencer.phase] <= cycle;
    end
    last_phase <= u_sequencer.phase;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 400) $display("MISMATCH %s[%0d]: got %08x want %08x", name, index, got, want);
    end
  endtask

  int codes;
  int slot_end;

  initial begin
    if (!$value$plusargs("vec=%s", vec)) vec = "build/engine/vec16";
    $readmemh({vec, "/setup.hex"}, setup);
    $readmemh({vec, "/chips.hex"}, chips);
    $readmemh({vec, "/ls.hex"}, ls);
    $readmemh({vec, "/h_ls.hex"}, exp_h_ls);
    $readmemh({vec, "/e1.hex"}, exp_e1);
    $readmemh({vec, "/e2.hex"}, exp_e2);
    $readmemh({vec, "/b.hex"}, exp_b);
    $readmemh({vec, "/t0.hex"}, exp_t0);
    $readmemh({vec, "/t1.hex"}, exp_t1);
    $readmemh({vec, "/y1.hex"}, exp_y1);
    $readmemh({vec, "/y2.hex"}, exp_y2);
    for (int b = 1; b <= 3; b++) begin
      $readmemh($sformatf("%s/l%0d.hex", vec, b), load_block);
      exp_l[b] = load_block;
      $readmemh($sformatf("%s/r%0d.hex", vec, b), load_recip);
      exp_r[b] = load_recip;
      if (b > 1) begin
        $readmemh($sformatf("%s/m%0d.hex", vec, b), load_block);
        exp_m[b] = load_block;
      end
    end
    for (int f = 0; f < 2; f++) begin
      $readmemh($sformatf("%s/z%0d.hex", vec, f + 1), load_vector);
      exp_z[f] = load_vector;
      $readmemh($sformatf("%s/x%0d.hex", vec, f + 1), load_vector);
      exp_x[f] = load_vector;
    end
    $readmemh({vec, "/clamps.hex"}, exp_clamps);

    codes = setup[0] + 1;
    slot_codes = setup[0][3:0];
    slot_track = setup[1][1:0];
    scramble = setup[2][15:0];
    shift_corr = setup[3][4:0];
    shift_tap = setup[4][4:0];
    shift_resp = setup[5][4:0];
    shift_sys = setup[6][4:0];
    shift_mf = setup[7][4:0];
    slot_ar = setup[8][15:0];
    slot_q = setup[9][15:0];
    slot_r = setup[10][15:0];
    slot_sigma2 = setup[11][15:0];
    slot_p0 = setup[12][15:0];
    slot_floor = setup[13][15:0];
    for (int w = 0; w < 8; w++) midamble[16 * w +: 16] = setup[14 + w][15:0];
    for (int k = 0; k < 16; k++) begin
      slot_code_number[k] = setup[22 + k][3:0];
      slot_code_shift[k] = setup[38 + k][2:0];
    end
    for (int w = 0; w < 432; w++) begin
      bank[w % 4][w / 4] = {chips[2 * w + 1], chips[2 * w]};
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

    slot_valid <= 1'b1;
    chip_slot_ready <= 1'b1;
    @(posedge clk);
    while (!slot_pop) @(posedge clk);
    slot_valid <= 1'b0;

    fork
      begin
        while (!hdr_valid) @(posedge clk);
        slot_end = cycle;
      end
      begin
        repeat (200000) @(posedge clk);
        $display("TIMEOUT in phase %0d", u_sequencer.phase);
        $display("owed %h fill %h ctl %b pivots %0d pw %b op_valid %b ready %b", u_crossbar.lane_owed,
          u_crossbar.wq_fill, u_crossbar.ctl_valid, u_crossbar.pivots_inflight, u_crossbar.pw_valid, op_valid, op_ready);
      end
    join_any
    disable fork;
    @(posedge clk);

    for (int p = 0; p < 128; p++) check("h_ls", p, before_chol[4 + p / 64][224 + (p % 64) / 2][p % 2], exp_h_ls[p]);
    for (int j = 0; j < 15; j++) check("e1", j, before_chol[9][176 + j / 2][j % 2], exp_e1[j]);
    for (int j = 0; j < 15; j++) check("e2", j, before_chol[10][176 + j / 2][j % 2], exp_e2[j]);
    for (int k = 0; k < codes; k++) begin
      for (int q = 0; q < 31; q++) check("b", 31 * k + q, before_chol[6 + k % 3][(k / 3) * 16 + q / 2][q % 2], exp_b[31 * k + q]);
    end
    for (int k1 = 0; k1 < codes; k1++) begin
      for (int k2 = 0; k2 < codes; k2++) begin
        if (k1 <= k2) check("t0", codes * k1 + k2, before_chol[6 + k2 % 3][96 + (k2 / 3) * 8 + k1 / 2][k1 % 2], exp_t0[codes * k1 + k2]);
        check("t1", codes * k1 + k2, before_chol[6 + k2 % 3][144 + (k2 / 3) * 8 + k1 / 2][k1 % 2], exp_t1[codes * k1 + k2]);
      end
    end
    for (int n = 0; n < 22; n++) begin
      for (int k = 0; k < codes; k++) begin
        check("y1", codes * n + k, y_snapshot[0][(16 * n + k) / 2][k % 2], exp_y1[codes * n + k]);
        check("y2", codes * n + k, y_snapshot[1][(16 * n + k) / 2][k % 2], exp_y2[codes * n + k]);
        for (int f = 0; f < 2; f++) begin
          check($sformatf("z%0d", f + 1), codes * n + k, z_capture[f][(16 * n + k) / 2][k % 2], exp_z[f][codes * n + k]);
          check($sformatf("x%0d", f + 1), codes * n + k, shadow[9 + f][(16 * n + k) / 2][k % 2], exp_x[f][codes * n + k]);
        end
      end
    end
    for (int b = 1; b <= 3; b++) begin
      automatic int l_base = b == 1 ? 192 : (b == 2 ? 224 : 160);
      automatic int m_base = b == 2 ? 0 : 48;
      for (int j = 0; j < codes; j++) begin
        check($sformatf("r%0d", b), j, shadow[5 + b][248 + j / 2][j % 2], exp_r[b][j]);
      end
      for (int i = 0; i < codes; i++) begin
        for (int j = 0; j < i; j++) begin
          check($sformatf("l%0d", b), codes * i + j, shadow[6 + i % 3][l_base + l_offset(i) + j / 2][j % 2], exp_l[b][codes * i + j]);
        end
        if (b > 1) begin
          for (int j = 0; j < codes; j++) begin
            check($sformatf("m%0d", b), codes * i + j, shadow[6 + i % 3][m_base + 8 * (i / 3) + j / 2][j % 2], exp_m[b][codes * i + j]);
          end
        end
      end
    end
    check("clamps", 0, 32'(hdr_word[7:0]), exp_clamps[0]);
    repeat (8) @(posedge clk);
    while (sym_busy) @(posedge clk);
    repeat (4) @(posedge clk);
    check("stream length", 0, 32'(stream_count), 32'(2 * 22 * codes));
    for (int f = 0; f < 2; f++) begin
      for (int n = 0; n < 22; n++) begin
        for (int k = 0; k < codes; k++) begin
          check("stream", (22 * f + n) * codes + k, stream[(22 * f + n) * codes + k], exp_x[f][codes * n + k]);
        end
      end
    end

    $display("cycles: CORR %0d KAL %0d MID %0d SYS %0d MF %0d CHOL %0d SUB %0d slot %0d",
      (phase_enter[1] != 0 ? phase_enter[1] : phase_enter[2]) - phase_enter[0],
      phase_enter[1] != 0 ? phase_enter[2] - phase_enter[1] : 0,
      phase_enter[4] - phase_enter[2], phase_enter[8] - phase_enter[4],
      phase_enter[9] - phase_enter[8], phase_enter[10] - phase_enter[9], slot_end - phase_enter[10], 2 * cycles_half);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

module jd_crossbar #(
  parameter int MEMS = 11,
  parameter int TAG_W = 16,
  parameter int WB_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [15:0]                         const_ar,
  input  logic [15:0]                         const_q,
  input  logic [15:0]                         const_r,
  input  logic [15:0]                         const_sigma2,
  input  logic [15:0]                         const_p0,

  input  logic                                op_valid,
  output logic                                op_ready,
  input  logic [MEMS-1:0]                     op_rd,
  input  logic [MEMS-1:0][7:0]                op_addr,
  input  logic [jd_pkg::LANES-1:0]            op_step,
  input  logic [jd_pkg::LANES-1:0]            op_first,
  input  logic [jd_pkg::LANES-1:0]            op_last,
  input  logic [jd_pkg::LANES-1:0]            op_skip,
  input  logic [jd_pkg::LANES-1:0]            op_negate,
  input  logic [jd_pkg::LANES-1:0]            op_conj,
  input  logic [jd_pkg::LANES-1:0][4:0]       op_a_sel,
  input  logic [jd_pkg::LANES-1:0][4:0]       op_b_sel,
  input  logic [jd_pkg::LANES-1:0][4:0]       op_c_sel,
  input  logic [jd_pkg::LANES-1:0][2:0]       op_const_sel,
  input  logic [jd_pkg::LANES-1:0]            op_init_use,
  input  logic [jd_pkg::LANES-1:0]            op_init_conj,
  input  logic [jd_pkg::LANES-1:0]            op_init_negate,
  input  logic [jd_pkg::LANES-1:0]            op_scale_use,
  input  logic [jd_pkg::LANES-1:0][TAG_W-1:0] op_tag,
  input  logic [4:0]                          op_init_shift,
  input  logic [4:0]                          op_round_shift,
  input  logic [4:0]                          op_scale_k0,
  input  logic                                op_pivot_load,

  input  logic [31:0]                         chip_entry,
  output logic                                engine_idle,
  output logic                                results_owed,
  output logic [jd_pkg::LANES-1:0]            lane_credit,

  output logic [MEMS-1:0]                     mem_req,
  output logic [MEMS-1:0]                     mem_we,
  output logic [MEMS-1:0][7:0]                mem_addr,
  output logic [MEMS-1:0][63:0]               mem_wdata,
  output logic [MEMS-1:0][1:0]                mem_wmask,
  input  logic [MEMS-1:0][63:0]               mem_rdata,

  output logic [jd_pkg::LANES-1:0]            lane_enable,
  output logic [jd_pkg::LANES-1:0]            lane_step_valid,
  output logic [jd_pkg::LANES-1:0]            lane_step_first,
  output logic [jd_pkg::LANES-1:0]            lane_step_last,
  output logic [jd_pkg::LANES-1:0][31:0]      lane_a,
  output logic [jd_pkg::LANES-1:0][31:0]      lane_b,
  output logic [jd_pkg::LANES-1:0]            lane_b_conj,
  output logic [jd_pkg::LANES-1:0]            lane_negate,
  output logic [jd_pkg::LANES-1:0]            lane_skip,
  output logic [jd_pkg::LANES-1:0]            lane_init_use,
  output logic [jd_pkg::LANES-1:0][31:0]      lane_init,
  output logic [jd_pkg::LANES-1:0]            lane_init_conj,
  output logic [jd_pkg::LANES-1:0]            lane_init_negate,
  output logic [jd_pkg::LANES-1:0][4:0]       lane_init_shift,
  output logic [jd_pkg::LANES-1:0][4:0]       lane_round_shift,
  output logic [jd_pkg::LANES-1:0]            lane_scale_use,
  output logic [jd_pkg::LANES-1:0][4:0]       lane_scale_k0,
  output logic [jd_pkg::LANES-1:0][15:0]      lane_scale_y,
  output logic [jd_pkg::LANES-1:0][2:0]       lane_scale_n,
  output logic [jd_pkg::LANES-1:0][TAG_W-1:0] lane_tag,
  output logic [jd_pkg::LANES-1:0]            lane_pivot,
  input  logic [jd_pkg::LANES-1:0]            lane_pivot_valid,
  input  logic [jd_pkg::LANES-1:0]            lane_result_valid,
  input  logic [jd_pkg::LANES-1:0][31:0]      lane_result,
  input  logic [jd_pkg::LANES-1:0][TAG_W-1:0] lane_result_tag,

  output logic                                rsqrt_enable,
  input  logic                                rsqrt_out_valid,
  input  logic [15:0]                         rsqrt_y,
  input  logic [2:0]                          rsqrt_n,
  input  logic                                rsqrt_clamped,
  output logic                                pivot_valid,
  output logic                                pivot_clamped,
  input  logic                                pivot_base_load,
  input  logic [3:0]                          pivot_mem,
  input  logic [7:0]                          pivot_base,

  input  logic                                ls_allow,
  input  logic                                ls_valid,
  input  logic [6:0]                          ls_index,
  input  logic [31:0]                         ls_data,
  output logic                                ls_ready,
  output logic                                ls_held,

  input  logic                                sym_start,
  input  logic [3:0]                          sym_codes,
  output logic                                sym_busy,
  output logic                                sym_valid,
  output logic [31:0]                         sym_entry,
  input  logic                                sym_ready
);

  import jd_pkg::*;

  localparam int MEM_FR0 = 6;
  localparam int MEM_VC0 = 9;
  localparam int MEM_VC1 = 10;
  localparam int LS_WORD = 192;
  localparam int SRC_CHIP = 22;
  localparam int SRC_CONST = 23;
  localparam int SRC_PIVOT = 24;
  localparam int CTL_STAGES = 4;
  localparam int COUNT_W = $clog2(WB_DEPTH + 1);

  typedef struct packed {
    logic                 step;
    logic                 first;
    logic                 last;
    logic                 skip;
    logic                 negate;
    logic                 conj;
    logic [4:0]           a_sel;
    logic [4:0]           b_sel;
    logic [4:0]           c_sel;
    logic [2:0]           const_sel;
    logic                 init_use;
    logic                 init_conj;
    logic                 init_negate;
    logic                 scale_use;
    logic [TAG_W-1:0]     tag;
  } lane_ctl_t;

  typedef struct packed {
    logic                 write;
    logic [3:0]           mem;
    logic [7:0]           addr;
    logic                 entry;
    logic                 pivot;
    logic                 spare;
  } tag_t;

  // write-back queues, one per lane
  logic [LANES-1:0][WB_DEPTH-1:0][31:0] wq_data;
  logic [LANES-1:0][WB_DEPTH-1:0][14:0] wq_dest;
  logic [LANES-1:0][WB_DEPTH-1:0][MEMS-1:0] wq_need;
  logic [LANES-1:0][MEMS-1:0] head_need;
  logic [LANES-1:0][WB_DEPTH-1:0][7:0] wq_copy_addr;
  logic [LANES-1:0][WB_DEPTH-1:0][MEMS-1:0] wq_primary;
  logic [LANES-1:0][31:0] head_data;
  logic [LANES-1:0][7:0] head_addr;
  logic [LANES-1:0][7:0] head_copy_addr;
  logic [LANES-1:0] head_entry;
  logic [LANES-1:0][MEMS-1:0] head_primary;
  logic [LANES-1:0][$clog2(WB_DEPTH)-1:0] wq_head;
  logic [LANES-1:0][$clog2(WB_DEPTH)-1:0] wq_tail;
  logic [LANES-1:0][COUNT_W-1:0] wq_fill;
  logic [LANES-1:0][COUNT_W-1:0] lane_owed;
  logic [LANES-1:0][COUNT_W-1:0] lane_owed_next;

  // pivot write register
  logic        pw_valid;
  logic [7:0]  pw_addr;
  logic        pw_entry;
  logic [31:0] pw_data;
  logic [3:0]  pivot_mem_q;
  logic [8:0]  pivot_slot;
  logic [3:0]  pivots_inflight;
  logic [15:0] pivot_y_q;
  logic [2:0]  pivot_n_q;

  // symbol reader
  logic        sym_active;
  logic        sym_field;
  logic [4:0]  sym_symbol;
  logic [3:0]  sym_code;
  logic [3:0]  sym_codes_q;
  logic [2:0]  sym_inflight;
  logic [CTL_STAGES-1:0] sym_pipe;
  logic [CTL_STAGES-1:0] sym_pipe_field;
  logic [CTL_STAGES-1:0] sym_pipe_entry;
  logic [3:0][31:0] sym_fifo;
  logic [1:0]  sym_fifo_head;
  logic [1:0]  sym_fifo_tail;
  logic [2:0]  sym_fifo_fill;
  logic        sym_want;
  logic        sym_launch;
  logic [7:0]  sym_word;
  logic        sym_entry_sel;

  // port arbitration
  logic [LANES-1:0]      wq_grant;
  logic [MEMS-1:0]       wr_sel;
  logic [MEMS-1:0][7:0]  wr_addr;
  logic [MEMS-1:0][31:0] wr_data;
  logic [MEMS-1:0]       wr_entry;
  logic                  ls_grant;

  // sequence write register
  // A sequence word is taken into a register of its own whenever that register is free, and its
  // ready comes from a flop. The word is written only while the sequencer allows it.
  logic [6:0]  ls_held_index;
  logic [31:0] ls_held_data;
  logic        ls_ready_q;
  logic        ls_arrive;
  logic        ls_held_next;

  assign ls_arrive = ls_valid & ls_ready_q;
  assign ls_held_next = (ls_held & !ls_grant) | ls_arrive;
  assign ls_ready = ls_ready_q;

  always_ff @(posedge clk) begin
    if (ls_arrive) begin
      ls_held_index <= ls_index;
      ls_held_data <= ls_data;
    end
    ls_held <= ls_held_next;
    ls_ready_q <= !ls_held_next;
    if (!rst_n) begin
      ls_held <= 1'b0;
      ls_ready_q <= 1'b0;
    end
  end
  logic                  op_fire;

  // second write of a result tagged for copying: a vector entry to the same word of u_fr0 or u_fr1,
  // an M row entry to u_tp and an L row entry to u_cv1..u_cv3, where CHOL reads it as broadcast operand
  // The second place is computed as the result enters its queue, which keeps the arithmetic off the
  // arbitration and op_ready paths.
  logic [LANES-1:0][3:0] copy_mem_in;
  logic [LANES-1:0][7:0] copy_addr_in;
  logic [LANES-1:0][MEMS-1:0] need_in;
  logic [LANES-1:0][MEMS-1:0] primary_in;

  for (genvar l = 0; l < LANES; l++) begin : gen_copy
    tag_t        dest;
    logic [1:0]  bank;
    logic [3:0]  word_row;
    logic [3:0]  row_in_bank;
    logic [3:0]  row;

    assign dest = tag_t'(lane_result_tag[l]);
    assign bank = 2'(dest.mem - 4'(MEM_FR0));
    assign word_row = dest.addr[6:3];
    assign row_in_bank = word_row >= 4'd6 ? word_row - 4'd6 : word_row;
    assign row = 4'(3 * row_in_bank) + {2'b00, bank};

    always_comb begin
      if (dest.mem == 4'(MEM_VC0) || dest.mem == 4'(MEM_VC1)) begin
        copy_mem_in[l] = dest.mem == 4'(MEM_VC0) ? 4'(MEM_FR0) : 4'(MEM_FR0 + 1);
        copy_addr_in[l] = dest.addr;
      end else if (dest.addr[7]) begin
        copy_mem_in[l] = 4'd2 + {2'b00, bank};
        copy_addr_in[l] = {3'b111, dest.addr[4:0]};
      end else begin
        copy_mem_in[l] = 4'd0;
        copy_addr_in[l] = {1'b1, row, dest.addr[2:0]};
      end
    end

    always_comb begin
      primary_in[l] = '0;
      primary_in[l][dest.mem] = 1'b1;
      need_in[l] = primary_in[l];
      if (lane_result_tag[l][0]) begin
        need_in[l][copy_mem_in[l]] = 1'b1;
      end
    end
  end

  // Each queue head yields to the pivot write and to every valid head of a lower lane that needs one
  // of its macros, granted or not. The grants are then independent of each other, which keeps the
  // arbitration shallow, at the cost of a rare extra cycle for a lane behind a blocked one.
  logic [MEMS-1:0]            pw_need;
  logic [MEMS-1:0]            pw_need_next;
  logic [LANES-1:0][MEMS-1:0] lane_need;
  logic [LANES-1:0][MEMS-1:0] head_need_next;
  logic [LANES-1:0]           head_valid_next;
  logic [LANES-1:0]           grant_next;
  logic [MEMS-1:0]            write_need_next;
  logic [MEMS-1:0]            write_need;
  logic [MEMS-1:0]            write_busy;
  logic [MEMS-1:0]            sym_need;
  logic [MEMS-1:0]            ls_need;
  logic [MEMS-1:0]            pending;

  // the macros of each queue head come from a register, zero for an empty queue
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_need[l] = head_need[l];
    end
    sym_need = '0;
    sym_need[sym_field ? MEM_VC1 : MEM_VC0] = sym_want;
    ls_need = '0;
    ls_need[ls_held_index[1] ? MEM_VC1 : MEM_VC0] = ls_held & ls_allow;
  end

  // The grants and the macros with a write waiting are registers, loaded from the next heads and the
  // next pivot write, so the request, issue and queue logic of a cycle starts at flip-flops.
  always_comb begin
    write_need_next = pw_need_next;
    for (int l = 0; l < LANES; l++) begin
      automatic logic [MEMS-1:0] ahead;
      ahead = pw_need_next;
      for (int j = 0; j < l; j++) begin
        ahead = ahead | head_need_next[j];
      end
      grant_next[l] = head_valid_next[l] && !(|(head_need_next[l] & ahead));
      write_need_next = write_need_next | head_need_next[l];
    end
  end

  always_ff @(posedge clk) begin
    wq_grant <= grant_next;
    if (!rst_n) begin
      wq_grant <= '0;
    end
  end

  // The issue check reads a copy of its own, so that the copy can sit by the operation register
  // while write_need sits by the macros. Both are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    write_need <= write_need_next;
    if (!rst_n) begin
      write_need <= '0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_busy <= write_need_next;
    if (!rst_n) begin
      write_busy <= '0;
    end
  end

  // arbitration as the heads give it, for the assertions only
  logic [LANES-1:0] grant_now;
  logic [MEMS-1:0]  need_now;

  always_comb begin
    need_now = pw_need;
    for (int l = 0; l < LANES; l++) begin
      automatic logic [MEMS-1:0] ahead;
      ahead = pw_need;
      for (int j = 0; j < l; j++) begin
        ahead = ahead | lane_need[j];
      end
      grant_now[l] = wq_fill[l] != 0 && !(|(lane_need[l] & ahead));
      need_now = need_now | lane_need[l];
    end
  end

  grant_matches_heads: assert property (@(posedge clk) disable iff (!rst_n) wq_grant == grant_now);
  need_matches_heads: assert property (@(posedge clk) disable iff (!rst_n) write_need == need_now && write_busy == need_now);

  // The symbol reader and the sequence writes also yield to a queue head that needs their macro
  // but was not granted. The write and address multiplexers can then select by need instead of
  // by grant, which takes the arbitration off their paths.
  always_comb begin
    sym_launch = sym_want && !(|(sym_need & write_need));
    ls_grant = ls_held && ls_allow && !(|(ls_need & (write_need | (sym_need & {MEMS{sym_launch}}))));
  end

  // skid register
  // op_ready comes from a register and only says that the skid register is free. A word taken in
  // a cycle in which its macros are busy waits in the skid register and leaves ahead of any later
  // word, so the reads of an operation still issue together and in order.
  typedef struct packed {
    logic [MEMS-1:0]      rd;
    logic [MEMS-1:0][7:0] addr;
    lane_ctl_t [LANES-1:0] lane;
    logic [14:0]          shared;
    logic                 pivot_load;
  } op_t;

  op_t  op_in;
  op_t  skid;
  op_t  cur;
  logic skid_valid;
  logic ready_q;
  logic op_accept;
  logic skid_load;
  logic skid_next;

  always_comb begin
    op_in.rd = op_rd;
    op_in.addr = op_addr;
    op_in.shared = {op_init_shift, op_round_shift, op_scale_k0};
    op_in.pivot_load = op_pivot_load;
    for (int l = 0; l < LANES; l++) begin
      op_in.lane[l].step = op_step[l];
      op_in.lane[l].first = op_first[l];
      op_in.lane[l].last = op_last[l];
      op_in.lane[l].skip = op_skip[l];
      op_in.lane[l].negate = op_negate[l];
      op_in.lane[l].conj = op_conj[l];
      op_in.lane[l].a_sel = op_a_sel[l];
      op_in.lane[l].b_sel = op_b_sel[l];
      op_in.lane[l].c_sel = op_c_sel[l];
      op_in.lane[l].const_sel = op_const_sel[l];
      op_in.lane[l].init_use = op_init_use[l];
      op_in.lane[l].init_conj = op_init_conj[l];
      op_in.lane[l].init_negate = op_init_negate[l];
      op_in.lane[l].scale_use = op_scale_use[l];
      op_in.lane[l].tag = op_tag[l];
    end
  end

  logic            skid_ok;
  logic            in_ok;
  logic            skid_fire;
  logic            in_fire;
  logic [MEMS-1:0] fire_rd;

  // The skid flag selects last, after both candidates are checked against the pending macros,
  // because it fans out to the whole operation and arrives late. ready_q is the inverse of the skid
  // flag, so an accepted word always finds the skid register empty and its load needs only in_ok.
  assign op_ready = ready_q;
  assign op_accept = op_valid & ready_q;
  assign cur = skid_valid ? skid : op_in;
  assign skid_ok = !(|(skid.rd & pending));
  assign in_ok = !(|(op_in.rd & pending));
  assign skid_fire = skid_valid & skid_ok;
  assign in_fire = op_accept & in_ok;
  assign op_fire = skid_fire | in_fire;
  assign fire_rd = ({MEMS{skid_fire}} & skid.rd) | ({MEMS{in_fire}} & op_in.rd);
  assign skid_load = op_accept & !in_ok;
  assign skid_next = skid_load | (skid_valid & !skid_ok);

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid <= op_in;
    end
    ready_q <= !skid_next;
    if (!rst_n) begin
      ready_q <= 1'b1;
    end
  end

  // the flag and its copies by the macros are all kept, or synthesis would merge them
  (* keep *)
  always_ff @(posedge clk) begin
    skid_valid <= skid_next;
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end
  end

  ready_inverts_skid: assert property (@(posedge clk) disable iff (!rst_n) ready_q == !skid_valid);
  skid_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> !op_ready);

  // copies of the skid flag for the address registers, one for each macro
  logic [MEMS-1:0] skid_at_mem;

  for (genvar m = 0; m < MEMS; m++) begin : gen_skid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      skid_at_mem[m] <= skid_next;
      if (!rst_n) begin
        skid_at_mem[m] <= 1'b0;
      end
    end
  end

  skid_copies_match: assert property (@(posedge clk) disable iff (!rst_n) skid_at_mem == {MEMS{skid_valid}});

  // write registers of the macros
  logic [MEMS-1:0][7:0] next_addr;
  logic [MEMS-1:0]      addr_load;

  always_comb begin
    for (int m = 0; m < MEMS; m++) begin
      wr_sel[m] = pw_need[m] | (ls_grant & ls_need[m]);
      for (int l = 0; l < LANES; l++) begin
        wr_sel[m] = wr_sel[m] | (wq_grant[l] & lane_need[l][m]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MEMS; m++) begin
      wr_addr[m] = 8'(LS_WORD + ls_held_index[6:2]);
      wr_data[m] = ls_held_data;
      wr_entry[m] = ls_held_index[0];
      for (int l = LANES - 1; l >= 0; l--) begin
        if (lane_need[l][m]) begin
          wr_addr[m] = head_primary[l][m] ? head_addr[l] : head_copy_addr[l];
          wr_data[m] = head_data[l];
          wr_entry[m] = head_entry[l];
        end
      end
      if (pw_need[m]) begin
        wr_addr[m] = pw_addr;
        wr_data[m] = pw_data;
        wr_entry[m] = pw_entry;
      end

      if (write_need[m]) begin
        next_addr[m] = wr_addr[m];
      end else if (sym_need[m]) begin
        next_addr[m] = sym_word;
      end else if (ls_need[m]) begin
        next_addr[m] = wr_addr[m];
      end else begin
        next_addr[m] = skid_at_mem[m] ? skid.addr[m] : op_in.addr[m];
      end
      addr_load[m] = write_need[m] | sym_need[m] | ls_need[m] | (skid_at_mem[m] ? skid.rd[m] : op_in.rd[m]);
    end
  end

  // An operation waits while any write or symbol read is pending on one of its macros, granted or
  // not, so its issue does not depend on the write-back arbitration.
  assign pending = write_busy | sym_need | ls_need;

  // one entry is written at a time, so the register holds it once for both halves of the word
  logic [MEMS-1:0][31:0] write_data;

  for (genvar m = 0; m < MEMS; m++) begin : gen_write_data
    assign mem_wdata[m] = {write_data[m], write_data[m]};
  end

  // memory request registers
  // The address and write data are loaded from every candidate, granted or not, and only the
  // request and write enable wait for the grant.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      mem_req[m] <= wr_sel[m] | fire_rd[m];
      mem_we[m] <= wr_sel[m];
      if (addr_load[m]) begin
        mem_addr[m] <= next_addr[m];
      end
      if (write_need[m] | ls_need[m]) begin
        write_data[m] <= wr_data[m];
        mem_wmask[m] <= wr_entry[m] ? 2'b10 : 2'b01;
      end
    end

    if (sym_launch) begin
      mem_req[sym_field ? MEM_VC1 : MEM_VC0] <= 1'b1;
    end

    if (!rst_n) begin
      mem_req <= '0;
      mem_we <= '0;
    end
  end

  // read data registers at the crossbar input
  // Every read word gets its own register at the end of its wire, and the read buses pick straight
  // from all eleven, so no merge of the read words sits in front of them.
  logic [MEMS-1:0][63:0] rd_q;

  always_ff @(posedge clk) begin
    rd_q <= mem_rdata;
  end

  // control delay matching the read path
  lane_ctl_t [CTL_STAGES-1:0][LANES-1:0] ctl;
  logic [CTL_STAGES-1:0] ctl_valid;
  logic [CTL_STAGES-1:0][14:0] ctl_shared;
  logic [CTL_STAGES-1:0] ctl_pivot_load;
  logic [CTL_STAGES-1:0] ctl_held;

  always_ff @(posedge clk) begin
    ctl_valid[0] <= op_fire;
    ctl_shared[0] <= cur.shared;
    ctl_pivot_load[0] <= op_fire & cur.pivot_load;
    ctl_held[0] <= skid_valid;
    for (int l = 0; l < LANES; l++) begin
      ctl[0][l] <= cur.lane[l];
      ctl[0][l].step <= op_fire & cur.lane[l].step;
    end
    for (int s = 1; s < CTL_STAGES; s++) begin
      ctl_valid[s] <= ctl_valid[s-1];
      ctl_shared[s] <= ctl_shared[s-1];
      ctl_pivot_load[s] <= ctl_pivot_load[s-1];
      ctl_held[s] <= ctl_held[s-1];
      ctl[s] <= ctl[s-1];
    end
    if (!rst_n) begin
      ctl_valid <= '0;
      ctl_pivot_load <= '0;
      for (int s = 0; s < CTL_STAGES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          ctl[s][l].step <= 1'b0;
        end
      end
    end
  end

  // chip of a word that waited
  // The chip is read when the word is taken, so for a word that waits in the skid register it
  // arrives before the word reaches the lanes. It is caught four cycles after the word was taken,
  // when it is on chip_entry, and held until the word uses it.
  logic [CTL_STAGES-1:0] chip_catch;
  logic [31:0]           chip_held;

  always_ff @(posedge clk) begin
    chip_catch <= {chip_catch[CTL_STAGES-2:0], skid_load};
    if (chip_catch[CTL_STAGES-1]) begin
      chip_held <= chip_entry;
    end
    if (!rst_n) begin
      chip_catch <= '0;
    end
  end

  // operand selection
  // The lanes share BUSES read buses, each carrying one memory half. Two stages ahead of the lane
  // registers the buses are handed out in operand order (a, b and c of lane 0, then of lane 1 and
  // on), and an operand that names a half already on a bus shares that bus. The next stage decodes
  // each bus and each operand's source to one-hot, and fetches the constant, so the last stage is a
  // plain AND-OR of registered words: the halves onto the buses, then the buses, the chip, the held
  // chip, the constant and the pivot register into each operand.
  localparam int HALVES = 2 * MEMS;
  localparam int OPERANDS = 3 * LANES;
  localparam int RANK_W = $clog2(OPERANDS + 1);
  localparam int PORTS = BUSES + 4;
  localparam int PORT_CHIP = BUSES;
  localparam int PORT_HELD = BUSES + 1;
  localparam int PORT_CONST = BUSES + 2;
  localparam int PORT_PIVOT = BUSES + 3;
  localparam int ASSIGN_STAGE = CTL_STAGES - 3;
  localparam int SELECT_STAGE = CTL_STAGES - 2;

  // operands that read a half
  // An operand counts only where the lane uses it: a and b on a step that is not skipped, c as the
  // initial term of a first step, the scale of a last step or the pivot load. An unused c still
  // names a half, and giving it a bus would take one from a used operand.
  logic [OPERANDS-1:0][4:0] wanted_sel;
  logic [OPERANDS-1:0]      wanted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      automatic lane_ctl_t lane;
      automatic logic c_use;
      lane = ctl[ASSIGN_STAGE][l];
      c_use = lane.step && ((lane.first && lane.init_use) || (lane.last && lane.scale_use));
      if (l == LANES - 1) begin
        c_use = c_use || ctl_pivot_load[ASSIGN_STAGE];
      end
      wanted_sel[3 * l] = lane.a_sel;
      wanted_sel[3 * l + 1] = lane.b_sel;
      wanted_sel[3 * l + 2] = lane.c_sel;
      wanted[3 * l] = lane.step && !lane.skip && lane.a_sel < 5'(HALVES);
      wanted[3 * l + 1] = lane.step && !lane.skip && lane.b_sel < 5'(HALVES);
      wanted[3 * l + 2] = c_use && lane.c_sel < 5'(HALVES);
    end
  end

  // bus assignment, first fit
  logic [OPERANDS-1:0][OPERANDS-1:0] same_half;
  logic [OPERANDS-1:0]               opens;
  logic [OPERANDS-1:0][RANK_W-1:0]   rank;
  logic [OPERANDS-1:0][BUSES-1:0]    operand_bus;
  logic [BUSES-1:0]                  bus_open;
  logic [BUSES-1:0][4:0]             bus_sel;
  logic                              bus_overflow;

  always_comb begin
    for (int j = 0; j < OPERANDS; j++) begin
      opens[j] = wanted[j];
      for (int i = 0; i < OPERANDS; i++) begin
        same_half[j][i] = wanted[i] && wanted_sel[i] == wanted_sel[j];
        if (i < j && same_half[j][i]) begin
          opens[j] = 1'b0;
        end
      end
    end

    for (int j = 0; j < OPERANDS; j++) begin
      rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        rank[j] = rank[j] + RANK_W'(opens[i]);
      end
    end

    bus_open = '0;
    bus_sel = '0;
    bus_overflow = 1'b0;
    for (int j = 0; j < OPERANDS; j++) begin
      operand_bus[j] = '0;
      for (int b = 0; b < BUSES; b++) begin
        for (int i = 0; i <= j; i++) begin
          if (wanted[j] && opens[i] && same_half[j][i] && rank[i] == RANK_W'(b)) begin
            operand_bus[j][b] = 1'b1;
          end
        end
        if (opens[j] && rank[j] == RANK_W'(b)) begin
          bus_open[b] = 1'b1;
          bus_sel[b] = bus_sel[b] | wanted_sel[j];
        end
      end
      if (opens[j] && rank[j] >= RANK_W'(BUSES)) begin
        bus_overflow = 1'b1;
      end
    end
  end

  // KAL limits its issue to BUSES halves and every other phase reads fewer, so an operand never
  // goes without a bus
  bus_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !bus_overflow);

  logic [OPERANDS-1:0][BUSES-1:0] operand_bus_q;
  logic [BUSES-1:0]               bus_open_q;
  logic [BUSES-1:0][4:0]          bus_sel_q;

  always_ff @(posedge clk) begin
    operand_bus_q <= operand_bus;
    bus_open_q <= bus_open;
    bus_sel_q <= bus_sel;
  end

  // one-hot selects
  function automatic logic [HALVES-1:0] half_hot(input logic open, input logic [4:0] sel);
    logic [HALVES-1:0] hot;
    hot = '0;
    hot[sel] = open;
    return hot;
  endfunction

  function automatic logic [PORTS-1:0] decode(input logic [BUSES-1:0] bus, input logic [4:0] sel, input logic held);
    logic [PORTS-1:0] hot;
    hot = '0;
    hot[BUSES-1:0] = bus;
    if (sel == 5'(SRC_CHIP)) begin
      hot[held ? PORT_HELD : PORT_CHIP] = 1'b1;
    end else if (sel == 5'(SRC_CONST)) begin
      hot[PORT_CONST] = 1'b1;
    end else if (sel == 5'(SRC_PIVOT)) begin
      hot[PORT_PIVOT] = 1'b1;
    end
    return hot;
  endfunction

  logic [7:0][15:0] const_table;

  assign const_table[0] = 16'd1;
  assign const_table[1] = const_ar;
  assign const_table[2] = const_q;
  assign const_table[3] = const_r;
  assign const_table[4] = const_sigma2;
  assign const_table[5] = const_p0;
  assign const_table[6] = 16'd0;
  assign const_table[7] = 16'd0;

  logic [BUSES-1:0][HALVES-1:0] bus_hot;
  logic [LANES-1:0][PORTS-1:0]  a_hot;
  logic [LANES-1:0][PORTS-1:0]  b_hot;
  logic [LANES-1:0][PORTS-1:0]  c_hot;
  logic [LANES-1:0][15:0]       konst_q;

  // no phase takes the pivot register as a factor, nor the chip as the second factor
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUSES; b++) begin
      bus_hot[b] <= half_hot(bus_open_q[b], bus_sel_q[b]);
    end
    for (int l = 0; l < LANES; l++) begin
      a_hot[l] <= decode(operand_bus_q[3 * l], ctl[SELECT_STAGE][l].a_sel, ctl_held[SELECT_STAGE]);
      a_hot[l][PORT_PIVOT] <= 1'b0;
      b_hot[l] <= decode(operand_bus_q[3 * l + 1], ctl[SELECT_STAGE][l].b_sel, ctl_held[SELECT_STAGE]);
      b_hot[l][PORT_CHIP] <= 1'b0;
      b_hot[l][PORT_HELD] <= 1'b0;
      b_hot[l][PORT_PIVOT] <= 1'b0;
      c_hot[l] <= decode(operand_bus_q[3 * l + 2], ctl[SELECT_STAGE][l].c_sel, ctl_held[SELECT_STAGE]);
      konst_q[l] <= const_table[ctl[SELECT_STAGE][l].const_sel];
    end
  end

  // read buses
  logic [HALVES-1:0][31:0] halves;
  logic [BUSES-1:0][31:0]  bus;

  always_comb begin
    for (int m = 0; m < MEMS; m++) begin
      halves[2 * m] = rd_q[m][31:0];
      halves[2 * m + 1] = rd_q[m][63:32];
    end
    for (int b = 0; b < BUSES; b++) begin
      bus[b] = '0;
      for (int k = 0; k < HALVES; k++) begin
        bus[b] = bus[b] | (halves[k] & {32{bus_hot[b][k]}});
      end
    end
  end

  logic [PORTS-1:0][31:0] ports;
  logic [31:0]            pivot_entry;

  assign pivot_entry = {pivot_y_q, 13'd0, pivot_n_q};

  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      ports[b] = bus[b];
    end
    ports[PORT_CHIP] = chip_entry;
    ports[PORT_HELD] = chip_held;
    ports[PORT_CONST] = '0;
    ports[PORT_PIVOT] = pivot_entry;
  end

  function automatic logic [31:0] pick(
    input logic [PORTS-1:0]        hot,
    input logic [PORTS-1:0][31:0]  words,
    input logic [15:0]             konst
  );
    logic [31:0] value;
    value = {konst & {16{hot[PORT_CONST]}}, 16'd0};
    for (int k = 0; k < PORTS; k++) begin
      value = value | (words[k] & {32{hot[k]}});
    end
    return value;
  endfunction

  // operand registers
  // Every bus into a lane starts at a register here and carries no logic on its wire. The lane
  // registers it again on arrival, so the wire has a cycle of its own.
  logic [LANES-1:0][31:0] lane_c_value;
  logic [LANES-1:0][31:0] lane_c;

  for (genvar l = 0; l < LANES; l++) begin : gen_operand
    tag_t dest;

    assign dest = tag_t'(lane_tag[l]);
    assign lane_pivot[l] = dest.pivot;
    assign lane_c_value[l] = pick(c_hot[l], ports, konst_q[l]);
    assign lane_init[l] = lane_c[l];
    assign lane_scale_y[l] = lane_c[l][31:16];
    assign lane_scale_n[l] = lane_c[l][2:0];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_step_valid[l] <= ctl[CTL_STAGES-1][l].step;
      lane_step_first[l] <= ctl[CTL_STAGES-1][l].first;
      lane_step_last[l] <= ctl[CTL_STAGES-1][l].last;
      lane_a[l] <= pick(a_hot[l], ports, konst_q[l]);
      lane_b[l] <= pick(b_hot[l], ports, konst_q[l]);
      lane_c[l] <= lane_c_value[l];
      lane_b_conj[l] <= ctl[CTL_STAGES-1][l].conj;
      lane_negate[l] <= ctl[CTL_STAGES-1][l].negate;
      lane_skip[l] <= ctl[CTL_STAGES-1][l].skip;
      lane_init_use[l] <= ctl[CTL_STAGES-1][l].init_use;
      lane_init_conj[l] <= ctl[CTL_STAGES-1][l].init_conj;
      lane_init_negate[l] <= ctl[CTL_STAGES-1][l].init_negate;
      lane_init_shift[l] <= ctl_shared[CTL_STAGES-1][14:10];
      lane_round_shift[l] <= ctl_shared[CTL_STAGES-1][9:5];
      lane_scale_use[l] <= ctl[CTL_STAGES-1][l].scale_use;
      lane_scale_k0[l] <= ctl_shared[CTL_STAGES-1][4:0];
      lane_tag[l] <= ctl[CTL_STAGES-1][l].tag;
    end
    if (!rst_n) begin
      lane_step_valid <= '0;
    end
  end

  // lane clock enables
  logic lanes_active;

  always_ff @(posedge clk) begin
    lanes_active <= op_fire | (|ctl_valid) | (|lane_owed) | (|pivots_inflight);
    if (!rst_n) begin
      lanes_active <= 1'b0;
    end
  end

  assign lane_enable = {LANES{lanes_active}};

  // write-back queues and credits
  for (genvar l = 0; l < LANES; l++) begin : gen_queue
    tag_t result_dest;
    logic push;
    logic issue_last;
    logic retire_write;
    logic retire_pivot;
    logic head_load;
    logic head_from_queue;
    logic [$clog2(WB_DEPTH)-1:0] head_next;
    logic [COUNT_W-1:0] fill_next;
    logic credit_q;

    assign head_load = wq_grant[l] || wq_fill[l] == '0;
    assign head_from_queue = wq_grant[l] && wq_fill[l] != COUNT_W'(1);
    assign head_next = wq_head[l] + 1'b1;
    assign result_dest = tag_t'(lane_result_tag[l]);
    assign push = lane_result_valid[l] & result_dest.write;
    assign fill_next = wq_fill[l] + COUNT_W'(push) - COUNT_W'(wq_grant[l]);
    assign head_valid_next[l] = fill_next != '0;

    always_comb begin
      head_need_next[l] = head_need[l];
      if (head_load) begin
        if (head_from_queue) begin
          head_need_next[l] = wq_need[l][head_next];
        end else begin
          head_need_next[l] = push ? need_in[l] : '0;
        end
      end
    end

    assign issue_last = op_accept & op_step[l] & op_last[l];
    assign retire_write = wq_grant[l];
    assign retire_pivot = lane_result_valid[l] & !result_dest.write;

    always_ff @(posedge clk) begin
      if (push) begin
        wq_data[l][wq_tail[l]] <= lane_result[l];
        wq_dest[l][wq_tail[l]] <= {lane_result_tag[l][TAG_W-1 -: 14], lane_result_tag[l][0]};
        wq_need[l][wq_tail[l]] <= need_in[l];
        wq_copy_addr[l][wq_tail[l]] <= copy_addr_in[l];
        wq_primary[l][wq_tail[l]] <= primary_in[l];
        wq_tail[l] <= wq_tail[l] + 1'b1;
      end
      if (wq_grant[l]) begin
        wq_head[l] <= wq_head[l] + 1'b1;
      end
      wq_fill[l] <= fill_next;
      head_need[l] <= head_need_next[l];
      if (head_load) begin
        if (head_from_queue) begin
          head_primary[l] <= wq_primary[l][head_next];
          head_data[l] <= wq_data[l][head_next];
          head_addr[l] <= wq_dest[l][head_next][9:2];
          head_entry[l] <= wq_dest[l][head_next][1];
          head_copy_addr[l] <= wq_copy_addr[l][head_next];
        end else begin
          head_primary[l] <= primary_in[l];
          head_data[l] <= lane_result[l];
          head_addr[l] <= result_dest.addr;
          head_entry[l] <= result_dest.entry;
          head_copy_addr[l] <= copy_addr_in[l];
        end
      end
      lane_owed[l] <= lane_owed_next[l];
      credit_q <= lane_owed_next[l] < COUNT_W'(WB_DEPTH - 1);
      if (!rst_n) begin
        wq_head[l] <= '0;
        wq_tail[l] <= '0;
        wq_fill[l] <= '0;
        head_need[l] <= '0;
        lane_owed[l] <= '0;
        credit_q <= 1'b1;
      end
    end

    // The credit register is loaded from the next count, so it always equals the count compare and
    // no step is in flight beyond it. Steps count from the cycle they are taken.
    assign lane_owed_next[l] = lane_owed[l] + COUNT_W'(issue_last) - COUNT_W'(retire_write) - COUNT_W'(retire_pivot);
    assign lane_credit[l] = credit_q;

    credit_matches_count: assert property (@(posedge clk) disable iff (!rst_n) credit_q == (lane_owed[l] < COUNT_W'(WB_DEPTH - 1)));
    owed_in_range: assert property (@(posedge clk) disable iff (!rst_n) lane_owed[l] <= COUNT_W'(WB_DEPTH));

    queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push && !wq_grant[l] |-> wq_fill[l] != COUNT_W'(WB_DEPTH));
    head_matches_queue: assert property (@(posedge clk) disable iff (!rst_n) (wq_fill[l] != '0) == (head_need[l] != '0));
  end

  // pivot path
  // The lanes send their pivots straight to the pivot unit, which takes at most one in a cycle.
  assign rsqrt_enable = lanes_active;
  assign pivot_valid = rsqrt_out_valid;
  assign pivot_clamped = rsqrt_clamped;

  pivot_single: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_pivot_valid));

  logic [3:0] pivots_next;

  assign pivots_next = pivots_inflight + 4'(|lane_pivot_valid) - 4'(pw_valid);

  always_comb begin
    pw_need_next = '0;
    if (rsqrt_out_valid) begin
      pw_need_next[pivot_mem_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_base_load) begin
      pivot_mem_q <= pivot_mem;
      pivot_slot <= {pivot_base, 1'b0};
    end else if (rsqrt_out_valid) begin
      pivot_slot <= pivot_slot + 1'b1;
    end

    pw_valid <= rsqrt_out_valid;
    pw_need <= pw_need_next;
    if (rsqrt_out_valid) begin
      pw_addr <= pivot_slot[8:1];
      pw_entry <= pivot_slot[0];
      pw_data <= {rsqrt_y, 13'd0, rsqrt_n};
      pivot_y_q <= rsqrt_y;
      pivot_n_q <= rsqrt_n;
    end

    // a stored reciprocal pivot reloaded through the last lane's third operand
    if (ctl_pivot_load[CTL_STAGES-1]) begin
      pivot_y_q <= lane_c_value[LANES-1][31:16];
      pivot_n_q <= lane_c_value[LANES-1][2:0];
    end

    pivots_inflight <= pivots_next;

    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_need <= '0;
      pivots_inflight <= '0;
    end
  end

  // status registers
  // Both are loaded from the next state, so they match the counters in every cycle while the
  // sequencer sees only a flip-flop. A word taken or held counts as busy whether it issues or
  // not, which keeps the issue check off the idle flag.
  logic owed_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    owed_q <= |lane_owed_next;
    idle_q <= !(skid_valid | op_accept | (|ctl_valid) | (|lane_owed_next) | (|pivots_next) | rsqrt_out_valid);
    if (!rst_n) begin
      owed_q <= 1'b0;
      idle_q <= 1'b1;
    end
  end

  assign results_owed = owed_q;
  assign engine_idle = idle_q;

  owed_matches: assert property (@(posedge clk) disable iff (!rst_n) owed_q == (|lane_owed));
  idle_matches: assert property (@(posedge clk) disable iff (!rst_n) idle_q == !(skid_valid || (|ctl_valid) || $past(ctl_valid[CTL_STAGES-1]) || (|lane_owed) || (|pivots_inflight) || pw_valid));

  // symbol reader
  assign sym_word = 8'({sym_symbol, sym_code} >> 1);
  assign sym_entry_sel = sym_code[0];
  assign sym_want = sym_active && sym_inflight < 3'd4;

  // busy is loaded from the next state, like the status registers
  logic       sym_active_next;
  logic [2:0] sym_inflight_next;
  logic       sym_busy_q;

  always_comb begin
    sym_active_next = sym_active;
    if (sym_start) begin
      sym_active_next = 1'b1;
    end else if (sym_launch && sym_code == sym_codes_q && sym_symbol == 5'(SYMBOLS - 1) && sym_field) begin
      sym_active_next = 1'b0;
    end
    sym_inflight_next = sym_inflight + 3'(sym_launch) - 3'(sym_valid && sym_ready);
  end

  always_ff @(posedge clk) begin
    sym_active <= sym_active_next;
    sym_inflight <= sym_inflight_next;
    sym_busy_q <= sym_active_next || sym_inflight_next != 0;
    if (sym_start) begin
      sym_field <= 1'b0;
      sym_symbol <= '0;
      sym_code <= '0;
      sym_codes_q <= sym_codes;
    end else if (sym_launch) begin
      if (sym_code == sym_codes_q) begin
        sym_code <= '0;
        if (sym_symbol == 5'(SYMBOLS - 1)) begin
          sym_symbol <= '0;
          sym_field <= 1'b1;
        end else begin
          sym_symbol <= sym_symbol + 1'b1;
        end
      end else begin
        sym_code <= sym_code + 1'b1;
      end
    end

    sym_pipe <= {sym_pipe[CTL_STAGES-2:0], sym_launch};
    sym_pipe_field <= {sym_pipe_field[CTL_STAGES-2:0], sym_field};
    sym_pipe_entry <= {sym_pipe_entry[CTL_STAGES-2:0], sym_entry_sel};

    if (sym_pipe[CTL_STAGES-1]) begin
      sym_fifo[sym_fifo_tail] <= sym_pipe_field[CTL_STAGES-1] ?
        rd_q[MEM_VC1][sym_pipe_entry[CTL_STAGES-1]*32 +: 32] :
        rd_q[MEM_VC0][sym_pipe_entry[CTL_STAGES-1]*32 +: 32];
      sym_fifo_tail <= sym_fifo_tail + 1'b1;
    end
    if (sym_valid && sym_ready) begin
      sym_fifo_head <= sym_fifo_head + 1'b1;
    end
    sym_fifo_fill <= sym_fifo_fill + 3'(sym_pipe[CTL_STAGES-1]) - 3'(sym_valid && sym_ready);

    if (!rst_n) begin
      sym_active <= 1'b0;
      sym_busy_q <= 1'b0;
      sym_pipe <= '0;
      sym_inflight <= '0;
      sym_fifo_head <= '0;
      sym_fifo_tail <= '0;
      sym_fifo_fill <= '0;
    end
  end

  symbol_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) sym_pipe[CTL_STAGES-1] && !(sym_valid && sym_ready) |-> sym_fifo_fill != 3'd4);

  assign sym_valid = sym_fifo_fill != 0;
  assign sym_entry = sym_fifo[sym_fifo_head];
  assign sym_busy = sym_busy_q;

endmodule

module jd_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  shift_soft,
  input  logic        hdr_valid,
  input  logic [31:0] hdr_word,
  output logic        hdr_ready,
  input  logic        sym_valid,
  input  logic [31:0] sym_entry,
  output logic        sym_ready,
  input  logic        rb_valid,
  input  logic [31:0] rb_word,
  output logic        rb_ready,
  input  logic        ev_valid,
  input  logic [31:0] ev_word,
  output logic        ev_ready,
  input  logic        ev2_valid,
  input  logic [31:0] ev2_word,
  output logic        ev2_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        drained
);

  import jd_pkg::*;

  localparam int SOURCES = 4;
  localparam int DEPTH = 4;

  // output queue, head in res_data
  // The queue is a ring with a copy of its head in the port register. Both next values of that
  // register are formed from state, so res_ready only chooses between them.
  logic [DEPTH-1:0][31:0] out_q;
  logic [1:0]             out_head_q;
  logic [1:0]             out_tail_q;
  logic [2:0]             out_count_q;
  logic                   out_push;
  logic [31:0]            out_word;
  logic                   out_pop;
  logic [31:0]            res_q;
  logic [31:0]            res_held;
  logic [31:0]            res_popped;
  logic [1:0]             out_second;

  assign out_pop = res_valid & res_ready;
  assign out_second = out_head_q + 2'd1;

  // res_valid is loaded from the next count, so the port is driven straight from a flop
  logic [2:0] out_count_next;

  assign out_count_next = out_count_q + 3'(out_push) - 3'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= 3'd0;
      out_head_q <= 2'd0;
      out_tail_q <= 2'd0;
      res_valid <= 1'b0;
    end else begin
      out_count_q <= out_count_next;
      out_head_q <= out_head_q + 2'(out_pop);
      out_tail_q <= out_tail_q + 2'(out_push);
      res_valid <= out_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_q[out_tail_q] <= out_word;
    end
  end

  always_comb begin
    res_held = res_q;
    if (out_count_q == 3'd0) begin
      res_held = out_word;
    end
    res_popped = res_held;
    if (out_count_q == 3'd1) begin
      res_popped = out_word;
    end else if (out_count_q != 3'd0) begin
      res_popped = out_q[out_second];
    end
  end

  always_ff @(posedge clk) begin
    res_q <= res_ready ? res_popped : res_held;
  end

  out_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) out_push && !out_pop |-> out_count_q != 3'(DEPTH));

  valid_matches_count: assert property (@(posedge clk) disable iff (!rst_n) res_valid == (out_count_q != 3'd0));
  assign res_data = res_q;

  // input registers
  // Every single-word source is registered on arrival and its ready comes from a flop, so no
  // logic of this unit sits on the wires from the sequencer, the decoder or the chip buffer. Only
  // the fields that vary are held, and the fixed fields are put back after the registers, so that
  // no register holds a constant bit. A header carries the soft-symbol shift of its slot with it.
  logic [SOURCES-1:0] arrive;
  logic [SOURCES-1:0] held_valid_q;
  logic [SOURCES-1:0] held_valid_next;
  logic [SOURCES-1:0] ready_q;
  logic [25:0]        held_header_q;
  logic [4:0]         held_shift_q;
  logic [23:0]        held_readback_q;
  logic [6:0]         held_event_q;
  logic [3:0]         held_slot_event_q;

  assign arrive = {ev2_valid, ev_valid, rb_valid, hdr_valid} & ready_q;
  assign {ev2_ready, ev_ready, rb_ready, hdr_ready} = ready_q;

  always_ff @(posedge clk) begin
    if (arrive[0]) begin
      held_header_q <= {hdr_word[27:18], hdr_word[15:0]};
      held_shift_q <= shift_soft;
    end
    if (arrive[1]) begin
      held_readback_q <= rb_word[23:0];
    end
    if (arrive[2]) begin
      held_event_q <= {ev_word[23:20], ev_word[3], ev_word[1:0]};
    end
    if (arrive[3]) begin
      held_slot_event_q <= ev2_word[23:20];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= '0;
      ready_q <= '0;
    end else begin
      held_valid_q <= held_valid_next;
      ready_q <= ~held_valid_next;
    end
  end

  // arrival order of single-word items
  // An item that waited through an earlier cycle is older than every new one, and new items
  // of one cycle rank by source.
  logic [SOURCES-1:0]               source_valid;
  logic [SOURCES-1:0][31:0]         source_word;
  logic [SOURCES-1:0]               source_take;
  logic [SOURCES-1:0]               waiting_q;
  logic [SOURCES-1:0][SOURCES-1:0]  older_q;
  logic [SOURCES-1:0][SOURCES-1:0]  older_kept;
  logic [SOURCES-1:0][SOURCES-1:0]  older;
  logic [SOURCES-1:0]               oldest;

  assign source_valid = held_valid_q;
  assign source_word[0] = {KIND_SLOT, held_header_q[25:16], 2'b00, held_header_q[15:0]};
  assign source_word[1] = {KIND_READBACK, 4'h0, held_readback_q};
  assign source_word[2] = {KIND_EVENT, 4'h0, held_event_q[6:3], 16'h0, held_event_q[2], 1'b0, held_event_q[1:0]};
  assign source_word[3] = {KIND_EVENT, 4'h0, held_slot_event_q, 17'd0, 3'b100};
  assign held_valid_next = (held_valid_q & ~source_take) | arrive;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (waiting_q[i] && waiting_q[j]) begin
          older[i][j] = older_kept[i][j];
        end else if (waiting_q[i] || waiting_q[j]) begin
          older[i][j] = waiting_q[i];
        end else begin
          older[i][j] = (i < j);
        end
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      oldest[i] = source_valid[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && source_valid[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= source_valid & ~source_take;
    end
  end

  // the order is antisymmetric, and only the pairs with i < j are stored
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = i + 1; j < SOURCES; j++) begin
        older_q[i][j] <= older[i][j];
      end
    end
  end

  always_comb begin
    older_kept = '0;
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = i + 1; j < SOURCES; j++) begin
        older_kept[i][j] = older_q[i][j];
        older_kept[j][i] = ~older_q[i][j];
      end
    end
  end

  // packet state
  logic        in_packet_q;
  logic [8:0]  words_left_q;
  logic [9:0]  entries_left_q;
  logic [4:0]  shift_q;
  logic        start_packet;
  logic [8:0]  packet_words;
  logic        data_push;

  assign source_take = (in_packet_q || out_count_q == 3'(DEPTH)) ? '0 : oldest;
  assign start_packet = source_take[0];
  assign packet_words = 9'd22 * ({5'd0, held_header_q[25:22]} + 9'd1);

  logic [9:0]  entries_left_next;

  always_comb begin
    entries_left_next = entries_left_q;
    if (start_packet) begin
      entries_left_next = {packet_words, 1'b0};
    end else if (sym_valid && sym_ready) begin
      entries_left_next = entries_left_q - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      words_left_q <= 9'd0;
      entries_left_q <= 10'd0;
      drained <= 1'b1;
    end else begin
      entries_left_q <= entries_left_next;
      drained <= entries_left_next == 10'd0 && !held_valid_next[0];
      if (start_packet) begin
        in_packet_q <= 1'b1;
        words_left_q <= packet_words;
      end else if (data_push) begin
        words_left_q <= words_left_q - 9'd1;
        if (words_left_q == 9'd1) begin
          in_packet_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      shift_q <= held_shift_q;
    end
  end

  // Each half of the saturation shifts by a copy of its own, so no shift bit drives both 17-bit
  // shifters. The copies are kept, or synthesis would merge them into one.
  logic [4:0] shift_re_q;
  logic [4:0] shift_im_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (start_packet) begin
      shift_re_q <= held_shift_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (start_packet) begin
      shift_im_q <= held_shift_q;
    end
  end


  // soft values
  // Rounding adds half an LSB of the result before the shift. Shifts of 16 and more
  // leave nothing of a 16-bit part, so the result is 0.
  logic        take_valid_q;
  logic [31:0] take_q;
  logic        add_valid_q;
  logic [16:0] add_i_q;
  logic [16:0] add_q_q;
  logic        soft_valid_q;
  logic [15:0] soft_q;
  logic        pair_held_q;
  logic [15:0] pair_first_q;
  logic [16:0] half_lsb;
  logic [3:0]  in_flight;

  assign half_lsb = (shift_q == 5'd0 || shift_q[4]) ? 17'd0 : 17'd1 << (shift_q - 5'd1);
  assign in_flight = {out_count_q, 1'b0} + 4'(take_valid_q) + 4'(add_valid_q) + 4'(soft_valid_q) + 4'(pair_held_q);
  assign sym_ready = in_packet_q & (entries_left_q != 10'd0) & (in_flight < 4'(2 * DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
      add_valid_q <= 1'b0;
      soft_valid_q <= 1'b0;
      pair_held_q <= 1'b0;
    end else begin
      take_valid_q <= sym_valid & sym_ready;
      add_valid_q <= take_valid_q;
      soft_valid_q <= add_valid_q;
      if (soft_valid_q) begin
        pair_held_q <= ~pair_held_q;
      end
    end
  end

  // the entry is registered before the rounding add, away from the crossbar queue
  always_ff @(posedge clk) begin
    take_q <= sym_entry;
    add_i_q <= {take_q[31], take_q[31:16]} + half_lsb;
    add_q_q <= {take_q[15], take_q[15:0]} + half_lsb;
  end

  function automatic logic [7:0] saturate(input logic [16:0] sum, input logic [4:0] shift);
    logic signed [16:0] shifted;
    shifted = $signed(sum) >>> shift[3:0];
    if (shift[4]) begin
      return 8'h00;
    end else if (shifted > 17'sd127) begin
      return 8'h7F;
    end else if (shifted < -17'sd128) begin
      return 8'h80;
    end else begin
      return shifted[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    soft_q <= {saturate(add_i_q, shift_re_q), saturate(add_q_q, shift_im_q)};
  end

  shift_copies_match: assert property (@(posedge clk) disable iff (!rst_n) soft_valid_q |-> shift_re_q == shift_q && shift_im_q == shift_q);

  always_ff @(posedge clk) begin
    if (soft_valid_q && !pair_held_q) begin
      pair_first_q <= soft_q;
    end
  end

  assign data_push = soft_valid_q & pair_held_q;
  assign out_push = data_push | (|source_take);
  always_comb begin
    out_word = {soft_q, pair_first_q};
    for (int i = 0; i < SOURCES; i++) begin
      if (source_take[i]) begin
        out_word = source_word[i];
      end
    end
  end

endmodule

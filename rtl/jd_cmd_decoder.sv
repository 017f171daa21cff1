module jd_cmd_decoder
  import jd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      cmd_data,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic             epoch_advance,
  output logic             ctrl_enable,
  output logic [127:0]     midamble,
  output logic [15:0]      scramble,
  output logic [4:0]       shift_corr,
  output logic [4:0]       shift_tap,
  output logic [4:0]       shift_resp,
  output logic [4:0]       shift_sys,
  output logic [4:0]       shift_mf,
  output logic [4:0]       shift_soft,
  output logic             slot_valid,
  output logic             slot_arriving,
  output logic [3:0]       slot_codes,
  output logic [3:0]       slot_number,
  output logic [1:0]       slot_epoch,
  output logic [1:0]       slot_track,
  output logic [7:0]       slot_subframe,
  output logic [15:0]      slot_ar,
  output logic [15:0]      slot_q,
  output logic [15:0]      slot_r,
  output logic [15:0]      slot_sigma2,
  output logic [15:0]      slot_p0,
  output logic [15:0]      slot_floor,
  output logic [15:0][3:0] slot_code_number,
  output logic [15:0][2:0] slot_code_shift,
  input  logic             slot_pop,
  output logic             ls_valid,
  output logic [6:0]       ls_index,
  output logic [31:0]      ls_data,
  input  logic             ls_ready,
  output logic             ls_busy,
  input  logic             count_lost,
  input  logic             count_dropped,
  input  logic             count_clamp,
  input  logic             count_unmatched,
  input  logic [3:0]       last_strobe,
  input  logic [1:0]       track_valid,
  input  logic             busy,
  input  logic [15:0]      cycles_half,
  output logic             rb_valid,
  output logic [31:0]      rb_word,
  input  logic             rb_ready
);

  // command word buffer
  // Two entries let cmd_ready come from a flop and still take a word every cycle. Each word keeps
  // the age of the front-end reset epoch that it was taken in, because a header can wait here for
  // as long as the parser stalls on a sequence load. The oldest word has its own register, so the
  // parser decodes it without a multiplexer in front.
  logic [31:0]      word_q;
  logic [1:0]       word_epoch_q;
  logic [31:0]      spare_word_q;
  logic [1:0]       spare_epoch_q;
  logic [1:0]       word_count_q;
  logic             word_push;
  logic             word_pop;
  logic [1:0]       word_count_next;
  logic [31:0]      word;
  logic [1:0]       word_epoch;
  logic [1:0]       incoming_epoch;
  logic             word_valid;
  logic [3:0]       word_kind_q;
  logic [3:0]       spare_kind_q;
  logic [3:0]       incoming_kind;

  // opcode decoded as the word enters the buffer: load, slot, read, write
  assign incoming_kind = {cmd_data[31:28] == OP_LOAD_LS, cmd_data[31:28] == OP_SLOT, cmd_data[31:28] == OP_READ,
                          cmd_data[31:28] == OP_WRITE};

  assign word_push = cmd_valid & cmd_ready;
  assign word_count_next = word_count_q + 2'(word_push) - 2'(word_pop);
  assign word = word_q;
  assign word_epoch = word_epoch_q;
  assign incoming_epoch = epoch_aged(2'd0, epoch_advance);
  assign word_valid = (word_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_q <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      word_count_q <= word_count_next;
      cmd_ready <= word_pop | (word_count_q == 2'd0) | (word_count_q == 2'd1 & ~word_push);
    end
  end

  // a full buffer never takes a word, because cmd_ready is low
  always_ff @(posedge clk) begin
    if (word_push) begin
      spare_word_q <= cmd_data;
      spare_kind_q <= incoming_kind;
    end
    if (word_pop || word_count_q == 2'd0) begin
      if (word_count_q == 2'd2) begin
        word_q <= spare_word_q;
        word_kind_q <= spare_kind_q;
      end else begin
        word_q <= cmd_data;
        word_kind_q <= incoming_kind;
      end
    end
  end

  // epoch ages of the buffered words
  always_ff @(posedge clk) begin
    if (word_push) begin
      spare_epoch_q <= incoming_epoch;
    end else begin
      spare_epoch_q <= epoch_aged(spare_epoch_q, epoch_advance);
    end
    if (!word_pop && word_count_q != 2'd0) begin
      word_epoch_q <= epoch_aged(word_epoch_q, epoch_advance);
    end else if (word_count_q == 2'd2) begin
      word_epoch_q <= epoch_aged(spare_epoch_q, epoch_advance);
    end else begin
      word_epoch_q <= incoming_epoch;
    end
  end

  word_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) word_count_q == 2'd2 |-> !word_push);

  // parser
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    SLOT_BODY,
    LS_BODY
  } parse_state_t;

  parse_state_t parse_q;
  logic [6:0]   body_index_q;
  logic [2:0]   body_last_q;
  logic         refusing_q;
  logic         is_write;
  logic         is_read;
  logic         is_slot;
  logic         is_load;
  logic         header_now;
  logic         slot_body_now;
  logic         ls_body_now;
  logic         refuse_slot;
  logic         refuse_now;
  logic         queue_full;
  logic         rb_free;
  logic         ls_free;
  logic         rb_full_q;
  logic         ls_full_q;
  logic [1:0]   header_track;
  logic [7:0]   header_subframe;

  assign {is_load, is_slot, is_read, is_write} = word_kind_q;
  assign header_track = word[19:18];
  assign header_subframe = word[15:8];
  assign rb_free = ~rb_full_q;
  assign ls_free = ~ls_full_q;

  // commands are taken in order, one word a cycle, stalling on a full output
  always_comb begin
    word_pop = 1'b0;
    if (word_valid) begin
      case (parse_q)
        EXPECT_HEADER: word_pop = ~is_read | rb_free;
        SLOT_BODY: word_pop = refusing_q | ~queue_full;
        LS_BODY: word_pop = ls_free;
        default: word_pop = 1'b1;
      endcase
    end
  end

  assign header_now = word_pop & (parse_q == EXPECT_HEADER);
  assign slot_body_now = word_pop & (parse_q == SLOT_BODY) & ~refusing_q;
  assign ls_body_now = word_pop & (parse_q == LS_BODY);

  // refusal by tracked slot and subframe, or by a full queue while processing is off
  // With CTRL[0] at 0 no waiting command is freed, so a held third SLOT would stall the
  // port and the WRITE that enables processing again.
  logic [1:0]      subframe_known_q;
  logic [1:0][7:0] subframe_last_q;

  always_comb begin
    refuse_slot = 1'b0;
    if (header_track == 2'd2) begin
      refuse_slot = 1'b1;
    end else if (queue_full && !ctrl_enable) begin
      refuse_slot = 1'b1;
    end else if (header_track != 2'd3) begin
      refuse_slot = subframe_known_q[header_track[0]] & (subframe_last_q[header_track[0]] == header_subframe);
    end
  end

  assign refuse_now = header_now & ((is_slot & refuse_slot) | ~(is_write | is_read | is_slot | is_load));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subframe_known_q <= 2'b00;
    end else if (header_now && is_slot && !refuse_slot && !header_track[1]) begin
      subframe_known_q[header_track[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now && is_slot && !refuse_slot && !header_track[1]) begin
      subframe_last_q[header_track[0]] <= header_subframe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_q <= EXPECT_HEADER;
      body_index_q <= 7'd0;
      body_last_q <= 3'd0;
      refusing_q <= 1'b0;
    end else if (word_pop) begin
      case (parse_q)
        EXPECT_HEADER: begin
          body_index_q <= 7'd1;
          body_last_q <= 3'd4 + {1'b0, word[27:26]};
          refusing_q <= refuse_slot;
          if (is_slot) begin
            parse_q <= SLOT_BODY;
          end else if (is_load) begin
            parse_q <= LS_BODY;
            body_index_q <= 7'd0;
          end
        end
        SLOT_BODY: begin
          body_index_q <= body_index_q + 7'd1;
          if (body_index_q[2:0] == body_last_q) begin
            parse_q <= EXPECT_HEADER;
          end
        end
        LS_BODY: begin
          body_index_q <= body_index_q + 7'd1;
          if (body_index_q == 7'd127) begin
            parse_q <= EXPECT_HEADER;
          end
        end
        default: parse_q <= EXPECT_HEADER;
      endcase
    end
  end

  // slot command queue
  // the head entry drives the slot outputs straight from its registers. a command is
  // assembled in the head when it is empty and otherwise in the second entry, which moves
  // up, finished or not, when the head is popped.
  logic              head_valid_q;
  logic              second_valid_q;
  logic              to_head;
  logic              write_head;
  logic              write_second;
  logic              queue_push;
  logic [95:0]       head_param_q;
  logic [111:0]      head_code_q;
  logic [3:0]        second_codes_q;
  logic [3:0]        second_number_q;
  logic [1:0]        second_epoch_q;
  logic [1:0]        second_track_q;
  logic [7:0]        second_subframe_q;
  logic [95:0]       second_param_q;
  logic [111:0]      second_code_q;
  logic [3:0]        header_codes_q;
  logic [3:0]        header_number_q;
  logic [1:0]        header_epoch_q;
  logic [1:0]        header_track_q;
  logic [7:0]        header_subframe_q;
  logic [95:0]       body_param;
  logic [111:0]      body_code;
  logic [2:0]        param_write;
  logic [3:0]        code_write;

  assign queue_full = head_valid_q & second_valid_q;
  assign to_head = ~head_valid_q | slot_pop;
  assign write_head = slot_body_now & to_head;
  assign write_second = slot_body_now & ~to_head;
  assign queue_push = slot_body_now & (body_index_q[2:0] == body_last_q);

  always_ff @(posedge clk) begin
    if (header_now && is_slot) begin
      header_codes_q <= word[27:24];
      header_number_q <= word[23:20];
      header_track_q <= word[19:18];
      header_subframe_q <= word[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      if (slot_pop) begin
        head_valid_q <= second_valid_q;
        second_valid_q <= 1'b0;
      end
      if (queue_push) begin
        if (to_head) begin
          head_valid_q <= 1'b1;
        end else begin
          second_valid_q <= 1'b1;
        end
      end
    end
  end

  // body word fields, code bytes packed to 7 bits
  always_comb begin
    body_param = {3{word}};
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 4; i++) begin
        body_code[28 * w + 7 * i +: 7] = {word[8 * i + 7 -: 4], word[8 * i + 2 -: 3]};
      end
    end
    param_write = 3'd0;
    code_write = 4'd0;
    case (body_index_q[2:0])
      3'd1: param_write[2] = 1'b1;
      3'd2: param_write[1] = 1'b1;
      3'd3: param_write[0] = 1'b1;
      default: code_write[body_index_q[1:0]] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_head) begin
      slot_codes <= header_codes_q;
      slot_number <= header_number_q;
      slot_track <= header_track_q;
      slot_subframe <= header_subframe_q;
    end else if (slot_pop) begin
      slot_codes <= second_codes_q;
      slot_number <= second_number_q;
      slot_track <= second_track_q;
      slot_subframe <= second_subframe_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      if (write_head && param_write[f]) begin
        head_param_q[32 * f +: 32] <= body_param[32 * f +: 32];
      end else if (slot_pop) begin
        head_param_q[32 * f +: 32] <= second_param_q[32 * f +: 32];
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (write_head && code_write[w]) begin
        head_code_q[28 * w +: 28] <= body_code[28 * w +: 28];
      end else if (slot_pop) begin
        head_code_q[28 * w +: 28] <= second_code_q[28 * w +: 28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_second) begin
      second_codes_q <= header_codes_q;
      second_number_q <= header_number_q;
      second_track_q <= header_track_q;
      second_subframe_q <= header_subframe_q;
    end
    for (int f = 0; f < 3; f++) begin
      if (write_second && param_write[f]) begin
        second_param_q[32 * f +: 32] <= body_param[32 * f +: 32];
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (write_second && code_write[w]) begin
        second_code_q[28 * w +: 28] <= body_code[28 * w +: 28];
      end
    end
  end

  // epoch ages of the header and both entries, taken aged in the cycle of an advance
  always_ff @(posedge clk) begin
    if (header_now && is_slot) begin
      header_epoch_q <= epoch_aged(word_epoch, epoch_advance);
    end else begin
      header_epoch_q <= epoch_aged(header_epoch_q, epoch_advance);
    end
    if (write_head) begin
      slot_epoch <= epoch_aged(header_epoch_q, epoch_advance);
    end else if (slot_pop) begin
      slot_epoch <= epoch_aged(second_epoch_q, epoch_advance);
    end else begin
      slot_epoch <= epoch_aged(slot_epoch, epoch_advance);
    end
    if (write_second) begin
      second_epoch_q <= epoch_aged(header_epoch_q, epoch_advance);
    end else begin
      second_epoch_q <= epoch_aged(second_epoch_q, epoch_advance);
    end
  end

  assign slot_valid = head_valid_q;
  assign slot_ar = head_param_q[95:80];
  assign slot_q = head_param_q[79:64];
  assign slot_r = head_param_q[63:48];
  assign slot_sigma2 = head_param_q[47:32];
  assign slot_p0 = head_param_q[31:16];
  assign slot_floor = head_param_q[15:0];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      slot_code_number[k] = head_code_q[7 * k + 3 +: 4];
      slot_code_shift[k] = head_code_q[7 * k +: 3];
    end
  end

  // least-squares sequence writes
  // A second entry catches the word popped in the cycle that ls_ready falls, so the parser
  // stalls on a full flag of its own and ls_ready only moves the queue.
  logic        ls_pop;
  logic [6:0]  ls_spare_index_q;
  logic [31:0] ls_spare_data_q;

  assign ls_pop = ls_valid & ls_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
      ls_full_q <= 1'b0;
    end else begin
      if (ls_full_q) begin
        ls_full_q <= ~ls_pop;
      end else begin
        ls_valid <= ls_body_now | (ls_valid & ~ls_pop);
        ls_full_q <= ls_body_now & ls_valid & ~ls_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ls_full_q) begin
      if (ls_pop) begin
        ls_index <= ls_spare_index_q;
        ls_data <= ls_spare_data_q;
      end
    end else if (ls_body_now && (!ls_valid || ls_pop)) begin
      ls_index <= body_index_q;
      ls_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (ls_body_now) begin
      ls_spare_index_q <= body_index_q;
      ls_spare_data_q <= word;
    end
  end

  ls_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ls_full_q |-> !ls_body_now);

  // commands on their way
  // A header counts from the cycle after the port takes it, while it still waits in the word
  // buffer. The spare word is a header when the oldest word ends its command.
  logic word_ends;
  logic spare_header;

  assign word_ends = parse_q == SLOT_BODY ? body_index_q[2:0] == body_last_q :
                     parse_q == LS_BODY ? body_index_q == 7'd127 : !is_slot && !is_load;
  assign spare_header = word_count_q == 2'd2 && word_ends;
  assign slot_arriving = (parse_q == SLOT_BODY && !refusing_q) ||
                         (word_valid && parse_q == EXPECT_HEADER && is_slot && !refuse_slot) ||
                         (spare_header && spare_kind_q[2]);
  assign ls_busy = parse_q == LS_BODY || ls_valid || ls_full_q ||
                   (word_valid && parse_q == EXPECT_HEADER && is_load) ||
                   (spare_header && spare_kind_q[3]);

  // registers
  logic       write_now;
  logic       read_now;
  logic [7:0] address;
  logic [15:0] value;

  assign address = word[23:16];
  assign value = word[15:0];
  assign write_now = header_now & is_write;
  assign read_now = header_now & is_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      midamble <= 128'h0;
      scramble <= 16'h0;
      shift_corr <= 5'd11;
      shift_tap <= 5'd8;
      shift_resp <= 5'd1;
      shift_sys <= 5'd13;
      shift_mf <= 5'd6;
      shift_soft <= 5'd6;
    end else if (write_now) begin
      if (address == REG_CTRL) begin
        ctrl_enable <= value[0];
      end
      for (int r = 0; r < 8; r++) begin
        if (address == REG_MIDAMBLE0 + 8'(r)) begin
          midamble[16 * r +: 16] <= value;
        end
      end
      if (address == REG_SCRAMBLE) begin
        scramble <= value;
      end
      if (address == REG_SHIFT_EST) begin
        shift_corr <= value[4:0];
        shift_tap <= value[12:8];
      end
      if (address == REG_SHIFT_SYS) begin
        shift_resp <= value[4:0];
        shift_sys <= value[12:8];
      end
      if (address == REG_SHIFT_MF) begin
        shift_mf <= value[4:0];
      end
      if (address == REG_SHIFT_SOFT) begin
        shift_soft <= value[4:0];
      end
    end
  end

  // counters
  // A read returns the value before this cycle's count, and that count is kept.
  logic [4:0]       count_in;
  logic [4:0]       count_clear;
  logic [4:0][15:0] counter_q;

  assign count_in = {count_unmatched, refuse_now, count_clamp, count_dropped, count_lost};

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      count_clear[c] = read_now & (address == REG_LOST + 8'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (count_clear[c]) begin
          counter_q[c] <= 16'(count_in[c]);
        end else if (count_in[c] && counter_q[c] != 16'hFFFF) begin
          counter_q[c] <= counter_q[c] + 16'd1;
        end
      end
    end
  end

  // readback
  logic [15:0] read_value;
  logic [2:0]  midamble_row;

  assign midamble_row = address[2:0] - 3'd1;

  always_comb begin
    read_value = 16'h0;
    case (address)
      REG_CTRL: read_value = {15'h0, ctrl_enable};
      REG_SCRAMBLE: read_value = scramble;
      REG_SHIFT_EST: read_value = {3'h0, shift_tap, 3'h0, shift_corr};
      REG_SHIFT_SYS: read_value = {3'h0, shift_sys, 3'h0, shift_resp};
      REG_SHIFT_MF: read_value = {11'h0, shift_mf};
      REG_SHIFT_SOFT: read_value = {11'h0, shift_soft};
      REG_SLOT_STATE: read_value = {9'h0, busy, track_valid, last_strobe};
      REG_CYCLES: read_value = cycles_half;
      default: begin
        if (address >= REG_MIDAMBLE0 && address < REG_SCRAMBLE) begin
          read_value = midamble[16 * midamble_row +: 16];
        end
        if (address >= REG_LOST && address < REG_SLOT_STATE) begin
          read_value = counter_q[address[2:0]];
        end
      end
    endcase
  end

  // readback words, queued like the sequence writes
  logic        rb_pop;
  logic [23:0] rb_spare_q;

  assign rb_pop = rb_valid & rb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_full_q <= 1'b0;
    end else begin
      if (rb_full_q) begin
        rb_full_q <= ~rb_pop;
      end else begin
        rb_valid <= read_now | (rb_valid & ~rb_pop);
        rb_full_q <= read_now & rb_valid & ~rb_pop;
      end
    end
  end

  assign rb_word[31:24] = {KIND_READBACK, 4'h0};

  always_ff @(posedge clk) begin
    if (rb_full_q) begin
      if (rb_pop) begin
        rb_word[23:0] <= rb_spare_q;
      end
    end else if (read_now && (!rb_valid || rb_pop)) begin
      rb_word[23:0] <= {address, read_value};
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      rb_spare_q <= {address, read_value};
    end
  end

  rb_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) rb_full_q |-> !read_now);

endmodule

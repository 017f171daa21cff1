`timescale 1ns/1ps

package jd_tb_pkg;

  // slot shape
  localparam int SLOT_CHIPS = 864;
  localparam int SYMBOLS = 22;

  // vector store
  localparam int MAX_CASES = 4;
  localparam int MAX_SLOTS = 8;
  localparam int MAX_CHIPS = MAX_SLOTS * SLOT_CHIPS;
  localparam int MAX_COMMAND_WORDS = 2048;
  localparam int MAX_RESULT_WORDS = 8192;
  localparam int MAX_PARAMS = 3 + MAX_SLOTS;

  // command opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_SLOT = 4'h3;
  localparam logic [3:0] OP_LOAD_LS = 4'h4;

  // result kinds
  localparam logic [3:0] KIND_SLOT = 4'h1;
  localparam logic [3:0] KIND_READBACK = 4'h2;
  localparam logic [3:0] KIND_EVENT = 4'h3;

  // event flags
  localparam logic [2:0] EVENT_LOST = 3'b001;
  localparam logic [2:0] EVENT_DROPPED = 3'b010;
  localparam logic [2:0] EVENT_UNMATCHED = 3'b100;

  // registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_MIDAMBLE0 = 8'h01;
  localparam logic [7:0] REG_SCRAMBLE = 8'h09;
  localparam logic [7:0] REG_SHIFT_EST = 8'h0A;
  localparam logic [7:0] REG_SHIFT_SYS = 8'h0B;
  localparam logic [7:0] REG_SHIFT_MF = 8'h0C;
  localparam logic [7:0] REG_SHIFT_SOFT = 8'h0D;
  localparam logic [7:0] REG_LOST = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h11;
  localparam logic [7:0] REG_CLAMPED = 8'h12;
  localparam logic [7:0] REG_REFUSED = 8'h13;
  localparam logic [7:0] REG_UNMATCHED = 8'h14;
  localparam logic [7:0] REG_SLOT_STATE = 8'h15;
  localparam logic [7:0] REG_CYCLES = 8'h16;

  // one slot packet, event or refusal that the bench waits for
  typedef struct packed {
    logic [7:0] source_case;
    logic [15:0] start;
    logic [31:0] header;
    logic optional;
    logic loose;
  } slot_expect_t;

  typedef struct packed {
    logic [31:0] word;
    logic optional;
  } event_expect_t;

  typedef struct packed {
    logic [3:0] number;
    logic [1:0] track;
    logic [7:0] subframe;
    logic [7:0] source_case;
    logic [7:0] source_slot;
  } slot_command_t;

  function automatic int slot_packet_words(logic [31:0] header);
    return 1 + SYMBOLS * (int'(header[27:24]) + 1);
  endfunction

  function automatic int command_words(logic [31:0] header);
    case (header[31:28])
      OP_SLOT: return 4 + (int'(header[27:24]) + 4) / 4;
      OP_LOAD_LS: return 129;
      default: return 1;
    endcase
  endfunction

  function automatic logic [31:0] renumbered(logic [31:0] word, logic [3:0] number);
    logic [31:0] result = word;
    result[23:20] = number;
    return result;
  endfunction

  function automatic logic [31:0] write_command(logic [7:0] address, logic [15:0] data);
    return {OP_WRITE, 4'h0, address, data};
  endfunction

  function automatic logic [31:0] read_command(logic [7:0] address);
    return {OP_READ, 4'h0, address, 16'h0000};
  endfunction

  function automatic logic [31:0] event_word(logic [3:0] number, logic [2:0] flags);
    return {KIND_EVENT, 4'h0, number, 17'h00000, flags};
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return address >= REG_LOST && address <= REG_UNMATCHED;
  endfunction

endpackage

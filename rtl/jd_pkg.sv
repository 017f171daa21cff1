package jd_pkg;

  // lane count
  // The memory layout and the phase schedule are written for 3 lanes. A build with 4 gives wrong
  // soft symbols.
  localparam int LANES = 3;

  // crossbar read buses, the most memory halves that one operation may read
  localparam int BUSES = 4;

  // entries and accumulators
  localparam int ENTRY_W = 32;
  localparam int PART_W = 16;
  localparam int ACC_W = 40;

  // memories
  localparam int WORD_W = 64;
  localparam int ADDR_W = 8;
  localparam int CHIP_WORD_W = 32;
  localparam int RING_WORDS = 864;
  localparam int HALF_WORDS = 432;

  // slot shape
  localparam int CODES_MAX = 16;
  localparam int TAPS = 16;
  localparam int SHIFTS = 8;
  localparam int SYMBOLS = 22;
  localparam int RESPONSE_CHIPS = 31;
  localparam int LS_ENTRIES = 128;

  // command opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_SLOT = 4'h3;
  localparam logic [3:0] OP_LOAD_LS = 4'h4;

  // result packet kinds
  localparam logic [3:0] KIND_SLOT = 4'h1;
  localparam logic [3:0] KIND_READBACK = 4'h2;
  localparam logic [3:0] KIND_EVENT = 4'h3;

  // register addresses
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

  // epoch age one cycle on, 0 for the current epoch and 2 for two or more front-end resets ago
  function automatic logic [1:0] epoch_aged(logic [1:0] age, logic advance);
    return (advance && age != 2'd2) ? age + 2'd1 : age;
  endfunction

endpackage

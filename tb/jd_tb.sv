`timescale 1ns/1ps

module jd_tb;

  // slot shape
  localparam int SLOT_CHIPS = 864;
  localparam int SYMBOLS = 22;

  // vector store sizes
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
  localparam int EVENT_OVERFLOW_BIT = 3;

  // a slot command taken this soon after fe_rst_n falls may still belong to the epoch before it
  localparam real EPOCH_OPEN_NS = 500.0;

  // the workload's longest fully loaded slot, as the specification gives it, and the 35 cycles
  // (0.05%) by which a run may differ from it before the engine's schedule counts as changed
  localparam int WORKLOAD_SLOT_CYCLES = 73956;
  localparam int WORKLOAD_SLOT_MARGIN = 35;

  // the kalman case's second slot (8 codes on tracked slot 0) run alone from the first slot's prior, as CYCLES counts
  // it; no crossing or hold-off enters that count, so it must match to the cycle
  localparam int KALMAN_PRIOR_CYCLES = 48314;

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

  // expected results and slot commands
  typedef struct packed {
    logic [7:0] source_case;
    logic [15:0] start;
    logic [31:0] header;
    logic optional;
    logic loose;
    logic zero;
  } slot_expect_t;

  typedef struct packed {
    logic [31:0] word;
    logic optional;
  } event_expect_t;

  typedef struct packed {
    logic [3:0] number;
    logic [3:0] codes;
    logic [1:0] track;
    logic [7:0] subframe;
    logic [7:0] source_case;
    logic [7:0] source_slot;
    logic [7:0] epoch;
    logic zero;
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

  // ports
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic [15:0] chip_data = 16'h0000;
  logic chip_valid = 1'b0;
  logic chip_slot = 1'b0;
  logic [31:0] cmd_data = 32'h0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] res_data;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [8:0] scan_out;
  logic test_mode = 1'b0;

  jd_top dut (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .core_rst_n(core_rst_n),
    .fe_rst_n(fe_rst_n),
    .chip_data(chip_data),
    .chip_valid(chip_valid),
    .chip_slot(chip_slot),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  real core_period = 7.518;
  real fe_period = 97.656;
  real fe_phase = 0.0;
  real reset_min_ns = 4 * 97.656;
  int errors = 0;
  bit verbose = 1'b0;

  // vector store
  int case_slots [MAX_CASES];
  int case_command_count [MAX_CASES];
  int case_result_count [MAX_CASES];
  int case_fate [MAX_CASES][MAX_SLOTS];
  int case_packet_start [MAX_CASES][MAX_SLOTS];
  int case_slot_command [MAX_CASES][MAX_SLOTS];
  int case_first_slot [MAX_CASES];
  int case_after_slots [MAX_CASES];
  int case_readback_count [MAX_CASES];
  int case_event_count [MAX_CASES];
  logic [15:0] case_chips [MAX_CASES][MAX_CHIPS];
  logic [31:0] case_commands [MAX_CASES][MAX_COMMAND_WORDS];
  logic [31:0] case_results [MAX_CASES][MAX_RESULT_WORDS];
  logic [31:0] case_readbacks [MAX_CASES][256];
  logic [15:0] chip_file [MAX_CHIPS];
  logic [31:0] command_file [MAX_COMMAND_WORDS];
  logic [31:0] result_file [MAX_RESULT_WORDS];
  logic [31:0] param_file [MAX_PARAMS];

  // result port state
  longint core_cycle = 0;
  int core_low_cycles = 0;
  bit core_reset_acted = 1'b0;
  bit held = 1'b0;
  logic [31:0] held_data;
  logic [31:0] packet [$];
  int packet_length = 0;
  logic [31:0] readbacks [$];
  logic [31:0] slot_log [$];
  logic [31:0] event_log [$];
  longint outcomes = 0;
  longint words_taken = 0;
  longint last_chip_cycle [16];
  longint slot_cycles_by_number [16];
  int longest_full_slot = 0;
  slot_expect_t slot_expects [$];
  event_expect_t event_expects [$];

  // counter bookkeeping since the last read
  int lost_seen = 0;
  int dropped_seen = 0;
  int unmatched_seen = 0;
  int clamped_seen = 0;
  int overflow_seen = 0;
  int refused_model = 0;
  int discarded_model = 0;
  // CTRL[0] written to 0, as the pairing model needs it
  bit ctrl_off_model = 1'b0;
  bit unmatched_known = 1'b1;

  // command port state
  logic [31:0] command_queue [$];
  int command_tag_queue [$];
  int command_tag = -1;
  bit command_holding = 1'b0;
  bit command_flush = 1'b0;
  longint commands_pushed = 0;
  longint commands_taken = 0;
  int command_gap_percent = 0;
  longint release_cycle = 0;
  bit access_pending = 1'b0;
  int access_latency = 0;

  // result ready
  int ready_percent = 100;
  bit ready_hold = 1'b0;

  // pairing model
  slot_command_t slot_commands [$];
  bit slot_command_loose [$];
  slot_command_t waiting [$];
  bit waiting_loose [$];
  bit subframe_known [2];
  logic [7:0] subframe_last [2];

  // front end state
  logic [3:0] fe_next_number = 4'd0;
  int fe_epoch = 0;
  bit fe_writing = 1'b0;
  logic [3:0] fe_writing_number = 4'd0;
  real fe_reset_start = 0.0;
  real fe_release_due = 0.0;
  logic [3:0] slot_number_sent = 4'd0;
  real strobe_time = -1.0;

  // one command word watched on the port
  bit watch_armed = 1'b0;
  logic [31:0] watch_word;
  real watch_time = -1.0;
  int watch_slots = 0;

  // reporting

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge core_clk);
    if (must_outstanding() > 0)
      error($sformatf("%0d expected results never arrived", must_outstanding()));
    if (packet.size() > 0)
      error($sformatf("a packet of %0d words was left unfinished", packet.size()));
    $display("results: %0d words, %0d slot packets, %0d events", words_taken, slot_log.size(), event_log.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks

  task automatic start_clocks();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fe_phase);
        forever #(fe_period / 2.0) fe_clk = ~fe_clk;
      end
    join_none
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // vectors

  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(int index, string name);
    string folder = {cases_dir, "/", name};
    int position;
    int slot;
    int readback;
    if (!readable({folder, "/params.hex"}) || !readable({folder, "/cmds.hex"}) || !readable({folder, "/expect.hex"})) begin
      error($sformatf("vectors of case %s are missing in %s", name, cases_dir));
      finish_run();
    end
    foreach (param_file[i])
      param_file[i] = 32'hffffffff;
    $readmemh({folder, "/params.hex"}, param_file);
    case_slots[index] = param_file[0];
    case_command_count[index] = param_file[1];
    case_result_count[index] = param_file[2];
    if (case_slots[index] > MAX_SLOTS || case_command_count[index] > MAX_COMMAND_WORDS || case_result_count[index] > MAX_RESULT_WORDS) begin
      error($sformatf("case %s is larger than the bench's store", name));
      finish_run();
    end
    for (int s = 0; s < case_slots[index]; s++) begin
      case_fate[index][s] = param_file[3 + s];
      case_packet_start[index][s] = -1;
      case_slot_command[index][s] = -1;
    end

    if (case_slots[index] > 0) begin
      $readmemh({folder, "/chips.hex"}, chip_file);
      for (int i = 0; i < case_slots[index] * SLOT_CHIPS; i++)
        case_chips[index][i] = chip_file[i];
    end
    $readmemh({folder, "/cmds.hex"}, command_file);
    for (int i = 0; i < case_command_count[index]; i++)
      case_commands[index][i] = command_file[i];
    $readmemh({folder, "/expect.hex"}, result_file);
    for (int i = 0; i < case_result_count[index]; i++)
      case_results[index][i] = result_file[i];

    // command boundaries
    case_first_slot[index] = case_command_count[index];
    case_after_slots[index] = case_command_count[index];
    position = 0;
    while (position < case_command_count[index]) begin
      logic [31:0] header = case_commands[index][position];
      if (header[31:28] == OP_SLOT) begin
        slot = header[23:20];
        if (slot < case_slots[index])
          case_slot_command[index][slot] = position;
        if (case_first_slot[index] == case_command_count[index])
          case_first_slot[index] = position;
        case_after_slots[index] = position + command_words(header);
      end
      position += command_words(header);
    end
    if (case_slots[index] == 0) begin
      case_first_slot[index] = case_command_count[index];
      case_after_slots[index] = case_command_count[index];
    end

    // packet boundaries
    position = 0;
    readback = 0;
    case_event_count[index] = 0;
    while (position < case_result_count[index]) begin
      logic [31:0] header = case_results[index][position];
      case (header[31:28])
        KIND_SLOT: begin
          slot = header[23:20];
          if (slot < case_slots[index])
            case_packet_start[index][slot] = position;
          position += slot_packet_words(header);
        end
        KIND_READBACK: begin
          case_readbacks[index][readback] = header;
          readback++;
          position++;
        end
        KIND_EVENT: begin
          case_event_count[index]++;
          position++;
        end
        default: begin
          error($sformatf("case %s: expected word %0d (%h) is no packet header", name, position, header));
          position++;
        end
      endcase
    end
    case_readback_count[index] = readback;
    begin
      int unmatched = 0;
      for (int s = 0; s < case_slots[index]; s++)
        unmatched += case_fate[index][s];
      if (unmatched != case_event_count[index])
        error($sformatf("case %s: %0d unmatched slots but %0d events", name, unmatched, case_event_count[index]));
    end
    for (int s = 0; s < case_slots[index]; s++) begin
      if (case_slot_command[index][s] < 0)
        error($sformatf("case %s: slot %0d has no slot command", name, s));
      if ((case_packet_start[index][s] >= 0) != (case_fate[index][s] == 0))
        error($sformatf("case %s: slot %0d fate %0d disagrees with the expected packets", name, s, case_fate[index][s]));
    end
    $display("case %s: %0d slots, %0d command words, %0d result words", name, case_slots[index], case_command_count[index], case_result_count[index]);
  endtask

  // expectations

  function automatic int must_outstanding();
    int count = 0;
    foreach (slot_expects[i])
      if (!slot_expects[i].optional)
        count++;
    foreach (event_expects[i])
      if (!event_expects[i].optional)
        count++;
    return count;
  endfunction

  function automatic void relax_expectations();
    foreach (slot_expects[i])
      slot_expects[i].optional = 1'b1;
    foreach (event_expects[i])
      event_expects[i].optional = 1'b1;
  endfunction

  function automatic void expect_event(logic [3:0] number, logic [2:0] flags, bit optional);
    event_expect_t entry;
    entry.word = event_word(number, flags);
    entry.optional = optional;
    event_expects.push_back(entry);
  endfunction

  function automatic void expect_packet(slot_command_t command, bit loose, logic [3:0] number, int source_case, int source_slot, bit optional);
    slot_expect_t entry;
    entry.optional = optional;
    entry.source_case = source_case;
    entry.loose = 1'b1;
    entry.zero = 1'b0;
    entry.start = 0;
    entry.header = {KIND_SLOT, command.codes, number, command.track, 2'b00, command.subframe, 8'h00};
    if (!loose && command.source_case == source_case && command.source_slot == source_slot) begin
      if (case_packet_start[source_case][source_slot] < 0) begin
        error($sformatf("slot %0d would be processed but its vectors give no packet", number));
      end else begin
        entry.loose = 1'b0;
        entry.zero = command.zero;
        entry.start = case_packet_start[source_case][source_slot];
        entry.header = renumbered(case_results[source_case][entry.start], number);
        entry.header[15:8] = command.subframe;
      end
    end
    slot_expects.push_back(entry);
  endfunction

  function automatic bit header_matches(slot_expect_t entry, logic [31:0] header);
    if (entry.loose)
      return header[31:8] == entry.header[31:8];
    return header == entry.header;
  endfunction

  // pairing of complete slots with waiting commands

  function automatic void slot_command_taken(int tag);
    slot_command_t command = slot_commands[tag];
    command.epoch = 8'(fe_epoch);
    if (fe_epoch > 0 && $realtime < fe_reset_start + EPOCH_OPEN_NS)
      error($sformatf("slot command for slot %0d taken %0.1f ns after fe_rst_n fell, its epoch is open", command.number, $realtime - fe_reset_start));
    if (command.track == 2'd2 || (command.track < 2'd2 && subframe_known[command.track[0]] && subframe_last[command.track[0]] == command.subframe)) begin
      refused_model++;
      return;
    end
    if (ctrl_off_model && waiting.size() >= 2) begin
      refused_model++;
      return;
    end
    if (command.track < 2'd2) begin
      subframe_known[command.track[0]] = 1'b1;
      subframe_last[command.track[0]] = command.subframe;
    end
    waiting.push_back(command);
    waiting_loose.push_back(slot_command_loose[tag]);
  endfunction

  // returns 1 when the slot is processed
  function automatic bit slot_arrived(logic [3:0] number, int epoch, int source_case, int source_slot, bit optional);
    logic [3:0] distance;
    while (1) begin
      if (waiting.size() == 0) begin
        expect_event(number, EVENT_UNMATCHED, optional);
        return 1'b0;
      end

      // front-end reset epochs first, the earlier side goes, however many resets lie between
      if (int'(waiting[0].epoch) < epoch) begin
        void'(waiting.pop_front());
        void'(waiting_loose.pop_front());
        discarded_model++;
        continue;
      end
      if (int'(waiting[0].epoch) > epoch) begin
        expect_event(number, EVENT_UNMATCHED, optional);
        return 1'b0;
      end
      distance = number - waiting[0].number;
      if (distance == 4'd0) begin
        expect_packet(waiting[0], waiting_loose[0], number, source_case, source_slot, optional);
        void'(waiting.pop_front());
        void'(waiting_loose.pop_front());
        return 1'b1;
      end
      if (distance > 4'd8) begin
        expect_event(number, EVENT_UNMATCHED, optional);
        return 1'b0;
      end
      void'(waiting.pop_front());
      void'(waiting_loose.pop_front());
      discarded_model++;
    end
  endfunction

  function automatic void clear_pairing();
    waiting.delete();
    waiting_loose.delete();
    subframe_known[0] = 1'b0;
    subframe_known[1] = 1'b0;
  endfunction

  // result port monitor

  function automatic void slot_packet_done();
    logic [31:0] header = packet[0];
    slot_expect_t entry;
    int mismatches = 0;
    if (verbose)
      $display("%0.1f ns: slot packet %h", $realtime, header);
    slot_log.push_back(header);
    outcomes++;
    slot_cycles_by_number[header[23:20]] = core_cycle - last_chip_cycle[header[23:20]];
    if (header[27:24] == 4'hF && slot_cycles_by_number[header[23:20]] > longest_full_slot)
      longest_full_slot = int'(slot_cycles_by_number[header[23:20]]);
    if (header[7:0] != 8'hFF)
      clamped_seen += header[7:0];
    while (slot_expects.size() > 0 && slot_expects[0].optional && !header_matches(slot_expects[0], header))
      void'(slot_expects.pop_front());
    if (slot_expects.size() == 0) begin
      error($sformatf("unexpected slot packet, header %h", header));
      return;
    end
    if (!header_matches(slot_expects[0], header)) begin
      error($sformatf("slot packet header %h, expected %h", header, slot_expects[0].header));
      void'(slot_expects.pop_front());
      return;
    end
    entry = slot_expects.pop_front();
    if (entry.loose)
      return;
    for (int i = 1; i < packet.size(); i++) begin
      logic [31:0] wanted = entry.zero ? 32'h0 : case_results[entry.source_case][int'(entry.start) + i];
      if (packet[i] !== wanted) begin
        mismatches++;
        if (mismatches <= 3)
          error($sformatf("slot %0d data word %0d is %h, expected %h", header[23:20], i, packet[i], wanted));
      end
    end
    if (mismatches > 3)
      error($sformatf("slot %0d has %0d wrong data words", header[23:20], mismatches));
  endfunction

  function automatic void event_done(logic [31:0] word);
    int i = 0;
    if (verbose)
      $display("%0.1f ns: event %h", $realtime, word);
    event_log.push_back(word);
    outcomes++;
    case (word[2:0])
      EVENT_LOST: lost_seen++;
      EVENT_DROPPED: dropped_seen++;
      EVENT_UNMATCHED: unmatched_seen++;
      default: error($sformatf("event %h has no single cause", word));
    endcase

    // only words of the lost and dropped queue carry overflow marks
    if (word[EVENT_OVERFLOW_BIT]) begin
      overflow_seen++;
      if (word[2:0] == EVENT_UNMATCHED)
        error($sformatf("unmatched event %h carries an overflow mark", word));
    end
    word[EVENT_OVERFLOW_BIT] = 1'b0;

    while (i < event_expects.size()) begin
      if (event_expects[i].word[2:0] != word[2:0]) begin
        i++;
        continue;
      end
      if (event_expects[i].word == word) begin
        event_expects.delete(i);
        return;
      end
      if (!event_expects[i].optional)
        break;
      event_expects.delete(i);
    end
    error($sformatf("unexpected event %h", word));
  endfunction

  function automatic void take_word(logic [31:0] word);
    words_taken++;
    if (packet.size() == 0) begin
      case (word[31:28])
        KIND_SLOT: packet_length = slot_packet_words(word);
        KIND_READBACK, KIND_EVENT: packet_length = 1;
        default: begin
          error($sformatf("result word %h is no packet header", word));
          return;
        end
      endcase
    end
    packet.push_back(word);
    if (packet.size() < packet_length)
      return;
    case (packet[0][31:28])
      KIND_SLOT: slot_packet_done();
      KIND_READBACK: readbacks.push_back(word);
      default: event_done(word);
    endcase
    packet.delete();
  endfunction

  // outputs are judged only once a core reset has acted
  // The reset takes effect three edges after the port (Clocking specification, section Resets), and
  // the port flops follow on the next edge.
  always @(posedge core_clk) begin
    core_cycle++;
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles >= 5)
      core_reset_acted = 1'b1;
    if (core_reset_acted) begin
      if (core_low_cycles >= 5) begin
        if (res_valid)
          error($sformatf("res_valid high in cycle %0d of a core reset", core_low_cycles));
        if (cmd_ready)
          error($sformatf("cmd_ready high in cycle %0d of a core reset", core_low_cycles));
        packet.delete();
        held = 1'b0;
      end else if (!core_rst_n) begin
        // the reset is still passing the synchronizer, and any packet in flight is cut
        packet.delete();
        held = 1'b0;
      end else begin
        if (held && !(res_valid && res_data == held_data))
          error($sformatf("result word %h withdrawn or changed before it was taken", held_data));
        if (res_valid && res_ready)
          take_word(res_data);
        held = res_valid && !res_ready;
        held_data = res_data;
      end
    end
  end

  always @(posedge core_clk)
    res_ready <= !ready_hold && ($urandom_range(99) < ready_percent);

  // command port

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      commands_taken++;
      if (watch_armed && cmd_data == watch_word) begin
        watch_time = $realtime;
        watch_slots = slot_log.size() + int'(packet.size() > 0 && packet[0][31:28] == KIND_SLOT);
        watch_armed = 1'b0;
      end
      if (command_tag >= 0 && core_rst_n)
        slot_command_taken(command_tag);
      if (command_tag <= -2 && core_rst_n)
        clear_count(8'(-command_tag - 2));
      if (access_pending) begin
        access_latency = int'(core_cycle - release_cycle);
        access_pending = 1'b0;
      end
      command_holding = 1'b0;
      cmd_valid <= 1'b0;
    end
    if (command_flush) begin
      command_queue.delete();
      command_tag_queue.delete();
      commands_taken = commands_pushed;
      command_holding = 1'b0;
      command_flush = 1'b0;
      cmd_valid <= 1'b0;
    end else if (!command_holding && command_queue.size() > 0 && $urandom_range(99) >= command_gap_percent) begin
      cmd_data <= command_queue.pop_front();
      command_tag = command_tag_queue.pop_front();
      command_holding = 1'b1;
      cmd_valid <= 1'b1;
    end else if (!command_holding) begin
      cmd_data <= $urandom;
    end
  end

  function automatic void push_command(logic [31:0] word, int tag);
    command_queue.push_back(word);
    command_tag_queue.push_back(tag);
    commands_pushed++;
  endfunction

  task automatic wait_commands(int limit);
    int count = 0;
    while (commands_taken < commands_pushed && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (commands_taken < commands_pushed)
      error($sformatf("%0d command words not taken after %0d cycles", commands_pushed - commands_taken, limit));
  endtask

  // a subframe of 0 or more replaces the vectors' own, so that each packet header names its command, and a track of 0
  // or more the vectors' tracked slot
  task automatic push_slot_command(int source_case, int source_slot, logic [3:0] number, bit loose, bit zero = 1'b0, int subframe = -1, int track = -1);
    int position = case_slot_command[source_case][source_slot];
    logic [31:0] header = case_commands[source_case][position];
    int length = command_words(header);
    slot_command_t command = '0;
    int tag = slot_commands.size();
    if (subframe >= 0)
      header[15:8] = 8'(subframe);
    if (track >= 0)
      header[19:18] = 2'(track);
    command.number = number;
    command.codes = header[27:24];
    command.track = header[19:18];
    command.subframe = header[15:8];
    command.source_case = source_case;
    command.source_slot = source_slot;
    command.zero = zero;
    slot_commands.push_back(command);
    slot_command_loose.push_back(loose);
    for (int i = 0; i < length; i++)
      push_command(i == 0 ? renumbered(header, number) : case_commands[source_case][position + i], i == length - 1 ? tag : -1);
  endtask

  // register writes and the least-squares sequence of a case
  task automatic push_setup(int source_case, bit with_sequence);
    int position = 0;
    while (position < case_first_slot[source_case]) begin
      logic [31:0] header = case_commands[source_case][position];
      int length = command_words(header);
      if (header[31:28] == OP_WRITE || (header[31:28] == OP_LOAD_LS && with_sequence))
        for (int i = 0; i < length; i++)
          push_command(case_commands[source_case][position + i], -1);
      position += length;
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    push_command(read_command(address), -1);
    collect_readback(address, data);
  endtask

  // a readback whose read was pushed earlier
  task automatic collect_readback(logic [7:0] address, output logic [15:0] data);
    int count = 0;
    logic [31:0] word;
    while (readbacks.size() == 0 && count < 200000) begin
      @(posedge core_clk);
      count++;
    end
    if (readbacks.size() == 0) begin
      error($sformatf("no readback of register %h", address));
      data = 16'h0000;
      return;
    end
    word = readbacks.pop_front();
    if (word[23:16] != address || word[27:24] != 4'h0)
      error($sformatf("readback %h answers another read than of register %h", word, address));
    data = word[15:0];
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] mask, logic [15:0] wanted, string what);
    logic [15:0] data;
    read_register(address, data);
    if ((data & mask) !== (wanted & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, wanted, mask));
  endtask

  // counters against the results and the pairing model since the last check
  task automatic check_counters(string what);
    logic [15:0] data;
    int unreported;
    read_register(REG_LOST, data);
    unreported = int'(data) - lost_seen;
    if (data < lost_seen || (overflow_seen == 0 && data != lost_seen))
      error($sformatf("%s: LOST %0d, lost events %0d, overflow marks %0d", what, data, lost_seen, overflow_seen));
    read_register(REG_DROPPED, data);
    unreported += int'(data) - dropped_seen;
    if (data < dropped_seen || (overflow_seen == 0 && data != dropped_seen))
      error($sformatf("%s: DROPPED %0d, dropped events %0d, overflow marks %0d", what, data, dropped_seen, overflow_seen));

    // every overflow mark stands for at least one slot without a word
    if (unreported < overflow_seen)
      error($sformatf("%s: %0d overflow marks, but only %0d lost or dropped slots without an event", what, overflow_seen, unreported));
    read_register(REG_CLAMPED, data);
    if (data != clamped_seen)
      error($sformatf("%s: CLAMPED %0d, clamped pivots in slot headers %0d", what, data, clamped_seen));
    read_register(REG_REFUSED, data);
    if (data != refused_model)
      error($sformatf("%s: REFUSED %0d, expected %0d", what, data, refused_model));
    read_register(REG_UNMATCHED, data);
    if (unmatched_known && data != unmatched_seen + discarded_model)
      error($sformatf("%s: UNMATCHED %0d, expected %0d", what, data, unmatched_seen + discarded_model));
    clear_counts();

    // read and clear
    for (logic [7:0] address = REG_LOST; address <= REG_UNMATCHED; address++)
      expect_register(address, 16'hffff, 16'h0000, {what, ", second read"});
  endtask

  function automatic void clear_counts();
    lost_seen = 0;
    dropped_seen = 0;
    unmatched_seen = 0;
    clamped_seen = 0;
    overflow_seen = 0;
    refused_model = 0;
    discarded_model = 0;
  endfunction

  // waits

  task automatic wait_outcomes(longint target, int limit);
    int count = 0;
    while (outcomes < target && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (outcomes < target)
      error($sformatf("%0d slot results missing after %0d cycles", target - outcomes, limit));
  endtask

  task automatic settle(int limit);
    int count = 0;
    while ((must_outstanding() > 0 || packet.size() > 0) && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (must_outstanding() > 0)
      error($sformatf("%0d expected results missing after %0d cycles", must_outstanding(), limit));
    cycles(300);
  endtask

  // chip stream

  function automatic logic [15:0] chip_of(int source_case, int source_slot, int index);
    return case_chips[source_case][source_slot * SLOT_CHIPS + index];
  endfunction

  task automatic drive_idle();
    chip_valid <= 1'b0;
    chip_slot <= 1'($urandom);
    chip_data <= 16'($urandom);
  endtask

  function automatic void slot_complete(logic [3:0] number, int source_case, int source_slot, bit model, int epoch);
    fe_writing = 1'b0;
    last_chip_cycle[number] = core_cycle;
    if (model && fe_epoch == epoch)
      void'(slot_arrived(number, epoch, source_case, source_slot, 1'b0));
  endfunction

  // one slot of 864 chips, one every spacing cycles; reset_chip fires a front-end reset after that chip
  task automatic send_slot(int source_case, int source_slot, int spacing, bit model = 1'b1, int reset_chip = -1, real reset_length = 0.0, int chips = SLOT_CHIPS, bit at_edge = 1'b0);
    int epoch = fe_epoch;
    logic [3:0] number = fe_next_number;
    for (int i = 0; i < chips; i++) begin
      if (i > 0 || !at_edge)
        @(posedge fe_clk);
      chip_valid <= 1'b1;
      chip_slot <= i == 0;
      chip_data <= chip_of(source_case, source_slot, i);
      if (i == 0) begin
        epoch = fe_epoch;
        number = fe_next_number;
        slot_number_sent = number;
        strobe_time = $realtime;
        if (verbose)
          $display("%0.1f ns: strobe of slot %0d%s", $realtime, number, fe_rst_n ? "" : " in reset");
        if (fe_rst_n) begin
          fe_next_number++;
          fe_writing = 1'b1;
          fe_writing_number = number;
        end else begin
          epoch = -1;
        end
      end
      if (i == reset_chip)
        fork
          begin
            #(fe_period * 0.3);
            fe_reset(reset_length);
          end
        join_none
      for (int gap = 1; gap < spacing; gap++) begin
        @(posedge fe_clk);
        drive_idle();
        if (gap == 1 && i == SLOT_CHIPS - 1)
          slot_complete(number, source_case, source_slot, model, epoch);
      end
    end
    if (spacing == 1) begin
      @(posedge fe_clk);
      drive_idle();
      if (chips == SLOT_CHIPS)
        slot_complete(number, source_case, source_slot, model, epoch);
    end
  endtask

  // resets

  task automatic core_reset(real length);
    if (verbose)
      $display("%0.1f ns: core reset for %0.1f ns", $realtime, length);
    core_rst_n = 1'b0;
    command_flush = 1'b1;
    clear_pairing();
    clear_counts();
    relax_expectations();
    #(length);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  task automatic fe_reset(real length);
    if (verbose)
      $display("%0.1f ns: front-end reset for %0.1f ns", $realtime, length);
    fe_rst_n = 1'b0;
    fe_epoch++;
    fe_writing = 1'b0;
    fe_reset_start = $realtime;
    fe_release_due = $realtime + length;
    #(length);
    fe_rst_n = 1'b1;
    fe_next_number = 4'd0;
  endtask

  // slot commands for the slots after a front-end reset, once no command can count as taken before it
  task automatic wait_epoch_settled();
    while (!fe_rst_n || $realtime < fe_reset_start + EPOCH_OPEN_NS + 100.0)
      @(posedge core_clk);
  endtask

  // a core reset that ends with a command word held on the port, which must be taken once the port leaves reset
  task automatic core_reset_with_access(real length, logic [7:0] address);
    logic [15:0] data;
    fork
      core_reset(length);
      begin
        // the port may still take words until the reset has passed its synchronizer
        cycles(8);
        push_command(read_command(address), -1);
        access_pending = 1'b1;
      end
    join
    while (access_pending && core_cycle - release_cycle < 64)
      @(posedge core_clk);
    if (access_pending) begin
      error("no command word taken within 64 cycles of the end of a core reset");
      access_pending = 1'b0;
    end else if (access_latency > 8) begin
      error($sformatf("first command word after a core reset taken %0d cycles after the release", access_latency));
    end
    collect_readback(address, data);
    if (address == REG_CTRL && data != 16'h0001)
      error($sformatf("CTRL reads %h after a core reset", data));
    if (address == REG_SLOT_STATE && data[5:4] != 2'b00)
      error($sformatf("SLOT_STATE %h shows a valid tracked slot after a core reset", data));
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(reset_min_ns + fe_period * $urandom_range(4) + $urandom_range(997) * 0.01);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    release_cycle = core_cycle;
    fe_next_number = 4'd0;
    cycles(8);
  endtask

  // whole cases from the vectors

  task automatic check_case_readbacks(int source_case, ref int next);
    while (readbacks.size() > 0 && next < case_readback_count[source_case]) begin
      logic [31:0] word = readbacks.pop_front();
      if (word !== case_readbacks[source_case][next])
        error($sformatf("readback %0d is %h, expected %h", next, word, case_readbacks[source_case][next]));
      next++;
    end
  endtask

  task automatic wait_case_readbacks(int source_case, int wanted, ref int next);
    int count = 0;
    while (next < wanted && count < 8000) begin
      check_case_readbacks(source_case, next);
      @(posedge core_clk);
      count++;
    end
    check_case_readbacks(source_case, next);
    if (next < wanted)
      error($sformatf("%0d readbacks missing", wanted - next));
  endtask

  function automatic void push_case_commands(int source_case, int first, int last, ref int reads);
    int position = first;
    while (position < last) begin
      logic [31:0] header = case_commands[source_case][position];
      int length = command_words(header);
      if (header[31:28] == OP_SLOT && case_slots[source_case] > 0) begin
        position += length;
        continue;
      end
      if (header[31:28] == OP_SLOT) begin
        // a slot command of a case without slots is there to be refused
        slot_command_t command = '0;
        command.number = header[23:20];
        command.codes = header[27:24];
        command.track = header[19:18];
        command.subframe = header[15:8];
        command.source_case = source_case;
        command.source_slot = 0;
        slot_commands.push_back(command);
        slot_command_loose.push_back(1'b1);
        for (int i = 0; i < length; i++)
          push_command(case_commands[source_case][position + i], i == length - 1 ? slot_commands.size() - 1 : -1);
      end else begin
        if (header[31:28] == OP_READ)
          reads++;
        if (header[31:28] != OP_WRITE && header[31:28] != OP_READ && header[31:28] != OP_SLOT && header[31:28] != OP_LOAD_LS)
          refused_model++;
        if (header[31:28] == OP_READ && is_counter(header[23:16]))
          push_command(header, -2 - int'(header[23:16]));
        else
          for (int i = 0; i < length; i++)
            push_command(case_commands[source_case][position + i], -1);
      end
      position += length;
    end
  endfunction

  function automatic void clear_count(logic [7:0] address);
    case (address)
      REG_LOST: lost_seen = 0;
      REG_DROPPED: dropped_seen = 0;
      REG_CLAMPED: clamped_seen = 0;
      REG_REFUSED: refused_model = 0;
      default: begin
        unmatched_seen = 0;
        discarded_model = 0;
      end
    endcase
  endfunction

  // a case as its vectors give it; slot numbers follow the front end's count
  task automatic play_case(int source_case, int spacing, bit paced);
    int reads = 0;
    int next = 0;
    longint start = outcomes;
    logic [3:0] base = fe_next_number;
    push_case_commands(source_case, 0, case_first_slot[source_case], reads);
    wait_case_readbacks(source_case, reads, next);
    for (int s = 0; s < case_slots[source_case]; s++)
      push_slot_command(source_case, s, base + 4'(s), 1'b0);
    for (int s = 0; s < case_slots[source_case]; s++) begin
      if (paced && s >= 2)
        wait_outcomes(start + s - 1, 400000);
      send_slot(source_case, s, spacing);
    end
    if (case_slots[source_case] > 0)
      settle(400000);
    push_case_commands(source_case, case_after_slots[source_case], case_command_count[source_case], reads);
    wait_case_readbacks(source_case, reads, next);
    if (next != case_readback_count[source_case])
      error($sformatf("%0d readbacks expected by the vectors, %0d read", case_readback_count[source_case], next));
  endtask

  // one slot of a template, measured without disturbance
  task automatic measure_slot(int source_case, int source_slot, int spacing, output int slot_cycles);
    logic [3:0] number = fe_next_number;
    push_slot_command(source_case, source_slot, number, 1'b0);
    send_slot(source_case, source_slot, spacing);
    settle(400000);
    slot_cycles = int'(slot_cycles_by_number[number]);
    $display("slot %0d: %0d cycles from its last chip to its last result word", number, slot_cycles);
  endtask

  // a slot whose outcome the specification leaves open: processed exactly, released, or nothing
  task automatic send_open_slot(int spacing, int reset_chip = -1, real reset_length = 0.0);
    logic [3:0] number = fe_next_number;
    expect_template_packet(number, 1'b1);
    expect_event(number, EVENT_UNMATCHED, 1'b1);
    send_slot(0, 0, spacing, 1'b0, reset_chip, reset_length);
  endtask

  function automatic void expect_template_packet(logic [3:0] number, bit optional);
    slot_command_t command = '0;
    command.number = number;
    command.codes = case_commands[0][case_slot_command[0][0]][27:24];
    command.source_case = 0;
    command.source_slot = 0;
    command.track = 2'd3;
    command.subframe = 8'h00;
    expect_packet(command, 1'b0, number, 0, 0, optional);
  endfunction

  // register values right after a reset, for comparison after later resets
  logic [15:0] reset_values [14];

  task automatic read_reset_values();
    for (int address = REG_CTRL; address <= REG_SHIFT_SOFT; address++)
      read_register(8'(address), reset_values[address]);
    if (reset_values[REG_CTRL] != 16'h0001)
      error($sformatf("CTRL resets to %h", reset_values[REG_CTRL]));
    for (int address = REG_MIDAMBLE0; address <= REG_SCRAMBLE; address++)
      if (reset_values[address] != 16'h0000)
        error($sformatf("register %h resets to %h", address, reset_values[address]));
  endtask

  task automatic check_reset_values(string what);
    for (int address = REG_CTRL; address <= REG_SHIFT_SOFT; address++)
      expect_register(8'(address), 16'hffff, reset_values[address], what);
  endtask

  // tests

  task automatic test_workload();
    logic [15:0] data;
    int longest_register = 0;
    load_case(0, "workload");
    power_up();
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    fork
      play_case(0, 8, 1'b0);

      // CYCLES after each fully loaded slot
      for (int s = 0; s < case_slots[0]; s++) begin
        while (slot_log.size() <= s)
          @(posedge core_clk);
        if (slot_log[s][27:24] == 4'hF) begin
          read_register(REG_CYCLES, data);
          if (data == 16'h0000)
            error("CYCLES reads 0 after a processed slot");
          if (2 * int'(data) > longest_register)
            longest_register = 2 * int'(data);
        end
      end
    join
    $display("FIGURE traffic_end_ns %0.1f", $realtime);

    // longest fully loaded slot, from its last chip in to its last result word out
    $display("FIGURE slot_cycles %0d", longest_full_slot);
    $display("FIGURE slot_cycles_reg %0d", longest_register);
    if (longest_full_slot == 0)
      error("no fully loaded slot came out");
    if (longest_full_slot > WORKLOAD_SLOT_CYCLES + WORKLOAD_SLOT_MARGIN || longest_full_slot < WORKLOAD_SLOT_CYCLES - WORKLOAD_SLOT_MARGIN)
      error($sformatf("fully loaded slot takes %0d cycles, more than %0d from %0d", longest_full_slot, WORKLOAD_SLOT_MARGIN, WORKLOAD_SLOT_CYCLES));
    expect_register(REG_SLOT_STATE, 16'h007f, {9'h0, 1'b0, 1'b1, 1'b1, slot_number_sent}, "after three downlink slots");
    check_counters("workload");
  endtask

  task automatic test_kalman();
    int reference_cycles;
    logic [15:0] data;
    load_case(0, "kalman");
    power_up();
    ready_percent = 70;
    command_gap_percent = 30;
    play_case(0, 1, 1'b1);
    reference_cycles = int'(slot_cycles_by_number[0]);
    expect_register(REG_SLOT_STATE, 16'h007f, {9'h0, 1'b0, 1'b0, 1'b1, slot_number_sent}, "after the tracked slots");
    check_counters("kalman case");

    // a core reset late in KAL of a slot with a valid prior, then the first slot again, which must start from p0
    for (int round = 0; round < 2; round++) begin
      real fraction = round == 0 ? 0.38 : 0.50;
      push_slot_command(0, 1, fe_next_number, 1'b1);
      send_slot(0, 1, 1);
      cycles(int'(fraction * reference_cycles));
      core_reset_with_access(reset_min_ns + $urandom_range(99) * 0.5, REG_SLOT_STATE);
      push_setup(0, 1'b0);
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
      settle(400000);
      expect_register(REG_SLOT_STATE, 16'h0030, 16'h0010, "after a slot from p0");
    end
    ready_percent = 100;
    command_gap_percent = 0;
    check_counters("after the resets in KAL");

    // test mode holds every SRAM disabled, so a tracked slot run in it leaves the kept taps and covariance as they were
    // and the next slot follows the first one exactly; the test mode slot's own data words are not defined
    cycles(20);
    test_mode = 1'b1;
    push_slot_command(0, 2, fe_next_number, 1'b1, 1'b0, 'h55);
    send_slot(0, 2, 1);
    settle(400000);
    test_mode = 1'b0;
    cycles(20);
    push_slot_command(0, 1, fe_next_number, 1'b0);
    send_slot(0, 1, 1);
    settle(400000);
    expect_register(REG_SLOT_STATE, 16'h0030, 16'h0010, "after a slot in test mode");

    // that slot ran alone from the first slot's prior, so its count is exact
    read_register(REG_CYCLES, data);
    note($sformatf("tracked slot from a valid prior: %0d cycles", 2 * int'(data)));
    if (2 * int'(data) != KALMAN_PRIOR_CYCLES)
      error($sformatf("tracked slot from a valid prior takes %0d cycles, expected %0d", 2 * int'(data), KALMAN_PRIOR_CYCLES));
    check_counters("after a slot in test mode");
  endtask

  task automatic test_cases();
    logic [15:0] data;
    int small_cycles;
    load_case(0, "readback");
    load_case(1, "small");
    load_case(2, "pivots");
    power_up();
    read_reset_values();
    command_gap_percent = 20;
    ready_percent = 85;
    play_case(0, 1, 1'b1);
    check_counters("readback case");

    // every writable register, unused addresses and unknown opcodes
    for (int round = 0; round < 2; round++) begin
      logic [15:0] written [14];
      for (int address = REG_MIDAMBLE0; address <= REG_SHIFT_SOFT; address++) begin
        written[address] = 16'($urandom);
        if (address == REG_SHIFT_EST || address == REG_SHIFT_SYS)
          written[address] &= 16'h1f1f;
        if (address == REG_SHIFT_MF || address == REG_SHIFT_SOFT)
          written[address] &= 16'h001f;
        push_command(write_command(8'(address), written[address]), -1);
      end
      for (int address = REG_MIDAMBLE0; address <= REG_SHIFT_SOFT; address++)
        expect_register(8'(address), 16'hffff, written[address], "write then read");
    end
    push_command(write_command(REG_CTRL, 16'h0000), -1);
    expect_register(REG_CTRL, 16'h0001, 16'h0000, "CTRL cleared");
    push_command(write_command(REG_CTRL, 16'h0001), -1);
    expect_register(REG_CTRL, 16'h0001, 16'h0001, "CTRL set");
    push_command(write_command(REG_CYCLES, 16'h5a5a), -1);
    push_command(write_command(8'h1f, 16'h5a5a), -1);
    expect_register(REG_CYCLES, 16'hffff, 16'h0000, "read-only register written");
    expect_register(8'h1f, 16'hffff, 16'h0000, "unused address");
    expect_register(8'h0e, 16'hffff, 16'h0000, "unused address");
    expect_register(8'hff, 16'hffff, 16'h0000, "unused address");
    push_command(32'h5000_0000, -1);
    push_command(32'hf000_0000, -1);
    refused_model += 2;
    check_counters("register round");

    // a core reset restores every register and keeps the sequence
    core_reset_with_access(reset_min_ns, REG_CTRL);
    check_reset_values("after a core reset");
    play_case(1, 1, 1'b1);
    small_cycles = int'(slot_cycles_by_number[fe_next_number - 4'd1]);
    expect_register(REG_SLOT_STATE, 16'h004f, {9'h0, 1'b0, 2'b00, slot_number_sent}, "after the small case");
    read_register(REG_CYCLES, data);
    if (data == 16'h0000)
      error("CYCLES reads 0 after a processed slot");
    check_counters("small case");

    core_reset_with_access(reset_min_ns, REG_SLOT_STATE);
    play_case(2, 1, 1'b1);
    check_counters("pivots case");

    // shift writes and a new sequence during a slot apply from the next slot on
    core_reset_with_access(reset_min_ns, REG_CTRL);
    push_setup(1, 1'b1);
    push_slot_command(1, 0, fe_next_number, 1'b0);
    send_slot(1, 0, 1);
    cycles(small_cycles / 3);
    push_command(write_command(REG_SHIFT_SOFT, 16'h001f), -1);
    push_command(write_command(REG_SHIFT_MF, 16'h0000), -1);
    push_command({OP_LOAD_LS, 28'h0}, -1);
    for (int i = 0; i < 128; i++)
      push_command($urandom, -1);
    expect_register(REG_SHIFT_SOFT, 16'h001f, 16'h001f, "shift written during a slot");
    settle(200000);

    // a soft shift of 31 rounds every soft value of the next slot to 0
    push_setup(1, 1'b1);
    push_slot_command(1, 0, fe_next_number, 1'b0, 1'b1);
    send_slot(1, 0, 1);
    settle(200000);

    // back to the reset value between slots
    push_command(write_command(REG_SHIFT_SOFT, reset_values[REG_SHIFT_SOFT]), -1);
    push_slot_command(1, 0, fe_next_number, 1'b0);
    send_slot(1, 0, 1);
    settle(200000);
    check_counters("writes during a slot");
  endtask

  // core reset at fractions of a slot's processing, chips arriving throughout
  task automatic test_core_reset();
    int reference_cycles;
    real fractions [8] = '{0.02, 0.12, 0.28, 0.42, 0.55, 0.68, 0.85, 1.0};
    load_case(0, "small");
    power_up();
    push_setup(0, 1'b1);
    measure_slot(0, 0, 1, reference_cycles);
    for (int round = 0; round < 8; round++) begin
      longint start;
      longint reset_cycle;
      int jitter;
      bit in_packet = round == 7;
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
      start = core_cycle;
      jitter = $urandom_range(60);
      reset_cycle = start + longint'((fractions[round] + (jitter - 30) * 0.001) * reference_cycles);
      fork
        begin
          // the next slot straddles the reset
          while (core_cycle + 6000 < reset_cycle)
            @(posedge core_clk);
          send_slot(0, 0, 1 + int'(round % 3 == 2));
        end
        begin
          if (in_packet) begin
            while (!(packet.size() > 8 || core_cycle > start + 2 * reference_cycles))
              @(posedge core_clk);
          end else begin
            while (core_cycle < reset_cycle)
              @(posedge core_clk);
          end
          #($urandom_range(99) * core_period * 0.01);
          core_reset_with_access(round % 2 == 0 ? reset_min_ns : reset_min_ns + $urandom_range(400), REG_SLOT_STATE);
          push_setup(0, 1'b0);
          push_slot_command(0, 0, fe_next_number, 1'b0);
        end
      join
      settle(200000);
      check_counters($sformatf("core reset at %0.2f of a slot", fractions[round]));
    end
  endtask

  // front-end resets at random offsets of a slot and at the ring's wrap
  task automatic test_fe_reset();
    int reference_cycles;
    load_case(0, "small");
    load_case(1, "workload");
    power_up();
    read_reset_values();
    push_setup(0, 1'b1);
    measure_slot(0, 0, 1, reference_cycles);
    for (int round = 0; round < 6; round++) begin
      bit at_wrap = round >= 4;
      bit second_half = round % 2 == 1 || at_wrap;
      int chip = round == 4 ? SLOT_CHIPS - 2 : 8 + $urandom_range(SLOT_CHIPS - 24);
      real length = round % 3 == 0 ? reset_min_ns : reset_min_ns + $urandom_range(600);
      logic [3:0] hit;
      int lost_before;
      int unmatched_before;

      // slots since the last front-end reset alternate from the ring's first half
      if (fe_next_number[0] != second_half) begin
        push_slot_command(0, 0, fe_next_number, 1'b0);
        send_slot(0, 0, 1);
      end
      hit = fe_next_number;
      lost_before = lost_seen;
      unmatched_before = unmatched_seen;

      // the hit slot has no command, so if it completes after all it is released and reported
      if (at_wrap) begin
        expect_event(hit, EVENT_UNMATCHED, 1'b1);
        expect_event(hit, EVENT_LOST, 1'b1);
      end else begin
        expect_event(hit, EVENT_LOST, 1'b0);
      end
      if (round == 5) begin
        send_slot(0, 0, 1, 1'b0);
        #(fe_period * 0.4);
        fe_reset(length);
      end else begin
        send_slot(0, 0, 1, 1'b0, chip, length);
        while (!fe_rst_n)
          @(posedge fe_clk);
      end
      settle(200000);
      if (at_wrap) begin
        int lost = lost_seen - lost_before;
        int unmatched = unmatched_seen - unmatched_before;
        if (lost + unmatched != 1 && !(round == 5 && lost == 1 && unmatched == 1))
          error($sformatf("front-end reset at the wrap: %0d lost and %0d released events", lost, unmatched));
        note($sformatf("front-end reset %0s the last chip of the second half: %0d lost, %0d released", round == 4 ? "before" : "after", lost, unmatched));
      end

      // the next full slot goes to the ring's start and must come out exactly
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
      settle(200000);
      check_counters($sformatf("front-end reset %0d", round));
    end
    pairing_across_reset();

    // a strobe before the 864th chip ends a short slot, which is lost, and the new slot takes the same half
    slot_expects.delete();
    event_expects.delete();
    for (int round = 0; round < 2; round++) begin
      expect_event(fe_next_number, EVENT_LOST, 1'b0);
      send_slot(0, 0, 1, 1'b0, -1, 0.0, 200 + $urandom_range(600));
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
      settle(200000);
      check_counters($sformatf("short slot %0d", round));
    end
  endtask

  // a fully loaded slot keeps the core busy while the next slot completes without a command and the front end is
  // reset, so the command for the new slot 0 is the oldest waiting one when the core comes to the older half
  task automatic pairing_across_reset();
    logic [3:0] busy = fe_next_number;
    logic [3:0] older = fe_next_number + 4'd1;
    int slots_before = slot_log.size();

    // the workload's first slot runs with the reset shifts
    push_command(write_command(REG_SHIFT_SYS, reset_values[REG_SHIFT_SYS]), -1);
    push_command(write_command(REG_SHIFT_MF, reset_values[REG_SHIFT_MF]), -1);
    push_slot_command(1, 0, busy, 1'b0);
    send_slot(1, 0, 1);
    send_slot(0, 0, 1);
    repeat (20)
      @(posedge fe_clk);
    fe_reset(reset_min_ns);

    wait_epoch_settled();
    push_slot_command(0, 0, 4'd0, 1'b0, 1'b0, 'h90);
    push_setup(0, 1'b0);
    wait_commands(2000);
    if (slot_log.size() > slots_before || packet.size() > 0)
      error($sformatf("slot %0d was finished before the command for the new slot 0 was taken, so slot %0d never met it", busy, older));

    // the new slot goes to the first half once the released one is free
    settle(400000);
    send_slot(0, 0, 1);
    settle(200000);
    check_counters("older half against a newer command");
  endtask

  // part of a slot, a front-end reset with chips still arriving, then a new slot whose strobe the first fe_clk edge
  // after the release samples (early) or the second one
  task automatic fe_reset_then_slot(int hit_chips, real length, int wait_cycles, bit early);
    logic [3:0] hit = fe_next_number;
    int slots_before = slot_log.size();
    expect_event(hit, EVENT_LOST, 1'b0);
    send_slot(0, 0, 1, 1'b0, -1, 0.0, hit_chips);
    fork
      begin
        #(fe_period * 0.2);
        fe_reset(length);
      end
      begin
        #(fe_period * 0.3);
        wait_epoch_settled();
        push_slot_command(0, 0, 4'd0, 1'b0);
      end

      // chips keep arriving, with strobes only well inside the reset, where no synchronizer can let them through
      begin
        while (fe_rst_n)
          @(posedge fe_clk);
        while (1) begin
          @(posedge fe_clk);
          if (fe_rst_n || (early && $realtime + fe_period > fe_release_due))
            break;
          chip_valid <= 1'b1;
          chip_slot <= $realtime > fe_reset_start + 3.0 * fe_period && $realtime + 1.5 * fe_period < fe_release_due ? 1'($urandom) : 1'b0;
          chip_data <= 16'($urandom);
        end
        expect_template_packet(4'd0, 1'b1);
        send_slot(0, 0, 1, 1'b0, -1, 0.0, SLOT_CHIPS, 1'b1);
      end
    join
    cycles(wait_cycles);
    if (slot_log.size() > slots_before) begin
      void'(waiting.pop_front());
      void'(waiting_loose.pop_front());
      fe_next_number = 4'd1;
      note($sformatf("a strobe sampled by the %0s fe_clk edge after a front-end reset was taken", early ? "first" : "second"));
    end else begin
      fe_next_number = 4'd0;
      note($sformatf("a strobe sampled by the %0s fe_clk edge after a front-end reset was ignored", early ? "first" : "second"));
      slot_expects.delete();
      send_slot(0, 0, 1);
    end
    settle(200000);
  endtask

  // both resets at the minimum length from a random start, then each alone with its release swept over the clock phases
  task automatic test_reset_min();
    int reference_cycles;
    load_case(0, "small");

    // random start: traffic before any reset
    fork
      begin
        repeat (40) begin
          @(posedge fe_clk);
          chip_valid <= 1'($urandom);
          chip_slot <= 1'($urandom);
          chip_data <= 16'($urandom);
        end
        drive_idle();
      end
      begin
        repeat (300) begin
          @(posedge core_clk);
          if ($urandom_range(3) == 0)
            push_command($urandom, -1);
        end
      end
    join
    #($urandom_range(999) * 0.1);
    fork
      core_reset_with_access(reset_min_ns, REG_CTRL);
      fe_reset(reset_min_ns);
    join
    settle(2000);
    clear_counts();
    read_reset_values();
    push_setup(0, 1'b1);
    measure_slot(0, 0, 1, reference_cycles);
    check_counters("after both resets at the minimum length");

    // core alone, release swept over one fe_clk period while chips arrive
    fork
      send_open_slot(1);
      begin
        cycles(200);
        for (int step = 0; step < 13; step++) begin
          @(posedge fe_clk);
          #(fe_period * step / 13.0 + 0.1);
          core_reset_with_access(reset_min_ns, step % 2 == 0 ? REG_CTRL : REG_SLOT_STATE);
          cycles(step * 7);
        end
      end
    join
    settle(reference_cycles + 2000);
    check_reset_values("after the swept core resets");
    push_setup(0, 1'b0);
    measure_slot(0, 0, 1, reference_cycles);
    unmatched_known = 1'b0;
    check_counters("after the swept core resets");

    // core alone around the completion of a slot, the next slot sent at once
    for (int offset = -2; offset <= 3; offset++) begin
      logic [3:0] number = fe_next_number;
      push_slot_command(0, 0, number, 1'b0);
      fork
        begin
          send_open_slot(1);
          send_slot(0, 0, 2);
        end
        begin
          while (!(fe_writing && fe_writing_number == number))
            @(posedge fe_clk);
          repeat (SLOT_CHIPS + offset)
            @(posedge fe_clk);
          #(fe_period * ($urandom_range(99) * 0.01));
          core_reset_with_access(reset_min_ns, REG_SLOT_STATE);
          push_setup(0, 1'b0);
          push_slot_command(0, 0, number + 4'd1, 1'b0);
        end
      join
      settle(200000);
      check_counters($sformatf("core reset %0d fe_clk cycles from the end of a slot", offset));
    end
    unmatched_known = 1'b1;

    // front end alone at the minimum length
    for (int round = 0; round < 3; round++) begin
      fe_reset_then_slot(200 + 250 * round, round == 1 ? reset_min_ns + 6 * fe_period : reset_min_ns, reference_cycles + 3000, round != 1);
      check_counters($sformatf("front-end reset %0d at the minimum length", round));
    end

    // both together in mid-traffic, leaving the block as after power-up
    push_slot_command(0, 0, fe_next_number, 1'b0);
    fork
      send_slot(0, 0, 1, 1'b0);
      begin
        while (!fe_writing)
          @(posedge fe_clk);
        cycles(5000);
        expect_event(fe_writing_number, EVENT_LOST, 1'b1);
        fork
          core_reset_with_access(reset_min_ns, REG_CTRL);
          fe_reset(reset_min_ns);
        join
      end
    join
    settle(20000);
    lost_seen = 0;
    check_reset_values("after both resets in mid-traffic");
    for (int address = REG_LOST; address <= REG_UNMATCHED; address++)
      expect_register(8'(address), 16'hffff, 16'h0000, "counter after both resets");
    expect_register(REG_SLOT_STATE, 16'h0070, 16'h0000, "after both resets");
    push_setup(0, 1'b0);
    measure_slot(0, 0, 1, reference_cycles);
    check_counters("after both resets in mid-traffic");

    // test mode bypasses the reset synchronizer, so the port closes one edge after the reset port falls
    cycles(20);
    test_mode = 1'b1;
    cycles(4);
    if (!cmd_ready)
      error("cmd_ready low while idle in test mode");
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(core_period * 0.1);
    if (cmd_ready)
      error("cmd_ready high after the first edge of a core reset in test mode");
    #(reset_min_ns);
    core_rst_n = 1'b1;
    cycles(4);
    test_mode = 1'b0;

    // back in functional mode, a reset and a slot as after power-up
    core_reset_with_access(reset_min_ns, REG_CTRL);
    clear_counts();
    push_setup(0, 1'b0);
    measure_slot(0, 0, 1, reference_cycles);
    check_counters("after test mode");
  endtask

  // res_ready held low for several slots: whole slots are dropped and reported, none is cut
  task automatic test_backpressure();
    int reference_cycles;
    int count = 10;
    int slots_before;
    int events_before;
    int outcome_of [16];
    int queued_of [16];
    int queued = 0;
    int first_mark = 0;
    int uncovered_by_word = 0;
    bit mark_open = 1'b0;
    bit newest_marked = 1'b0;
    logic [3:0] newest = 4'd0;
    logic [3:0] first;
    load_case(0, "small");
    power_up();
    push_setup(0, 1'b1);
    measure_slot(0, 0, 1, reference_cycles);

    // random hold-offs within the slack lose nothing
    ready_percent = 20;
    for (int s = 0; s < 3; s++) begin
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
    end
    settle(400000);
    ready_percent = 100;
    check_counters("short hold-offs");

    // a hold-off of several slots
    first = fe_next_number;
    slots_before = slot_log.size();
    events_before = event_log.size();
    fork
      begin
        for (int s = 0; s < count; s++) begin
          logic [3:0] number = fe_next_number;
          expect_template_packet(number, 1'b1);
          expect_event(number, EVENT_DROPPED, 1'b1);
          expect_event(number, EVENT_UNMATCHED, 1'b1);
          push_slot_command(0, 0, number, 1'b0);
          send_slot(0, 0, 1, 1'b0);
        end
      end
      begin
        while (!res_valid)
          @(posedge core_clk);
        ready_hold = 1'b1;
        cycles(5 * SLOT_CHIPS * 13);
        ready_hold = 1'b0;
      end
    join
    cycles(3 * reference_cycles);
    settle(400000);

    // every slot of the window came out whole, or was dropped or released with an event
    for (int s = 0; s < 16; s++) begin
      outcome_of[s] = 0;
      queued_of[s] = 0;
    end
    for (int i = slots_before; i < slot_log.size(); i++)
      outcome_of[slot_log[i][23:20]]++;
    for (int i = events_before; i < event_log.size(); i++) begin
      logic [31:0] word = event_log[i];
      outcome_of[word[23:20]]++;
      if (word[1:0] != 2'b00) begin
        queued++;
        queued_of[word[23:20]] = 1 + int'(word[EVENT_OVERFLOW_BIT]);
        if (word[EVENT_OVERFLOW_BIT] && first_mark == 0)
          first_mark = queued;
      end
    end

    // a slot without an outcome must follow a marked word, and a marked word must be followed by such a slot
    for (int s = 0; s < count; s++) begin
      logic [3:0] number = first + 4'(s);
      if (outcome_of[number] > 1)
        error($sformatf("slot %0d of the hold-off window has %0d outcomes", number, outcome_of[number]));
      if (queued_of[number] != 0) begin
        if (mark_open)
          error($sformatf("the overflow mark on the event of slot %0d covers no slot", newest));
        newest = number;
        newest_marked = queued_of[number] == 2;
        mark_open = newest_marked;
      end else if (outcome_of[number] == 0) begin
        if (!newest_marked)
          error($sformatf("slot %0d of the hold-off window has no outcome and no overflow mark covers it", number));
        else
          uncovered_by_word++;
        mark_open = 1'b0;
      end
    end
    if (mark_open)
      error($sformatf("the overflow mark on the event of slot %0d covers no slot", newest));

    // no word leaves the port during the hold-off, so the queue fills with four words before the first mark
    if (first_mark != 0 && first_mark != 4)
      error($sformatf("first overflow mark on dropped event %0d of the hold-off, expected on the fourth", first_mark));
    if (dropped_seen == 0)
      error("a hold-off of several slots dropped no slot");
    note($sformatf("hold-off of %0d cycles: %0d slots dropped with an event, %0d under an overflow mark, %0d released", 5 * SLOT_CHIPS * 13, dropped_seen, uncovered_by_word, unmatched_seen));

    // recovery, with commands of dropped slots still waiting at first
    slot_expects.delete();
    event_expects.delete();
    clear_pairing();
    send_open_slot(1);
    settle(reference_cycles + 2000);
    push_slot_command(0, 0, fe_next_number, 1'b0);
    send_slot(0, 0, 1);
    settle(200000);
    unmatched_known = 1'b0;
    check_counters("after the hold-off");
    unmatched_known = 1'b1;

    pairing_after_drop();
    pairing_after_loss();
  endtask

  // six back-to-back slots with their commands and the first packet held until the fourth strobe, so that the second
  // slot waits before MF with its half busy, the fourth slot is dropped and its command must be discarded
  task automatic pairing_after_drop();
    logic [3:0] first = fe_next_number;
    logic [3:0] dropped = first + 4'd3;
    for (int s = 0; s < 6; s++)
      push_slot_command(0, 0, first + 4'(s), 1'b0);
    expect_event(dropped, EVENT_DROPPED, 1'b0);
    fork
      for (int s = 0; s < 6; s++)
        send_slot(0, 0, 1, s != 3);
      begin
        while (!(res_valid && res_data[31:28] == KIND_SLOT && res_data[23:20] == first))
          @(posedge core_clk);
        ready_hold = 1'b1;
        while (slot_number_sent != dropped)
          @(posedge core_clk);
        cycles(1500);
        ready_hold = 1'b0;
      end
    join
    settle(200000);
    check_counters("pairing after a dropped slot");
  endtask

  // the same with a slot lost to a front-end reset while its command waits, twice: the first lost slot is numbered 8,
  // the farthest that slot numbers alone still discard, and the second is numbered 2, which only the reset epoch
  // keeps from holding back the new slots 0 and 1 and then pairing the new slot 2 with the stale command
  task automatic pairing_after_loss();
    while (fe_next_number != 4'd6) begin
      push_slot_command(0, 0, fe_next_number, 1'b0);
      send_slot(0, 0, 1);
      settle(200000);
    end
    for (int s = 0; s < 3; s++)
      push_slot_command(0, 0, 4'd6 + 4'(s), 1'b0, 1'b0, 'h46 + s);
    lose_slot_then_pair(2);
    check_counters("pairing after a lost slot numbered 8");

    push_slot_command(0, 0, 4'd2, 1'b0, 1'b0, 'h42);
    lose_slot_then_pair(3);
    check_counters("pairing after a lost slot numbered 2");
  endtask

  // commands up to the lost slot's are pushed already, the new slots' once the reset's epoch is settled
  task automatic lose_slot_then_pair(int after);
    logic [3:0] lost = slot_commands[slot_commands.size() - 1].number;
    while (fe_next_number != lost)
      send_slot(0, 0, 1);
    expect_event(lost, EVENT_LOST, 1'b0);
    send_slot(0, 0, 1, 1'b0, 300, reset_min_ns);
    wait_epoch_settled();
    for (int s = 0; s < after; s++)
      push_slot_command(0, 0, 4'(s), 1'b0, 1'b0, 'h80 + s);
    for (int s = 0; s < after; s++)
      send_slot(0, 0, 1);
    settle(200000);
  endtask

  // directed runs

  function automatic void expect_command_packet(int tag, logic [3:0] number);
    expect_packet(slot_commands[tag], 1'b0, number, slot_commands[tag].source_case, slot_commands[tag].source_slot, 1'b0);
  endfunction

  // the LOAD_LS of a case alone
  task automatic push_sequence(int source_case);
    int position = 0;
    while (position < case_first_slot[source_case]) begin
      logic [31:0] header = case_commands[source_case][position];
      int length = command_words(header);
      if (header[31:28] == OP_LOAD_LS)
        for (int i = 0; i < length; i++)
          push_command(case_commands[source_case][position + i], -1);
      position += length;
    end
  endtask

  task automatic watch_command(logic [31:0] word);
    watch_word = word;
    watch_time = -1.0;
    watch_armed = 1'b1;
  endtask

  // res_ready low from the cycle in which the untracked slot's header is presented, while the tracked slot after it
  // waits complete; 14,000 cycles is within the slack of both slots
  task automatic test_held_results();
    int hold = 14000;
    load_case(0, "workload");
    power_up();
    push_setup(0, 1'b1);
    wait_commands(2000);
    push_slot_command(0, 2, 4'd0, 1'b0);
    push_slot_command(0, 0, 4'd1, 1'b0);
    wait_commands(2000);
    ready_hold = 1'b1;
    fork
      begin
        send_slot(0, 2, 1);
        send_slot(0, 0, 1);
      end
      begin
        while (!(res_valid && res_data[31:28] == KIND_SLOT))
          @(posedge core_clk);
        if (res_data[23:20] != 4'd0)
          error($sformatf("first slot header %h, expected slot 0", res_data));
        note($sformatf("slot 0 header presented %0d cycles after its last chip, res_ready held low for %0d cycles", core_cycle - last_chip_cycle[0], hold));
        cycles(hold - 1);
        #(core_period * 0.3);
        ready_hold = 1'b0;
      end
    join
    settle(400000);
    expect_register(REG_SLOT_STATE, 16'h007f, {9'h0, 1'b0, 1'b0, 1'b1, 4'd1}, "after the held slot and the tracked slot");
    check_counters("result hold-off with a tracked slot after it");
  endtask

  // a slot of the sequence case, with a LOAD_LS of the turned sequence whose header is taken the given number of core
  // cycles before the slot's 864th chip is taken; the slot must use the turned sequence whole
  task automatic sequence_before_completion(int lead);
    real chip_time;
    real header_time;
    push_sequence(0);
    wait_commands(2000);
    push_slot_command(1, 0, fe_next_number, 1'b0);
    wait_commands(2000);
    strobe_time = -1.0;
    fork
      send_slot(1, 0, 1);
      begin
        while (strobe_time < 0.0)
          @(posedge core_clk);

        // the strobe chip is sampled one fe_clk edge after it is driven, the 864th chip 864 edges after that
        chip_time = strobe_time + SLOT_CHIPS * fe_period;
        header_time = chip_time - lead * core_period;
        while ($realtime + 2.5 * core_period < header_time)
          @(posedge core_clk);
        #(core_period * 0.3);
        watch_command({OP_LOAD_LS, 28'h0});
        push_sequence(1);
      end
    join
    wait_commands(100000);
    if (watch_time < 0.0 || watch_time > chip_time)
      error($sformatf("LOAD_LS header not taken before the 864th chip (%0.1f ns, chip at %0.1f ns)", watch_time, chip_time));
    else
      note($sformatf("LOAD_LS header taken %0.1f core cycles before the 864th chip", (chip_time - watch_time) / core_period));
    settle(400000);
    check_counters($sformatf("LOAD_LS %0d cycles before a slot completes", lead));
  endtask

  task automatic test_ls_reload();
    load_case(0, "workload");
    load_case(1, "sequence");
    power_up();
    push_setup(0, 1'b1);
    sequence_before_completion(115);
    sequence_before_completion(40);

    // a LOAD_LS well inside a slot's processing: that slot keeps the turned sequence, the slot that waits complete
    // behind it takes the plain one
    push_sequence(1);
    push_slot_command(1, 0, fe_next_number, 1'b0);
    push_slot_command(0, 2, fe_next_number + 4'd1, 1'b0);
    wait_commands(2000);
    strobe_time = -1.0;
    fork
      begin
        send_slot(1, 0, 1);
        send_slot(0, 2, 1);
      end
      begin
        real first_strobe;
        while (strobe_time < 0.0)
          @(posedge core_clk);
        first_strobe = strobe_time;
        while ($realtime < first_strobe + (SLOT_CHIPS + 1) * fe_period)
          @(posedge core_clk);
        cycles(3000);
        expect_register(REG_SLOT_STATE, 16'h0040, 16'h0040, "slot under way at the LOAD_LS");
        push_sequence(0);
      end
    join
    settle(400000);
    check_counters("LOAD_LS during a slot");
  endtask

  // a SLOT whose header is held behind two waiting commands must be the next one compared once they are discarded
  // both resets at the minimum length, then the new epoch settled
  task automatic both_resets();
    fork
      core_reset_with_access(reset_min_ns, REG_CTRL);
      fe_reset(reset_min_ns);
    join
    wait_epoch_settled();
  endtask

  task automatic test_held_command();
    int tag;
    int header_word;
    int last_word;
    load_case(0, "light");
    load_case(1, "workload");
    power_up();
    push_setup(0, 1'b1);

    // commands for slots 3 and 4 wait across a front-end reset, and the SLOT for the new slot 0 comes 600 ns after it fell
    push_slot_command(0, 0, 4'd3, 1'b0);
    push_slot_command(0, 0, 4'd4, 1'b0);
    wait_commands(2000);
    tag = slot_commands.size();
    fork
      fe_reset(reset_min_ns);
      begin
        #(600.0);
        header_word = int'(commands_pushed);
        push_slot_command(0, 0, 4'd0, 1'b0);
        last_word = int'(commands_pushed) - 1;
      end
    join
    wait_epoch_settled();
    expect_command_packet(tag, 4'd0);
    discarded_model += 2;
    send_slot(0, 0, 1, 1'b0);

    // a design may discard the commands of an earlier epoch before the slot completes, so this is only reported
    note($sformatf("slot 0 complete with %0d of the %0d words of its SLOT taken", commands_taken - header_word, last_word - header_word + 1));
    settle(200000);
    check_counters("SLOT held across a front-end reset");

    // both resets, then six SLOTs in slot order, of which slots 2 and 3 are dropped and slot 4's is held
    both_resets();
    push_setup(0, 1'b0);
    wait_commands(2000);
    tag = slot_commands.size();
    push_slot_command(1, 0, 4'd0, 1'b0);
    push_slot_command(1, 2, 4'd1, 1'b0);
    for (int s = 2; s < 6; s++)
      push_slot_command(0, 0, 4'(s), 1'b0);
    expect_command_packet(tag, 4'd0);
    expect_command_packet(tag + 1, 4'd1);
    expect_event(4'd2, EVENT_DROPPED, 1'b0);
    expect_event(4'd3, EVENT_DROPPED, 1'b0);
    expect_command_packet(tag + 4, 4'd4);
    expect_command_packet(tag + 5, 4'd5);
    discarded_model += 2;
    send_slot(1, 0, 1, 1'b0);
    send_slot(1, 2, 1, 1'b0);
    send_slot(0, 0, 1, 1'b0);
    send_slot(0, 0, 1, 1'b0);
    repeat (2000)
      @(posedge fe_clk);
    send_slot(0, 0, 1, 1'b0);
    repeat (3000)
      @(posedge fe_clk);
    send_slot(0, 0, 1, 1'b0);
    settle(400000);
    check_counters("SLOT held behind the commands of dropped slots");
  endtask

  // a command is paired only with a slot of its own epoch, however many front-end resets lie between
  task automatic test_epoch();
    int tag;
    int position;
    int length;
    logic [31:0] header;
    logic [3:0] number;
    logic [15:0] data;
    load_case(0, "light");
    load_case(1, "workload");
    power_up();
    push_setup(0, 1'b1);

    // a command waits across two resets and meets a new slot of its number
    push_slot_command(0, 0, 4'd0, 1'b0, 1'b0, 'h07);
    wait_commands(2000);
    fe_reset(reset_min_ns);
    cycles($urandom_range(2200, 200));
    fe_reset(reset_min_ns);
    wait_epoch_settled();
    tag = slot_commands.size();
    push_slot_command(0, 1, 4'd0, 1'b0, 1'b0, 'h09);
    wait_commands(2000);
    expect_command_packet(tag, 4'd0);
    discarded_model += 1;
    send_slot(0, 1, 1, 1'b0);
    settle(200000);
    check_counters("command from two front-end resets before");

    // a complete slot and its command wait behind a fully loaded slot across two resets, so neither may pair
    both_resets();
    push_setup(0, 1'b0);
    tag = slot_commands.size();
    push_slot_command(1, 2, 4'd0, 1'b0);
    push_slot_command(0, 0, 4'd1, 1'b0);
    wait_commands(2000);
    expect_command_packet(tag, 4'd0);
    expect_event(4'd1, EVENT_UNMATCHED, 1'b0);
    discarded_model += 1;
    send_slot(1, 2, 1, 1'b0);
    send_slot(0, 0, 1, 1'b0);
    cycles(200);
    expect_register(REG_SLOT_STATE, 16'h0040, 16'h0040, "fully loaded slot under way at the resets");
    fe_reset(reset_min_ns);
    cycles($urandom_range(2200, 200));
    fe_reset(reset_min_ns);

    // the stale half may sit at the ring's start, so the new slot follows once it is released
    settle(150000);
    tag = slot_commands.size();
    push_slot_command(0, 1, 4'd0, 1'b0, 1'b0, 'h0b);
    wait_commands(2000);
    expect_command_packet(tag, 4'd0);
    send_slot(0, 1, 1, 1'b0);
    settle(400000);
    check_counters("slot and command from two front-end resets before");

    // a half waits in pairing for a SLOT whose last word is held back, across four resets, so its age stays at 2 and
    // the new SLOT of its number that follows the stale one may not pair with it
    both_resets();
    push_setup(0, 1'b0);
    position = case_slot_command[0][0];
    header = renumbered(case_commands[0][position], 4'd0);
    length = command_words(header);
    for (int i = 0; i < length - 1; i++)
      push_command(i == 0 ? header : case_commands[0][position + i], -1);
    wait_commands(2000);
    send_slot(0, 1, 1, 1'b0);
    cycles(200);
    for (int r = 0; r < 4; r++) begin
      fe_reset(reset_min_ns);
      cycles($urandom_range(600, 200));
    end
    wait_epoch_settled();
    expect_event(4'd0, EVENT_UNMATCHED, 1'b0);
    discarded_model += 1;
    push_command(case_commands[0][position + length - 1], -1);
    push_slot_command(0, 0, 4'd0, 1'b0);
    wait_commands(2000);
    settle(20000);
    send_slot(0, 0, 1);
    settle(200000);
    check_counters("half held in pairing across four front-end resets");

    // a half of age 2 taken in the cycle of a reset's epoch advance must stay at age 2 in pairing across one more
    // reset. The formatter is kept full with res_ready low, so the sequencer's own unmatched event holds it in idle
    // until a single result word is let out. The advance reaches the core behind two synchronizers, so each try
    // lets the word out one core cycle later.
    both_resets();
    push_setup(0, 1'b0);
    position = case_slot_command[0][0];
    ready_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      push_command(read_command(REG_SLOT_STATE), -1);
    wait_commands(2000);
    for (int i = 0; i < 2; i++) begin
      expect_event(fe_next_number, EVENT_UNMATCHED, 1'b0);
      send_slot(0, 1, 1, 1'b0);
      cycles(200);
    end
    for (int offset = 7; offset <= 14; offset++) begin
      number = fe_next_number;
      header = renumbered(case_commands[0][position], number);
      header[15:8] = 8'h40 + 8'(2 * offset);
      length = command_words(header);
      for (int i = 0; i < length - 1; i++)
        push_command(i == 0 ? header : case_commands[0][position + i], -1);
      wait_commands(2000);
      send_slot(0, 1, 1, 1'b0);
      cycles(200);
      for (int r = 0; r < 2; r++) begin
        fe_reset(reset_min_ns);
        cycles(300);
      end

      // the reset is taken at the next fe_clk edge and reaches the core after the one after
      @(posedge fe_clk);
      #1.0;
      fork
        fe_reset(reset_min_ns);
        begin
          @(posedge fe_clk);
          cycles(offset);
          #(core_period / 4.0);
          ready_hold = 1'b0;
          @(posedge core_clk);
          #(core_period / 4.0);
          ready_hold = 1'b1;
        end
      join
      cycles(300);
      fe_reset(reset_min_ns);
      wait_epoch_settled();

      // the held SLOT is stale, and the new one may not pair with the half
      discarded_model += 1;
      expect_event(number, EVENT_UNMATCHED, 1'b0);
      push_command(case_commands[0][position + length - 1], -1);
      push_slot_command(0, 0, number, 1'b0, 1'b0, 'h41 + 2 * offset);
      wait_commands(2000);
      cycles(100);
    end
    ready_hold = 1'b0;
    settle(2000);
    for (int i = 0; i < 4; i++)
      collect_readback(REG_SLOT_STATE, data);

    // the last new SLOT pairs with the next slot of its number, the earlier ones are stale by then
    send_slot(0, 0, 1);
    settle(200000);
    check_counters("half of age 2 taken at a front-end reset");
  endtask

  // with CTRL[0] at 0 a third SLOT is held, yet the write that sets CTRL[0] again must be taken, and no slot is
  // processed before it
  task automatic test_ctrl_pause();
    int slots_before;
    load_case(0, "light");
    power_up();
    push_setup(0, 1'b1);
    push_command(write_command(REG_CTRL, 16'h0000), -1);
    expect_register(REG_CTRL, 16'hffff, 16'h0000, "CTRL cleared");

    // with processing off, a SLOT that finds two commands waiting is refused, so the port never waits on a slot
    ctrl_off_model = 1'b1;
    for (int s = 0; s < 4; s++)
      push_slot_command(0, 0, 4'(s), 1'b0);
    wait_commands(2000);
    send_slot(0, 0, 1);
    send_slot(0, 0, 1);

    // longer than a slot of 2 codes takes, so that a slot processed with CTRL[0] at 0 would be seen
    cycles(12000);
    slots_before = slot_log.size();
    watch_command(write_command(REG_CTRL, 16'h0001));
    push_command(write_command(REG_CTRL, 16'h0001), -1);
    wait_commands(8000);
    if (watch_time < 0.0) begin
      error("WRITE of CTRL = 1 not taken within 20000 cycles of the chips");
      finish_run();
    end
    ctrl_off_model = 1'b0;
    if (watch_slots > slots_before)
      error($sformatf("%0d slot packets began before the WRITE of CTRL = 1 was taken", watch_slots - slots_before));
    expect_register(REG_CTRL, 16'hffff, 16'h0001, "CTRL set again");
    settle(200000);

    // slot 2 lost its command to the refusal, and slot 3 gets a new one
    send_slot(0, 0, 1);
    settle(200000);
    push_slot_command(0, 0, 4'd3, 1'b0);
    wait_commands(2000);
    send_slot(0, 0, 1);
    settle(200000);
    check_counters("slots paused by CTRL");
  endtask

  // a complete slot is compared with the oldest command, even while a later SLOT is held on the port, and the slot
  // released when that command is newer
  task automatic test_newer_command();
    int tag;
    load_case(0, "light");
    load_case(1, "kalman");
    power_up();
    push_setup(0, 1'b1);
    wait_commands(2000);

    // slots 1 and 2 wait, and the SLOT for slot 3 is held after its third word
    tag = slot_commands.size();
    for (int s = 1; s <= 3; s++)
      push_slot_command(0, 0, 4'(s), 1'b0);
    cycles(200);
    if (cmd_ready)
      error("cmd_ready high with two slot commands waiting and a third SLOT under way");
    expect_event(4'd0, EVENT_UNMATCHED, 1'b0);
    for (int s = 0; s < 3; s++)
      expect_command_packet(tag + s, 4'(s + 1));
    for (int s = 0; s < 4; s++) begin
      send_slot(0, 0, 1, 1'b0);
      @(posedge fe_clk);
    end
    settle(200000);
    wait_commands(2000);
    check_counters("slot without a command ahead of a held SLOT");

    // slot 1's command is refused, and slot 1 meets the command for slot 2 while the SLOT for slot 4 is held
    both_resets();
    push_setup(1, 1'b1);
    wait_commands(2000);
    tag = slot_commands.size();
    push_slot_command(1, 0, 4'd0, 1'b0);
    push_slot_command(1, 1, 4'd1, 1'b0, 1'b0, -1, 2);
    for (int s = 2; s < 5; s++)
      push_slot_command(1, s - 1, 4'(s), 1'b0, 1'b0, -1, 3);
    cycles(200);
    expect_command_packet(tag, 4'd0);
    expect_event(4'd1, EVENT_UNMATCHED, 1'b0);
    for (int s = 2; s < 5; s++)
      expect_event(4'(s), EVENT_DROPPED, 1'b0);
    send_slot(1, 0, 1, 1'b0);
    for (int s = 1; s < 5; s++)
      send_slot(1, s - 1, 1, 1'b0);
    settle(200000);

    // slot 5 finds the three commands stale, which frees the held SLOT, and is released with none left
    expect_event(4'd5, EVENT_UNMATCHED, 1'b0);
    discarded_model += 3;
    send_slot(1, 0, 1, 1'b0);
    settle(200000);
    wait_commands(2000);
    check_counters("slot released behind the commands of dropped slots");
  endtask

  // main

  longint watchdog_ns = 8_000_000;

  // the four pairing runs in one simulation, each from a power-up of its own
  task automatic test_pairing();
    test_held_command();
    clear_pairing();
    test_epoch();
    clear_pairing();
    test_ctrl_pause();
    clear_pairing();
    test_newer_command();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    fe_phase = fe_period * ($urandom_range(997) / 1000.0);
    $display("test %s, seed %0d, core_clk %0.3f ns, fe_clk phase %0.3f ns", test_name, seed, core_period, fe_phase);
    foreach (last_chip_cycle[i])
      last_chip_cycle[i] = 0;
    start_clocks();
    fork
      begin
        #(watchdog_ns * 1.0);
        error($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "kalman": test_kalman();
      "cases": test_cases();
      "core_reset": test_core_reset();
      "fe_reset": test_fe_reset();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "held_results": test_held_results();
      "ls_reload": test_ls_reload();
      "held_command": test_held_command();
      "epoch": test_epoch();
      "ctrl_pause": test_ctrl_pause();
      "newer_command": test_newer_command();
      "pairing": test_pairing();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

module jd_chip_buffer_tb;

  localparam realtime CORE_PERIOD = 7.518ns;
  localparam realtime FE_PERIOD = 97.656ns;

  logic             fe_clk = 1'b0;
  logic             core_clk = 1'b0;
  logic             fe_rst_n = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             fe_rst_n_i;
  logic             core_rst_n_i;
  logic [15:0]      chip_data = '0;
  logic             chip_valid = 1'b0;
  logic             chip_slot = 1'b0;
  logic [3:0]       rd_req = '0;
  logic [3:0][7:0]  rd_addr = '0;
  logic [3:0][31:0] rd_data;
  logic [3:0]       rd_valid;
  logic             slot_ready;
  logic             slot_half;
  logic [3:0]       slot_number;
  logic [1:0]       slot_epoch;
  logic             slot_take = 1'b0;
  logic [1:0]       half_release = '0;
  logic [1:0]       half_busy;
  logic             event_valid;
  logic [31:0]      event_word;
  logic             event_ready = 1'b0;
  logic             lost_pulse;
  logic             dropped_pulse;
  logic [3:0]       last_strobe;
  logic             fe_in_reset;
  logic             epoch_advance;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks with a random phase between them
  realtime fe_phase;
  realtime core_phase;

  initial begin
    fe_phase = real'($urandom_range(97000, 0)) * 1ps;
    #(fe_phase);
    forever begin
      #(FE_PERIOD / 2) fe_clk = ~fe_clk;
    end
  end

  initial begin
    core_phase = real'($urandom_range(7000, 0)) * 1ps;
    #(core_phase);
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  jd_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .test_mode (1'b0),
    .rst_n_out (fe_rst_n_i)
  );

  jd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_i)
  );

  jd_chip_buffer dut (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n_i),
    .chip_data     (chip_data),
    .chip_valid    (chip_valid),
    .chip_slot     (chip_slot),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_i),
    .test_mode     (1'b0),
    .test_en       (1'b0),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .slot_ready    (slot_ready),
    .slot_half     (slot_half),
    .slot_number   (slot_number),
    .slot_epoch    (slot_epoch),
    .slot_take     (slot_take),
    .half_release  (half_release),
    .half_busy     (half_busy),
    .event_valid   (event_valid),
    .event_word    (event_word),
    .event_ready   (event_ready),
    .lost_pulse    (lost_pulse),
    .dropped_pulse (dropped_pulse),
    .last_strobe   (last_strobe),
    .fe_in_reset   (fe_in_reset),
    .epoch_advance (epoch_advance)
  );

  function automatic logic [15:0] chip_value(input int stream, input int index);
    return 16'((stream * 40503 + index * 7919 + (stream ^ index) * 131) ^ (index << 9));
  endfunction

  // slot bookkeeping
  typedef enum int {RECEIVING, COMPLETE, INTERRUPTED, DROPPED_SLOT, ABSENT} fate_t;

  int    slot_stream [$];
  int    slot_numbers [$];
  fate_t slot_fate [$];
  int    slot_outcomes [$];
  int    slot_excused [$];
  bit    slot_busy [$];
  int    slot_epochs [$];
  bit [3:0] busy_history = '0;
  time   slot_start [$];
  time   slot_end [$];

  int    next_number = 0;
  int    epoch_model = 0;
  int    advance_count = 0;
  int    current_slot = -1;
  int    current_taken = 0;
  int    stream_count = 0;
  bit    hold_halves = 1'b0;
  bit    hold_takes = 1'b0;
  int    old_takes = 0;
  bit    drops_allowed = 1'b0;
  int    lost_events = 0;
  int    dropped_events = 0;
  int    lost_pulses = 0;
  int    dropped_pulses = 0;
  int    reported_slots = 0;
  time   core_reset_start [$];
  time   core_reset_end [$];

  // a core reset near the end of a slot may hide its outcome
  function automatic bit near_core_reset(input time stop);
    for (int r = 0; r < core_reset_start.size(); r++) begin
      if (core_reset_start[r] <= stop + 3 * FE_PERIOD && (r >= core_reset_end.size() || core_reset_end[r] + 2 * FE_PERIOD >= stop)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // front-end reset: number count restarts, an unfinished slot is interrupted
  always @(posedge fe_clk) begin
    busy_history = {busy_history[2:0], half_busy != 0};
    if (!fe_rst_n) begin
      next_number = 0;
      if (current_slot >= 0 && slot_fate[current_slot] == RECEIVING) begin
        slot_fate[current_slot] = INTERRUPTED;
        slot_end[current_slot] = $time;
      end
      current_slot = -1;
    end
  end

  // chips change on the falling edge and are taken exactly when the reset port is high at the
  // rising edge
  task automatic send_chip(input int stream, input int index, input bit strobe);
    @(negedge fe_clk);
    chip_data = chip_value(stream, index);
    chip_valid = 1'b1;
    chip_slot = strobe;
    @(posedge fe_clk);
    if (fe_rst_n) begin
      if (strobe) begin
        if (current_slot >= 0 && slot_fate[current_slot] == RECEIVING) begin
          slot_fate[current_slot] = INTERRUPTED;
          slot_end[current_slot] = $time;
        end
        slot_stream.push_back(stream);
        slot_numbers.push_back(next_number);
        slot_fate.push_back(RECEIVING);
        slot_outcomes.push_back(0);
        slot_excused.push_back(0);
        slot_busy.push_back(busy_history != 0 || half_busy != 0);
        slot_epochs.push_back(epoch_model);
        slot_start.push_back($time);
        slot_end.push_back($time);
        current_slot = slot_stream.size() - 1;
        current_taken = 1;
        next_number = (next_number + 1) % 16;
      end else if (current_slot >= 0 && slot_fate[current_slot] == RECEIVING) begin
        current_taken++;
        if (current_taken == 864) begin
          slot_fate[current_slot] = COMPLETE;
          slot_end[current_slot] = $time;
          slot_epochs[current_slot] = epoch_model;
        end
      end
    end
  endtask

  task automatic idle_chip();
    @(negedge fe_clk);
    chip_valid = 1'b0;
    chip_slot = 1'b0;
  endtask

  task automatic send_slot(input int chips, input int spacing, input int extra);
    int stream;
    stream = stream_count++;
    for (int i = 0; i < chips + extra; i++) begin
      send_chip(stream, i, i == 0);
      repeat ((spacing < 0 ? $urandom_range(7, 0) : spacing - 1)) idle_chip();
    end
    idle_chip();
  endtask

  // core side: take a complete half, read it back, release it
  int  read_sequence;
  int  read_index;
  int  release_delay = 20;
  bit  reading = 1'b0;

  function automatic int find_slot(input int number);
    for (int s = slot_numbers.size() - 1; s >= 0 && s >= slot_numbers.size() - 16; s--) begin
      if (slot_numbers[s] == number && slot_fate[s] == COMPLETE && slot_outcomes[s] == 0) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic read_half(input int slot, input bit half);
    int mismatches;
    int expected_bank [4][$];
    mismatches = 0;
    for (int w = 0; w < 432 + 2; w++) begin
      if (!core_rst_n_i) begin
        rd_req = '0;
        return;
      end
      rd_req = '0;
      if (w < 432) begin
        rd_req[w % 4] = 1'b1;
        rd_addr[w % 4] = 8'(108 * half + w / 4);
        expected_bank[w % 4].push_back(w);
      end
      @(negedge core_clk);
      for (int b = 0; b < 4; b++) begin
        if (rd_valid[b]) begin
          int s;
          s = expected_bank[b].pop_front();
          if (rd_data[b] != {chip_value(slot_stream[slot], 2 * s + 1), chip_value(slot_stream[slot], 2 * s)}) begin
            mismatches++;
          end
        end
      end
    end
    rd_req = '0;
    check(mismatches == 0, $sformatf("slot %0d number %0d half %0d: %0d words differ", slot, slot_numbers[slot], half, mismatches));
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      slot_take = 1'b0;
      half_release = '0;
      if (core_rst_n_i && slot_ready && !hold_takes) begin
        int slot;
        int resets;
        int age;
        logic half;
        logic [1:0] half_epoch;
        half = slot_half;
        half_epoch = slot_epoch;
        resets = core_reset_start.size();
        slot = find_slot(int'(slot_number));
        slot_take = 1'b1;
        @(negedge core_clk);
        slot_take = 1'b0;
        if (slot < 0) begin
          check(1'b0, $sformatf("half %0d reported complete with number %0d, no complete slot has it", half, slot_number));
        end else begin
          // the age counts the advances since the half completed, up to 2
          age = advance_count - slot_epochs[slot];
          if (age > 2) begin
            age = 2;
          end
          if (!near_core_reset(slot_end[slot])) begin
            check(half_epoch == 2'(age), $sformatf("slot %0d number %0d has epoch age %0d, expected %0d", slot, slot_numbers[slot], half_epoch, age));
          end
          if (half_epoch == 2'd2) begin
            old_takes++;
          end
          slot_outcomes[slot]++;
          reported_slots++;
          read_half(slot, half);
        end
        while (hold_halves && core_rst_n_i) begin
          @(negedge core_clk);
        end
        repeat (release_delay) @(negedge core_clk);
        if (core_rst_n_i && resets == core_reset_start.size()) begin
          half_release[half] = 1'b1;
        end
      end
    end
  end

  // events and counter pulses
  initial begin
    forever begin
      @(negedge core_clk);
      event_ready = $urandom_range(1, 0);
      if (core_rst_n_i && lost_pulse) begin
        lost_pulses++;
      end
      if (core_rst_n_i && dropped_pulse) begin
        dropped_pulses++;
      end
      if (core_rst_n_i && event_valid && event_ready) begin
        int number;
        int found;
        number = int'(event_word[23:20]);
        found = -1;
        check(event_word[31:28] == 4'h3 && event_word[27:24] == 4'h0 && event_word[19:2] == '0,
              $sformatf("event word %h badly formed", event_word));
        for (int s = slot_numbers.size() - 1; s >= 0 && s >= slot_numbers.size() - 16; s--) begin
          if (found < 0 && slot_numbers[s] == number && slot_outcomes[s] == 0) begin
            if (event_word[1:0] == 2'b01 && slot_fate[s] == INTERRUPTED) begin
              found = s;
            end
            if (event_word[1:0] == 2'b10 && slot_fate[s] != INTERRUPTED) begin
              found = s;
            end
          end
        end
        check(found >= 0, $sformatf("event %h matches no slot", event_word));
        if (found >= 0) begin
          slot_outcomes[found]++;
          if (event_word[1]) begin
            dropped_events++;
            slot_fate[found] = DROPPED_SLOT;
            check(drops_allowed || slot_busy[found], $sformatf("slot number %0d dropped while its half was free", number));
          end else begin
            lost_events++;
          end
        end
      end
    end
  end

  initial begin
    core_reset_start.push_back(0);
  end

  always @(negedge core_rst_n) begin
    core_reset_start.push_back($time);
  end

  always @(posedge core_rst_n) begin
    core_reset_end.push_back($time);
  end

  // front-end reset epoch: one advance within 500 ns after fe_rst_n falls, none in a core reset
  time last_fe_fall = 0;
  int  epoch_changes = 0;
  time epoch_latency = 0;

  always @(negedge fe_rst_n) begin
    last_fe_fall = $time;
    #1ps;
    if (core_rst_n) begin
      epoch_model++;
      fork
        begin
          int resets;
          resets = core_reset_start.size();
          #500ns;
          if (resets == core_reset_start.size()) begin
            check(advance_count == epoch_model, $sformatf("%0d advances 500 ns after the front-end reset fell, expected %0d", advance_count, epoch_model));
          end
        end
      join_none
    end
  end

  always @(negedge core_rst_n) begin
    epoch_model = 0;
    advance_count = 0;
  end

  // counted at the edge that the advance acts on, so a take at the next falling edge sees it
  always @(posedge core_clk) begin
    if (core_rst_n && core_rst_n_i && epoch_advance) begin
      check($time - last_fe_fall <= 500ns, $sformatf("epoch advanced %0d ns after the front-end reset fell", $time - last_fe_fall));
      advance_count++;
      epoch_changes++;
      if ($time - last_fe_fall > epoch_latency) begin
        epoch_latency = $time - last_fe_fall;
      end
    end
  end

  // resets at a random time inside a cycle
  task automatic pulse_fe_reset(input int cycles);
    #(real'($urandom_range(96000, 500)) * 1ps);
    fe_rst_n = 1'b0;
    #(FE_PERIOD * cycles);
    fe_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    #(real'($urandom_range(7000, 200)) * 1ps);
    core_rst_n = 1'b0;
    #(FE_PERIOD * cycles);
    core_rst_n = 1'b1;
  endtask

  // judge every slot: exactly one outcome, unless a core reset came close
  int judged = 0;

  task automatic judge_slots();
    for (int s = judged; s < slot_fate.size(); s++) begin
      bit excused;
      excused = near_core_reset(slot_end[s]);
      if (slot_fate[s] == RECEIVING) begin
        continue;
      end
      check(slot_outcomes[s] <= 1, $sformatf("slot %0d reported %0d times", s, slot_outcomes[s]));
      if (!excused) begin
        check(slot_outcomes[s] == 1, $sformatf("slot %0d number %0d fate %s ended %0t has no outcome", s, slot_numbers[s], slot_fate[s].name(), slot_end[s]));
      end
      judged = s + 1;
    end
  endtask

  task automatic settle();
    repeat (40) @(posedge fe_clk);
    judge_slots();
  endtask

  int offset;
  int dropped_before;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // both resets at power-up
    repeat (6) @(posedge fe_clk);
    fe_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);

    // back-to-back slots through several wraps, first chip in the first cycle after reset
    for (int k = 0; k < 6; k++) begin
      send_slot(864, k == 0 ? 8 : (k % 3 == 2 ? -1 : 1), k % 2 ? 5 : 0);
    end
    settle();
    check(reported_slots == 6, $sformatf("%0d of 6 slots reported", reported_slots));

    // front-end resets at random word offsets and across the wrap
    for (int k = 0; k < 24; k++) begin
      offset = (k < 6) ? 860 + k : $urandom_range(863, 0);
      fork
        send_slot(864, 1, 0);
        begin
          repeat (offset) @(posedge fe_clk);
          pulse_fe_reset(4 + (k % 3));
        end
      join
      repeat (1 + k % 2) send_slot(864, 1, 0);
      settle();
    end

    // front-end reset in every core cycle of a pointer step
    for (int k = 0; k < 26; k++) begin
      fork
        send_slot(864, 1, 0);
        begin
          repeat (300) @(posedge fe_clk);
          #(FE_PERIOD * 2 * k / 26 + 0.1ns);
          fe_rst_n = 1'b0;
          #(FE_PERIOD * 4);
          fe_rst_n = 1'b1;
        end
      join
      send_slot(864, 1, 0);
      settle();
    end

    // short slots end the slot before them
    for (int k = 0; k < 4; k++) begin
      send_slot($urandom_range(700, 2), 1, 0);
      send_slot(864, 1, 0);
      settle();
    end

    // core resets in mid-slot while chips keep arriving
    for (int k = 0; k < 12; k++) begin
      fork
        send_slot(864, 1, 0);
        begin
          repeat ($urandom_range(860, 1)) @(posedge fe_clk);
          pulse_core_reset(4);
        end
      join
      send_slot(864, 1, 0);
      send_slot(864, 1, 0);
      settle();
    end

    // core reset in every core cycle around the completion of a half
    for (int k = 0; k < 26; k++) begin
      fork
        send_slot(864, 1, 0);
        begin
          repeat (861) @(posedge fe_clk);
          #(FE_PERIOD * 2 * k / 26 + 0.05ns);
          core_rst_n = 1'b0;
          #(FE_PERIOD * 4);
          core_rst_n = 1'b1;
        end
      join
      send_slot(864, 1, 0);
      settle();
    end

    // both resets together at the minimum length
    for (int k = 0; k < 4; k++) begin
      fork
        send_slot(864, 1, 0);
        begin
          repeat ($urandom_range(860, 1)) @(posedge fe_clk);
          #(real'($urandom_range(96000, 500)) * 1ps);
          fe_rst_n = 1'b0;
          core_rst_n = 1'b0;
          #(FE_PERIOD * 4);
          fe_rst_n = 1'b1;
          core_rst_n = 1'b1;
        end
      join
      send_slot(864, 1, 0);
      settle();
    end

    // a complete half that waits across two front-end resets is taken with age 2
    hold_takes = 1'b1;
    send_slot(864, 1, 0);
    repeat (20) @(posedge fe_clk);
    check(slot_ready && slot_epoch == 2'd0, "complete half of the current epoch");
    for (int k = 0; k < 2; k++) begin
      pulse_fe_reset(4);
      repeat (20) @(posedge fe_clk);
      check(slot_ready && slot_epoch == 2'(k + 1), $sformatf("complete half of age %0d after %0d front-end resets", slot_epoch, k + 1));
    end
    pulse_fe_reset(4);
    repeat (20) @(posedge fe_clk);
    check(slot_ready && slot_epoch == 2'd2, "age stays at 2 after a third front-end reset");
    hold_takes = 1'b0;
    settle();
    check(old_takes == 1, $sformatf("%0d halves taken with age 2", old_takes));

    // both halves held: whole slots are dropped and reported
    dropped_before = dropped_events;
    hold_halves = 1'b1;
    drops_allowed = 1'b1;
    for (int k = 0; k < 5; k++) begin
      send_slot(864, 1, 0);
    end
    check(half_busy == 2'b11, "both halves busy while held");
    hold_halves = 1'b0;
    repeat (60) @(negedge core_clk);
    send_slot(864, 1, 0);
    send_slot(864, 1, 0);
    settle();
    check(dropped_events - dropped_before == 3, $sformatf("%0d of 3 held slots dropped", dropped_events - dropped_before));
    drops_allowed = 1'b0;

    // counters agree with the events
    repeat (200) @(negedge core_clk);
    check(lost_pulses == lost_events, $sformatf("%0d lost pulses, %0d lost events", lost_pulses, lost_events));
    check(dropped_pulses == dropped_events, $sformatf("%0d dropped pulses, %0d dropped events", dropped_pulses, dropped_events));
    check(last_strobe == 4'(slot_numbers[$]), "last strobe number");
    check(epoch_changes == 53, $sformatf("%0d epoch advances for 53 front-end resets alone", epoch_changes));

    $display("%0d slots sent, %0d reported, %0d lost, %0d dropped", slot_fate.size(), reported_slots, lost_events, dropped_events);
    $display("epoch advanced at most %0d ns after fe_rst_n fell", epoch_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

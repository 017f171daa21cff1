`timescale 1ns / 1ps

module jd_cmd_decoder_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [31:0]      cmd_data = '0;
  logic             cmd_valid = 1'b0;
  logic             cmd_ready;
  logic             epoch_advance = 1'b0;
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
  logic             slot_pop = 1'b0;
  logic             ls_valid;
  logic [6:0]       ls_index;
  logic [31:0]      ls_data;
  logic             ls_ready = 1'b0;
  logic             ls_busy;
  logic             count_lost = 1'b0;
  logic             count_dropped = 1'b0;
  logic             count_clamp = 1'b0;
  logic             count_unmatched = 1'b0;
  logic             rb_valid;
  logic [31:0]      rb_word;
  logic             rb_ready = 1'b0;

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

  always #3.759ns clk = ~clk;

  jd_cmd_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .count_lost       (count_lost),
    .count_dropped    (count_dropped),
    .count_clamp      (count_clamp),
    .count_unmatched  (count_unmatched),
    .last_strobe      (4'hA),
    .track_valid      (2'b10),
    .busy             (1'b1),
    .cycles_half      (16'h1234),
    .rb_valid         (rb_valid),
    .rb_word          (rb_word),
    .rb_ready         (rb_ready)
  );

  // inputs change on the falling edge
  bit ready_random = 1'b0;
  bit rb_hold = 1'b0;
  logic [31:0] readbacks [$];
  int ls_writes = 0;
  bit ls_ok = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      rb_ready = rb_hold ? 1'b0 : ready_random ? 1'($urandom_range(1, 0)) : 1'b1;
      ls_ready = ready_random ? 1'($urandom_range(1, 0)) : 1'b1;
      if (rb_valid && rb_ready) begin
        readbacks.push_back(rb_word);
      end
      if (ls_valid && ls_ready) begin
        ls_ok &= (ls_index == 7'(ls_writes)) && (ls_data == 32'(ls_writes * 65537 + 3));
        ls_writes++;
      end
    end
  end

  task automatic send(input logic [31:0] word);
    @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    @(posedge clk);
    while (!cmd_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send({4'h1, 4'h0, address, value});
  endtask

  task automatic read_register(input logic [7:0] address, input logic [15:0] expected, input string name);
    int count;
    count = readbacks.size();
    send({4'h2, 4'h0, address, 16'h0});
    repeat (20) @(negedge clk);
    check(readbacks.size() == count + 1, $sformatf("%s: one readback", name));
    if (readbacks.size() == count + 1) begin
      check(readbacks[$] == {4'h2, 4'h0, address, expected}, $sformatf("%s: read %h, expected %h", name, readbacks[$][15:0], expected));
    end
  endtask

  task automatic send_slot(input int codes, input int number, input int track, input int subframe);
    send({4'h3, 4'(codes), 4'(number), 2'(track), 2'b00, 8'(subframe), 8'h00});
    send({16'(number * 3 + 1), 16'(number * 3 + 2)});
    send({16'(number * 5 + 1), 16'(number * 5 + 2)});
    send({16'(number * 7 + 1), 16'(number * 7 + 2)});
    for (int w = 0; w <= codes / 4; w++) begin
      send({8'((4 * w + 3) * 16 + 3), 8'((4 * w + 2) * 16 + 2), 8'((4 * w + 1) * 16 + 1), 8'((4 * w) * 16 + 0)} ^ 32'(number));
    end
  endtask

  // returns in the cycle in which the port takes a header of this opcode
  task automatic wait_header(input logic [3:0] opcode);
    do begin
      @(negedge clk);
      #0.1;
    end while (!(cmd_valid && cmd_ready && cmd_data[31:28] == opcode));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    check(!cmd_ready, "cmd_ready low in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(cmd_ready, "cmd_ready high in the first cycle after reset");

    // reset values
    read_register(8'h00, 16'h0001, "CTRL reset");
    read_register(8'h0A, 16'h080B, "SHIFT_EST reset");
    read_register(8'h0B, 16'h0D01, "SHIFT_SYS reset");
    read_register(8'h0C, 16'h0006, "SHIFT_MF reset");
    read_register(8'h0D, 16'h0006, "SHIFT_SOFT reset");
    read_register(8'h15, 16'h006A, "SLOT_STATE");
    read_register(8'h16, 16'h1234, "CYCLES");
    read_register(8'h0E, 16'h0000, "unused address");

    // writes and reads in command order
    for (int r = 1; r <= 9; r++) begin
      write_register(8'(r), 16'(r * 4097));
    end
    write_register(8'h0A, 16'hFFFF);
    write_register(8'h10, 16'h5555);
    for (int r = 1; r <= 9; r++) begin
      read_register(8'(r), 16'(r * 4097), $sformatf("register %0d", r));
    end
    check(midamble[31:16] == 16'(2 * 4097) && scramble == 16'(9 * 4097), "midamble and scramble outputs");
    read_register(8'h0A, 16'h1F1F, "SHIFT_EST fields only");
    check(shift_corr == 5'h1F && shift_tap == 5'h1F, "shift outputs");
    read_register(8'h10, 16'h0000, "LOST ignores writes");

    // counters read and clear
    pulse(count_lost, 3);
    pulse(count_dropped, 2);
    pulse(count_clamp, 7);
    pulse(count_unmatched, 1);
    read_register(8'h10, 16'd3, "LOST");
    read_register(8'h10, 16'd0, "LOST cleared");
    read_register(8'h11, 16'd2, "DROPPED");
    read_register(8'h12, 16'd7, "CLAMPED");
    read_register(8'h14, 16'd1, "UNMATCHED");

    // a read in the cycle a counter counts
    fork
      read_register(8'h12, 16'd0, "CLAMPED during a count");
      begin
        @(posedge clk);
        while (!(cmd_valid && cmd_ready)) @(posedge clk);
        repeat (2) @(posedge clk);
        @(negedge clk);
        count_clamp = 1'b1;
        @(negedge clk);
        count_clamp = 1'b0;
      end
    join
    read_register(8'h12, 16'd1, "CLAMPED keeps the count");

    // saturation
    @(negedge clk);
    count_lost = 1'b1;
    repeat (70000) @(negedge clk);
    count_lost = 1'b0;
    read_register(8'h10, 16'hFFFF, "LOST saturates");

    // slot commands: two wait, the third stalls, refusals
    send_slot(15, 4, 0, 7);
    send_slot(2, 5, 1, 7);
    check(slot_valid && slot_number == 4 && slot_codes == 15 && slot_track == 0 && slot_subframe == 7, "queue head");
    check(slot_ar == 16'd13 && slot_q == 16'd14 && slot_r == 16'd21 && slot_sigma2 == 16'd22 && slot_p0 == 16'd29 && slot_floor == 16'd30, "slot parameters");
    check(slot_code_number[13] == 4'd13 && slot_code_shift[13] == 3'd1 && slot_code_number[0] == 4'd0 && slot_code_shift[0] == 3'd4, "code bytes");
    fork
      send_slot(0, 6, 3, 7);
      begin
        repeat (30) @(negedge clk);
        check(!cmd_ready, "cmd_ready low while two slot commands wait");
        check(slot_arriving, "held third slot command on its way");
        slot_pop = 1'b1;
        @(negedge clk);
        slot_pop = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 5 && slot_track == 1 && slot_codes == 2, "second command at the head");
    pulse(slot_pop, 1);
    check(slot_valid && slot_number == 6 && slot_track == 3, "third command at the head");
    pulse(slot_pop, 1);
    check(!slot_valid, "queue empty");
    send_slot(3, 7, 2, 8);
    send_slot(3, 8, 0, 7);
    send_slot(3, 9, 1, 8);
    send({4'h7, 28'h0});
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 9, "refused commands are discarded");
    read_register(8'h13, 16'd3, "REFUSED");
    pulse(slot_pop, 1);

    // epoch of the cycle a header is taken, not parsed: a third read stalls the parser with the
    // header behind it
    check(slot_epoch == 2'd0, "age 0 before any advance");
    rb_hold = 1'b1;
    repeat (3) begin
      send({4'h2, 4'h0, 8'h00, 16'h0});
    end
    fork
      send_slot(3, 12, 3, 10);
      begin
        repeat (20) @(negedge clk);
        check(!cmd_ready && !slot_valid, "slot header held behind a stalled read");
        pulse(epoch_advance, 1);
        repeat (5) @(negedge clk);
        rb_hold = 1'b0;
      end
    join
    send_slot(3, 13, 3, 11);
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 12 && slot_epoch == 2'd1, "header keeps the epoch it was taken in");
    pulse(slot_pop, 1);
    check(slot_valid && slot_number == 13 && slot_epoch == 2'd0, "next command carries the new epoch");
    pulse(slot_pop, 1);
    check(!slot_valid, "queue empty after the epoch change");

    // ages in both entries and in a held header, saturating at 2
    send_slot(3, 14, 3, 12);
    send_slot(3, 15, 3, 13);
    pulse(epoch_advance, 1);
    fork
      send_slot(3, 1, 3, 14);
      begin
        repeat (20) @(negedge clk);
        check(!cmd_ready && slot_valid && slot_number == 14 && slot_epoch == 2'd1, "head of age 1 with a header held");
        pulse(epoch_advance, 1);
        check(slot_valid && slot_number == 14 && slot_epoch == 2'd2, "command taken before two advances has age 2");
        pulse(epoch_advance, 1);
        check(slot_valid && slot_number == 14 && slot_epoch == 2'd2, "age stays at 2 after a third advance");
        pulse(slot_pop, 1);
        check(slot_valid && slot_number == 15 && slot_epoch == 2'd2, "second entry aged alike");
        pulse(slot_pop, 1);
      end
    join
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 1 && slot_epoch == 2'd2, "held header aged across two advances");
    pulse(slot_pop, 1);

    // a header taken in the cycle of an advance arrives aged
    fork
      send_slot(3, 2, 3, 15);
      pulse(epoch_advance, 1);
    join
    send_slot(3, 3, 3, 0);
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 2 && slot_epoch == 2'd1, "header taken with the advance is of the previous epoch");
    pulse(slot_pop, 1);
    check(slot_valid && slot_number == 3 && slot_epoch == 2'd0, "header after the advance is of the current epoch");
    pulse(slot_pop, 1);
    check(!slot_valid, "queue empty after the ages");
    repeat (10) @(negedge clk);
    readbacks.delete();

    // a slot command is on its way from the cycle after its header is taken until it is at the
    // head, and a refused one never is
    check(!slot_arriving, "no slot command on its way");
    fork
      send_slot(5, 14, 3, 12);
      begin
        int gaps;
        gaps = 0;
        wait_header(4'h3);
        do begin
          @(negedge clk);
          #0.1;
          gaps += int'(!slot_valid && !slot_arriving);
        end while (!slot_valid);
        check(gaps == 0, $sformatf("slot command neither on its way nor waiting in %0d cycles", gaps));
      end
    join
    pulse(slot_pop, 1);
    check(!slot_valid && !slot_arriving, "queue empty and nothing on its way");
    fork
      send_slot(5, 15, 2, 12);
      begin
        int seen;
        seen = 0;
        repeat (20) begin
          @(negedge clk);
          #0.1;
          seen += int'(slot_arriving);
        end
        check(seen == 0, "refused slot command never on its way");
      end
    join
    read_register(8'h13, 16'd1, "REFUSED after the refused command");
    readbacks.delete();

    // least-squares sequence, with stalls, busy from the cycle after its header is taken until
    // its last word leaves
    ready_random = 1'b1;
    check(!ls_busy, "no sequence load before LOAD_LS");
    fork
      begin
        send({4'h4, 28'h0});
        for (int i = 0; i < 128; i++) begin
          send(32'(i * 65537 + 3));
        end
      end
      begin
        int gaps;
        gaps = 0;
        wait_header(4'h4);
        do begin
          @(negedge clk);
          #0.1;
          gaps += int'(!ls_busy);
        end while (!(ls_valid && ls_ready && ls_index == 7'd127));
        check(gaps == 0, $sformatf("sequence load not busy in %0d cycles", gaps));
        @(negedge clk);
        #0.1;
        check(!ls_busy, "sequence load not busy after its last word");
      end
    join
    repeat (20) @(negedge clk);
    check(ls_writes == 128 && ls_ok, $sformatf("%0d least-squares writes in order", ls_writes));
    ready_random = 1'b0;
    read_register(8'h00, 16'h0001, "command after LOAD_LS");

    // reset clears registers, queue and subframe history
    send_slot(1, 10, 0, 9);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!cmd_ready && !slot_valid && !rb_valid && !ls_valid, "outputs idle in reset");
    rst_n = 1'b1;
    read_register(8'h01, 16'h0000, "MIDAMBLE0 after reset");
    send_slot(1, 11, 0, 9);
    repeat (3) @(negedge clk);
    check(slot_valid && slot_number == 11, "subframe history cleared by reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

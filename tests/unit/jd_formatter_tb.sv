`timescale 1ns / 1ps

module jd_formatter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [4:0]  shift_soft = 5'd6;
  logic        hdr_valid = 1'b0;
  logic [31:0] hdr_word = '0;
  logic        hdr_ready;
  logic        sym_valid = 1'b0;
  logic [31:0] sym_entry = '0;
  logic        sym_ready;
  logic        rb_valid = 1'b0;
  logic [31:0] rb_word = '0;
  logic        rb_ready;
  logic        ev_valid = 1'b0;
  logic [31:0] ev_word = '0;
  logic        ev_ready;
  logic        ev2_valid = 1'b0;
  logic [31:0] ev2_word = '0;
  logic        ev2_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        drained;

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

  jd_formatter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift_soft (shift_soft),
    .hdr_valid  (hdr_valid),
    .hdr_word   (hdr_word),
    .hdr_ready  (hdr_ready),
    .sym_valid  (sym_valid),
    .sym_entry  (sym_entry),
    .sym_ready  (sym_ready),
    .rb_valid   (rb_valid),
    .rb_word    (rb_word),
    .rb_ready   (rb_ready),
    .ev_valid   (ev_valid),
    .ev_word    (ev_word),
    .ev_ready   (ev_ready),
    .ev2_valid  (ev2_valid),
    .ev2_word   (ev2_word),
    .ev2_ready  (ev2_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .drained    (drained)
  );

  // round half up, then limit to 8 bits
  function automatic logic [7:0] soft_value(input logic [15:0] part, input int shift);
    longint value;
    value = longint'($signed(part));
    if (shift > 0) begin
      value = (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  logic [31:0] received [$];
  logic [31:0] expected [$];
  bit          ready_random = 1'b1;
  bit          valid_held = 1'b1;
  logic [31:0] last_data;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (last_valid && !last_ready) begin
        valid_held &= res_valid && (res_data == last_data);
      end
      res_ready = ready_random ? 1'($urandom_range(3, 0) != 0) : 1'b1;
      if (res_valid && res_ready) begin
        received.push_back(res_data);
      end
      last_valid = res_valid;
      last_ready = res_ready;
      last_data = res_data;
    end
  end

  task automatic offer(ref logic valid, ref logic [31:0] word, ref logic ready, input logic [31:0] value);
    @(negedge clk);
    valid = 1'b1;
    word = value;
    @(posedge clk);
    while (!ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    valid = 1'b0;
  endtask

  task automatic slot_packet(input int codes, input int shift, input int slot);
    logic [31:0] header;
    logic [15:0] first;
    int entries;
    header = {4'h1, 4'(codes), 4'(slot), 2'b01, 2'b00, 8'(slot * 3), 8'(slot)};
    entries = 44 * (codes + 1);
    expected.push_back(header);
    shift_soft = 5'(shift);
    offer(hdr_valid, hdr_word, hdr_ready, header);
    shift_soft = 5'(shift + 1);
    check(!drained, "drained low once a header is taken");
    for (int e = 0; e < entries; e++) begin
      logic [31:0] entry;
      entry = $urandom();
      if (e % 7 == 0) begin
        entry = {16'h8000, 16'h7FFF};
      end
      if (e % 2 == 0) begin
        first = {soft_value(entry[31:16], shift), soft_value(entry[15:0], shift)};
      end else begin
        expected.push_back({soft_value(entry[31:16], shift), soft_value(entry[15:0], shift), first});
      end
      @(negedge clk);
      sym_valid = 1'b1;
      sym_entry = entry;
      @(posedge clk);
      while (!sym_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      sym_valid = 1'b0;
      repeat ($urandom_range(2, 0)) @(negedge clk);
    end
    @(negedge clk);
    check(drained, "drained once every entry is taken");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check(!res_valid && !hdr_ready && !rb_ready && !sym_ready, "idle in reset");
    rst_n = 1'b1;

    // single words
    expected.push_back(32'h2012_3456);
    offer(rb_valid, rb_word, rb_ready, 32'h2012_3456);
    expected.push_back(32'h3050_0002);
    offer(ev_valid, ev_word, ev_ready, 32'h3050_0002);

    // items that become ready during a packet follow it, in their order
    fork
      slot_packet(3, 6, 1);
      begin
        repeat (8) @(negedge clk);
        offer(ev2_valid, ev2_word, ev2_ready, 32'h3070_0004);
      end
      begin
        repeat (12) @(negedge clk);
        offer(rb_valid, rb_word, rb_ready, 32'h2011_0001);
      end
      begin
        repeat (15) @(negedge clk);
        offer(ev_valid, ev_word, ev_ready, 32'h3030_0002);
      end
    join
    expected.push_back(32'h3070_0004);
    expected.push_back(32'h2011_0001);
    expected.push_back(32'h3030_0002);
    repeat (30) @(negedge clk);
    check(received == expected, "packet, then events and readback in arrival order");

    // same cycle: slot header, readback, event, sequencer event
    received.delete();
    expected.delete();
    ready_random = 1'b0;
    fork
      offer(ev2_valid, ev2_word, ev2_ready, 32'h3010_0004);
      offer(ev_valid, ev_word, ev_ready, 32'h3020_0001);
      offer(rb_valid, rb_word, rb_ready, 32'h2016_0042);
      slot_packet(0, 0, 2);
    join
    repeat (10) @(negedge clk);
    check(received.size() == 26 && received[0][31:28] == 4'h1 && received[23] == 32'h2016_0042 && received[24] == 32'h3020_0001 && received[25] == 32'h3010_0004,
          "one cycle: header, readback, event, sequencer event");

    // shifts, saturation and stalls on the result port
    ready_random = 1'b1;
    for (int k = 0; k < 5; k++) begin
      int shifts [5] = '{0, 6, 15, 16, 31};
      received.delete();
      expected.delete();
      slot_packet(15 - k, shifts[k], 3 + k);
      repeat (40) @(negedge clk);
      check(received == expected, $sformatf("packet of %0d codes at shift %0d", 16 - k, shifts[k]));
    end
    check(valid_held, "res_valid and res_data held until taken");

    // reset in mid-packet
    fork
      slot_packet(2, 4, 9);
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    sym_valid = 1'b0;
    hdr_valid = 1'b0;
    @(negedge clk);
    check(!res_valid && drained, "reset drops the packet");
    rst_n = 1'b1;
    received.delete();
    expected.delete();
    expected.push_back(32'h2000_0001);
    offer(rb_valid, rb_word, rb_ready, 32'h2000_0001);
    repeat (10) @(negedge clk);
    check(received == expected, "readback in the first cycles after reset");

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

module jd_chip_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] chip_data,
  input  logic        chip_valid,
  input  logic        chip_slot,
  input  logic [1:0]  busy,
  output logic [3:0]  wr_req,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [9:0]  pointer_gray,
  output logic        receiving,
  output logic        strobe_toggle,
  output logic        restart,
  output logic [3:0]  record_number,
  output logic        record_half,
  output logic        record_dropped
);

  localparam logic [9:0] CODE_FIRST = 10'd80;
  localparam logic [9:0] CODE_MIDDLE = 10'd512;
  localparam logic [9:0] CODE_LAST = 10'd943;
  localparam logic [9:0] HALF_WORDS = 10'd432;

  // input registers
  logic [15:0] chip_in_q;
  logic        valid_in_q;
  logic        slot_in_q;
  logic [15:0] chip_q;
  logic        valid_q;
  logic        slot_q;

  always_ff @(posedge clk) begin
    chip_in_q <= chip_data;
    valid_in_q <= chip_valid;
    slot_in_q <= chip_slot;
    chip_q <= chip_in_q;
    valid_q <= valid_in_q;
    slot_q <= slot_in_q;
  end

  // late reset
  // Assertion is held back two cycles so that the words of chips taken before the reset are
  // written and claimed by the pointer before it clears. Release is not delayed.
  logic [1:0] reset_delay_q;
  logic       writer_rst_n;

  always_ff @(posedge clk) begin
    reset_delay_q <= {reset_delay_q[0], rst_n};
  end

  assign writer_rst_n = rst_n | reset_delay_q[0] | reset_delay_q[1];

  // busy levels from the core
  logic [1:0] busy_seen;

  jd_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_busy_sync (
    .clk (clk),
    .d   (busy),
    .q   (busy_seen)
  );

  // chip intake
  logic        receiving_q;
  logic [9:0]  chip_count_q;
  logic [15:0] even_chip_q;
  logic [9:0]  write_word_q;
  logic        slot_half_q;
  logic        number_started_q;
  logic [3:0]  last_number_q;
  logic        take;
  logic        strobe;
  logic        abort;
  logic        target_half;
  logic        drop;
  logic        write_now;
  logic [3:0]  number;
  logic [9:0]  write_word_next;

  assign take = valid_q & rst_n;
  assign strobe = take & slot_q;
  assign abort = strobe & receiving_q;
  assign target_half = abort ? slot_half_q : (write_word_q >= HALF_WORDS);
  assign drop = strobe & ~abort & busy_seen[target_half];
  assign write_now = take & ~slot_q & receiving_q & chip_count_q[0];
  assign number = number_started_q ? last_number_q + 4'd1 : 4'd0;
  assign write_word_next = (write_word_q == 10'd863) ? 10'd0 : write_word_q + 10'd1;

  always_ff @(posedge clk) begin
    if (!writer_rst_n) begin
      receiving_q <= 1'b0;
      chip_count_q <= 10'd0;
      write_word_q <= 10'd0;
      slot_half_q <= 1'b0;
      number_started_q <= 1'b0;
      last_number_q <= 4'd0;
      strobe_toggle <= 1'b0;
    end else if (strobe) begin
      number_started_q <= 1'b1;
      last_number_q <= number;
      strobe_toggle <= abort | ~strobe_toggle;
      if (!drop) begin
        receiving_q <= 1'b1;
        chip_count_q <= 10'd1;
        slot_half_q <= target_half;
        write_word_q <= target_half ? HALF_WORDS : 10'd0;
      end
    end else if (take && receiving_q) begin
      chip_count_q <= chip_count_q + 10'd1;
      if (chip_count_q == 10'd863) begin
        receiving_q <= 1'b0;
      end
      if (write_now) begin
        write_word_q <= write_word_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      even_chip_q <= chip_q;
    end else if (take && !chip_count_q[0]) begin
      even_chip_q <= chip_q;
    end
  end

  // strobe record, held until the next strobe
  always_ff @(posedge clk) begin
    if (strobe) begin
      record_number <= number;
      record_half <= target_half;
      record_dropped <= drop;
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (!writer_rst_n) begin
      wr_req <= 4'b0000;
    end else begin
      wr_req <= write_now ? 4'b0001 << write_word_q[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_addr <= write_word_q[9:2];
      wr_data <= {chip_q, even_chip_q};
    end
  end

  // write pointer
  // A word is claimed one cycle after the macro writes it.
  logic       commit_q;
  logic [9:0] pointer_q;
  logic [9:0] pointer_next;

  always_comb begin
    pointer_next = pointer_q;
    if (abort) begin
      pointer_next = slot_half_q ? CODE_MIDDLE : CODE_FIRST;
    end else if (commit_q) begin
      pointer_next = (pointer_q == CODE_LAST) ? CODE_FIRST : pointer_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!writer_rst_n) begin
      commit_q <= 1'b0;
      pointer_q <= CODE_FIRST;
      pointer_gray <= CODE_FIRST ^ (CODE_FIRST >> 1);
    end else begin
      commit_q <= |wr_req & ~abort;
      pointer_q <= pointer_next;
      pointer_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  // restart level
  always_ff @(posedge clk) begin
    if (!writer_rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= abort;
    end
  end

  assign receiving = receiving_q;

endmodule

module jd_chip_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic [9:0]  pointer_gray,
  input  logic        receiving,
  input  logic        strobe_toggle,
  input  logic        restart,
  input  logic [3:0]  record_number,
  input  logic        record_half,
  input  logic        record_dropped,
  output logic [1:0]  busy,
  output logic        slot_ready,
  output logic        slot_half,
  output logic [3:0]  slot_number,
  output logic [1:0]  slot_epoch,
  input  logic        slot_take,
  input  logic [1:0]  half_release,
  output logic        event_valid,
  output logic [31:0] event_word,
  input  logic        event_ready,
  output logic        lost_pulse,
  output logic        dropped_pulse,
  output logic [3:0]  last_strobe,
  output logic        fe_in_reset,
  output logic        epoch_advance
);

  localparam logic [9:0] GRAY_80 = 10'd80 ^ (10'd80 >> 1);
  localparam logic [9:0] GRAY_511 = 10'd511 ^ (10'd511 >> 1);
  localparam logic [9:0] GRAY_512 = 10'd512 ^ (10'd512 >> 1);
  localparam logic [9:0] GRAY_943 = 10'd943 ^ (10'd943 >> 1);
  localparam int EVENTS = 4;

  // synchronizers
  // The pointer group passes two more stages than the restart level, so the level is seen at
  // least one cycle ahead of any pointer value captured after a clear.
  logic        restart_seen;
  logic        fe_reset_seen;
  logic [11:0] state_synced;
  logic [11:0] state_delay_q;
  logic [11:0] state_q;

  jd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_restart_sync (
    .clk (clk),
    .d   (restart),
    .q   (restart_seen)
  );

  jd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fe_reset_sync (
    .clk (clk),
    .d   (~fe_rst_n),
    .q   (fe_reset_seen)
  );

  jd_sync #(
    .WIDTH  (12),
    .STAGES (2)
  ) u_state_sync (
    .clk (clk),
    .d   ({pointer_gray, receiving, strobe_toggle}),
    .q   (state_synced)
  );

  always_ff @(posedge clk) begin
    state_delay_q <= state_synced;
    state_q <= state_delay_q;
  end

  logic [9:0] gray;
  logic       receiving_seen;
  logic       toggle_seen;

  assign gray = state_q[11:2];
  assign receiving_seen = state_q[1];
  assign toggle_seen = state_q[0];

  // front-end tracking
  // A core reset only pauses the tracking, because the front end keeps receiving. A front-end
  // reset or restart clears it, and it resumes 4 cycles after the level falls.
  logic       awaiting_q;
  logic [1:0] settle_q;
  logic       tracking_q;
  logic       restart_prev_q;
  logic       toggle_prev_q;
  logic [9:0] gray_prev_q;
  logic       strobe_seen;
  logic       lost_now;
  logic [1:0] complete;

  assign strobe_seen = tracking_q & ~restart_seen & (toggle_seen != toggle_prev_q);
  assign lost_now = rst_n & tracking_q & restart_seen & ~restart_prev_q & receiving_seen;
  assign complete[0] = rst_n & tracking_q & ~restart_seen & (gray_prev_q == GRAY_511) & (gray == GRAY_512);
  assign complete[1] = rst_n & tracking_q & ~restart_seen & (gray_prev_q == GRAY_943) & (gray == GRAY_80);

  always_ff @(posedge clk) begin
    restart_prev_q <= restart_seen;
    gray_prev_q <= gray;
  end

  always_ff @(posedge clk) begin
    if (fe_reset_seen) begin
      awaiting_q <= 1'b1;
    end else if (restart_seen) begin
      awaiting_q <= 1'b0;
    end
  end

  // front-end reset epoch
  // The epoch follows the synchronized reset, not the restart level, because a short slot also
  // raises the restart level and keeps its numbering. Each half keeps the age of its epoch, the
  // number of resets seen since it completed. A half that completes after the reset is seen but
  // before the restart was written before the reset, so while awaiting_q is set it starts at 1.
  logic [1:0] half_epoch;

  assign epoch_advance = rst_n & fe_reset_seen & ~awaiting_q;
  assign half_epoch = {1'b0, awaiting_q};

  always_ff @(posedge clk) begin
    if (restart_seen) begin
      settle_q <= 2'd0;
      tracking_q <= 1'b0;
    end else if (!rst_n) begin
      settle_q <= 2'd0;
      tracking_q <= 1'b0;
    end else if (!tracking_q && !awaiting_q) begin
      settle_q <= settle_q + 2'd1;
      if (settle_q == 2'd3) begin
        tracking_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart_seen) begin
      toggle_prev_q <= 1'b0;
    end else if (strobe_seen) begin
      toggle_prev_q <= toggle_seen;
    end
  end

  // strobe records
  logic       record_pending_q;
  logic [3:0] record_number_q;
  logic       record_half_q;
  logic       record_dropped_q;
  logic       record_apply;
  logic       drop_now;
  logic [1:0][3:0] half_number_q;

  always_ff @(posedge clk) begin
    if (strobe_seen) begin
      record_number_q <= record_number;
      record_half_q <= record_half;
      record_dropped_q <= record_dropped;
    end
  end

  assign record_apply = record_pending_q & ~lost_now;
  assign drop_now = rst_n & record_apply & record_dropped_q;

  always_ff @(posedge clk) begin
    if (restart_seen || !tracking_q) begin
      record_pending_q <= 1'b0;
    end else if (strobe_seen) begin
      record_pending_q <= 1'b1;
    end else if (record_apply) begin
      record_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_apply && !record_dropped_q) begin
      half_number_q[record_half_q] <= record_number_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_strobe <= 4'd0;
    end else if (record_apply) begin
      last_strobe <= record_number_q;
    end
  end

  // busy levels and slot order
  logic [1:0]      taken_q;
  logic            newest_q;
  logic [1:0][3:0] ready_number_q;
  logic [1:0][1:0] ready_epoch_q;
  logic [1:0]      pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
      taken_q <= 2'b00;
      newest_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          busy[h] <= 1'b0;
          taken_q[h] <= 1'b0;
        end else if (complete[h]) begin
          busy[h] <= 1'b1;
        end else if (slot_take && slot_half == 1'(h)) begin
          taken_q[h] <= 1'b1;
        end
      end
      if (complete[0]) begin
        newest_q <= 1'b0;
      end else if (complete[1]) begin
        newest_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (complete[h]) begin
        ready_number_q[h] <= half_number_q[h];
        ready_epoch_q[h] <= jd_pkg::epoch_aged(half_epoch, epoch_advance);
      end else begin
        ready_epoch_q[h] <= jd_pkg::epoch_aged(ready_epoch_q[h], epoch_advance);
      end
    end
  end

  assign pending = busy & ~taken_q;
  assign slot_ready = |pending;
  assign slot_half = (&pending) ? ~newest_q : pending[1];
  assign slot_number = ready_number_q[slot_half];
  assign slot_epoch = ready_epoch_q[slot_half];

  // event queue
  // An event that finds the queue full has no word of its own. It marks the newest queued
  // word instead (bit 3), so the receiver knows to read LOST and DROPPED.
  logic [EVENTS-1:0][5:0] event_q;
  logic [EVENTS-1:0]      event_overflow_q;
  logic [1:0]             event_head_q;
  logic [1:0]             event_tail_q;
  logic [2:0]             event_count_q;
  logic                   event_new;
  logic                   event_push;
  logic                   event_pop;
  logic                   event_lost;
  logic [5:0]             event_entry;

  assign event_new = lost_now | drop_now;
  assign event_pop = event_valid & event_ready;
  assign event_push = event_new & ((event_count_q != 3'(EVENTS)) | event_pop);
  assign event_lost = event_new & ~event_push;
  assign event_entry = lost_now ? {half_number_q[gray[9]], 2'b01} : {record_number_q, 2'b10};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head_q <= 2'd0;
      event_tail_q <= 2'd0;
      event_count_q <= 3'd0;
    end else begin
      if (event_push) begin
        event_tail_q <= event_tail_q + 2'd1;
      end
      if (event_pop) begin
        event_head_q <= event_head_q + 2'd1;
      end
      event_count_q <= event_count_q + 3'(event_push) - 3'(event_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_q[event_tail_q] <= event_entry;
      event_overflow_q[event_tail_q] <= 1'b0;
    end
    if (event_lost) begin
      event_overflow_q[event_tail_q - 2'd1] <= 1'b1;
    end
  end

  assign event_valid = (event_count_q != 3'd0);
  assign event_word = {4'h3, 4'h0, event_q[event_head_q][5:2], 16'h0, event_overflow_q[event_head_q], 1'b0, event_q[event_head_q][1:0]};

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
    end else begin
      lost_pulse <= lost_now;
      dropped_pulse <= drop_now;
    end
  end

  assign fe_in_reset = restart_seen;

endmodule

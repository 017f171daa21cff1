module jd_chip_buffer (
  input  logic             fe_clk,
  input  logic             fe_rst_n,
  input  logic [15:0]      chip_data,
  input  logic             chip_valid,
  input  logic             chip_slot,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             test_en,
  input  logic [3:0]       rd_req,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0][31:0] rd_data,
  output logic [3:0]       rd_valid,
  output logic             slot_ready,
  output logic             slot_half,
  output logic [3:0]       slot_number,
  output logic [1:0]       slot_epoch,
  input  logic             slot_take,
  input  logic [1:0]       half_release,
  output logic [1:0]       half_busy,
  output logic             event_valid,
  output logic [31:0]      event_word,
  input  logic             event_ready,
  output logic             lost_pulse,
  output logic             dropped_pulse,
  output logic [3:0]       last_strobe,
  output logic             fe_in_reset,
  output logic             epoch_advance
);

  logic [3:0]  wr_req;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [9:0]  pointer_gray;
  logic        receiving;
  logic        strobe_toggle;
  logic        restart;
  logic [3:0]  record_number;
  logic        record_half;
  logic        record_dropped;

  jd_chip_writer u_writer (
    .clk            (fe_clk),
    .rst_n          (fe_rst_n),
    .chip_data      (chip_data),
    .chip_valid     (chip_valid),
    .chip_slot      (chip_slot),
    .busy           (half_busy),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .pointer_gray   (pointer_gray),
    .receiving      (receiving),
    .strobe_toggle  (strobe_toggle),
    .restart        (restart),
    .record_number  (record_number),
    .record_half    (record_half),
    .record_dropped (record_dropped)
  );

  jd_chip_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fe_rst_n       (fe_rst_n),
    .pointer_gray   (pointer_gray),
    .receiving      (receiving),
    .strobe_toggle  (strobe_toggle),
    .restart        (restart),
    .record_number  (record_number),
    .record_half    (record_half),
    .record_dropped (record_dropped),
    .busy           (half_busy),
    .slot_ready     (slot_ready),
    .slot_half      (slot_half),
    .slot_number    (slot_number),
    .slot_epoch     (slot_epoch),
    .slot_take      (slot_take),
    .half_release   (half_release),
    .event_valid    (event_valid),
    .event_word     (event_word),
    .event_ready    (event_ready),
    .lost_pulse     (lost_pulse),
    .dropped_pulse  (dropped_pulse),
    .last_strobe    (last_strobe),
    .fe_in_reset    (fe_in_reset),
    .epoch_advance  (epoch_advance)
  );

  // ring banks, word w in bank w[1:0] at address w >> 2
  jd_sram_2p u_cb0 (
    .a_clk     (fe_clk),
    .a_req     (wr_req[0]),
    .a_addr    (wr_addr),
    .a_wdata   (wr_data),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .b_req     (rd_req[0]),
    .b_addr    (rd_addr[0]),
    .b_rdata   (rd_data[0]),
    .b_rvalid  (rd_valid[0]),
    .test_mode (test_mode),
    .test_en   (test_en)
  );

  jd_sram_2p u_cb1 (
    .a_clk     (fe_clk),
    .a_req     (wr_req[1]),
    .a_addr    (wr_addr),
    .a_wdata   (wr_data),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .b_req     (rd_req[1]),
    .b_addr    (rd_addr[1]),
    .b_rdata   (rd_data[1]),
    .b_rvalid  (rd_valid[1]),
    .test_mode (test_mode),
    .test_en   (test_en)
  );

  jd_sram_2p u_cb2 (
    .a_clk     (fe_clk),
    .a_req     (wr_req[2]),
    .a_addr    (wr_addr),
    .a_wdata   (wr_data),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .b_req     (rd_req[2]),
    .b_addr    (rd_addr[2]),
    .b_rdata   (rd_data[2]),
    .b_rvalid  (rd_valid[2]),
    .test_mode (test_mode),
    .test_en   (test_en)
  );

  jd_sram_2p u_cb3 (
    .a_clk     (fe_clk),
    .a_req     (wr_req[3]),
    .a_addr    (wr_addr),
    .a_wdata   (wr_data),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .b_req     (rd_req[3]),
    .b_addr    (rd_addr[3]),
    .b_rdata   (rd_data[3]),
    .b_rvalid  (rd_valid[3]),
    .test_mode (test_mode),
    .test_en   (test_en)
  );

endmodule

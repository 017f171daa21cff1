module jd_sram_2p (
  input  logic        a_clk,
  input  logic        a_req,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_req,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
  output logic        b_rvalid,
  input  logic        test_mode,
  input  logic        test_en
);

  logic [31:0] b_dout;
  logic        b_read_q;
  logic        b_read_clk;

  // port A writes whole words, port B only reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_req & ~test_mode),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (b_clk),
    .B_MEN       (b_req & ~test_mode),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'h0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // port B read register beside the macro
  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_read_q <= 1'b0;
      b_rvalid <= 1'b0;
    end else begin
      b_read_q <= b_req;
      b_rvalid <= b_read_q;
    end
  end

  jd_clock_gate u_read_gate (
    .clk     (b_clk),
    .en      (b_read_q),
    .test_en (test_en),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

endmodule

module jd_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic [63:0] dout;
  logic [63:0] bit_mask;
  logic        read_q;
  logic        read_clk;

  // one net per entry
  assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (req & ~test_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // read register beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_q <= req & ~we;
      rvalid <= read_q;
    end
  end

  jd_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule

module jd_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             op_valid,
  input  logic             op_ready,
  input  logic             op_chip_rd,
  input  logic [9:0]       op_chip_word,
  input  logic             op_chip_odd,
  output logic [3:0]       cb_rd_req,
  output logic [3:0][7:0]  cb_rd_addr,
  input  logic [3:0][31:0] cb_rd_data,
  output logic [31:0]      chip_entry
);

  // request registers
  // The address follows a waiting operation, which holds it until accepted, so only the request
  // waits for the accept.
  always_ff @(posedge clk) begin
    cb_rd_req <= '0;
    if (op_valid && op_ready && op_chip_rd) begin
      cb_rd_req[op_chip_word[1:0]] <= 1'b1;
    end
    if (op_chip_rd) begin
      cb_rd_addr[op_chip_word[1:0]] <= op_chip_word[9:2];
    end
    if (!rst_n) begin
      cb_rd_req <= '0;
    end
  end

  // bank and half select follow the read
  // The chip is picked from the read words as they arrive and registered, so chip_entry leaves this
  // unit from a flop.
  logic [2:0][2:0] select_pipe;
  logic [15:0]     chip;
  logic [15:0]     chip_q;

  always_ff @(posedge clk) begin
    select_pipe[0] <= {op_chip_word[1:0], op_chip_odd};
    select_pipe[1] <= select_pipe[0];
    select_pipe[2] <= select_pipe[1];
  end

  assign chip = cb_rd_data[select_pipe[2][2:1]][select_pipe[2][0]*16 +: 16];

  always_ff @(posedge clk) begin
    chip_q <= chip;
  end

  assign chip_entry = {{8{chip_q[15]}}, chip_q[15:8], {8{chip_q[7]}}, chip_q[7:0]};

endmodule

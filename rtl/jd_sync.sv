module jd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic [WIDTH-1:0]        d,
  output logic [COPIES*WIDTH-1:0] q
);

  // stages carry no reset and no gate, so each feeds only the next flop
  logic [WIDTH-1:0] sync_stage0_q;
  logic [WIDTH-1:0] sync_stage_q [1:STAGES-1];

  always_ff @(posedge clk) begin
    sync_stage0_q <= d;
  end

  always_ff @(posedge clk) begin
    sync_stage_q[1] <= sync_stage0_q;
    for (int k = 2; k < STAGES; k++) begin
      sync_stage_q[k] <= sync_stage_q[k - 1];
    end
  end

  if (COPIES == 1) begin : gen_single
    assign q = sync_stage_q[STAGES - 1];
  end else begin : gen_copies
    // One output flop for each copy behind the last stage, so that the first stage feeds the second
    // alone. Each copy is kept, because synthesis would otherwise merge the identical flops into one.
    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
      logic [WIDTH-1:0] sync_copy_q;

      (* keep *)
      always_ff @(posedge clk) begin
        sync_copy_q <= sync_stage_q[STAGES - 1];
      end

      assign q[c * WIDTH +: WIDTH] = sync_copy_q;
    end
  end

endmodule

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
  // With several copies, every stage after the first is repeated for each copy. Each copy is a
  // synchronizer of its own behind the shared first stage, and all of them change in the same cycle.
  logic [WIDTH-1:0]        sync_stage0_q;
  logic [COPIES*WIDTH-1:0] sync_stage_q [1:STAGES-1];

  always_ff @(posedge clk) begin
    sync_stage0_q <= d;
  end

  // kept, so that synthesis does not merge the copies back into one flop
  (* keep *)
  always_ff @(posedge clk) begin
    sync_stage_q[1] <= {COPIES{sync_stage0_q}};
    for (int k = 2; k < STAGES; k++) begin
      sync_stage_q[k] <= sync_stage_q[k - 1];
    end
  end

  assign q = sync_stage_q[STAGES - 1];

endmodule

module iopmp_sync #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic d,
  output logic q_early,
  output logic q
);

  logic [DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[DEPTH-2:0], d};
  end

  // q one edge early, which has passed two stages only where DEPTH is 3 or more
  assign q_early = stage[DEPTH-2];
  assign q = stage[DEPTH-1];

endmodule

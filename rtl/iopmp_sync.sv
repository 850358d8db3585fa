module iopmp_sync #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[DEPTH-2:0], d};
  end

  assign q = stage[DEPTH-1];

endmodule

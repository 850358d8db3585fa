// formal stand-in for the macro: a read returns any value, an idle cycle holds the output
// the harness drives fresh, and ties it between two copies where they read one row together
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] fresh;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= fresh;
    end
  end

endmodule

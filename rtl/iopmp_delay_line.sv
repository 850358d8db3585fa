module iopmp_delay_line
  import iopmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic                      in_probe,
  input  logic [$clog2(PORTS)-1:0]  in_port,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic [FAULT_W-1:0]        in_fault,
  input  logic [$clog2(SLICES)-1:0] in_slice,

  output logic                      out_valid,
  output logic                      out_probe,
  output logic [$clog2(PORTS)-1:0]  out_port,
  output logic [TAG_W-1:0]          out_tag,
  output logic [FAULT_W-1:0]        out_fault,
  output logic [$clog2(SLICES)-1:0] out_slice
);

  // broadcast, slice input, the stages and the slice output
  localparam int DEPTH = STAGES + 3;
  localparam int PAYLOAD_W = $clog2(PORTS) + TAG_W + FAULT_W + $clog2(SLICES);

  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0]              probe;
  logic [DEPTH-1:0]              valid_chain;
  logic [DEPTH-1:0]              probe_chain;
  logic [DEPTH:0][PAYLOAD_W-1:0] payload;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      probe <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
      probe <= {probe[DEPTH-2:0], in_probe};
    end
  end

  // a check carries its port, tag and fault, a probe the slice that owns its entry
  assign valid_chain = {valid[DEPTH-2:0], in_valid};
  assign probe_chain = {probe[DEPTH-2:0], in_probe};
  assign payload[0] = {in_port, in_tag, in_fault, in_slice};

  for (genvar step = 1; step <= DEPTH; step++) begin : g_step
    logic                 step_clk;
    logic [PAYLOAD_W-1:0] held;

    iopmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_chain[step-1] | probe_chain[step-1]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      held <= payload[step-1];
    end

    assign payload[step] = held;
  end

  assign out_valid = valid[DEPTH-1];
  assign out_probe = probe[DEPTH-1];
  assign {out_port, out_tag, out_fault, out_slice} = payload[DEPTH];

endmodule

module iopmp_slot
  import iopmp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_check,
  input  logic [1:0] in_op,
  input  logic [DOMAIN_W-1:0] in_domain,
  input  logic [GRANULE_W-1:0] in_first,
  input  logic [GRANULE_W-1:0] in_last,
  input  logic in_write,
  input  logic [SLICE_INDEX_W-1:0] in_index,
  input  logic [ENTRY_W-1:0] in_entry,
  output logic out_check,
  output logic [1:0] out_op,
  output logic [DOMAIN_W-1:0] out_domain,
  output logic [GRANULE_W-1:0] out_first,
  output logic [GRANULE_W-1:0] out_last,
  output logic out_write,
  output logic [SLICE_INDEX_W-1:0] out_index,
  output logic [ENTRY_W-1:0] out_entry
);

  logic entry_slot;
  logic any_slot;
  logic domain_clk;
  logic check_clk;
  logic entry_clk;

  assign entry_slot = in_op != OP_NONE;
  assign any_slot = in_check || entry_slot;

  // slot kind
  always_ff @(posedge clk) begin
    if (reset) begin
      out_check <= 1'b0;
      out_op <= OP_NONE;
    end else begin
      out_check <= in_check;
      out_op <= in_op;
    end
  end

  // payload
  iopmp_clock_gate u_domain_gate (
    .clk(clk),
    .enable(any_slot),
    .scan_en(scan_en),
    .gated_clk(domain_clk)
  );

  iopmp_clock_gate u_check_gate (
    .clk(clk),
    .enable(in_check),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  iopmp_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_slot),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge domain_clk) begin
    out_domain <= in_domain;
  end

  always_ff @(posedge check_clk) begin
    out_first <= in_first;
    out_last <= in_last;
    out_write <= in_write;
  end

  always_ff @(posedge entry_clk) begin
    out_index <= in_index;
    out_entry <= in_entry;
  end

endmodule

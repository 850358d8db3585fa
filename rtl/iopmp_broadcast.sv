module iopmp_broadcast
  import iopmp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          check,
  input  logic                          valid,
  input  logic [DOMAIN_W-1:0]           domain,
  input  logic [GRANULE_W-1:0]          first,
  input  logic [GRANULE_W-1:0]          last,
  input  logic                          write,
  input  logic [1:0][1:0]               op,
  input  logic [SLICE_INDEX_W-1:0]      index,
  input  logic [ENTRY_W-1:0]            data,

  output logic                          check_valid,
  output logic [DOMAIN_W-1:0]           check_domain,
  output logic [GRANULE_W-1:0]          check_first,
  output logic [GRANULE_W-1:0]          check_last,
  output logic                          check_write,
  output logic [1:0][1:0]               entry_op,
  output logic [SLICE_INDEX_W-1:0]      entry_index,
  output logic [ENTRY_W-1:0]            entry_data,
  output logic                          slice_reset
);

  logic entry_enable;
  logic slot_enable;
  logic domain_clk;
  logic check_clk;
  logic entry_clk;

  assign entry_enable = op[0] != OP_NONE || op[1] != OP_NONE;
  assign slot_enable = check | entry_enable;

  // the pair's slices take their reset from here, so it climbs the spine in a cycle of its own like the slots
  always_ff @(posedge clk) begin
    slice_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      entry_op <= {OP_NONE, OP_NONE};
    end else begin
      check_valid <= valid;
      entry_op <= op;
    end
  end

  // domain of every slot
  iopmp_clock_gate u_domain_gate (
    .clk       (clk),
    .enable    (slot_enable),
    .scan_en   (scan_en),
    .gated_clk (domain_clk)
  );

  always_ff @(posedge domain_clk) begin
    check_domain <= domain;
  end

  // check payload, loaded for faulted checks too to keep the range adder off the gate enable
  iopmp_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_first <= first;
    check_last <= last;
    check_write <= write;
  end

  // entry payload
  iopmp_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= index;
    entry_data <= data;
  end

endmodule

module iopmp_slice
  import iopmp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic check_valid,
  input  logic [DOMAIN_W-1:0] check_domain,
  input  logic [GRANULE_W-1:0] check_first,
  input  logic [GRANULE_W-1:0] check_last,
  input  logic check_write,
  input  logic [1:0] entry_op,
  input  logic [SLICE_INDEX_W-1:0] entry_index,
  input  logic [ENTRY_W-1:0] entry_data,
  output logic result_valid,
  output logic [HEAD_W-1:0] result_head,
  output logic [LANE_RESULT_W-1:0] result_carry,
  output logic [LANE_RESULT_W*LANES-1:0] result_lanes,
  output logic result_parity,
  output logic [TAIL_W-1:0] result_tail,
  output logic result_entry_valid,
  output logic [ENTRY_W-1:0] result_entry,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out
);

  // element s feeds stage s, element s+1 comes out of it
  logic [STAGES:0] slot_check;
  logic [STAGES:0][1:0] slot_op;
  logic [STAGES:0][DOMAIN_W-1:0] slot_domain;
  logic [STAGES:0][GRANULE_W-1:0] slot_first;
  logic [STAGES:0][GRANULE_W-1:0] slot_last;
  logic [STAGES:0] slot_write;
  logic [STAGES:0][SLICE_INDEX_W-1:0] slot_index;
  logic [STAGES:0][ENTRY_W-1:0] slot_entry;
  logic [STAGES:0] read_valid;
  logic [STAGES:0][ENTRY_W-1:0] read_entry;
  logic [STAGES:0][LANE_RESULT_W*LANES-1:0] lanes;
  logic [STAGES:0][TAIL_W-1:0] tail;
  logic [STAGES:0][LANE_RESULT_W-1:0] carry;
  logic [STAGES:0] parity;
  logic [STAGES:0][HEAD_W-1:0] head;
  logic entry_clk;
  logic entry_read;

  // input register
  iopmp_slot u_input (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_check(check_valid),
    .in_op(entry_op),
    .in_domain(check_domain),
    .in_first(check_first),
    .in_last(check_last),
    .in_write(check_write),
    .in_index(entry_index),
    .in_entry(entry_data),
    .out_check(slot_check[0]),
    .out_op(slot_op[0]),
    .out_domain(slot_domain[0]),
    .out_first(slot_first[0]),
    .out_last(slot_last[0]),
    .out_write(slot_write[0]),
    .out_index(slot_index[0]),
    .out_entry(slot_entry[0])
  );

  // nothing comes before stage 0
  assign read_valid[0] = 1'b0;
  assign read_entry[0] = '0;
  assign lanes[0] = '0;
  assign tail[0] = '0;
  assign carry[0] = '0;
  assign parity[0] = 1'b0;
  assign head[0] = '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    iopmp_stage #(
      .INDEX(s)
    ) u_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .slot_check(slot_check[s]),
      .slot_op(slot_op[s]),
      .slot_domain(slot_domain[s]),
      .slot_first(slot_first[s]),
      .slot_last(slot_last[s]),
      .slot_write(slot_write[s]),
      .slot_index(slot_index[s]),
      .slot_entry(slot_entry[s]),
      .prior_read_valid(read_valid[s]),
      .prior_read_entry(read_entry[s]),
      .prior_lanes(lanes[s]),
      .prior_tail(tail[s]),
      .prior_carry(carry[s]),
      .prior_parity(parity[s]),
      .prior_head(head[s]),
      .compare_check(slot_check[s+1]),
      .compare_op(slot_op[s+1]),
      .compare_domain(slot_domain[s+1]),
      .compare_first(slot_first[s+1]),
      .compare_last(slot_last[s+1]),
      .compare_write(slot_write[s+1]),
      .compare_index(slot_index[s+1]),
      .compare_entry(slot_entry[s+1]),
      .read_valid(read_valid[s+1]),
      .read_entry(read_entry[s+1]),
      .lanes(lanes[s+1]),
      .tail(tail[s+1]),
      .carry(carry[s+1]),
      .parity(parity[s+1]),
      .head(head[s+1])
    );
  end

  // output register, with the check bits held in the last stage
  assign result_head = head[STAGES];
  assign result_carry = carry[STAGES];
  assign result_lanes = lanes[STAGES];
  assign result_parity = parity[STAGES];
  assign result_tail = tail[STAGES];

  assign entry_read = slot_op[STAGES] == OP_READ;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_entry_valid <= 1'b0;
    end else begin
      result_valid <= slot_check[STAGES];
      result_entry_valid <= entry_read;
    end
  end

  iopmp_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_read),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    result_entry <= read_valid[STAGES] ? read_entry[STAGES] : slot_entry[STAGES];
  end

  assign scan_out = 1'b0;

endmodule

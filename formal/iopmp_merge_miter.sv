module iopmp_merge_miter
  import iopmp_pkg::*;
#(
  parameter int MUTANT_SLICE = 5
) (
  input  logic clk,
  input  logic reset,
  input  logic check_valid,
  input  logic check_probe,
  input  logic [$clog2(PORTS)-1:0] check_port,
  input  logic [TAG_W-1:0] check_tag,
  input  logic [FAULT_W-1:0] check_fault,
  input  logic [$clog2(SLICES)-1:0] check_slice,
  input  logic [SLICES-1:0] result_valid,
  input  logic [SLICES-1:0][HEAD_W-1:0] result_head,
  input  logic [SLICES-1:0][LANE_RESULT_W-1:0] result_carry,
  input  logic [SLICES-1:0][LANES*LANE_RESULT_W-1:0] result_lanes,
  input  logic [SLICES-1:0] result_parity,
  input  logic [SLICES-1:0][TAIL_W-1:0] result_tail,
  input  logic [SLICES-1:0][ENTRY_W-1:0] result_entry,
  input  logic [HEAD_W-1:0] slice_head,
  input  logic [LANE_RESULT_W-1:0] slice_carry,
  input  logic [LANES*LANE_RESULT_W-1:0] slice_lanes,
  input  logic slice_parity,
  input  logic [TAIL_W-1:0] slice_tail
);

  // the mutant's results differ from the design's in one slice only, and never in its entry
  // result_valid holds the design's slice valid flags, which the merge does not read
  logic [SLICES-1:0][HEAD_W-1:0] mutant_head;
  logic [SLICES-1:0][LANE_RESULT_W-1:0] mutant_carry;
  logic [SLICES-1:0][LANES*LANE_RESULT_W-1:0] mutant_lanes;
  logic [SLICES-1:0] mutant_parity;
  logic [SLICES-1:0][TAIL_W-1:0] mutant_tail;

  always_comb begin
    mutant_head = result_head;
    mutant_carry = result_carry;
    mutant_lanes = result_lanes;
    mutant_parity = result_parity;
    mutant_tail = result_tail;
    mutant_head[MUTANT_SLICE] = slice_head;
    mutant_carry[MUTANT_SLICE] = slice_carry;
    mutant_lanes[MUTANT_SLICE] = slice_lanes;
    mutant_parity[MUTANT_SLICE] = slice_parity;
    mutant_tail[MUTANT_SLICE] = slice_tail;
  end

  logic [PORTS-1:0] original_response_valid;
  logic [PORTS-1:0][TAG_W-1:0] original_response_tag;
  logic [PORTS-1:0] original_response_allow;
  logic [PORTS-1:0][FAULT_W-1:0] original_response_fault;
  logic original_probe_valid;
  logic [ENTRY_W-1:0] original_probe_data;
  logic [PORTS-1:0] mutant_response_valid;
  logic [PORTS-1:0][TAG_W-1:0] mutant_response_tag;
  logic [PORTS-1:0] mutant_response_allow;
  logic [PORTS-1:0][FAULT_W-1:0] mutant_response_fault;
  logic mutant_probe_valid;
  logic [ENTRY_W-1:0] mutant_probe_data;

  iopmp_merge original (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .check_valid(check_valid),
    .check_probe(check_probe),
    .check_port(check_port),
    .check_tag(check_tag),
    .check_fault(check_fault),
    .check_slice(check_slice),
    .result_head(result_head),
    .result_carry(result_carry),
    .result_lanes(result_lanes),
    .result_parity(result_parity),
    .result_tail(result_tail),
    .result_entry(result_entry),
    .response_valid(original_response_valid),
    .response_tag(original_response_tag),
    .response_allow(original_response_allow),
    .response_fault(original_response_fault),
    .probe_valid(original_probe_valid),
    .probe_data(original_probe_data)
  );

  iopmp_merge mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .check_valid(check_valid),
    .check_probe(check_probe),
    .check_port(check_port),
    .check_tag(check_tag),
    .check_fault(check_fault),
    .check_slice(check_slice),
    .result_head(mutant_head),
    .result_carry(mutant_carry),
    .result_lanes(mutant_lanes),
    .result_parity(mutant_parity),
    .result_tail(mutant_tail),
    .result_entry(result_entry),
    .response_valid(mutant_response_valid),
    .response_tag(mutant_response_tag),
    .response_allow(mutant_response_allow),
    .response_fault(mutant_response_fault),
    .probe_valid(mutant_probe_valid),
    .probe_data(mutant_probe_data)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // both tops are alike up to the first main reset, because the slice reset comes a cycle later
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (mutant.merged_valid == original.merged_valid);
      assume (mutant.probe_valid == original.probe_valid);
      assume (mutant.merged_port == original.merged_port);
      assume (mutant.merged_tag == original.merged_tag);
      assume (mutant.merged_fault == original.merged_fault);
      assume (mutant.merged_head == original.merged_head);
      assume (mutant.merged_carry == original.merged_carry);
      assume (mutant.merged_lanes == original.merged_lanes);
      assume (mutant.merged_parity == original.merged_parity);
      assume (mutant.merged_tail == original.merged_tail);
      assume (mutant.probe_data == original.probe_data);
      assume (mutant.response_valid == original.response_valid);
      assume (mutant.response_tag == original.response_tag);
      assume (mutant.response_allow == original.response_allow);
      assume (mutant.response_fault == original.response_fault);
    end
  end

  // the slice miter's result: while the design's slice shows a valid result, the mutant's shows the same
  always_comb begin
    if (result_valid[MUTANT_SLICE]) begin
      assume (slice_head == result_head[MUTANT_SLICE]);
      assume (slice_carry == result_carry[MUTANT_SLICE]);
      assume (slice_lanes == result_lanes[MUTANT_SLICE]);
      assume (slice_parity == result_parity[MUTANT_SLICE]);
      assume (slice_tail == result_tail[MUTANT_SLICE]);
    end
  end

  // the spine proof's result: a check that the slices took comes back from all of them at once
  always_comb begin
    if (started && check_valid && check_fault == FAULT_NONE) begin
      assume (&result_valid);
    end
  end

  // merge ports
  always_comb begin
    assert (mutant_response_valid == original_response_valid);
    assert (mutant_response_tag == original_response_tag);
    assert (mutant_response_allow == original_response_allow);
    assert (mutant_response_fault == original_response_fault);
    assert (mutant_probe_valid == original_probe_valid);
    assert (mutant_probe_data == original_probe_data);
  end

  // registers, for induction
  always_comb begin
    assert (mutant.merged_valid == original.merged_valid);
    assert (mutant.merged_port == original.merged_port);
    assert (mutant.merged_tag == original.merged_tag);
    assert (mutant.merged_fault == original.merged_fault);
    if (original.merged_valid && original.merged_fault == FAULT_NONE) begin
      assert (mutant.merged_head == original.merged_head);
      assert (mutant.merged_carry == original.merged_carry);
      assert (mutant.merged_lanes == original.merged_lanes);
      assert (mutant.merged_parity == original.merged_parity);
      assert (mutant.merged_tail == original.merged_tail);
    end
  end

endmodule

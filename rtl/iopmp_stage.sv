module iopmp_stage
  import iopmp_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic slot_check,
  input  logic [1:0] slot_op,
  input  logic [DOMAIN_W-1:0] slot_domain,
  input  logic [GRANULE_W-1:0] slot_first,
  input  logic [GRANULE_W-1:0] slot_last,
  input  logic slot_write,
  input  logic [SLICE_INDEX_W-1:0] slot_index,
  input  logic [ENTRY_W-1:0] slot_entry,
  input  logic prior_read_valid,
  input  logic [ENTRY_W-1:0] prior_read_entry,
  input  logic [LANE_RESULT_W*LANES-1:0] prior_lanes,
  input  logic [TAIL_W-1:0] prior_tail,
  input  logic [LANE_RESULT_W-1:0] prior_carry,
  input  logic prior_parity,
  input  logic [HEAD_W-1:0] prior_head,
  output logic compare_check,
  output logic [1:0] compare_op,
  output logic [DOMAIN_W-1:0] compare_domain,
  output logic [GRANULE_W-1:0] compare_first,
  output logic [GRANULE_W-1:0] compare_last,
  output logic compare_write,
  output logic [SLICE_INDEX_W-1:0] compare_index,
  output logic [ENTRY_W-1:0] compare_entry,
  output logic read_valid,
  output logic [ENTRY_W-1:0] read_entry,
  output logic [LANE_RESULT_W*LANES-1:0] lanes,
  output logic [TAIL_W-1:0] tail,
  output logic [LANE_RESULT_W-1:0] carry,
  output logic parity,
  output logic [HEAD_W-1:0] head
);

  localparam int LANE_W = $clog2(LANES);
  localparam int STAGE_W = SLICE_INDEX_W - LANE_W;
  localparam int OVERLAP = LANE_RESULT_W - 1;

  logic slot_target;
  logic fill;
  logic row_enable;
  logic row_write;
  logic [LANES-1:0] replace;
  logic [ROW_W-1:0] row_write_data;
  logic [ROW_W-1:0] row;
  logic [ENTRY_W-1:0] carried_entry;
  logic compare_target;
  logic [LANES-1:0] first_below;
  logic [LANES-1:0] last_below;
  logic [LANES-1:0] tor;
  logic [LANES-1:0] region_overlap;
  logic [LANES-1:0] region_cover;
  logic [LANES-1:0] permit;
  logic [LANES-1:0] parity_error;
  logic [LANES-1:0] base_first_below;
  logic [LANES-1:0] base_last_below;
  logic [LANES-1:0] lane_overlap;
  logic [LANES-1:0] lane_cover;
  logic [LANE_RESULT_W*LANES-1:0] lanes_next;
  logic [HEAD_W-1:0] head_lane;
  logic [HEAD_W-1:0] head_next;
  logic [LANE_RESULT_W-1:0] carry_next;
  logic result_clk;

  // row access
  assign slot_target = slot_index[SLICE_INDEX_W-1:LANE_W] == STAGE_W'(INDEX);
  assign fill = slot_op == OP_FILL;
  assign row_write = fill || (slot_op == OP_WRITE && slot_target);
  assign row_enable = slot_check || row_write || (slot_op == OP_READ && slot_target);

  // the write slot follows its read slot, so the row it read is still on the sram output
  for (genvar j = 0; j < LANES; j++) begin : g_merge
    // without a write every lane takes the slot's entry, which holds still, because write data that followed each
    // row read toggled the sram's 256 data pins on every check
    assign replace[j] = fill || !row_write || slot_index[LANE_W-1:0] == LANE_W'(j);
    assign row_write_data[ENTRY_W*j+:ENTRY_W] = replace[j] ? slot_entry : row[ENTRY_W*j+:ENTRY_W];
  end

  iopmp_sram u_sram (
    .clk(clk),
    .enable(row_enable),
    .write(row_write),
    .address(slot_domain),
    .write_data(row_write_data),
    .read_data(row)
  );

  // a read slot carries no new entry, so the entry read by the stage before rides on in that field
  // stage 0 has no stage before it, and its select is left out so that no constant net fans out to the 64-bit mux
  if (INDEX == 0) begin : g_first
    assign carried_entry = slot_entry;
  end else begin : g_later
    assign carried_entry = prior_read_valid ? prior_read_entry : slot_entry;
  end

  iopmp_slot u_slot (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_check(slot_check),
    .in_op(slot_op),
    .in_domain(slot_domain),
    .in_first(slot_first),
    .in_last(slot_last),
    .in_write(slot_write),
    .in_index(slot_index),
    .in_entry(carried_entry),
    .out_check(compare_check),
    .out_op(compare_op),
    .out_domain(compare_domain),
    .out_first(compare_first),
    .out_last(compare_last),
    .out_write(compare_write),
    .out_index(compare_index),
    .out_entry(compare_entry)
  );

  // entry read for a probe
  assign compare_target = compare_index[SLICE_INDEX_W-1:LANE_W] == STAGE_W'(INDEX);
  assign read_valid = compare_op == OP_READ && compare_target;
  assign read_entry = row[ENTRY_W*compare_index[LANE_W-1:0]+:ENTRY_W];

  // lane compares
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    iopmp_lane u_lane (
      .entry(row[ENTRY_W*j+:ENTRY_W]),
      .first(compare_first),
      .last(compare_last),
      .write(compare_write),
      .first_below(first_below[j]),
      .last_below(last_below[j]),
      .tor(tor[j]),
      .region_overlap(region_overlap[j]),
      .region_cover(region_cover[j]),
      .permit(permit[j]),
      .parity_error(parity_error[j])
    );
  end

  // tor base from the lane before, lane 0 from the last lane of the stage before
  assign base_first_below = {first_below[LANES-2:0], prior_tail[1]};
  assign base_last_below = {last_below[LANES-2:0], prior_tail[0]};
  assign lane_overlap = (region_overlap | (tor & first_below & ~base_last_below)) & ~parity_error;
  assign lane_cover = region_cover | (tor & ~base_first_below & last_below);

  // raw lanes, with lane 0 of stage 0 taken out as the head
  for (genvar j = 0; j < LANES; j++) begin : g_result
    assign lanes_next[LANE_RESULT_W*j+:LANE_RESULT_W] = INDEX == 0 && j == 0 ? '0 : {lane_overlap[j], lane_cover[j], permit[j]};
  end

  assign head_lane = {
    tor[0] & ~parity_error[0],
    first_below[0],
    last_below[0],
    region_overlap[0] & ~parity_error[0],
    region_cover[0],
    permit[0]
  };
  assign head_next = INDEX == 0 ? head_lane : prior_head;

  // lowest overlapping entry of the stage before, behind the carried one
  function automatic logic [LANE_RESULT_W-1:0] resolve(
    input logic [LANE_RESULT_W-1:0] carried,
    input logic [LANE_RESULT_W*LANES-1:0] raw
  );
    if (carried[OVERLAP]) begin
      return carried;
    end
    for (int j = 0; j < LANES; j++) begin
      if (raw[LANE_RESULT_W*j+OVERLAP]) begin
        return raw[LANE_RESULT_W*j+:LANE_RESULT_W];
      end
    end
    return '0;
  endfunction

  assign carry_next = resolve(prior_carry, prior_lanes);

  // stage results
  iopmp_clock_gate u_result_gate (
    .clk(clk),
    .enable(compare_check),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    lanes <= lanes_next;
    tail <= {first_below[LANES-1], last_below[LANES-1]};
    carry <= carry_next;
    parity <= prior_parity | (|parity_error);
    head <= head_next;
  end

endmodule

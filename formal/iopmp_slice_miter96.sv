module iopmp_slice_miter96
  import iopmp_pkg::*;
#(
  parameter int PROVE = 3
) (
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
  input  logic [STAGES-1:0][ROW_W-1:0] shared_row,
  input  logic [STAGES-1:0][ROW_W-1:0] mutant_row
);

  localparam int LANE_W = $clog2(LANES);

  // claims come in three layers (control, entries, results), and each is proved with the layers below it assumed
  localparam int CONTROL = 1;
  localparam int ENTRIES = 2;
  localparam int RESULTS = 3;

`define CLAIM(layer, property) \
  if (PROVE == layer) begin \
    assert (property); \
  end else if (PROVE > layer) begin \
    assume (property); \
  end

  logic original_valid;
  logic [HEAD_W-1:0] original_head;
  logic [LANE_RESULT_W-1:0] original_carry;
  logic [LANE_RESULT_W*LANES-1:0] original_lanes;
  logic original_parity;
  logic [TAIL_W-1:0] original_tail;
  logic original_entry_valid;
  logic [ENTRY_W-1:0] original_entry;
  logic original_scan;
  logic mutant_valid;
  logic [HEAD_W-1:0] mutant_head;
  logic [LANE_RESULT_W-1:0] mutant_carry;
  logic [LANE_RESULT_W*LANES-1:0] mutant_lanes;
  logic mutant_parity;
  logic [TAIL_W-1:0] mutant_tail;
  logic mutant_entry_valid;
  logic [ENTRY_W-1:0] mutant_entry;
  logic mutant_scan;

  iopmp_slice original (
    .clk(clk),
    .reset(reset),
    .check_valid(check_valid),
    .check_domain(check_domain),
    .check_first(check_first),
    .check_last(check_last),
    .check_write(check_write),
    .entry_op(entry_op),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .result_valid(original_valid),
    .result_head(original_head),
    .result_carry(original_carry),
    .result_lanes(original_lanes),
    .result_parity(original_parity),
    .result_tail(original_tail),
    .result_entry_valid(original_entry_valid),
    .result_entry(original_entry),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(original_scan)
  );

  iopmp_slice_mutant mutant (
    .clk(clk),
    .reset(reset),
    .check_valid(check_valid),
    .check_domain(check_domain),
    .check_first(check_first),
    .check_last(check_last),
    .check_write(check_write),
    .entry_op(entry_op),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .result_valid(mutant_valid),
    .result_head(mutant_head),
    .result_carry(mutant_carry),
    .result_lanes(mutant_lanes),
    .result_parity(mutant_parity),
    .result_tail(mutant_tail),
    .result_entry_valid(mutant_entry_valid),
    .result_entry(mutant_entry),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(mutant_scan)
  );

  // sram read data
  // both copies hold the same rows as long as their writes agree, which is asserted below,
  // so a read of one row by both in one cycle returns one value and any other read is free
  logic [STAGES-1:0] same_read;

  for (genvar s = 0; s < STAGES; s++) begin : g_sram
    assign same_read[s] = original.g_stage[s].u_stage.u_sram.u_ram.ce_in
                       && !original.g_stage[s].u_stage.u_sram.u_ram.we_in
                       && mutant.g_stage[s].u_stage.u_sram.u_ram.ce_in
                       && !mutant.g_stage[s].u_stage.u_sram.u_ram.we_in
                       && original.g_stage[s].u_stage.u_sram.u_ram.addr_in == mutant.g_stage[s].u_stage.u_sram.u_ram.addr_in;
    assign original.g_stage[s].u_stage.u_sram.u_ram.fresh = shared_row[s];
    assign mutant.g_stage[s].u_stage.u_sram.u_ram.fresh = same_read[s] ? shared_row[s] : mutant_row[s];
  end

  // both copies power up alike, every register and sram output included,
  // and the outputs are compared from the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  for (genvar k = 0; k <= STAGES; k++) begin : g_power_up
    always_comb begin
      if (!started) begin
        assume (mutant.slot_check[k] == original.slot_check[k]);
        assume (mutant.slot_op[k] == original.slot_op[k]);
        assume (mutant.slot_domain[k] == original.slot_domain[k]);
        assume (mutant.slot_first[k] == original.slot_first[k]);
        assume (mutant.slot_last[k] == original.slot_last[k]);
        assume (mutant.slot_write[k] == original.slot_write[k]);
        assume (mutant.slot_index[k] == original.slot_index[k]);
        assume (mutant.slot_entry[k] == original.slot_entry[k]);
      end
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_power_up_stage
    always_comb begin
      if (!started) begin
        assume (mutant.g_stage[s].u_stage.u_sram.u_ram.rd_out == original.g_stage[s].u_stage.u_sram.u_ram.rd_out);
        assume (mutant.lanes[s+1] == original.lanes[s+1]);
        assume (mutant.tail[s+1] == original.tail[s+1]);
        assume (mutant.carry[s+1] == original.carry[s+1]);
        assume (mutant.parity[s+1] == original.parity[s+1]);
        assume (mutant.head[s+1] == original.head[s+1]);
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (mutant_valid == original_valid);
      assume (mutant_entry_valid == original_entry_valid);
      assume (mutant_entry == original_entry);
    end
  end

  // spine rules at the slice inputs
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (reset) begin
      assume (!check_valid && entry_op == OP_NONE);
    end
    if (check_valid) begin
      assume (entry_op == OP_NONE);
    end
  end

  logic [1:0] last_op;
  logic [SLICE_INDEX_W-1:0] last_index;

  always_ff @(posedge clk) begin
    last_op <= entry_op;
    last_index <= entry_index;
  end

  always_comb begin
    if (started && entry_op == OP_WRITE) begin
      assume (last_op == OP_READ && last_index == entry_index);
    end
  end

  // slice ports in every cycle
  always_comb begin
    `CLAIM(CONTROL, mutant_scan == original_scan)
    `CLAIM(CONTROL, mutant_valid == original_valid)
    `CLAIM(CONTROL, mutant_entry_valid == original_entry_valid)
    `CLAIM(ENTRIES, mutant_entry == original_entry)
    `CLAIM(RESULTS, mutant_head == original_head)
    `CLAIM(RESULTS, mutant_carry == original_carry)
    `CLAIM(RESULTS, mutant_lanes == original_lanes)
    `CLAIM(RESULTS, mutant_parity == original_parity)
    `CLAIM(RESULTS, mutant_tail == original_tail)
  end

  // slots at each position
  for (genvar k = 0; k <= STAGES; k++) begin : g_slot
    always_comb begin
      `CLAIM(CONTROL, mutant.slot_check[k] == original.slot_check[k])
      `CLAIM(CONTROL, mutant.slot_op[k] == original.slot_op[k])
      `CLAIM(CONTROL, mutant.slot_domain[k] == original.slot_domain[k])
      `CLAIM(CONTROL, mutant.slot_first[k] == original.slot_first[k])
      `CLAIM(CONTROL, mutant.slot_last[k] == original.slot_last[k])
      `CLAIM(CONTROL, mutant.slot_write[k] == original.slot_write[k])
      `CLAIM(CONTROL, mutant.slot_index[k] == original.slot_index[k])
      `CLAIM(ENTRIES, mutant.slot_entry[k] == original.slot_entry[k])
      if (started && original.slot_check[k]) begin
        `CLAIM(CONTROL, original.slot_op[k] == OP_NONE)
      end
      if (k < STAGES && started && original.slot_op[k] == OP_WRITE) begin
        `CLAIM(CONTROL, original.slot_op[k+1] == OP_READ && original.slot_index[k+1] == original.slot_index[k])
      end
    end
  end

  // sram writes agree, which keeps the shared read data above sound
  for (genvar s = 0; s < STAGES; s++) begin : g_write
    logic original_write;
    logic mutant_write;

    assign original_write = original.g_stage[s].u_stage.u_sram.u_ram.ce_in && original.g_stage[s].u_stage.u_sram.u_ram.we_in;
    assign mutant_write = mutant.g_stage[s].u_stage.u_sram.u_ram.ce_in && mutant.g_stage[s].u_stage.u_sram.u_ram.we_in;

    always_comb begin
      `CLAIM(ENTRIES, mutant_write == original_write)
      if (original_write) begin
        `CLAIM(ENTRIES, mutant.g_stage[s].u_stage.u_sram.u_ram.addr_in == original.g_stage[s].u_stage.u_sram.u_ram.addr_in)
        `CLAIM(ENTRIES, mutant.g_stage[s].u_stage.u_sram.u_ram.wd_in == original.g_stage[s].u_stage.u_sram.u_ram.wd_in)
      end
    end
  end

  // read data while a slot still needs it, and stage results in every cycle
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic row_needed;

    assign row_needed = original.slot_check[s+1]
                     || original.slot_op[s+1] == OP_READ && original.slot_index[s+1][SLICE_INDEX_W-1:LANE_W] == s;

    always_comb begin
      if (row_needed) begin
        `CLAIM(ENTRIES, mutant.g_stage[s].u_stage.u_sram.u_ram.rd_out == original.g_stage[s].u_stage.u_sram.u_ram.rd_out)
      end
      `CLAIM(RESULTS, mutant.lanes[s+1] == original.lanes[s+1])
      `CLAIM(RESULTS, mutant.tail[s+1] == original.tail[s+1])
      `CLAIM(RESULTS, mutant.carry[s+1] == original.carry[s+1])
      `CLAIM(RESULTS, mutant.parity[s+1] == original.parity[s+1])
      `CLAIM(RESULTS, mutant.head[s+1] == original.head[s+1])
    end
  end

endmodule

`undef CLAIM

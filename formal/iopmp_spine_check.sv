module iopmp_spine_check
  import iopmp_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic [PORTS-1:0] req_valid,
  input  logic [PORTS-1:0][ADDR_W-1:0] req_addr,
  input  logic [PORTS-1:0][7:0] req_len,
  input  logic [PORTS-1:0][2:0] req_size,
  input  logic [PORTS-1:0][1:0] req_burst,
  input  logic [PORTS-1:0] req_write,
  input  logic [PORTS-1:0][SOURCE_W-1:0] req_source,
  input  logic [PORTS-1:0][TAG_W-1:0] req_tag,
  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data
);

  localparam int PAIRS = SLICES / 2;

  iopmp dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(),
    .req0_addr(req_addr[0]),
    .req0_len(req_len[0]),
    .req0_size(req_size[0]),
    .req0_burst(req_burst[0]),
    .req0_write(req_write[0]),
    .req0_source(req_source[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(),
    .req1_addr(req_addr[1]),
    .req1_len(req_len[1]),
    .req1_size(req_size[1]),
    .req1_burst(req_burst[1]),
    .req1_write(req_write[1]),
    .req1_source(req_source[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(),
    .req2_addr(req_addr[2]),
    .req2_len(req_len[2]),
    .req2_size(req_size[2]),
    .req2_burst(req_burst[2]),
    .req2_write(req_write[2]),
    .req2_source(req_source[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(),
    .req3_addr(req_addr[3]),
    .req3_len(req_len[3]),
    .req3_size(req_size[3]),
    .req3_burst(req_burst[3]),
    .req3_write(req_write[3]),
    .req3_source(req_source[3]),
    .req3_tag(req_tag[3]),
    .rsp0_valid(),
    .rsp0_tag(),
    .rsp0_allow(),
    .rsp0_fault(),
    .rsp1_valid(),
    .rsp1_tag(),
    .rsp1_allow(),
    .rsp1_fault(),
    .rsp2_valid(),
    .rsp2_tag(),
    .rsp2_allow(),
    .rsp2_fault(),
    .rsp3_valid(),
    .rsp3_tag(),
    .rsp3_allow(),
    .rsp3_fault(),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_error(),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // the properties hold from the edge after the main reset is first seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (dut.main_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // slice inputs, as the slice miter assumes them
  logic [SLICES-1:0][1:0] last_op;
  logic [PAIRS-1:0][SLICE_INDEX_W-1:0] last_index;

  always_ff @(posedge clk) begin
    last_op <= dut.entry_op;
    last_index <= dut.entry_index;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int PAIR = slice / 2;

    always_comb begin
      if (reset_seen) begin
        if (dut.slice_reset[PAIR]) begin
          assert (!dut.check_valid[PAIR] && dut.entry_op[slice] == OP_NONE);
        end
        if (dut.check_valid[PAIR]) begin
          assert (dut.entry_op[slice] == OP_NONE);
        end
        if (dut.entry_op[slice] == OP_WRITE) begin
          assert (last_op[slice] == OP_READ && last_index[PAIR] == dut.entry_index[PAIR]);
        end
      end
    end
  end

  // a check that reaches the merge without a spine fault comes back from every slice in that cycle
  logic [SLICES-1:0] result_valid;

  assign result_valid = {
    dut.u_slice_7.result_valid,
    dut.u_slice_6.result_valid,
    dut.u_slice_5.result_valid,
    dut.u_slice_4.result_valid,
    dut.u_slice_3.result_valid,
    dut.u_slice_2.result_valid,
    dut.u_slice_1.result_valid,
    dut.u_slice_0.result_valid
  };

  always_comb begin
    if (reset_seen && dut.line_valid && dut.line_fault == FAULT_NONE) begin
      assert (&result_valid);
    end
  end

endmodule

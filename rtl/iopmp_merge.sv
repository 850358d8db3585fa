module iopmp_merge
  import iopmp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  input  logic                                        check_valid,
  input  logic                                        check_probe,
  input  logic [$clog2(PORTS)-1:0]                    check_port,
  input  logic [TAG_W-1:0]                            check_tag,
  input  logic [FAULT_W-1:0]                          check_fault,
  input  logic [$clog2(SLICES)-1:0]                   check_slice,

  input  logic [SLICES-1:0][HEAD_W-1:0]               result_head,
  input  logic [SLICES-1:0][LANE_RESULT_W-1:0]        result_carry,
  input  logic [SLICES-1:0][LANES*LANE_RESULT_W-1:0]  result_lanes,
  input  logic [SLICES-1:0]                           result_parity,
  input  logic [SLICES-1:0][TAIL_W-1:0]               result_tail,
  input  logic [SLICES-1:0][ENTRY_W-1:0]              result_entry,

  output logic [PORTS-1:0]                            response_valid,
  output logic [PORTS-1:0][TAG_W-1:0]                 response_tag,
  output logic [PORTS-1:0]                            response_allow,
  output logic [PORTS-1:0][FAULT_W-1:0]               response_fault,

  output logic                                        probe_valid,
  output logic [ENTRY_W-1:0]                          probe_data
);

  // head {tor, first_below, last_below, overlap, cover, permit}, tail {first_below, last_below}
  localparam int HEAD_TOR = 5;
  localparam int HEAD_FIRST_BELOW = 4;
  localparam int HEAD_LAST_BELOW = 3;
  localparam int TAIL_FIRST_BELOW = 1;
  localparam int TAIL_LAST_BELOW = 0;

  // lane {overlap, cover, permit}
  localparam int LANE_OVERLAP = 2;
  localparam int LANE_COVER = 1;
  localparam int LANE_PERMIT = 0;

  localparam int CANDIDATES = LANES + 2;
  localparam int PORT_W = $clog2(PORTS);

  logic                                        merged_valid;
  logic [PORT_W-1:0]                           merged_port;
  logic [TAG_W-1:0]                            merged_tag;
  logic [FAULT_W-1:0]                          merged_fault;
  logic [SLICES-1:0][HEAD_W-1:0]               merged_head;
  logic [SLICES-1:0][LANE_RESULT_W-1:0]        merged_carry;
  logic [SLICES-1:0][LANES*LANE_RESULT_W-1:0]  merged_lanes;
  logic [SLICES-1:0]                           merged_parity;
  logic [SLICES-2:0][TAIL_W-1:0]               merged_tail;
  logic [ENTRY_W-1:0]                          entry_selected;
  logic                                        check_clk;
  logic                                        probe_clk;
  logic                                        response_clk;

  logic [SLICES-1:0]                           slice_overlap;
  logic [SLICES-1:0]                           slice_cover;
  logic [SLICES-1:0]                           slice_permit;
  logic [SLICES-1:0]                           slice_first;
  logic                                        match_found;
  logic                                        match_cover;
  logic                                        match_permit;
  logic                                        allow;
  logic [FAULT_W-1:0]                          fault;
  logic                                        response_enable;

  // merge input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      merged_valid <= check_valid;
      probe_valid <= check_probe;
    end
  end

  iopmp_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_valid),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    merged_port <= check_port;
    merged_tag <= check_tag;
    merged_fault <= check_fault;
  end

  // the slices' results are loaded under the spine's own check flag, which arrives with them, because the
  // slices' valid flags reached a clock gate enable only after the haul down the spine; a faulted check
  // loads them too, and its response takes the spine's fault
  always_ff @(posedge check_clk) begin
    merged_head <= result_head;
    merged_carry <= result_carry;
    merged_lanes <= result_lanes;
    merged_parity <= result_parity;
    merged_tail <= result_tail[SLICES-2:0];
  end

  // probe result from the owning slice, masked by the spine's own copy of the entry's slice, because the
  // slice's entry valid flag reached the mask of 64 bits only after the haul down the spine; an and-or keeps
  // the hauled data two gates from its register, where a multiplexer tree took five
  always_comb begin
    entry_selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      entry_selected = entry_selected | (result_entry[slice] & {ENTRY_W{check_slice == $clog2(SLICES)'(slice)}});
    end
  end

  iopmp_clock_gate u_probe_gate (
    .clk       (clk),
    .enable    (check_probe),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_data <= entry_selected;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                  base_first_below;
    logic                  base_last_below;
    logic                  tor;
    logic                  head_overlap;
    logic                  head_cover;
    logic [CANDIDATES-1:0] overlaps;
    logic [CANDIDATES-1:0] covers;
    logic [CANDIDATES-1:0] permits;
    logic [CANDIDATES-1:0] first_hit;

    // slice 0 takes its base from address 0
    if (slice == 0) begin : g_base_zero
      assign base_first_below = 1'b0;
      assign base_last_below = 1'b0;
    end else begin : g_base_below
      assign base_first_below = merged_tail[slice-1][TAIL_FIRST_BELOW];
      assign base_last_below = merged_tail[slice-1][TAIL_LAST_BELOW];
    end

    // head entry against the tail of the slice below
    assign tor = merged_head[slice][HEAD_TOR];
    assign head_overlap = tor ? merged_head[slice][HEAD_FIRST_BELOW] & ~base_last_below : merged_head[slice][LANE_OVERLAP];
    assign head_cover = tor ? ~base_first_below & merged_head[slice][HEAD_LAST_BELOW] : merged_head[slice][LANE_COVER];

    // head, carry, then the lanes of the last stage
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign overlaps[lane+2] = merged_lanes[slice][lane*LANE_RESULT_W+LANE_OVERLAP];
      assign covers[lane+2] = merged_lanes[slice][lane*LANE_RESULT_W+LANE_COVER];
      assign permits[lane+2] = merged_lanes[slice][lane*LANE_RESULT_W+LANE_PERMIT];
    end

    assign overlaps[1:0] = {merged_carry[slice][LANE_OVERLAP], head_overlap};
    assign covers[1:0] = {merged_carry[slice][LANE_COVER], head_cover};
    assign permits[1:0] = {merged_carry[slice][LANE_PERMIT], merged_head[slice][LANE_PERMIT]};

    // lowest overlapping entry in the slice
    assign first_hit = overlaps & ~(overlaps - CANDIDATES'(1));
    assign slice_overlap[slice] = |overlaps;
    assign slice_cover[slice] = |(first_hit & covers);
    assign slice_permit[slice] = |(first_hit & permits);
  end

  // lowest slice wins
  assign slice_first = slice_overlap & ~(slice_overlap - SLICES'(1));
  assign match_found = |slice_overlap;
  assign match_cover = |(slice_first & slice_cover);
  assign match_permit = |(slice_first & slice_permit);

  // fault priority
  always_comb begin
    allow = 1'b0;
    if (merged_fault != FAULT_NONE) begin
      fault = merged_fault;
    end else if (|merged_parity) begin
      fault = FAULT_PARITY;
    end else if (~match_found) begin
      fault = FAULT_NO_MATCH;
    end else if (~match_cover) begin
      fault = FAULT_PARTIAL;
    end else if (~match_permit) begin
      fault = FAULT_PERMISSION;
    end else begin
      fault = FAULT_NONE;
      allow = 1'b1;
    end
  end

  // response registers, cleared in the cycle after a response
  assign response_enable = reset | merged_valid | (|response_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        response_valid[port] <= merged_valid && merged_port == PORT_W'(port);
      end
    end
  end

  iopmp_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // reset clears the payload too because the outputs must read 0 whenever no response is valid
  always_ff @(posedge response_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (~reset && merged_valid && merged_port == PORT_W'(port)) begin
        response_tag[port] <= merged_tag;
        response_allow[port] <= allow;
        response_fault[port] <= fault;
      end else begin
        response_tag[port] <= '0;
        response_allow[port] <= 1'b0;
        response_fault[port] <= FAULT_NONE;
      end
    end
  end

endmodule

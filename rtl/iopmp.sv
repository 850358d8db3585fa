module iopmp
  import iopmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [ADDR_W-1:0]      req0_addr,
  input  logic [7:0]             req0_len,
  input  logic [2:0]             req0_size,
  input  logic [1:0]             req0_burst,
  input  logic                   req0_write,
  input  logic [SOURCE_W-1:0]    req0_source,
  input  logic [TAG_W-1:0]       req0_tag,

  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [ADDR_W-1:0]      req1_addr,
  input  logic [7:0]             req1_len,
  input  logic [2:0]             req1_size,
  input  logic [1:0]             req1_burst,
  input  logic                   req1_write,
  input  logic [SOURCE_W-1:0]    req1_source,
  input  logic [TAG_W-1:0]       req1_tag,

  input  logic                   req2_valid,
  output logic                   req2_ready,
  input  logic [ADDR_W-1:0]      req2_addr,
  input  logic [7:0]             req2_len,
  input  logic [2:0]             req2_size,
  input  logic [1:0]             req2_burst,
  input  logic                   req2_write,
  input  logic [SOURCE_W-1:0]    req2_source,
  input  logic [TAG_W-1:0]       req2_tag,

  input  logic                   req3_valid,
  output logic                   req3_ready,
  input  logic [ADDR_W-1:0]      req3_addr,
  input  logic [7:0]             req3_len,
  input  logic [2:0]             req3_size,
  input  logic [1:0]             req3_burst,
  input  logic                   req3_write,
  input  logic [SOURCE_W-1:0]    req3_source,
  input  logic [TAG_W-1:0]       req3_tag,

  output logic                   rsp0_valid,
  output logic [TAG_W-1:0]       rsp0_tag,
  output logic                   rsp0_allow,
  output logic [FAULT_W-1:0]     rsp0_fault,

  output logic                   rsp1_valid,
  output logic [TAG_W-1:0]       rsp1_tag,
  output logic                   rsp1_allow,
  output logic [FAULT_W-1:0]     rsp1_fault,

  output logic                   rsp2_valid,
  output logic [TAG_W-1:0]       rsp2_tag,
  output logic                   rsp2_allow,
  output logic [FAULT_W-1:0]     rsp2_fault,

  output logic                   rsp3_valid,
  output logic [TAG_W-1:0]       rsp3_tag,
  output logic                   rsp3_allow,
  output logic [FAULT_W-1:0]     rsp3_fault,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_error,
  output logic [RING_DATA_W-1:0] ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PORT_W = $clog2(PORTS);
  localparam int PAIRS = SLICES / 2;

  // resets
  logic main_reset_next;
  logic main_reset;
  logic ring_reset_main;
  logic ring_reset;
  logic main_reset_ring;

  iopmp_reset_sync u_reset_sync (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .main_reset_next (main_reset_next),
    .main_reset      (main_reset),
    .ring_reset_main (ring_reset_main),
    .ring_reset      (ring_reset),
    .main_reset_ring (main_reset_ring)
  );

  // ring path
  logic                   request_toggle;
  logic                   request_write;
  logic [RING_ADDR_W-1:0] request_addr;
  logic [RING_DATA_W-1:0] request_data;
  logic                   ack_toggle;
  logic                   ack_error;
  logic [RING_DATA_W-1:0] ack_data;
  logic                   access_valid;
  logic                   access_write;
  logic [RING_ADDR_W-1:0] access_addr;
  logic [RING_DATA_W-1:0] access_data;
  logic                   access_done;
  logic                   access_error;
  logic [RING_DATA_W-1:0] access_rdata;
  logic                   main_ready;

  iopmp_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .main_reset_ring (main_reset_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_error  (ring_out_error),
    .ring_out_data   (ring_out_data),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .main_ready      (main_ready)
  );

  iopmp_ring_main u_ring_main (
    .clk             (clk),
    .main_reset      (main_reset),
    .ring_reset_main (ring_reset_main),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  // sequencer
  logic                   slot_valid;
  logic [2:0]             slot_kind;
  logic [DOMAIN_W-1:0]    slot_domain;
  logic [INDEX_W-1:0]     slot_index;
  logic [ENTRY_W-1:0]     slot_data;
  logic [SOURCE_W-1:0]    slot_source;
  logic                   slot_hold;
  logic                   slot_issue;
  logic                   probe_valid;
  logic [ENTRY_W-1:0]     probe_data;
  logic [SOURCE_W-1:0]    source_read_index;
  logic [DOMAIN_W:0]      source_read_row;

  iopmp_sequencer u_sequencer (
    .clk               (clk),
    .reset             (main_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_data       (access_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .slot_valid        (slot_valid),
    .slot_kind         (slot_kind),
    .slot_domain       (slot_domain),
    .slot_index        (slot_index),
    .slot_data         (slot_data),
    .slot_source       (slot_source),
    .slot_hold         (slot_hold),
    .slot_issue        (slot_issue),
    .probe_valid       (probe_valid),
    .probe_data        (probe_data),
    .source_read_index (source_read_index),
    .source_read_row   (source_read_row),
    .main_ready        (main_ready)
  );

  // request ports
  logic [PORTS-1:0]                port_valid;
  logic [PORTS-1:0]                port_ready;
  logic [PORTS-1:0][ADDR_W-1:0]    port_addr;
  logic [PORTS-1:0][7:0]           port_len;
  logic [PORTS-1:0][2:0]           port_size;
  logic [PORTS-1:0][1:0]           port_burst;
  logic [PORTS-1:0]                port_write;
  logic [PORTS-1:0][SOURCE_W-1:0]  port_source;
  logic [PORTS-1:0][TAG_W-1:0]     port_tag;

  assign port_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign port_addr = {req3_addr, req2_addr, req1_addr, req0_addr};
  assign port_len = {req3_len, req2_len, req1_len, req0_len};
  assign port_size = {req3_size, req2_size, req1_size, req0_size};
  assign port_burst = {req3_burst, req2_burst, req1_burst, req0_burst};
  assign port_write = {req3_write, req2_write, req1_write, req0_write};
  assign port_source = {req3_source, req2_source, req1_source, req0_source};
  assign port_tag = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = port_ready;

  // port buffers
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][ADDR_W-1:0]    head_addr;
  logic [PORTS-1:0][7:0]           head_len;
  logic [PORTS-1:0][2:0]           head_size;
  logic [PORTS-1:0][1:0]           head_burst;
  logic [PORTS-1:0]                head_write;
  logic [PORTS-1:0][SOURCE_W-1:0]  head_source;
  logic [PORTS-1:0][TAG_W-1:0]     head_tag;
  logic [PORTS-1:0]                pop;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    iopmp_port_buffer u_port_buffer (
      .clk            (clk),
      .reset_next     (main_reset_next),
      .reset          (main_reset),
      .scan_en        (scan_en),
      .main_ready     (main_ready),
      .slot_hold      (slot_hold),
      .request_valid  (port_valid[port]),
      .request_ready  (port_ready[port]),
      .request_addr   (port_addr[port]),
      .request_len    (port_len[port]),
      .request_size   (port_size[port]),
      .request_burst  (port_burst[port]),
      .request_write  (port_write[port]),
      .request_source (port_source[port]),
      .request_tag    (port_tag[port]),
      .head_valid     (head_valid[port]),
      .head_addr      (head_addr[port]),
      .head_len       (head_len[port]),
      .head_size      (head_size[port]),
      .head_burst     (head_burst[port]),
      .head_write     (head_write[port]),
      .head_source    (head_source[port]),
      .head_tag       (head_tag[port]),
      .pop            (pop[port])
    );
  end

  // issue register
  logic [2:0]             issue_kind;
  logic                   source_write;
  logic [PORT_W-1:0]      issue_port;
  logic [TAG_W-1:0]       issue_tag;
  logic [ADDR_W-1:0]      issue_addr;
  logic [7:0]             issue_len;
  logic [2:0]             issue_size;
  logic [1:0]             issue_burst;
  logic                   issue_write;
  logic [SOURCE_GROUPS-1:0] issue_source_group;
  logic [GROUP_ROWS-1:0]    issue_source_member;
  logic [DOMAIN_W-1:0]    issue_slot_domain;
  logic [INDEX_W-1:0]     issue_slot_index;
  logic [ENTRY_W-1:0]     issue_slot_data;
  logic [SOURCE_W-1:0]    issue_slot_source;

  iopmp_arbiter u_arbiter (
    .clk               (clk),
    .reset             (main_reset),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_addr         (head_addr),
    .head_len          (head_len),
    .head_size         (head_size),
    .head_burst        (head_burst),
    .head_write        (head_write),
    .head_source       (head_source),
    .head_tag          (head_tag),
    .pop               (pop),
    .slot_valid        (slot_valid),
    .slot_kind         (slot_kind),
    .slot_domain       (slot_domain),
    .slot_index        (slot_index),
    .slot_data         (slot_data),
    .slot_source       (slot_source),
    .slot_hold         (slot_hold),
    .slot_issue        (slot_issue),
    .issue_kind        (issue_kind),
    .issue_source_write (source_write),
    .issue_port        (issue_port),
    .issue_tag         (issue_tag),
    .issue_addr        (issue_addr),
    .issue_len         (issue_len),
    .issue_size        (issue_size),
    .issue_burst       (issue_burst),
    .issue_write       (issue_write),
    .issue_source_group (issue_source_group),
    .issue_source_member (issue_source_member),
    .issue_slot_domain (issue_slot_domain),
    .issue_slot_index  (issue_slot_index),
    .issue_slot_data   (issue_slot_data),
    .issue_slot_source (issue_slot_source)
  );

  // source table and range
  logic [DOMAIN_W:0]      check_row;
  logic [GRANULE_W-1:0]   range_first;
  logic [GRANULE_W-1:0]   range_last;
  logic                   range_illegal;


  iopmp_source_table u_source_table (
    .clk          (clk),
    .reset        (main_reset),
    .scan_en      (scan_en),
    .write_enable (source_write),
    .write_index  (issue_slot_source),
    .write_row    (issue_slot_data[DOMAIN_W:0]),
    .check_group  (issue_source_group),
    .check_member (issue_source_member),
    .check_row    (check_row),
    .read_index   (source_read_index),
    .read_row     (source_read_row)
  );

  iopmp_range u_range (
    .addr    (issue_addr),
    .len     (issue_len),
    .size    (issue_size),
    .burst   (issue_burst),
    .first   (range_first),
    .last    (range_last),
    .illegal (range_illegal)
  );

  // slot decode
  logic                                    issue_check;
  logic                                    row_valid;
  logic [DOMAIN_W-1:0]                     row_domain;
  logic [FAULT_W-1:0]                      spine_fault;
  logic                                    slot_check_valid;
  logic [DOMAIN_W-1:0]                     slot_check_domain;
  logic [$clog2(SLICES)-1:0]               target_slice;
  logic [SLICE_INDEX_W-1:0]                target_index;
  logic [SLICES-1:0][1:0]                  slot_op;

  assign issue_check = issue_kind == KIND_CHECK;

  assign row_valid = check_row[DOMAIN_W];
  assign row_domain = check_row[DOMAIN_W-1:0];
  assign spine_fault = ~row_valid ? FAULT_UNMAPPED : range_illegal ? FAULT_BURST : FAULT_NONE;

  // a faulted check runs through the slices as well, and its response takes the spine's fault; the broadcast's
  // check flag then waits on no table read or range fault
  assign slot_check_valid = issue_check;
  assign slot_check_domain = issue_check ? row_domain : issue_slot_domain;

  assign target_slice = $clog2(SLICES)'(issue_slot_index / ENTRIES_PER_SLICE);
  assign target_index = SLICE_INDEX_W'(issue_slot_index % ENTRIES_PER_SLICE);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slot_op[slice] = OP_NONE;
      if (issue_kind == KIND_FILL) begin
        slot_op[slice] = OP_FILL;
      end else if (target_slice == $clog2(SLICES)'(slice)) begin
        if (issue_kind == KIND_PROBE || issue_kind == KIND_READ) begin
          slot_op[slice] = OP_READ;
        end else if (issue_kind == KIND_WRITE) begin
          slot_op[slice] = OP_WRITE;
        end
      end
    end
  end

  // broadcast registers, one copy per slice pair
  logic [PAIRS-1:0]                        check_valid;
  logic [PAIRS-1:0][DOMAIN_W-1:0]          check_domain;
  logic [PAIRS-1:0][GRANULE_W-1:0]         check_first;
  logic [PAIRS-1:0][GRANULE_W-1:0]         check_last;
  logic [PAIRS-1:0]                        check_write;
  logic [SLICES-1:0][1:0]                  entry_op;
  logic [PAIRS-1:0][SLICE_INDEX_W-1:0]     entry_index;
  logic [PAIRS-1:0][ENTRY_W-1:0]           entry_data;
  logic [PAIRS-1:0]                        slice_reset;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    iopmp_broadcast u_broadcast (
      .clk          (clk),
      .reset        (main_reset),
      .scan_en      (scan_en),
      .check        (issue_check),
      .valid        (slot_check_valid),
      .domain       (slot_check_domain),
      .first        (range_first),
      .last         (range_last),
      .write        (issue_write),
      .op           (slot_op[2*pair+1:2*pair]),
      .index        (target_index),
      .data         (issue_slot_data),
      .check_valid  (check_valid[pair]),
      .check_domain (check_domain[pair]),
      .check_first  (check_first[pair]),
      .check_last   (check_last[pair]),
      .check_write  (check_write[pair]),
      .entry_op     (entry_op[2*pair+1:2*pair]),
      .entry_index  (entry_index[pair]),
      .entry_data   (entry_data[pair]),
      .slice_reset  (slice_reset[pair])
    );
  end

  // delay line
  logic                   issue_probe;
  logic                   line_valid;
  logic                   line_probe;
  logic [PORT_W-1:0]      line_port;
  logic [TAG_W-1:0]       line_tag;
  logic [FAULT_W-1:0]     line_fault;
  logic [$clog2(SLICES)-1:0] line_slice;

  assign issue_probe = issue_kind == KIND_PROBE;

  iopmp_delay_line u_delay_line (
    .clk       (clk),
    .reset     (main_reset),
    .scan_en   (scan_en),
    .in_valid  (issue_check),
    .in_probe  (issue_probe),
    .in_port   (issue_port),
    .in_tag    (issue_tag),
    .in_fault  (spine_fault),
    .in_slice  (target_slice),
    .out_valid (line_valid),
    .out_probe (line_probe),
    .out_port  (line_port),
    .out_tag   (line_tag),
    .out_fault (line_fault),
    .out_slice (line_slice)
  );

  // slices
  // the merge loads results under the spine's own check flag and selects a probe's entry by the spine's own
  // copy of its slice, so the slices' valid flags stay open
  logic [SLICES-1:0][HEAD_W-1:0]               result_head;
  logic [SLICES-1:0][LANE_RESULT_W-1:0]        result_carry;
  logic [SLICES-1:0][LANES*LANE_RESULT_W-1:0]  result_lanes;
  logic [SLICES-1:0]                           result_parity;
  logic [SLICES-1:0][TAIL_W-1:0]               result_tail;
  logic [SLICES-1:0][ENTRY_W-1:0]              result_entry;

  iopmp_slice u_slice_0 (
    .clk                (clk),
    .reset              (slice_reset[0]),
    .check_valid        (check_valid[0]),
    .check_domain       (check_domain[0]),
    .check_first        (check_first[0]),
    .check_last         (check_last[0]),
    .check_write        (check_write[0]),
    .entry_op           (entry_op[0]),
    .entry_index        (entry_index[0]),
    .entry_data         (entry_data[0]),
    .result_valid       (),
    .result_head        (result_head[0]),
    .result_carry       (result_carry[0]),
    .result_lanes       (result_lanes[0]),
    .result_parity      (result_parity[0]),
    .result_tail        (result_tail[0]),
    .result_entry_valid (),
    .result_entry       (result_entry[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2]),
    .scan_out           (scan_out[2])
  );

  iopmp_slice u_slice_1 (
    .clk                (clk),
    .reset              (slice_reset[0]),
    .check_valid        (check_valid[0]),
    .check_domain       (check_domain[0]),
    .check_first        (check_first[0]),
    .check_last         (check_last[0]),
    .check_write        (check_write[0]),
    .entry_op           (entry_op[1]),
    .entry_index        (entry_index[0]),
    .entry_data         (entry_data[0]),
    .result_valid       (),
    .result_head        (result_head[1]),
    .result_carry       (result_carry[1]),
    .result_lanes       (result_lanes[1]),
    .result_parity      (result_parity[1]),
    .result_tail        (result_tail[1]),
    .result_entry_valid (),
    .result_entry       (result_entry[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3]),
    .scan_out           (scan_out[3])
  );

  iopmp_slice u_slice_2 (
    .clk                (clk),
    .reset              (slice_reset[1]),
    .check_valid        (check_valid[1]),
    .check_domain       (check_domain[1]),
    .check_first        (check_first[1]),
    .check_last         (check_last[1]),
    .check_write        (check_write[1]),
    .entry_op           (entry_op[2]),
    .entry_index        (entry_index[1]),
    .entry_data         (entry_data[1]),
    .result_valid       (),
    .result_head        (result_head[2]),
    .result_carry       (result_carry[2]),
    .result_lanes       (result_lanes[2]),
    .result_parity      (result_parity[2]),
    .result_tail        (result_tail[2]),
    .result_entry_valid (),
    .result_entry       (result_entry[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4]),
    .scan_out           (scan_out[4])
  );

  iopmp_slice u_slice_3 (
    .clk                (clk),
    .reset              (slice_reset[1]),
    .check_valid        (check_valid[1]),
    .check_domain       (check_domain[1]),
    .check_first        (check_first[1]),
    .check_last         (check_last[1]),
    .check_write        (check_write[1]),
    .entry_op           (entry_op[3]),
    .entry_index        (entry_index[1]),
    .entry_data         (entry_data[1]),
    .result_valid       (),
    .result_head        (result_head[3]),
    .result_carry       (result_carry[3]),
    .result_lanes       (result_lanes[3]),
    .result_parity      (result_parity[3]),
    .result_tail        (result_tail[3]),
    .result_entry_valid (),
    .result_entry       (result_entry[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5]),
    .scan_out           (scan_out[5])
  );

  iopmp_slice u_slice_4 (
    .clk                (clk),
    .reset              (slice_reset[2]),
    .check_valid        (check_valid[2]),
    .check_domain       (check_domain[2]),
    .check_first        (check_first[2]),
    .check_last         (check_last[2]),
    .check_write        (check_write[2]),
    .entry_op           (entry_op[4]),
    .entry_index        (entry_index[2]),
    .entry_data         (entry_data[2]),
    .result_valid       (),
    .result_head        (result_head[4]),
    .result_carry       (result_carry[4]),
    .result_lanes       (result_lanes[4]),
    .result_parity      (result_parity[4]),
    .result_tail        (result_tail[4]),
    .result_entry_valid (),
    .result_entry       (result_entry[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6]),
    .scan_out           (scan_out[6])
  );

  iopmp_slice u_slice_5 (
    .clk                (clk),
    .reset              (slice_reset[2]),
    .check_valid        (check_valid[2]),
    .check_domain       (check_domain[2]),
    .check_first        (check_first[2]),
    .check_last         (check_last[2]),
    .check_write        (check_write[2]),
    .entry_op           (entry_op[5]),
    .entry_index        (entry_index[2]),
    .entry_data         (entry_data[2]),
    .result_valid       (),
    .result_head        (result_head[5]),
    .result_carry       (result_carry[5]),
    .result_lanes       (result_lanes[5]),
    .result_parity      (result_parity[5]),
    .result_tail        (result_tail[5]),
    .result_entry_valid (),
    .result_entry       (result_entry[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7]),
    .scan_out           (scan_out[7])
  );

  iopmp_slice u_slice_6 (
    .clk                (clk),
    .reset              (slice_reset[3]),
    .check_valid        (check_valid[3]),
    .check_domain       (check_domain[3]),
    .check_first        (check_first[3]),
    .check_last         (check_last[3]),
    .check_write        (check_write[3]),
    .entry_op           (entry_op[6]),
    .entry_index        (entry_index[3]),
    .entry_data         (entry_data[3]),
    .result_valid       (),
    .result_head        (result_head[6]),
    .result_carry       (result_carry[6]),
    .result_lanes       (result_lanes[6]),
    .result_parity      (result_parity[6]),
    .result_tail        (result_tail[6]),
    .result_entry_valid (),
    .result_entry       (result_entry[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8]),
    .scan_out           (scan_out[8])
  );

  iopmp_slice u_slice_7 (
    .clk                (clk),
    .reset              (slice_reset[3]),
    .check_valid        (check_valid[3]),
    .check_domain       (check_domain[3]),
    .check_first        (check_first[3]),
    .check_last         (check_last[3]),
    .check_write        (check_write[3]),
    .entry_op           (entry_op[7]),
    .entry_index        (entry_index[3]),
    .entry_data         (entry_data[3]),
    .result_valid       (),
    .result_head        (result_head[7]),
    .result_carry       (result_carry[7]),
    .result_lanes       (result_lanes[7]),
    .result_parity      (result_parity[7]),
    .result_tail        (result_tail[7]),
    .result_entry_valid (),
    .result_entry       (result_entry[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9]),
    .scan_out           (scan_out[9])
  );

  // spine chains are stitched after synthesis
  assign scan_out[1:0] = 2'b00;

  // merge and responses
  logic [PORTS-1:0]                response_valid;
  logic [PORTS-1:0][TAG_W-1:0]     response_tag;
  logic [PORTS-1:0]                response_allow;
  logic [PORTS-1:0][FAULT_W-1:0]   response_fault;

  iopmp_merge u_merge (
    .clk                (clk),
    .reset              (main_reset),
    .scan_en            (scan_en),
    .check_valid        (line_valid),
    .check_probe        (line_probe),
    .check_port         (line_port),
    .check_tag          (line_tag),
    .check_fault        (line_fault),
    .check_slice        (line_slice),
    .result_head        (result_head),
    .result_carry       (result_carry),
    .result_lanes       (result_lanes),
    .result_parity      (result_parity),
    .result_tail        (result_tail),
    .result_entry       (result_entry),
    .response_valid     (response_valid),
    .response_tag       (response_tag),
    .response_allow     (response_allow),
    .response_fault     (response_fault),
    .probe_valid        (probe_valid),
    .probe_data         (probe_data)
  );

  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = response_valid;
  assign {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag} = response_tag;
  assign {rsp3_allow, rsp2_allow, rsp1_allow, rsp0_allow} = response_allow;
  assign {rsp3_fault, rsp2_fault, rsp1_fault, rsp0_fault} = response_fault;

endmodule

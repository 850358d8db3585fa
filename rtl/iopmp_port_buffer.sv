module iopmp_port_buffer
  import iopmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_next,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 main_ready,
  input  logic                 slot_hold,

  input  logic                 request_valid,
  output logic                 request_ready,
  input  logic [ADDR_W-1:0]    request_addr,
  input  logic [7:0]           request_len,
  input  logic [2:0]           request_size,
  input  logic [1:0]           request_burst,
  input  logic                 request_write,
  input  logic [SOURCE_W-1:0]  request_source,
  input  logic [TAG_W-1:0]     request_tag,

  output logic                 head_valid,
  output logic [ADDR_W-1:0]    head_addr,
  output logic [7:0]           head_len,
  output logic [2:0]           head_size,
  output logic [1:0]           head_burst,
  output logic                 head_write,
  output logic [SOURCE_W-1:0]  head_source,
  output logic [TAG_W-1:0]     head_tag,
  input  logic                 pop
);

  localparam int PAYLOAD_W = ADDR_W + 8 + 3 + 2 + 1 + SOURCE_W + TAG_W;

  logic                 accept;
  logic                 second_valid;
  logic                 head_valid_next;
  logic                 second_valid_next;
  logic                 head_enable;
  logic                 second_enable;
  logic                 head_clk;
  logic                 second_clk;
  logic [PAYLOAD_W-1:0] request_payload;
  logic [PAYLOAD_W-1:0] head_payload;
  logic [PAYLOAD_W-1:0] second_payload;

  assign accept = request_valid & request_ready;

  assign request_payload = {request_addr, request_len, request_size, request_burst, request_write, request_source, request_tag};

  // occupancy
  assign head_valid_next = second_valid | accept | (head_valid & ~pop);
  assign second_valid_next = ~pop & (second_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // ready falls one edge ahead of the reset, so no request is taken at an edge that clears the buffer
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= ~(head_valid_next & second_valid_next) & main_ready & ~slot_hold;
    end
  end

  // payload
  assign head_enable = (accept & (~head_valid | pop)) | (pop & second_valid);
  // the second entry is loaded whenever it could take a request, valid or not, because second_valid alone
  // says whether it holds one; this keeps the input's valid off the clock gate's enable
  assign second_enable = request_ready & head_valid & ~pop;

  iopmp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  iopmp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_payload <= second_valid ? second_payload : request_payload;
  end

  always_ff @(posedge second_clk) begin
    second_payload <= request_payload;
  end

  assign {head_addr, head_len, head_size, head_burst, head_write, head_source, head_tag} = head_payload;

endmodule

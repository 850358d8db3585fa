module iopmp_ring_main
  import iopmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   main_reset,
  input  logic                   ring_reset_main,
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [RING_ADDR_W-1:0] request_addr,
  input  logic [RING_DATA_W-1:0] request_data,
  output logic                   ack_toggle,
  output logic                   ack_error,
  output logic [RING_DATA_W-1:0] ack_data,
  output logic                   access_valid,
  output logic                   access_write,
  output logic [RING_ADDR_W-1:0] access_addr,
  output logic [RING_DATA_W-1:0] access_data,
  input  logic                   access_done,
  input  logic                   access_error,
  input  logic [RING_DATA_W-1:0] access_rdata
);

  logic request_synced;
  logic handshake_reset;
  logic pending;
  logic in_flight;
  logic discard;
  logic cut_short;
  logic take;

  iopmp_sync u_request_sync (
    .clk    (clk),
    .d      (request_toggle),
    .q_early(),
    .q      (request_synced)
  );

  // handshake
  assign handshake_reset = main_reset || ring_reset_main;
  assign pending = request_synced != ack_toggle;
  assign take = !handshake_reset && !in_flight && pending;

  // the main reset never clears the acknowledge toggle, because the ring side could take the cleared
  // toggle for an acknowledge; an access that the reset cuts short, or one that arrives during it, is
  // acknowledged with an error instead, and one finished at the reset's first edge keeps its answer
  always_ff @(posedge clk) begin
    if (ring_reset_main) begin
      ack_toggle <= 1'b0;
      cut_short <= 1'b0;
    end else if (access_done && !discard) begin
      ack_toggle <= !ack_toggle;
      cut_short <= 1'b0;
    end else if (main_reset && pending) begin
      ack_toggle <= !ack_toggle;
      cut_short <= 1'b1;
    end
  end

  // the sequencer holds its answer through a main reset until the next access, which is taken only
  // after the ring node has seen this acknowledge, so its registers serve as the held result
  assign ack_error = access_error || cut_short;
  assign ack_data = cut_short ? '0 : access_rdata;

  // an access taken before a ring reset runs to the end, and its answer is dropped
  always_ff @(posedge clk) begin
    if (main_reset) begin
      access_valid <= 1'b0;
      in_flight <= 1'b0;
      discard <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        in_flight <= 1'b1;
      end else if (access_done) begin
        in_flight <= 1'b0;
      end
      if (access_done) begin
        discard <= 1'b0;
      end else if (ring_reset_main && in_flight) begin
        discard <= 1'b1;
      end
    end
  end

  // the captured payload stays in place until access_done, and the sequencer reads it there
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_data <= request_data;
    end
  end

endmodule

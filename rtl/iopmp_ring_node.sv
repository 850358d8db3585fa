module iopmp_ring_node
  import iopmp_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic                   main_reset_ring,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_error,
  output logic [RING_DATA_W-1:0] ring_out_data,
  output logic                   request_toggle,
  output logic                   request_write,
  output logic [RING_ADDR_W-1:0] request_addr,
  output logic [RING_DATA_W-1:0] request_data,
  input  logic                   ack_toggle,
  input  logic                   ack_error,
  input  logic [RING_DATA_W-1:0] ack_data,
  input  logic                   main_ready
);

  localparam int STATUS_READY = 0;
  localparam int STATUS_OVERRUN = 1;

  logic ack_synced;
  logic ready_synced;
  logic busy;
  logic overrun;
  logic take;
  logic status_access;
  logic status_read;
  logic local_error;
  logic forward;
  logic ack_arrived;
  logic [RING_DATA_W-1:0] status_word;

  // the acknowledge passes three stages against two for the ring reset, so the toggle that the ring
  // reset clears on the main side is seen here no earlier than the reset itself, which wins
  iopmp_sync #(
    .DEPTH(3)
  ) u_ack_sync (
    .clk    (ring_clk),
    .d      (ack_toggle),
    .q_early(),
    .q      (ack_synced)
  );

  iopmp_sync u_ready_sync (
    .clk    (ring_clk),
    .d      (main_ready),
    .q_early(),
    .q      (ready_synced)
  );

  // access decode
  assign take = ring_in_valid && !ring_reset && !busy;
  assign status_access = ring_in_addr == RING_STATUS;
  assign status_read = take && status_access && !ring_in_write;
  assign local_error = take && !status_access && (main_reset_ring || !ready_synced);
  assign forward = take && !status_access && !main_reset_ring && ready_synced;

  // outstanding access, which waits through a main reset for the main side's acknowledge
  assign ack_arrived = busy && !ring_reset && ack_synced == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (forward) begin
        busy <= 1'b1;
      end else if (ack_arrived) begin
        busy <= 1'b0;
      end
      request_toggle <= request_toggle ^ forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      request_write <= ring_in_write;
      request_addr <= ring_in_addr;
      request_data <= ring_in_data;
    end
  end

  // status register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun <= 1'b0;
    end else if (ring_in_valid && busy) begin
      overrun <= 1'b1;
    end else if (take && status_access && ring_in_write && ring_in_data[STATUS_OVERRUN]) begin
      overrun <= 1'b0;
    end
  end

  always_comb begin
    status_word = '0;
    status_word[STATUS_READY] = ready_synced;
    status_word[STATUS_OVERRUN] = overrun;
  end

  // response
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= (take && !forward) || ack_arrived;
    ring_out_error <= local_error || (ack_arrived && ack_error);
    if (status_read) begin
      ring_out_data <= status_word;
    end else if (ack_arrived) begin
      ring_out_data <= ack_data;
    end else begin
      ring_out_data <= '0;
    end
  end

endmodule

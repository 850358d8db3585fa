`timescale 1ps / 1ps

module iopmp_xcheck_tb;

  import iopmp_pkg::*;

  localparam int RESET_PS = 60000;
  localparam int SETTLE_CYCLES = 250;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic req0_valid = 1'b0;
  logic req1_valid = 1'b0;
  logic req2_valid = 1'b0;
  logic req3_valid = 1'b0;
  logic [ADDR_W-1:0] req0_addr = 48'h0000_1000_0000;
  logic [ADDR_W-1:0] req1_addr = 48'h0000_2000_0040;
  logic [ADDR_W-1:0] req2_addr = 48'h0000_3000_0080;
  logic [ADDR_W-1:0] req3_addr = 48'hffff_ffff_fffc;
  logic [7:0] req0_len = 8'd3;
  logic [7:0] req1_len = 8'd0;
  logic [7:0] req2_len = 8'd15;
  logic [7:0] req3_len = 8'd0;
  logic [2:0] req0_size = 3'd3;
  logic [2:0] req1_size = 3'd2;
  logic [2:0] req2_size = 3'd4;
  logic [2:0] req3_size = 3'd2;
  logic [1:0] req0_burst = BURST_INCR;
  logic [1:0] req1_burst = BURST_FIXED;
  logic [1:0] req2_burst = BURST_WRAP;
  logic [1:0] req3_burst = BURST_INCR;
  logic req0_write = 1'b0;
  logic req1_write = 1'b1;
  logic req2_write = 1'b0;
  logic req3_write = 1'b1;
  logic [SOURCE_W-1:0] req0_source = 8'd0;
  logic [SOURCE_W-1:0] req1_source = 8'd9;
  logic [SOURCE_W-1:0] req2_source = 8'd77;
  logic [SOURCE_W-1:0] req3_source = 8'd255;
  logic [TAG_W-1:0] req0_tag = 6'd1;
  logic [TAG_W-1:0] req1_tag = 6'd2;
  logic [TAG_W-1:0] req2_tag = 6'd3;
  logic [TAG_W-1:0] req3_tag = 6'd4;
  logic req0_ready;
  logic req1_ready;
  logic req2_ready;
  logic req3_ready;
  logic rsp0_valid;
  logic rsp1_valid;
  logic rsp2_valid;
  logic rsp3_valid;
  logic [TAG_W-1:0] rsp0_tag;
  logic [TAG_W-1:0] rsp1_tag;
  logic [TAG_W-1:0] rsp2_tag;
  logic [TAG_W-1:0] rsp3_tag;
  logic rsp0_allow;
  logic rsp1_allow;
  logic rsp2_allow;
  logic rsp3_allow;
  logic [FAULT_W-1:0] rsp0_fault;
  logic [FAULT_W-1:0] rsp1_fault;
  logic [FAULT_W-1:0] rsp2_fault;
  logic [FAULT_W-1:0] rsp3_fault;

  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [RING_ADDR_W-1:0] ring_in_addr = '0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_error;
  logic [RING_DATA_W-1:0] ring_out_data;

  iopmp dut (.*);

  // clocks, 1,067 MHz and 100 MHz
  always begin
    #469 clk = 1'b1;
    #468 clk = 1'b0;
  end

  always #5000 ring_clk = !ring_clk;

  // control outputs, sampled between edges from the end of the first reset on
  // Icarus 13 can give $isunknown of a concatenation as 1 for known bits, so an unknown is found by the reduction instead
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int responses = 0;
  int ring_responses = 0;

  always @(negedge clk) begin
    responses += (rsp0_valid === 1'b1) + (rsp1_valid === 1'b1) + (rsp2_valid === 1'b1) + (rsp3_valid === 1'b1);
    if (checking) begin
      samples++;
      if ((^{req3_ready, req2_ready, req1_ready, req0_ready, rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("%0t ps: reqN_ready %b%b%b%b rspN_valid %b%b%b%b (ports 3 to 0)", $time,
                   req3_ready, req2_ready, req1_ready, req0_ready, rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_responses += (ring_out_valid === 1'b1);
    if (checking) begin
      samples++;
      if ((^{ring_out_valid, ring_out_error}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("%0t ps: ring_out_valid %b ring_out_error %b", $time, ring_out_valid, ring_out_error);
        end
      end
    end
  end

  // stimulus
  task automatic present(input int port, input logic valid);
    case (port)
      0: req0_valid = valid;
      1: req1_valid = valid;
      2: req2_valid = valid;
      default: req3_valid = valid;
    endcase
  endtask

  function automatic logic ready_of(input int port);
    case (port)
      0: return req0_ready;
      1: return req1_ready;
      2: return req2_ready;
      default: return req3_ready;
    endcase
  endfunction

  // valid stays up until the port takes the request, as AXI4 asks
  task automatic request(input int port);
    present(port, 1'b1);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      if (ready_of(port) === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    present(port, 1'b0);
  endtask

  task automatic requests();
    fork
      request(0);
      request(1);
      request(2);
      request(3);
    join
  endtask

  task automatic ring_access(input logic write, input logic [RING_ADDR_W-1:0] addr, input logic [RING_DATA_W-1:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  int unknown_before;

  task automatic report(input string phase);
    $display("%s: %0d unknown samples", phase, unknown - unknown_before);
    unknown_before = unknown;
  endtask

  initial begin
    unknown_before = 0;

    // both resets from power-up
    #RESET_PS;
    checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle();
    ring_access(1'b1, RING_SOURCE_BASE + 16'd9, 64'h105);
    requests();
    ring_access(1'b0, RING_STATUS, '0);
    settle();
    report("both resets from power-up");

    // main reset alone, in mid-traffic with a ring access outstanding
    fork
      requests();
      ring_access(1'b1, RING_ENTRY_BASE + 16'd3, 64'h0001_8000_0000_0400);
    join_none
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    #RESET_PS;
    rst_n = 1'b1;
    settle();
    requests();
    settle();
    report("main reset alone");

    // ring reset alone, with an access outstanding
    fork
      ring_access(1'b0, RING_SOURCE_BASE + 16'd9, '0);
      requests();
    join_none
    repeat (12) @(negedge clk);
    ring_rst_n = 1'b0;
    #RESET_PS;
    ring_rst_n = 1'b1;
    settle();
    ring_access(1'b0, RING_STATUS, '0);
    requests();
    settle();
    report("ring reset alone");

    // both resets together in mid-traffic
    fork
      requests();
      ring_access(1'b1, RING_SOURCE_BASE + 16'd77, 64'h101);
    join_none
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_PS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle();
    requests();
    ring_access(1'b0, RING_STATUS, '0);
    settle();
    report("both resets together");

    $display("%0d samples of the control outputs, %0d responses, %0d ring responses", samples, responses, ring_responses);
    if (unknown > 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

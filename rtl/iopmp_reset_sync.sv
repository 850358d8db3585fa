module iopmp_reset_sync (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic main_reset_next,
  output logic main_reset,
  output logic ring_reset_main,
  output logic ring_reset,
  output logic main_reset_ring
);

  logic main_run_next;
  logic main_run;
  logic ring_run_main;
  logic ring_run;
  logic main_run_ring;

  // main clock
  // the main logic enters reset at the third stage, so that the request ports, which read the second,
  // are not ready at the first edge at which the logic behind them is in reset
  iopmp_sync #(
    .DEPTH(3)
  ) u_main_sync (
    .clk    (clk),
    .d      (rst_n),
    .q_early(main_run_next),
    .q      (main_run)
  );

  iopmp_sync u_ring_main_sync (
    .clk    (clk),
    .d      (ring_rst_n),
    .q_early(),
    .q      (ring_run_main)
  );

  // ring clock
  iopmp_sync u_ring_sync (
    .clk    (ring_clk),
    .d      (ring_rst_n),
    .q_early(),
    .q      (ring_run)
  );

  iopmp_sync u_main_ring_sync (
    .clk    (ring_clk),
    .d      (rst_n),
    .q_early(),
    .q      (main_run_ring)
  );

  assign main_reset_next = !main_run_next;
  assign main_reset = !main_run;
  assign ring_reset_main = !ring_run_main;
  assign ring_reset = !ring_run;
  assign main_reset_ring = !main_run_ring;

endmodule

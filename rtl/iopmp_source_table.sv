module iopmp_source_table
  import iopmp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                write_enable,
  input  logic [SOURCE_W-1:0] write_index,
  input  logic [DOMAIN_W:0]   write_row,

  input  logic [SOURCE_W-1:0] check_index,
  output logic [DOMAIN_W:0]   check_row,

  input  logic [SOURCE_W-1:0] read_index,
  output logic [DOMAIN_W:0]   read_row
);

  logic [DOMAIN_W:0] rows [SOURCES];

  // rows
  for (genvar source = 0; source < SOURCES; source++) begin : g_row
    logic              row_enable;
    logic              row_clk;
    logic [DOMAIN_W:0] row;

    // reset opens every gate because a row that is not written gets no clock otherwise
    assign row_enable = reset | (write_enable & (write_index == SOURCE_W'(source)));

    iopmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row <= '0;
      end else begin
        row <= write_row;
      end
    end

    assign rows[source] = row;
  end

  // read ports
  assign check_row = rows[check_index];
  assign read_row = rows[read_index];

endmodule

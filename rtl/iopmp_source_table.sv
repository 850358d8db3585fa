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

  localparam int GROUP_ROW_W = 4;
  localparam int GROUP_W = SOURCE_W - GROUP_ROW_W;
  localparam int GROUPS = SOURCES >> GROUP_ROW_W;

  logic [DOMAIN_W:0] rows [SOURCES];
  logic [DOMAIN_W:0] group_row [GROUPS];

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

  // the ring's read goes through a register a group of 16 rows, because one 256-row
  // multiplexer from the held address into the sequencer did not fit in a cycle
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      group_row[group] <= rows[{GROUP_W'(group), read_index[GROUP_ROW_W-1:0]}];
    end
  end

  assign read_row = group_row[read_index[SOURCE_W-1:GROUP_ROW_W]];

endmodule

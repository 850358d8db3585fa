module iopmp_sram
  import iopmp_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [DOMAIN_W-1:0] address,
  input  logic [ROW_W-1:0] write_data,
  output logic [ROW_W-1:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

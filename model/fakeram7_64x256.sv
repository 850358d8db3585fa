module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [64];
  int id;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i+:32] = $urandom;
    end
    return word;
  endfunction

  // the contents are undefined at power-up
  initial begin
    for (int row = 0; row < 64; row++) begin
      mem[row] = random_word();
    end
    rd_out = random_word();
    id = iopmp_upset_pkg::register_sram($sformatf("%m"));
  end

  // the read port is undefined after a write
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= random_word();
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // single event upset requested by the testbench
  always @(iopmp_upset_pkg::upset_serial) begin
    if (iopmp_upset_pkg::upset_id == id) begin
      mem[iopmp_upset_pkg::upset_row][iopmp_upset_pkg::upset_bit] = ~mem[iopmp_upset_pkg::upset_row][iopmp_upset_pkg::upset_bit];
    end
  end

endmodule

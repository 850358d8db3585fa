module iopmp_lane
  import iopmp_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  input  logic [GRANULE_W-1:0] first,
  input  logic [GRANULE_W-1:0] last,
  input  logic write,
  output logic first_below,
  output logic last_below,
  output logic tor,
  output logic region_overlap,
  output logic region_cover,
  output logic permit,
  output logic parity_error
);

  logic [GRANULE_W-1:0] address;
  logic [1:0] mode;
  logic napot;
  logic region;
  logic [GRANULE_W-1:0] mask;
  logic [GRANULE_W-1:0] first_equal;
  logic [GRANULE_W-1:0] last_equal;
  logic [GRANULE_W-1:0] first_upper_equal;
  logic [GRANULE_W-1:0] last_upper_equal;
  logic first_block_above;
  logic last_block_below;
  logic first_block_equal;
  logic last_block_equal;

  // sklansky prefix and suffix ands, because a 46-bit ripple after the sram read does not fit the cycle
  function automatic logic [GRANULE_W-1:0] prefix_and(input logic [GRANULE_W-1:0] bits);
    logic [GRANULE_W-1:0] result;
    result = bits;
    for (int span = 1; span < GRANULE_W; span = 2 * span) begin
      for (int i = 0; i < GRANULE_W; i++) begin
        if ((i / span) % 2 == 1) begin
          result[i] = result[i] & result[(i / span) * span - 1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [GRANULE_W-1:0] suffix_and(input logic [GRANULE_W-1:0] bits);
    logic [GRANULE_W-1:0] result;
    result = bits;
    for (int span = 1; span < GRANULE_W; span = 2 * span) begin
      for (int i = 0; i < GRANULE_W; i++) begin
        if (((GRANULE_W - 1 - i) / span) % 2 == 1) begin
          result[i] = result[i] & result[GRANULE_W - ((GRANULE_W - 1 - i) / span) * span];
        end
      end
    end
    return result;
  endfunction

  assign address = entry[E_ADDR_LSB+:GRANULE_W];
  assign mode = entry[E_MODE_LSB+:2];

  // napot mask from the trailing ones
  assign napot = mode == MODE_NAPOT;
  assign mask = prefix_and({address[GRANULE_W-2:0], napot});

  // bit i decides a compare when every bit above it is equal
  assign first_equal = first ~^ address;
  assign last_equal = last ~^ address;
  assign first_upper_equal = suffix_and({1'b1, first_equal[GRANULE_W-1:1]});
  assign last_upper_equal = suffix_and({1'b1, last_equal[GRANULE_W-1:1]});

  // unmasked compares, also the base of the next entry
  assign first_below = |(~first & address & first_upper_equal);
  assign last_below = |(~last & address & last_upper_equal);

  // the mask only removes deciding bits, so it joins after the suffix ands and stays off the long path
  assign first_block_above = |(first & ~address & ~mask & first_upper_equal);
  assign last_block_below = |(~last & address & ~mask & last_upper_equal);
  assign first_block_equal = &(first_equal | mask);
  assign last_block_equal = &(last_equal | mask);

  // na4 and napot
  assign region = mode == MODE_NA4 || napot;
  assign region_overlap = region && !first_block_above && !last_block_below;
  assign region_cover = region && first_block_equal && last_block_equal;

  assign tor = mode == MODE_TOR && entry[E_NONEMPTY];
  assign permit = write ? entry[E_WRITE] : entry[E_READ];
  assign parity_error = ^entry;

endmodule

module iopmp_range
  import iopmp_pkg::*;
(
  input  logic [ADDR_W-1:0]    addr,
  input  logic [7:0]           len,
  input  logic [2:0]           size,
  input  logic [1:0]           burst,
  output logic [GRANULE_W-1:0] first,
  output logic [GRANULE_W-1:0] last,
  output logic                 illegal
);

  // widest burst is 256 beats of 128 bytes
  localparam int SPAN_W = 8 + 7;

  logic [SPAN_W-1:0]             beat_mask;
  logic [SPAN_W-1:0]             beats_shifted;
  logic [SPAN_W-1:0]             wrap_mask;
  logic [SPAN_W-1:0]             block_mask;
  logic [SPAN_W-1:0]             addend;
  logic [ADDR_W-1:0]             block_top;
  logic [SPAN_W-1:0]             low_sum;
  logic                          low_carry;
  logic [ADDR_W-SPAN_W-1:0]      upper;
  logic [ADDR_W-SPAN_W-1:0]      upper_next;
  logic [ADDR_W-1:0]             last_byte;
  logic                          crossing;
  logic                          wrap;
  logic                          incr;
  logic                          reserved;
  logic                          wrap_length;
  logic                          misaligned;

  assign wrap = burst == BURST_WRAP;
  assign incr = burst == BURST_INCR;
  assign reserved = burst != BURST_FIXED && burst != BURST_INCR && burst != BURST_WRAP;

  assign beat_mask = (SPAN_W'(1) << size) - SPAN_W'(1);
  assign beats_shifted = SPAN_W'(len) << size;

  // equals B - 1 because len + 1 is a power of two in a legal wrap
  assign wrap_mask = beats_shifted | beat_mask;

  assign block_mask = wrap ? wrap_mask : beat_mask;

  // bounds
  assign block_top = addr | ADDR_W'(block_mask);

  // the aligned start plus B - 1 equals the beat top plus len beats
  assign addend = incr ? beats_shifted : '0;
  assign {low_carry, low_sum} = {1'b0, block_top[SPAN_W-1:0]} + {1'b0, addend};

  // select the incremented upper bits by the low carry to keep the carry ripple short
  assign upper = block_top[ADDR_W-1:SPAN_W];
  assign upper_next = upper + 1'b1;
  assign last_byte = {low_carry ? upper_next : upper, low_sum};

  // the last byte lies at most eight 4 KB pages above the start, so the burst leaves its page exactly when the
  // low sum carries out or its page bits differ from the start's; a burst past the top of the space carries out
  assign crossing = low_carry | (low_sum[SPAN_W-1:12] != block_top[SPAN_W-1:12]);

  assign first = addr[ADDR_W-1:2] & ~GRANULE_W'(block_mask[SPAN_W-1:2]);
  assign last = last_byte[ADDR_W-1:2];

  // legality
  assign wrap_length = len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15;
  assign misaligned = |(addr[SPAN_W-1:0] & beat_mask);
  assign illegal = reserved | (wrap & (~wrap_length | misaligned)) | (incr & crossing);

endmodule

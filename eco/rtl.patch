--- a/rtl/iopmp_range.sv
+++ b/rtl/iopmp_range.sv
@@ -24,7 +24,7 @@
   logic [ADDR_W-SPAN_W-1:0]      upper;
   logic [ADDR_W-SPAN_W-1:0]      upper_next;
   logic [ADDR_W-1:0]             last_byte;
-  logic                          carry;
+  logic                          crossing;
   logic                          wrap;
   logic                          incr;
   logic                          reserved;
@@ -54,7 +54,10 @@
   assign upper = block_top[ADDR_W-1:SPAN_W];
   assign upper_next = upper + 1'b1;
   assign last_byte = {low_carry ? upper_next : upper, low_sum};
-  assign carry = low_carry & (&upper);
+
+  // the last byte lies at most eight 4 KB pages above the start, so the burst leaves its page exactly when the
+  // low sum carries out or its page bits differ from the start's; a burst past the top of the space carries out
+  assign crossing = low_carry | (low_sum[SPAN_W-1:12] != block_top[SPAN_W-1:12]);
 
   assign first = addr[ADDR_W-1:2] & ~GRANULE_W'(block_mask[SPAN_W-1:2]);
   assign last = last_byte[ADDR_W-1:2];
@@ -62,6 +65,6 @@
   // legality
   assign wrap_length = len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15;
   assign misaligned = |(addr[SPAN_W-1:0] & beat_mask);
-  assign illegal = reserved | (wrap & (~wrap_length | misaligned)) | (incr & carry);
+  assign illegal = reserved | (wrap & (~wrap_length | misaligned)) | (incr & crossing);
 
 endmodule

--- a/model/iopmp_model.sv
+++ b/model/iopmp_model.sv
@@ -43,6 +43,7 @@
   } range_t;
 
   localparam logic [GRANULE_W-1:0] GRANULE_ONES = '1;
+  localparam int PAGE_SHIFT = 12;
 
   function automatic bit parity_error(logic [ENTRY_W-1:0] value);
     return ^value;
@@ -63,8 +64,9 @@
       BURST_FIXED: begin
         last = first + beat - 1;
       end
+      // the carry bit takes part, so a burst past the top of the space leaves its page as well
       BURST_INCR: begin
-        range.illegal = last[ADDR_W];
+        range.illegal = first[ADDR_W:PAGE_SHIFT] != last[ADDR_W:PAGE_SHIFT];
       end
       BURST_WRAP: begin
         range.illegal = !(request.len inside {8'd1, 8'd3, 8'd7, 8'd15}) || (({1'b0, request.addr} & (beat - 1)) != 0);

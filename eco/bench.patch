--- a/tb/iopmp_tb.sv
+++ b/tb/iopmp_tb.sv
@@ -48,6 +48,7 @@
   localparam logic [ADDR_W-1:0] SPACE_TOP = '1;
   localparam int BLOCK_BITS = $clog2(ENTRIES);
   localparam int BLOCK_SHIFT = GRANULE_W - BLOCK_BITS;
+  localparam longint PAGE_BYTES = 4096;
 
   typedef struct packed {
     request_t request;
@@ -58,8 +59,16 @@
     int window;
     logic lone;
     longint ring_events;
+    logic stated;
+    result_t stated_result;
   } expectation_t;
 
+  // a result worked out by hand, for the request that leaves its port's stimulus queue as number serial
+  typedef struct packed {
+    longint serial;
+    result_t result;
+  } stated_t;
+
   // one ring write from its arrival to its commit
   typedef struct packed {
     change_t change;
@@ -137,6 +146,14 @@
     observation_t observations [$];
     int current_window = -1;
 
+    // stated results and page crossings
+    stated_t stated [PORTS][$];
+    longint taken [PORTS];
+    bit keep_going = 1'b0;
+    int misses = 0;
+    longint crossing_total = 0;
+    int traffic_cross_pct = 0;
+
     // main reset tracking
     bit main_counting = 1'b1;
     int main_fall_edges = 0;
@@ -219,12 +236,14 @@
     bit measure_broken = 1'b0;
     longint measure_cycles = 0;
     longint measure_accepts = 0;
+    longint measure_crossings = 0;
 
     function new(virtual iopmp_tb_bus pins);
       bus = pins;
       model = new();
       stretch = '{default: 0};
       stretch_ring = '{default: 1'b0};
+      taken = '{default: 0};
     endfunction
 
     function void note_main_fall();
@@ -252,6 +271,25 @@
       end
     endfunction
 
+    // with +keep_going a wrong response is reported and the run goes on, so that one run lists every case it misses
+    function void miss(string text);
+      if (!keep_going) begin
+        fail(text);
+        return;
+      end
+      misses++;
+      $display("BENCH FAIL %s (test %s, %0.3f ns)", text, test_name, $realtime);
+    endfunction
+
+    // worked out apart from the model: the aligned start's offset in its page plus the burst's bytes
+    function bit page_crossing(request_t request);
+      longint beat;
+      longint offset;
+      beat = longint'(1) << request.size;
+      offset = longint'(request.addr[11:0]) & ~(beat - 1);
+      return request.burst == BURST_INCR && offset + (longint'(request.len) + 1) * beat > PAGE_BYTES;
+    endfunction
+
     // random numbers of the bench's own, so a run repeats whatever the simulator seeds
     function logic [63:0] random64();
       random_state = random_state ^ (random_state << 13);
@@ -353,6 +391,7 @@
     function void accept(int port, bit lone);
       expectation_t entry;
       request_t request;
+      stated_t hand;
       request = stimulus[port].pop_front();
       if (request.addr != drive_addr[port] || request.tag != drive_tag[port] || request.source != drive_source[port]) begin
         fail($sformatf("port %0d presented other than its stimulus", port));
@@ -370,6 +409,18 @@
       end
       entry.lone = lone;
       entry.ring_events = ring_events;
+      if (stated[port].size() > 0 && stated[port][0].serial == taken[port]) begin
+        hand = stated[port].pop_front();
+        entry.stated = 1'b1;
+        entry.stated_result = hand.result;
+      end
+      taken[port]++;
+      if (page_crossing(request)) begin
+        crossing_total++;
+        if (measuring) begin
+          measure_crossings++;
+        end
+      end
       expected[port].push_back(entry);
       accepted_total++;
       if (recording) begin
@@ -394,10 +445,24 @@
         fail($sformatf("port %0d returned tag %0d where tag %0d (%s) was due", port, bus.rsp_tag[port], entry.request.tag, describe(entry.request)));
         return;
       end
+      if (entry.stated && seen !== entry.stated_result) begin
+        miss($sformatf("port %0d %s: the case states %s, seen %s", port, describe(entry.request), result_text(entry.stated_result), result_text(seen)));
+      end
+      if (page_crossing(entry.request) && (seen.allow || !(seen.fault inside {FAULT_UNMAPPED, FAULT_BURST}))) begin
+        miss($sformatf("port %0d %s crosses a 4 KB page, seen %s", port, describe(entry.request), result_text(seen)));
+      end
+      if (entry.request.burst == BURST_INCR && !page_crossing(entry.request) && seen.fault == FAULT_BURST) begin
+        miss($sformatf("port %0d %s lies in one 4 KB page, seen %s", port, describe(entry.request), result_text(seen)));
+      end
+      if (failed) begin
+        return;
+      end
       if (entry.window < 0) begin
         if (seen !== entry.expect_old) begin
-          fail($sformatf("port %0d %s: expected %s, seen %s", port, describe(entry.request), result_text(entry.expect_old), result_text(seen)));
-          return;
+          miss($sformatf("port %0d %s: expected %s, seen %s", port, describe(entry.request), result_text(entry.expect_old), result_text(seen)));
+          if (failed) begin
+            return;
+          end
         end
       end else begin
         observation.window = entry.window;
@@ -406,7 +471,7 @@
         observation.old_match = seen == entry.expect_old;
         observation.new_match = seen == entry.expect_new;
         if (!observation.old_match && !observation.new_match) begin
-          fail($sformatf("port %0d %s during a ring write: expected %s (old) or %s (new), seen %s", port, describe(entry.request),
+          miss($sformatf("port %0d %s during a ring write: expected %s (old) or %s (new), seen %s", port, describe(entry.request),
                          result_text(entry.expect_old), result_text(entry.expect_new), result_text(seen)));
           return;
         end
@@ -435,6 +500,8 @@
       logic [ADDR_W-1:0] base;
       int offset;
       int choice;
+      longint span;
+      int reach;
       request = '0;
       if (traffic_sources.size() > 0 && !chance(traffic_foreign_pct)) begin
         request.source = traffic_sources[random_below(traffic_sources.size())];
@@ -481,6 +548,15 @@
       end else begin
         request.len = 8'(random_below(16));
       end
+
+      // the last reach bytes of the page hold the start, so the bytes cross into the next page or past the top
+      if (traffic_cross_pct > 0 && chance(traffic_cross_pct)) begin
+        request.burst = BURST_INCR;
+        request.len = 8'(1 + random_below(chance(80) ? 15 : 255));
+        span = (longint'(request.len) + 1) << request.size;
+        reach = 1 + random_below(int'(span - (longint'(1) << request.size)));
+        request.addr = (base | ADDR_W'(PAGE_BYTES - 1)) - ADDR_W'(reach - 1);
+      end
       request.write = random64() & 1;
       request.tag = next_tag[port];
       next_tag[port] = next_tag[port] + 1;
@@ -1013,10 +1089,14 @@
 
     // directed checks, also held against the model
     task expect_check(logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [1:0] burst, bit write, logic [FAULT_W-1:0] fault);
+      expect_on(random_below(PORTS), source, addr, len, size, burst, write, fault);
+    endtask
+
+    task expect_on(int port, logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [1:0] burst, bit write,
+                   logic [FAULT_W-1:0] fault);
       request_t request;
       result_t predicted;
-      int port;
-      port = random_below(PORTS);
+      stated_t hand;
       request.addr = addr;
       request.len = 8'(len);
       request.size = 3'(size);
@@ -1030,6 +1110,10 @@
         fail($sformatf("the model gives %s for %s, worked out by hand as fault %0d", result_text(predicted), describe(request), fault));
         return;
       end
+      hand.serial = taken[port] + stimulus[port].size();
+      hand.result.allow = fault == FAULT_NONE;
+      hand.result.fault = fault;
+      stated[port].push_back(hand);
       stimulus[port].push_back(request);
     endtask
 
@@ -1240,7 +1324,7 @@
       expect_read(source, top, 0, 2, FAULT_NO_MATCH);
       expect_read(source, base - 16, 1, 4, FAULT_PARTIAL);
       expect_write(source, top - 16, 1, 4, FAULT_PARTIAL);
-      expect_read(source, base, 255, 4, read_fault);
+      expect_read(source, base, int'((top - base) / 16) - 1, 4, read_fault);
     endtask
 
     task test_directed();
@@ -1259,13 +1343,20 @@
       write_entry(1, 2, na4(48'h3000, 1'b1, 1'b0, 1'b0));
       write_entry(1, 3, napot(48'h4000, 4096, 1'b0, 1'b1, 1'b0));
       write_entry(1, 4, make_entry(MODE_OFF, GRANULE_W'(48'h5000 >> 2) | 46'h1ff, 1'b1, 1'b1, 1'b0));
+      write_entry(1, 5, tor(48'h5c00, 1'b1, 1'b0, 1'b0));
       expect_read(1, 48'h1000, 0, 2, FAULT_NONE);
       expect_write(1, 48'h1ffc, 0, 2, FAULT_NONE);
       expect_read(1, 48'h1ffc, 0, 3, FAULT_NONE);
-      expect_read(1, 48'h1ffc, 1, 2, FAULT_PARTIAL);
+      expect_read(1, 48'h1ffc, 1, 2, FAULT_BURST);
       expect_read(1, 48'h0ffc, 0, 2, FAULT_NO_MATCH);
-      expect_read(1, 48'h0ff8, 1, 3, FAULT_PARTIAL);
-      expect_read(1, 48'h1f00, 31, 4, FAULT_PARTIAL);
+      expect_read(1, 48'h0ff8, 1, 3, FAULT_BURST);
+      expect_read(1, 48'h1f00, 31, 4, FAULT_BURST);
+      expect_read(1, 48'h57fc, 0, 2, FAULT_NONE);
+      expect_write(1, 48'h57fc, 0, 2, FAULT_PERMISSION);
+      expect_read(1, 48'h57f8, 1, 2, FAULT_PARTIAL);
+      expect_read(1, 48'h5bf8, 1, 3, FAULT_PARTIAL);
+      expect_read(1, 48'h5800, 255, 2, FAULT_NONE);
+      expect_read(1, 48'h5804, 255, 2, FAULT_PARTIAL);
       expect_write(1, 48'h3000, 0, 2, FAULT_PERMISSION);
       expect_read(1, 48'h3000, 0, 2, FAULT_NONE);
       expect_read(1, 48'h3002, 0, 1, FAULT_NONE);
@@ -1273,10 +1364,10 @@
       expect_read(1, 48'h2ffc, 0, 3, FAULT_NO_MATCH);
       expect_read(1, 48'h3004, 0, 2, FAULT_NO_MATCH);
       expect_write(1, 48'h4000, 255, 4, FAULT_NONE);
-      expect_write(1, 48'h4010, 255, 4, FAULT_PARTIAL);
+      expect_write(1, 48'h4010, 255, 4, FAULT_BURST);
       expect_read(1, 48'h4800, 0, 2, FAULT_PERMISSION);
-      expect_write(1, 48'h3ff0, 1, 4, FAULT_PARTIAL);
-      expect_write(1, 48'h3800, 63, 7, FAULT_PARTIAL);
+      expect_write(1, 48'h3ff0, 1, 4, FAULT_BURST);
+      expect_write(1, 48'h3800, 63, 7, FAULT_BURST);
       expect_read(1, 48'h5000, 0, 2, FAULT_NO_MATCH);
       expect_write(1, 48'h5ffc, 0, 2, FAULT_NO_MATCH);
       drain();
@@ -1293,7 +1384,8 @@
       expect_read(2, 48'hffff_ffff_ff80, 1, 7, FAULT_BURST);
       expect_check(2, 48'hffff_ffff_ffff, 255, 7, BURST_FIXED, 1'b0, FAULT_NONE);
       expect_check(2, 48'hffff_ffff_fff0, 1, 4, BURST_WRAP, 1'b0, FAULT_NONE);
-      expect_read(2, 48'h0, 255, 7, FAULT_NONE);
+      expect_read(2, 48'h0, 255, 7, FAULT_BURST);
+      expect_read(2, 48'h0, 255, 4, FAULT_NONE);
       expect_read(2, 48'hffff_ffff_ffff, 0, 0, FAULT_NONE);
       expect_read(2, 48'hffff_ffff_ffff, 1, 0, FAULT_BURST);
       write_entry(3, 126, make_entry(MODE_NAPOT, 46'h0fff_ffff_ffff, 1'b1, 1'b0, 1'b0));
@@ -1303,7 +1395,7 @@
       expect_write(3, 48'h8000_0000_0000, 0, 2, FAULT_NONE);
       expect_read(3, 48'h8000_0000_0000, 0, 2, FAULT_PERMISSION);
       expect_read(3, 48'h7fff_ffff_fff0, 0, 5, FAULT_NONE);
-      expect_read(3, 48'h7fff_ffff_fff0, 1, 4, FAULT_PARTIAL);
+      expect_read(3, 48'h7fff_ffff_fff0, 1, 4, FAULT_BURST);
       expect_write(3, 48'hffff_ffff_fffc, 0, 2, FAULT_NONE);
       drain();
 
@@ -1314,9 +1406,9 @@
       expect_read(4, 48'h100, 0, 2, FAULT_NO_MATCH);
       expect_read(4, 48'hf0, 1, 4, FAULT_PARTIAL);
       for (int n = 0; n < $size(pairs); n++) begin
-        base = 48'h10_0000 * (n + 1);
-        tor_pair(4, pairs[n], base, base + 48'h1000, n % 3 != 1, n % 3 != 2, n % 2 == 1);
-        expect_region(4, base, base + 48'h1000, n % 3 != 1, n % 3 != 2);
+        base = 48'h10_0000 * (n + 1) + 48'h400;
+        tor_pair(4, pairs[n], base, base + 48'h800, n % 3 != 1, n % 3 != 2, n % 2 == 1);
+        expect_region(4, base, base + 48'h800, n % 3 != 1, n % 3 != 2);
       end
       drain();
 
@@ -1339,27 +1431,29 @@
       drain();
 
       // empty and inverted top-of-range entries
-      write_entry(6, 15, off(48'h2000));
-      write_entry(6, 16, tor(48'h2000, 1'b1, 1'b1, 1'b0));
+      write_entry(6, 15, off(48'h2800));
+      write_entry(6, 16, tor(48'h2800, 1'b1, 1'b1, 1'b0));
       write_entry(6, 17, napot(48'h0, 48'h4000, 1'b1, 1'b0, 1'b0));
-      expect_read(6, 48'h1ff0, 1, 4, FAULT_NONE);
-      expect_write(6, 48'h1ff0, 1, 4, FAULT_PERMISSION);
-      expect_read(6, 48'h2000, 0, 2, FAULT_NONE);
-      write_entry(6, 20, off(48'h10_9000));
-      write_entry(6, 21, tor(48'h10_8000, 1'b1, 1'b1, 1'b0));
+      expect_read(6, 48'h27f0, 1, 4, FAULT_NONE);
+      expect_write(6, 48'h27f0, 1, 4, FAULT_PERMISSION);
+      expect_read(6, 48'h2800, 0, 2, FAULT_NONE);
+      expect_read(6, 48'h1ff0, 1, 4, FAULT_BURST);
+      write_entry(6, 20, off(48'h10_8900));
+      write_entry(6, 21, tor(48'h10_8800, 1'b1, 1'b1, 1'b0));
       write_entry(6, 22, napot(48'h10_0000, 48'h1_0000, 1'b1, 1'b0, 1'b0));
-      expect_read(6, 48'h10_7fc0, 65, 6, FAULT_NONE);
-      expect_write(6, 48'h10_7fc0, 65, 6, FAULT_PERMISSION);
-      expect_read(6, 48'h10_8800, 0, 2, FAULT_NONE);
-      write_entry(6, 27, off(48'h20_9000));
-      write_entry(6, 28, tor(48'h20_8000, 1'b1, 1'b0, 1'b0));
+      expect_read(6, 48'h10_87c0, 5, 6, FAULT_NONE);
+      expect_write(6, 48'h10_87c0, 5, 6, FAULT_PERMISSION);
+      expect_read(6, 48'h10_8840, 0, 2, FAULT_NONE);
+      expect_read(6, 48'h10_7fc0, 65, 6, FAULT_BURST);
+      write_entry(6, 27, off(48'h20_8900));
+      write_entry(6, 28, tor(48'h20_8800, 1'b1, 1'b0, 1'b0));
       write_entry(6, 29, napot(48'h20_0000, 48'h1_0000, 1'b1, 1'b1, 1'b0));
-      expect_write(6, 48'h20_7fc0, 65, 6, FAULT_NONE);
-      write_entry(6, 31, off(48'h30_4000));
-      write_entry(6, 32, tor(48'h30_4000, 1'b1, 1'b1, 1'b0));
+      expect_write(6, 48'h20_87c0, 5, 6, FAULT_NONE);
+      write_entry(6, 31, off(48'h30_4800));
+      write_entry(6, 32, tor(48'h30_4800, 1'b1, 1'b1, 1'b0));
       write_entry(6, 33, napot(48'h30_0000, 48'h8000, 1'b1, 1'b0, 1'b0));
-      expect_read(6, 48'h30_3ff0, 1, 4, FAULT_NONE);
-      expect_write(6, 48'h30_3ff0, 1, 4, FAULT_PERMISSION);
+      expect_read(6, 48'h30_47f0, 1, 4, FAULT_NONE);
+      expect_write(6, 48'h30_47f0, 1, 4, FAULT_PERMISSION);
       write_entry(7, 0, tor(48'h0, 1'b1, 1'b1, 1'b0));
       write_entry(7, 1, napot(48'h0, 4096, 1'b1, 1'b0, 1'b0));
       expect_read(7, 48'h0, 0, 2, FAULT_NONE);
@@ -1405,9 +1499,11 @@
       expect_check(8, 48'h8000_2780, 15, 7, BURST_WRAP, 1'b1, FAULT_NONE);
       expect_check(8, 48'h8000_2fff, 0, 7, BURST_FIXED, 1'b0, FAULT_NONE);
       expect_read(8, 48'h8000_2000, 31, 7, FAULT_NONE);
-      expect_read(8, 48'h8000_2000, 32, 7, FAULT_PARTIAL);
+      expect_read(8, 48'h8000_2000, 32, 7, FAULT_BURST);
       expect_read(8, 48'h8000_2fff, 0, 0, FAULT_NONE);
-      expect_read(8, 48'h8000_2fff, 1, 0, FAULT_PARTIAL);
+      expect_read(8, 48'h8000_2fff, 1, 0, FAULT_BURST);
+      expect_read(8, 48'h8000_1ff8, 1, 2, FAULT_NO_MATCH);
+      expect_read(8, 48'h8000_1ff8, 2, 2, FAULT_BURST);
       expect_check(8'hee, 48'h0, 0, 2, 2'd3, 1'b0, FAULT_UNMAPPED);
       expect_read(8'hee, 48'h8000_2000, 0, 2, FAULT_UNMAPPED);
       expect_read(8'h2a, 48'h1000, 0, 2, FAULT_UNMAPPED);
@@ -1437,6 +1533,7 @@
       expect_write(10, 48'hb000_0000, 0, 2, FAULT_PARITY);
       expect_check(10, 48'ha000_0000, 0, 2, 2'd3, 1'b0, FAULT_BURST);
       expect_check(10, 48'hffff_ffff_fffc, 1, 2, BURST_INCR, 1'b0, FAULT_BURST);
+      expect_read(10, 48'ha000_0ff0, 1, 4, FAULT_BURST);
       expect_read(8'hee, 48'ha000_0000, 0, 2, FAULT_UNMAPPED);
       expect_read(9, 48'h9000_3000, 0, 2, FAULT_NONE);
       drain();
@@ -1465,6 +1562,190 @@
       drain();
     endtask
 
+    // domain 40 holds a 1 MB read-write region, domain 41 the whole space read-write, and domain 42 nothing
+    task test_page();
+      logic [ADDR_W-1:0] region;
+      logic [ADDR_W-1:0] page;
+      logic [ADDR_W-1:0] pages [3];
+      logic [FAULT_W-1:0] fault;
+      longint beat;
+      longint length;
+      longint lone_before;
+      longint informative_before;
+      request_t request;
+      region = 48'h1234_5670_0000;
+      pages = '{region + 48'h8_0000, region + 48'h8_7000, region + 48'h2_3000};
+      write_source(8'h60, 40, 1'b1);
+      write_source(8'h61, 41, 1'b1);
+      write_source(8'h62, 42, 1'b1);
+      write_source(8'h63, 40, 1'b0);
+      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b1, 1'b0));
+      write_entry(41, 37, make_entry(MODE_NAPOT, '1, 1'b1, 1'b1, 1'b0));
+
+      // last byte on a page's last byte, then one byte further
+      page = region + 48'h4_5000;
+      for (int size = 0; size < 8; size++) begin
+        beat = longint'(1) << size;
+        expect_read(8'h60, page + 48'h1000 - 48'(beat), 0, size, FAULT_NONE);
+        expect_write(8'h60, page + 48'h1000 - 48'(2 * beat), 1, size, FAULT_NONE);
+        expect_read(8'h60, page + 48'h1000 - 48'(beat), 1, size, FAULT_BURST);
+      end
+      expect_read(8'h60, page + 48'hf00, 255, 0, FAULT_NONE);
+      expect_write(8'h60, page + 48'hf01, 255, 0, FAULT_BURST);
+      expect_write(8'h60, page + 48'hfff, 0, 0, FAULT_NONE);
+      expect_write(8'h60, page + 48'hfff, 1, 0, FAULT_BURST);
+      expect_read(8'h60, page + 48'h800, 127, 4, FAULT_NONE);
+      expect_read(8'h60, page + 48'h810, 127, 4, FAULT_BURST);
+
+      // unaligned starts whose aligned first beat stays in the page, and ones whose bytes cross
+      expect_read(8'h60, page + 48'hff9, 0, 3, FAULT_NONE);
+      expect_read(8'h60, page + 48'hff9, 1, 3, FAULT_BURST);
+      expect_write(8'h60, page + 48'hf81, 0, 7, FAULT_NONE);
+      expect_write(8'h60, page + 48'hf81, 1, 7, FAULT_BURST);
+      expect_read(8'h60, page + 48'hfc3, 15, 2, FAULT_NONE);
+      expect_read(8'h60, page + 48'hfc3, 16, 2, FAULT_BURST);
+      expect_write(8'h60, page + 48'hfbf, 1, 6, FAULT_NONE);
+      expect_write(8'h60, page + 48'hfc1, 1, 6, FAULT_BURST);
+      expect_read(8'h60, page + 48'hffd, 0, 2, FAULT_NONE);
+      expect_read(8'h60, page + 48'hffd, 1, 2, FAULT_BURST);
+
+      // inner crossings with and without a carry out of the 32 KB span
+      expect_read(8'h60, region + 48'h1_0000 - 48'h10, 1, 4, FAULT_BURST);
+      expect_read(8'h60, region + 48'h1_3000 - 48'h10, 1, 4, FAULT_BURST);
+      expect_write(8'h60, region + 48'h1_7f80, 255, 7, FAULT_BURST);
+      expect_write(8'h60, region + 48'h1_0000, 255, 7, FAULT_BURST);
+
+      // 256 beats of each size at page starts and ends
+      foreach (pages[k]) begin
+        for (int size = 0; size < 8; size++) begin
+          beat = longint'(1) << size;
+          length = 256 * beat;
+          fault = length > PAGE_BYTES ? FAULT_BURST : FAULT_NONE;
+          expect_read(8'h60, pages[k], 255, size, fault);
+          expect_write(8'h60, pages[k] + 48'h1000 - 48'(length), 255, size, fault);
+          expect_read(8'h60, pages[k] + 48'h1000 - 48'(beat), 255, size, FAULT_BURST);
+        end
+      end
+      drain();
+
+      // the top and the bottom of the space
+      expect_read(8'h61, 48'hffff_ffff_eff0, 1, 4, FAULT_BURST);
+      expect_read(8'h61, 48'hffff_ffff_eff0, 0, 4, FAULT_NONE);
+      expect_write(8'h61, 48'hffff_ffff_efe0, 1, 4, FAULT_NONE);
+      expect_read(8'h61, 48'hffff_ffff_fff0, 1, 4, FAULT_BURST);
+      expect_write(8'h61, 48'hffff_ffff_fff0, 0, 4, FAULT_NONE);
+      expect_read(8'h61, 48'hffff_ffff_f000, 255, 4, FAULT_NONE);
+      expect_read(8'h61, 48'hffff_ffff_f010, 255, 4, FAULT_BURST);
+      expect_write(8'h61, 48'hffff_ffff_ffff, 0, 0, FAULT_NONE);
+      expect_write(8'h61, 48'hffff_ffff_ffff, 1, 0, FAULT_BURST);
+      for (int size = 0; size < 8; size++) begin
+        length = 256 * (longint'(1) << size);
+        fault = length > PAGE_BYTES ? FAULT_BURST : FAULT_NONE;
+        expect_read(8'h61, 48'h0, 255, size, fault);
+        expect_write(8'h61, SPACE_TOP - 48'(length - 1), 255, size, fault);
+      end
+
+      // fixed and wrapping bursts at a page's end
+      for (int size = 0; size < 8; size++) begin
+        beat = longint'(1) << size;
+        expect_check(8'h60, page + 48'h1000 - 48'(beat), 255, size, BURST_FIXED, size % 2 == 1, FAULT_NONE);
+        expect_check(8'h60, page + 48'hfff, 15, size, BURST_FIXED, size % 2 == 0, FAULT_NONE);
+        expect_check(8'h60, page + 48'h1000 - 48'(beat), 15, size, BURST_WRAP, size % 2 == 0, FAULT_NONE);
+        expect_check(8'h60, page + 48'h1000 - 48'(beat), 1, size, BURST_WRAP, size % 2 == 1, FAULT_NONE);
+      end
+      expect_check(8'h61, 48'hffff_ffff_fff0, 15, 4, BURST_WRAP, 1'b0, FAULT_NONE);
+      expect_check(8'h61, 48'hffff_ffff_ff80, 255, 7, BURST_FIXED, 1'b1, FAULT_NONE);
+      expect_check(8'h61, 48'hffff_ffff_eff0, 255, 4, BURST_FIXED, 1'b0, FAULT_NONE);
+
+      // an unmapped source comes before the page rule, which comes before the entries
+      expect_read(8'h63, page + 48'hff0, 1, 4, FAULT_UNMAPPED);
+      expect_write(8'h63, page + 48'hff0, 0, 4, FAULT_UNMAPPED);
+      expect_read(8'h63, 48'hffff_ffff_eff0, 1, 4, FAULT_UNMAPPED);
+      expect_write(8'h64, page + 48'hf81, 1, 7, FAULT_UNMAPPED);
+      expect_read(8'h62, page + 48'hff0, 1, 4, FAULT_BURST);
+      expect_read(8'h62, page + 48'hff0, 0, 4, FAULT_NO_MATCH);
+      expect_read(8'h60, region + 48'hf_fff0, 1, 4, FAULT_BURST);
+      expect_read(8'h60, region + 48'hf_fff0, 0, 4, FAULT_NONE);
+      expect_write(8'h60, region - 48'h10, 1, 4, FAULT_BURST);
+      drain();
+
+      // alone on each port, so that the latency is held as well
+      lone_before = lone_count;
+      for (int port = 0; port < PORTS; port++) begin
+        expect_on(port, 8'h61, 48'hffff_ffff_eff0, 1, 4, BURST_INCR, port % 2 == 1, FAULT_BURST);
+        drain();
+        expect_on(port, 8'h60, pages[port % 3] + 48'hff0, 0, 4, BURST_INCR, port % 2 == 0, FAULT_NONE);
+        drain();
+      end
+      if (lone_count - lone_before != 2 * PORTS) begin
+        fail($sformatf("only %0d of %0d page checks went alone", lone_count - lone_before, 2 * PORTS));
+      end
+
+      // crossing and legal bursts back to back on all four ports, one accepted in every cycle
+      for (int n = 0; n < 64; n++) begin
+        for (int port = 0; port < PORTS; port++) begin
+          page = pages[(n + port) % 3];
+          case ((n + port) % 4)
+            0: expect_on(port, 8'h60, page + 48'hff0, 1, 4, BURST_INCR, n % 2 == 1, FAULT_BURST);
+            1: expect_on(port, 8'h60, page + 48'hff0, 0, 4, BURST_INCR, n % 2 == 1, FAULT_NONE);
+            2: expect_on(port, 8'h61, 48'hffff_ffff_eff0, 1, 4, BURST_INCR, n % 2 == 0, FAULT_BURST);
+            default: expect_on(port, 8'h60, page + 48'hf00, 15, 4, BURST_INCR, n % 2 == 0, FAULT_NONE);
+          endcase
+        end
+      end
+      while (drive_valid != '1) begin
+        @(posedge bus.clk);
+      end
+      run_cycles(8);
+      measure_cycles = 0;
+      measure_accepts = 0;
+      measure_crossings = 0;
+      measure_broken = 1'b0;
+      measuring = 1'b1;
+      while (measure_cycles < 160) begin
+        @(posedge bus.clk);
+      end
+      measuring = 1'b0;
+      if (measure_broken || measure_accepts != measure_cycles || measure_crossings == 0) begin
+        fail($sformatf("back to back page checks: %0d accepted in %0d cycles, %0d crossing", measure_accepts, measure_cycles, measure_crossings));
+      end
+      drain();
+
+      // the same around the slots of two entry writes that take the write permission away and give it back
+      informative_before = informative;
+      for (int n = 0; n < 100; n++) begin
+        for (int port = 0; port < PORTS; port++) begin
+          page = pages[(n + port) % 3];
+          case ((n + port) % 3)
+            0: expect_on(port, 8'h60, page + 48'hff8, 1, 3, BURST_INCR, n % 2 == 1, FAULT_BURST);
+            1: expect_on(port, 8'h60, page + 48'hff8, 0, 3, BURST_INCR, 1'b0, FAULT_NONE);
+            default: begin
+              request = '0;
+              request.addr = page + 48'h400;
+              request.len = 8'd7;
+              request.size = 3'd4;
+              request.burst = BURST_INCR;
+              request.write = 1'b1;
+              request.source = 8'h60;
+              request.tag = next_tag[port];
+              next_tag[port] = next_tag[port] + 1;
+              stimulus[port].push_back(request);
+            end
+          endcase
+        end
+      end
+      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b0, 1'b0));
+      run_cycles(20);
+      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b1, 1'b0));
+      if (all_accepted()) begin
+        fail("the page checks ran out before the second entry write took effect");
+      end
+      drain();
+      if (informative == informative_before) begin
+        fail("no page check told the old region from the new one");
+      end
+    endtask
+
     task test_registers();
       logic [RING_DATA_W-1:0] status;
       ring_result_t seen;
@@ -1641,10 +1922,17 @@
       traffic_on = traffic;
     endtask
 
+    task expect_crossings(int percent);
+      if (crossing_total * 100 < accepted_total * percent) begin
+        fail($sformatf("only %0d of %0d checks crossed a page", crossing_total, accepted_total));
+      end
+    endtask
+
     task test_random();
       int pick;
       random_state_setup(4, 3, 18, 4);
       traffic_idle_pct = 15;
+      traffic_cross_pct = 12;
       traffic_on = 1'b1;
       for (int n = 0; n < 28; n++) begin
         run_cycles(20 + random_below(100));
@@ -1666,6 +1954,7 @@
       traffic_on = 1'b0;
       drain();
       verify_contents(8);
+      expect_crossings(8);
     endtask
 
     task test_ordering();
@@ -2066,6 +2355,7 @@
       longint window_cycles;
       longint window_accepts;
       random_state_setup(4, 2, 16, 0);
+      traffic_cross_pct = 12;
       for (int port = 0; port < PORTS; port++) begin
         send_lone(port, random_request(port));
       end
@@ -2077,6 +2367,7 @@
       run_cycles(64);
       measure_cycles = 0;
       measure_accepts = 0;
+      measure_crossings = 0;
       measure_broken = 1'b0;
       measuring = 1'b1;
       while (measure_cycles < 10240) begin
@@ -2089,10 +2380,11 @@
         fail("the throughput window lost a valid or saw ring activity");
       end
       $display("FIGURE throughput_pct %.4f", real'(window_accepts) * 100.0 / real'(window_cycles));
-      $display("workload window: %0d checks accepted in %0d cycles", window_accepts, window_cycles);
+      $display("workload window: %0d checks accepted in %0d cycles, %0d of them across a page", window_accepts, window_cycles, measure_crossings);
       traffic_saturate = 1'b0;
       traffic_on = 1'b0;
       drain();
+      expect_crossings(8);
     endtask
 
     // one burst over count granules from first, on the ports in turn
@@ -2524,11 +2816,15 @@
       $display("checks %0d answered %0d, lone %0d, ring accesses %0d answered %0d dropped %0d, ring writes under traffic %0d telling %0d checks apart",
                accepted_total, responses_total, lone_count, ring_accesses, ring_responses, ring_dropped, windows.size(), informative);
       $display("main resets %0d, walks %0d (longest %0d cycles), ring resets %0d", main_resets, walks, walk_longest, ring_resets);
+      $display("page crossings %0d of %0d checks", crossing_total, accepted_total);
+      if (misses > 0) begin
+        $display("%0d responses differed from the expected ones", misses);
+      end
       $display("FIGURE stages %0d", STAGES);
       if (lone_count > 0) begin
         $display("FIGURE idle_latency_cycles %0d", lone_latency_max);
       end
-      if (!failed) begin
+      if (!failed && misses == 0) begin
         $display("BENCH PASS");
       end
       $finish;
@@ -2539,6 +2835,7 @@
       if ($value$plusargs("test=%s", test_name)) begin
       end
       verbose = $test$plusargs("verbose");
+      keep_going = $test$plusargs("keep_going");
       if ($value$plusargs("seed=%d", seed)) begin
       end
       if ($value$plusargs("period_ns=%f", period_ns)) begin
@@ -2558,7 +2855,11 @@
     task run();
       power_up();
       case (test_name)
-        "directed": test_directed();
+        "directed": begin
+          test_directed();
+          test_page();
+        end
+        "page": test_page();
         "registers": test_registers();
         "random": test_random();
         "ordering": test_ordering();

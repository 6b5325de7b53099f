--- a/tb/bound/ssc_power_gate_checker.sv
+++ b/tb/bound/ssc_power_gate_checker.sv
@@ -507,7 +507,10 @@
 
   // Every word accepted at the port is pushed into the next word of the FIFO, except the rest of a packet
   // that a compute reset alone has cut, which is dropped up to and including its word with refill_last.
-  // Either reset sends the write pointer back to word 0.
+  // Either reset sends the write pointer back to word 0. A compute reset alone lowers refill_ready only at
+  // the next fabric_clk edge. A word taken at that edge still passes the gate of the word under the cleared
+  // pointer unless it is discarded, but it is not written and the pointer stays, and it counts for the
+  // in-packet flag that decides the discard.
   localparam int WORDS = 8;
   localparam int REPORT_LIMIT = 10;
 
@@ -519,11 +522,14 @@
   bit in_packet = 1'b0;
   bit discard = 1'b0;
   int write_word = 0;
+  bit cut_pending = 1'b0;
+  realtime fabric_edge = -1.0;
 
   bit armed = 1'b0;
   bit judged = 1'b0;
   int words_taken = 0;
   int discarded = 0;
+  int cut_words = 0;
   int errors = 0;
 
   string where;
@@ -553,17 +559,28 @@
     in_packet = 1'b0;
     discard = 1'b0;
     write_word = 0;
+    cut_pending = 1'b0;
   end
 
   always @(negedge rst_n) begin
-    discard = in_packet;
     write_word = 0;
+    cut_pending = 1'b1;
+  end
+
+  // refill_ready moves only just after a fabric_clk edge, but falls with a fabric reset
+  always @(refill_ready) begin
+    if (armed && test_mode === 1'b0 && fabric_rst_n === 1'b1 && $realtime != fabric_edge)
+      fail($sformatf("refill_ready changed to %b between fabric_clk edges", refill_ready));
   end
 
   // Expected edges at each edge of fabric_clk
   always @(posedge fabric_clk) begin
     bit take;
+    bit cut;
 
+    fabric_edge = $realtime;
+    cut = cut_pending;
+    cut_pending = 1'b0;
     judged = armed && test_mode === 1'b0;
     wanted_word = -1;
     if (armed) begin
@@ -574,6 +591,9 @@
         words_taken++;
         if (discard) begin
           discarded++;
+        end else if (cut) begin
+          wanted_word = write_word;
+          cut_words++;
         end else begin
           wanted_word = write_word;
           pushes[write_word]++;
@@ -582,6 +602,9 @@
         if (refill_last === 1'b1) discard = 1'b0;
         in_packet = refill_last !== 1'b1;
       end
+
+      // The rest of a cut packet is dropped as the fabric counts it, this edge's word included.
+      if (cut) discard = in_packet;
     end
   end
 
@@ -613,8 +636,8 @@
     end
     if (least == 0) fail("a word of the FIFO was never written");
     if (errors == 0) begin
-      $display("power gate check passed in %s: %0d words taken, %0d pushed (%0d to %0d a word), %0d dropped after a compute reset",
-               where, words_taken, words_taken - discarded, least, most, discarded);
+      $display("power gate check passed in %s: %0d words taken, %0d pushed (%0d to %0d a word), %0d dropped after a compute reset, %0d at its first edge",
+               where, words_taken, words_taken - discarded - cut_words, least, most, discarded, cut_words);
     end else begin
       $display("power gate check FAILED in %s: %0d errors", where, errors);
     end

--- a/rtl/ssc_refill_fifo.sv
+++ b/rtl/ssc_refill_fifo.sv
@@ -26,7 +26,10 @@
 
   // Write side resets
   logic write_rst_in_n;
+  // The ready flops sample the write side's reset as data (see below).
+  /* verilator lint_off SYNCASYNCNET */
   logic write_rst_n;
+  /* verilator lint_on SYNCASYNCNET */
   logic packet_rst_n;
 
   assign write_rst_in_n = fabric_rst_n & rst_n;
@@ -66,24 +69,33 @@
 
   always_ff @(posedge fabric_clk or negedge write_rst_n) begin
     if (!write_rst_n) begin
-      write_count   <= '0;
-      write_gray    <= '0;
+      write_count <= '0;
+      write_gray  <= '0;
+    end else begin
+      write_count <= write_count_next;
+      write_gray  <= write_gray_next;
+    end
+  end
+
+  // Ready on the fabric reset
+  // A compute reset clears the write side at once, but refill_ready and write_side_up only follow it at the next
+  // fabric_clk edge, because the fabric samples refill_ready against its output budget. A word taken at that edge
+  // still counts for the in-packet flag and is not written. Both flops sample the reset's assertion directly; it
+  // has the rest of the cycle to settle before the fabric or in_packet sees it.
+  always_ff @(posedge fabric_clk or negedge packet_rst_n) begin
+    if (!packet_rst_n) begin
       refill_ready  <= 1'b0;
       write_side_up <= 1'b0;
     end else begin
-      write_count   <= write_count_next;
-      write_gray    <= write_gray_next;
-      refill_ready  <= ~full_next;
-      write_side_up <= 1'b1;
+      refill_ready  <= write_rst_n & ~full_next;
+      write_side_up <= write_rst_n;
     end
   end
 
   // Packet boundary flags
-  // These two survive a compute reset, which holds the write side in reset. While that reset is on, and in the
-  // first cycle after it, write_side_up is low and discard takes the in-packet flag, so a packet that the reset
-  // cut is dropped up to its last word. Nothing can be taken in that cycle because refill_ready is still low.
-  // A compute reset asserted next to a fabric_clk edge can catch take as it falls. discard is loaded again in
-  // every cycle of the reset, so only in_packet keeps that doubt, which the sender has too.
+  // These two survive a compute reset. From the edge after its assertion to the first cycle after its release,
+  // write_side_up is low and discard takes the in-packet flag, so a packet that the reset cut is dropped up to its
+  // last word. Nothing can be taken in that time because refill_ready is low.
   logic in_packet;
 
   always_ff @(posedge fabric_clk or negedge packet_rst_n) begin

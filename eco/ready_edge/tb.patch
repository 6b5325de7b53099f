--- a/tb/ssc_top_tb.sv
+++ b/tb/ssc_top_tb.sv
@@ -83,6 +83,7 @@
   real    clk_period_ns = 8.695;
   longint clk_cycle = 0;
   longint fabric_cycle = 0;
+  real    fabric_edge_ns = 0.0;
   longint progress_cycle = 0;
   bit     watchdog_paused = 1'b0;
 
@@ -102,6 +103,7 @@
   int refill_percent = 100;
   int pace_cycles = 0;
   int weights_late_cycles = 0;
+  int ready_budget_ps = 0;
 
   // Random streams
   logic [31:0] act_random = 32'h1;
@@ -152,6 +154,7 @@
   int weight_word = 0;
   int refill_packet = 0;
   int refill_word = 0;
+  int refill_offered_index = -1;
   int refill_accepted_index = -1;
   int refill_words_total = 0;
   int error_clears_sent[4] = '{default: 0};
@@ -175,6 +178,12 @@
   assign refill_data  = refill_value;
   assign refill_last  = refill_last_value;
 
+  // refill_ready as the fabric's register takes it, ready_budget_ps before each fabric_clk edge
+  logic refill_ready_early = 1'b0;
+  logic refill_ready_fabric;
+
+  assign refill_ready_fabric = (ready_budget_ps > 0) ? refill_ready_early : refill_ready;
+
   // ---------------------------------------------------------------------------
   // Clocks
 
@@ -200,6 +209,7 @@
     #(FABRIC_PHASE_NS);
     forever begin
       fabric_cycle = fabric_cycle + 1;
+      fabric_edge_ns = $realtime;
       fabric_clk = 1'b1;
       #(FABRIC_HALF_NS);
       fabric_clk = 1'b0;
@@ -207,6 +217,13 @@
     end
   end
 
+  always begin : fabric_ready_sampler
+    wait (ready_budget_ps > 0);
+    @(posedge fabric_clk);
+    #(2.0 * FABRIC_HALF_NS - ready_budget_ps / 1000.0);
+    refill_ready_early = refill_ready;
+  end
+
   // ---------------------------------------------------------------------------
   // Random numbers and reporting
 
@@ -383,6 +400,9 @@
         refill_random = next_random(refill_random);
         refill_value <= {refill_random, ~refill_random};
         wait (!fabric_held && refill_packet < packet_count || epoch != fabric_epoch);
+
+        // With a ready budget the words leave the fabric's register, so only on a fabric_clk edge
+        if (ready_budget_ps > 0 && $realtime > fabric_edge_ns) @(posedge fabric_clk);
       end
 
       // A fabric reset abandons a packet of which a word has been taken, as the fabric's own reset would
@@ -410,10 +430,13 @@
       refill_value <= packet_word[index];
       refill_last_value <= (refill_word == packet_length[refill_packet] - 1);
       refill_offer <= 1'b1;
-      do @(posedge fabric_clk); while (epoch == fabric_epoch && !refill_ready);
+      refill_offered_index = index;
+      do @(posedge fabric_clk); while (epoch == fabric_epoch && !refill_ready_fabric);
       if (epoch != fabric_epoch) continue;
 
       // Accepted
+      if (!refill_ready)
+        report_error($sformatf("refill word %0d taken by the fabric, but refused at the edge", index));
       refill_accepted_index = index;
       refill_words_total++;
 
@@ -448,6 +471,7 @@
   int         error_clears_used[4] = '{default: 0};
   bit         clk_reset_acted = 1'b0;
   bit         fabric_reset_acted = 1'b0;
+  logic       rst_n_last_edge = 1'b1;
 
   always @(posedge clk) begin : clk_monitor
     // From a random start state, a flop whose reset comes through a synchronizer that already held
@@ -573,10 +597,12 @@
     if (!fabric_reset_acted) begin
       fabric_reset_acted = !rst_n || !fabric_rst_n;
     end else if (!rst_n || !fabric_rst_n) begin
-      if (refill_ready) report_error("refill_ready high while a reset is low");
+      // A compute reset alone lowers refill_ready at the first fabric_clk edge after its assertion.
+      if (refill_ready && (!fabric_rst_n || !rst_n_last_edge)) report_error("refill_ready high while a reset is low");
     end else if ($isunknown(refill_ready)) begin
       report_error("unknown value on refill_ready");
     end
+    rst_n_last_edge = rst_n;
 
     if (refill_ready_deadline > 0) begin
       if (refill_ready) begin
@@ -605,7 +631,7 @@
                    wgt_valid && !wgt_ready |=> wgt_valid && $stable({wgt_bank, wgt_data}))
     else report_error("weight driver broke the handshake");
   assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
-                   refill_valid && !refill_ready |=> refill_valid && $stable({refill_last, refill_data}))
+                   refill_valid && !refill_ready_fabric |=> refill_valid && $stable({refill_last, refill_data}))
     else report_error("refill driver broke the handshake");
 
   // ---------------------------------------------------------------------------
@@ -619,6 +645,7 @@
     int     k;
     longint clk_start;
     longint fabric_start;
+    real    edge_ns;
 
     compute = which == "compute" || which == "both";
     fabric = which == "fabric" || which == "both";
@@ -645,6 +672,30 @@
         else @(posedge clk);
       end
       #(RESET_OFFSET_NS);
+    end else if (trigger == "before") begin
+      target_packet = packet_count - 1;
+      if (target_packet < 0 || word_number < 0 || word_number >= packet_length[target_packet] || delay <= 0 ||
+          real'(delay) >= 2000.0 * FABRIC_HALF_NS) begin
+        report_error($sformatf("line %0d: reset before needs a word of the last packet and 1 to 15999 ps",
+                               line_number));
+        return;
+      end
+      target_index = packet_first[target_packet] + word_number;
+      wait (refill_offered_index >= target_index);
+      if (refill_offered_index != target_index)
+        report_error($sformatf("line %0d: the reset's word was never offered", line_number));
+
+      // The word was put on the port at or after the last edge, so the next edge samples it.
+      edge_ns = fabric_edge_ns + 2.0 * FABRIC_HALF_NS;
+      if ($realtime > edge_ns - delay / 1000.0) begin
+        report_error($sformatf("line %0d: the reset's word was offered less than %0d ps before its edge", line_number,
+                               delay));
+        return;
+      end
+      #(edge_ns - delay / 1000.0 - $realtime);
+      if (!refill_ready)
+        report_error($sformatf("line %0d: refill_ready low before the reset's word, so the reset decides nothing",
+                               line_number));
     end else if (trigger == "update") begin
       k = sample_count - 1;
       if (k < 0) begin
@@ -827,7 +878,7 @@
 
   function automatic bit is_setting(string command);
     return command == "pace" || command == "act_ready" || command == "refill_rate" || command == "weights_late" ||
-           command == "seed";
+           command == "ready_budget" || command == "seed";
   endfunction
 
   function automatic void queue_sample();
@@ -945,6 +996,10 @@
       refill_percent = decimal_field(1);
     end else if (command == "weights_late") begin
       weights_late_cycles = decimal_field(1);
+    end else if (command == "ready_budget") begin
+      ready_budget_ps = decimal_field(1);
+      if (ready_budget_ps < 0 || real'(ready_budget_ps) >= 2000.0 * FABRIC_HALF_NS)
+        report_error($sformatf("line %0d: ready_budget must be below one fabric_clk period", line_number));
     end else if (command == "seed") begin
       seed_all(decimal_field(1));
     end else if (command == "packet") begin

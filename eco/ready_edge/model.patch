--- a/model/case_script.py
+++ b/model/case_script.py
@@ -313,6 +313,8 @@
             self.rate = value
         elif name == "weights_late":
             self.late = value
+        elif name == "ready_budget" and not 0 <= value < 1000 * FABRIC_NS:
+            raise ScriptError("%s: a ready budget of %d ps is not below one fabric_clk period" % (self.name, value))
         barrier = self.barrier
         self._line("%s %d" % (name, value))
         self.barrier = barrier
@@ -473,9 +475,17 @@
     # Resets
 
     def reset(self, which, trigger="idle", word=0, delay=0, cut=None, accepted=None):
-        """A reset line.  cut is the packet that the reset interrupts, queued on the line before."""
+        """A reset line.  cut is the packet that the reset interrupts, queued on the line before.
+
+        The before trigger asserts a compute reset delay ps before the fabric_clk edge that offers word of cut, which
+        that edge may or may not take.
+        """
         if trigger == "idle" and self.open_samples:
             raise ScriptError("%s: an idle reset needs a settled engine" % self.name)
+        if trigger == "before" and (which != "compute" or cut is None or not 0 < delay < 1000 * FABRIC_NS
+                                    or not 0 <= word < len(cut)):
+            raise ScriptError("%s: a reset before a word is a compute reset within one fabric_clk period before "
+                              "a word of the packet that it cuts" % self.name)
 
         if cut is not None:
             cut = list(cut)
@@ -485,10 +495,15 @@
                 accepted = (word + 1, min(len(cut), word + delay + 1))
                 decoded_min = 1 if word >= HELD_WORDS else 0
                 trigger_time = start + (word + 1) * WORD_CYCLES + delay * (WORD_CYCLES if which != "compute" else 1)
+            elif trigger == "before":
+                accepted = (word, word + 1)
+                decoded_min = 0
+                trigger_time = start + (word + 1) * WORD_CYCLES
             else:
                 decoded_min = 0
                 trigger_time = self._update_trigger(delay)
-            if accepted[0] < len(cut) <= accepted[1]:
+            # The edge after a compute reset may take the last word, and then the fabric sends nothing more.
+            if accepted[0] < len(cut) <= accepted[1] and trigger != "before":
                 raise ScriptError("%s: the packet that the reset cuts may also be complete" % self.name)
             self.check.add_packet(cut, first, (accepted[0], accepted[1], decoded_min))
             self.refill_end = trigger_time
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1351,8 +1351,48 @@
     return script
 
 
+# Compute reset against the fabric's view of refill_ready
+# The reset falls at 32 offsets 0.5 ns apart in the fabric_clk period before the edge that offers the chosen
+# word, missing both clock edges. The fabric takes refill_ready 8.0 ns before its edge, the port's full output
+# budget. Both sides must agree on whether that edge took the word, so the map write that follows is dropped
+# with flag 3 alone. After the sweep, a compute reset with the stream idle, then cell (0,0) is refilled and
+# mapped and runs two samples. These end refills with refill_last, write every word of the FIFO and run updates,
+# which the bound checkers need to see.
+READY_BUDGET_PS = 8000
+READY_EDGE_OFFSETS_PS = [160 + 500 * step for step in range(32)]
+
+
+def ready_edge(name, seed, word_name):
+    script = CaseScript(name, seed, matrix_of,
+                        [HEADER, "# compute reset in the fabric_clk period before the %s of a refill" % word_name])
+    stage = Stage(script, seed)
+    script.setting("ready_budget", READY_BUDGET_PS)
+    script.reset("both")
+    script.sync()
+    cut = refill_packet(0, 4, matrix_of(grid(2, 0)))
+    word = len(cut) - 1 if word_name == "last word" else 0
+    for offset in READY_EDGE_OFFSETS_PS:
+        script.comment("compute reset %d ps before the %s" % (offset, word_name))
+        script.reset("compute", "before", word, offset, cut=cut)
+        script.packet([map_header(0, (0, 1, 2, 3))])
+        script.check_error(FLAG_MAP)
+
+    script.comment("normal traffic after the sweep")
+    script.reset("compute")
+    reload(script, stage, 0, (0, 0), (0, 1, 2, 3), [(0.4, 0.6), (0.45, 0.6)])
+    return script
+
+
+def ready_edge_last():
+    return ready_edge("ready_edge_last", 25, "last word")
+
+
+def ready_edge_header():
+    return ready_edge("ready_edge_header", 26, "header")
+
+
 CASES = [workload, power_up, latency_refill, crossing, fabric_reset, compute_reset, wrong_length, bad_codes,
-         errors, both_resets, stalls, error_mask, map_resend]
+         errors, both_resets, stalls, error_mask, map_resend, ready_edge_last, ready_edge_header]
 
 
 def main():

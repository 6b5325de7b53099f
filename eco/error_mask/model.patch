--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -26,6 +26,7 @@
 FLAG_RANGE = 2
 FLAG_IN_USE = 4
 FLAG_MAP = 8
+ALL_FLAGS = 15
 
 HEADER = "header"
 REFILL = "refill"
@@ -126,8 +127,8 @@
     return TYPE_STATE_CLEAR << 60
 
 
-def error_clear_header():
-    return TYPE_ERROR_CLEAR << 60
+def error_clear_header(mask=0):
+    return (TYPE_ERROR_CLEAR << 60) | (mask & ALL_FLAGS)
 
 
 # Engine
@@ -337,7 +338,7 @@
             elif kind == TYPE_STATE_CLEAR:
                 self.clear_pending = True
             else:
-                self.errors = 0
+                self._error_clear(data)
         else:
             self._flag(FLAG_FORMAT, last)
 
@@ -367,6 +368,14 @@
         self.refill_slot = slot
         self.refill_count = 0
 
+    def _error_clear(self, data):
+        mask = data & ALL_FLAGS
+
+        # A zero mask clears every flag, as every error clear of releases 1.0 and 1.1 does.
+        if mask == 0:
+            mask = ALL_FLAGS
+        self.errors &= ~mask
+
     def _map_write(self, data):
         bank = (data >> 48) & 1
         slots = tuple((data >> (4 * g)) & 7 for g in range(GRID_POINTS))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@
 
 from ssc_model import (Engine, ModelError, Sample, blend, compute_rows, error_clear_header, map_header, refill_header,
                        refill_packet, round_shift, row_sum, saturate, slot_payload, state_clear_header,
-                       FLAG_FORMAT, FLAG_IN_USE, FLAG_MAP, FLAG_RANGE, ROWS, COLUMNS, SLOT_WORDS)
+                       FLAG_FORMAT, FLAG_IN_USE, FLAG_MAP, FLAG_RANGE, ALL_FLAGS, ROWS, COLUMNS, SLOT_WORDS)
 from case_script import CaseScript, ScriptError
 
 TESTS = []
@@ -416,6 +416,112 @@
     equal(commands, tuple(direct([varied(i) for i in range(4)], QUARTER, SENSORS)[:12]), "still bit-exact")
 
 
+# Error clear mask
+
+def every_flag(engine):
+    engine.packet([5 << 60])
+    engine.packet([map_header(1, (6, 1, 2, 3))])
+    engine.packet([map_header(0, (0, 1, 2, 4))])
+    engine.packet([map_header(1, (1, 1, 2, 3))])
+    equal(engine.errors, ALL_FLAGS, "every flag set")
+
+
+def running_engine():
+    engine = prepared([varied(i) for i in range(4)])
+    engine.sample(0, 0, QUARTER, SENSORS)
+    return engine
+
+
+@test
+def error_clear_mask():
+    engine = running_engine()
+    for flag in (FLAG_FORMAT, FLAG_RANGE, FLAG_IN_USE, FLAG_MAP):
+        every_flag(engine)
+        engine.packet([error_clear_header(flag)])
+        equal(engine.errors, ALL_FLAGS & ~flag, "mask %x" % flag)
+    for mask in (0, ALL_FLAGS):
+        every_flag(engine)
+        engine.packet([error_clear_header(mask)])
+        equal(engine.errors, 0, "mask %x" % mask)
+    every_flag(engine)
+    engine.packet([error_clear_header(FLAG_RANGE | FLAG_MAP)])
+    equal(engine.errors, FLAG_FORMAT | FLAG_IN_USE, "mask a")
+    engine.packet([error_clear_header(FLAG_RANGE | FLAG_MAP)])
+    equal(engine.errors, FLAG_FORMAT | FLAG_IN_USE, "a clear of flags that are not set")
+
+
+@test
+def error_clear_reserved_bits():
+    engine = running_engine()
+    reserved = ((1 << 60) - 1) & ~ALL_FLAGS
+    every_flag(engine)
+    engine.packet([error_clear_header(FLAG_RANGE) | reserved])
+    equal(engine.errors, ALL_FLAGS & ~FLAG_RANGE, "bits 59:4 ignored beside a mask")
+    every_flag(engine)
+    engine.packet([error_clear_header() | reserved])
+    equal(engine.errors, 0, "bits 59:4 ignored beside a zero mask")
+    equal(error_clear_header(0x1F), error_clear_header(ALL_FLAGS), "the mask has four bits")
+
+
+@test
+def error_clear_in_stream_order():
+    engine = running_engine()
+    decode_only(engine, [map_header(1, (1, 1, 2, 3))])
+    decode_only(engine, [error_clear_header(FLAG_MAP)])
+    equal(engine.errors, 0, "a clear acts on the flag of the packet ahead of it")
+    decode_only(engine, [error_clear_header(FLAG_MAP)])
+    decode_only(engine, [map_header(1, (1, 1, 2, 3))])
+    equal(engine.errors, FLAG_MAP, "a clear never acts on the flag of the packet behind it")
+
+    # Words queued together and decoded back to back
+    words = [(map_header(1, (1, 1, 2, 3)), True), (error_clear_header(FLAG_MAP | FLAG_RANGE), True),
+             (map_header(1, (7, 1, 2, 3)), True), (5 << 60, True), (error_clear_header(FLAG_FORMAT), True),
+             (map_header(0, (0, 1, 2, 4)), True)]
+    for data, last in words:
+        engine.accept(data, last)
+    engine.drain()
+    equal(engine.errors, FLAG_RANGE | FLAG_IN_USE, "back to back")
+
+
+@test
+def error_clear_needs_refill_last():
+    engine = running_engine()
+    every_flag(engine)
+    engine.packet([error_clear_header(FLAG_FORMAT), 0])
+    equal(engine.errors, ALL_FLAGS, "a two-word error clear clears nothing")
+    engine.packet([error_clear_header(FLAG_MAP)])
+    engine.packet([error_clear_header(FLAG_RANGE), error_clear_header(FLAG_FORMAT)])
+    equal(engine.errors, FLAG_FORMAT | FLAG_RANGE | FLAG_IN_USE, "nor does the word after it")
+
+
+@test
+def error_clear_pattern_in_a_payload():
+    engine = running_engine()
+    engine.finish()
+    every_flag(engine)
+    payload = [error_clear_header(mask) for mask in range(16)] * 6
+    engine.packet([refill_header(3, 4)] + payload[:SLOT_WORDS])
+    equal(engine.errors, ALL_FLAGS, "payload words are never decoded")
+    expect(engine.slot_valid(3, 4), "the refill is complete")
+    equal(engine.sram[3][4 * SLOT_WORDS + 17], error_clear_header(1), "payload word 17")
+
+
+@test
+def error_clear_lost_in_a_compute_reset():
+    engine = running_engine()
+    every_flag(engine)
+    engine.accept(error_clear_header(FLAG_FORMAT), True)
+    engine.accept(map_header(1, (1, 1, 2, 3)), True)
+    equal(len(engine.fifo), 2, "both words wait in the FIFO")
+    engine.reset_compute()
+    equal(engine.fifo, [], "the reset empties the FIFO")
+    equal(engine.errors, 0, "the reset clears every flag")
+    engine.packet([error_clear_header(FLAG_FORMAT)])
+    engine.packet([5 << 60])
+    engine.packet([map_header(0, (1, 1, 2, 3))])
+    equal(engine.errors, FLAG_FORMAT | FLAG_MAP, "a clear after the reset acts on nothing set after it")
+
+
 # Design review findings R1 to R5
 
 @test
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,7 +17,7 @@
 Case scripts
 ------------
 
-``gen_cases.py`` writes the eleven scripts of the top-level testbench into
+``gen_cases.py`` writes the twelve scripts of the top-level testbench into
 ``tests/cases/``, each with a file of the states that its samples write back
 for the bound state checker. It is deterministic, so the scripts are
 regenerated with::
@@ -56,9 +56,9 @@
 ----
 
 ``python3 model/test_model.py`` checks rounding and both saturations, a
-hand-computed sample, every packet rule and flag, the resets, the cases of
-findings R1 to R5 of the design review, the order check itself and the
-expected states around a compute reset. It ends with ``N passed, N failed``
+hand-computed sample, every packet rule and flag, the error clear's mask and
+stream order, the resets, the cases of findings R1 to R5 of the design review,
+the order check itself and the expected states around a compute reset. It ends with ``N passed, N failed``
 and exits non-zero on a failure.
 
 Choices
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 
 from ssc_model import (ROWS, COLUMNS, SENSORS, COMMANDS, error_clear_header, map_header, refill_header, refill_packet,
                        state_clear_header, compute_rows, row_sum, round_shift, to_signed, FLAG_FORMAT, FLAG_RANGE,
-                       FLAG_IN_USE, FLAG_MAP)
+                       FLAG_IN_USE, FLAG_MAP, ALL_FLAGS)
 from case_script import CaseScript
 
 HEADER = "# generated by python3 model/gen_cases.py; do not edit"
@@ -115,10 +115,22 @@
     return rows
 
 
+def clear_pattern_matrix():
+    """Every payload word reads as an error-clear header, 1.0 in lane 3 and a mask of 0 to 15 in lane 0."""
+    rows = [[0] * COLUMNS for _ in range(ROWS)]
+    for row in range(ROWS):
+        for k in range(COLUMNS // 4):
+            rows[row][4 * k] = (row + k) % 16
+            rows[row][4 * k + 3] = 0x4000
+    return rows
+
+
 def matrix_of(point):
     if point not in _matrices:
         if point[0] == "grid":
             _matrices[point] = grid_matrix(point[1], point[2])
+        elif point[0] == "clear":
+            _matrices[point] = clear_pattern_matrix()
         elif point[0] == "rounding":
             _matrices[point] = rounding_matrix()
         elif point[0] == "full":
@@ -1006,8 +1018,196 @@
     return script
 
 
+# One dropped packet for each flag, all one word long. The in-use one needs bank A in use.
+DROPPED = {
+    FLAG_FORMAT: (5 << 60) | 0x0F,
+    FLAG_RANGE: map_header(1, (6, 1, 2, 3)),
+    FLAG_IN_USE: map_header(0, (0, 1, 2, 4)),
+    FLAG_MAP: map_header(1, (1, 1, 2, 3)),
+}
+FLAGS = (FLAG_FORMAT, FLAG_RANGE, FLAG_IN_USE, FLAG_MAP)
+
+
+def set_every_flag(script):
+    for flag in FLAGS:
+        script.packet([DROPPED[flag]])
+    script.check_error(ALL_FLAGS)
+
+
+def wait_full(script, word):
+    """Checks that the refill port stalls on word `word` of the last packet, with the FIFO full ahead of it."""
+    script._line("full %d" % word)
+
+
+def held_group(script, stage, tile, fx, words, expected):
+    """A sample, then a short refill of one payload word, which the decoder holds while the update runs. The dropped
+    packets and clears behind it wait in the FIFO and reach the decoder back to back when the update ends.
+
+    A refill of the same slot follows them. Its first words fill the FIFO, and the port must stall on the next.
+    """
+    running = stage.sample(0, fx, 0.45)
+    script.wait_commands(running)
+    script.packet([refill_header(tile, 4), error_clear_header(ALL_FLAGS)])
+    for word in words:
+        script.packet([word])
+    stage.refill(4, grid(1, 2), tiles=[tile])
+    wait_full(script, 7 - len(words))
+    script.check_error(expected)
+
+
+# Maps that rotate through the six slots, so that two slots leave the map in use at every crossing
+ROTATION = [(0, 1, 2, 3), (2, 3, 4, 5), (4, 5, 0, 1)]
+
+
+def stale_sweep(script, stage):
+    """Marks one tile of each slot that the next map drops stale, shows it by a map write, then crosses and refills.
+
+    Each slot leaves the map in use every third crossing, so 18 crossings reach all six tiles of every slot. The
+    sweep starts and ends with ROTATION[0] on bank A.
+    """
+    for slot, point in SECOND_CELL_POINTS.items():
+        stage.refill(slot, point)
+    bank = 0
+    tiles = {}
+    for crossing in range(18):
+        following = ROTATION[(crossing + 1) % 3]
+        other = 1 - bank
+        stale = []
+        for slot in ROTATION[crossing % 3]:
+            if slot in following:
+                continue
+            tile = tiles.get(slot, 0)
+            tiles[slot] = tile + 1
+            stale.append((tile, slot))
+            script.packet([refill_header(tile, slot)] + junk_words(200 + 6 * slot + tile, 1))
+            fields = list(following[:3])
+            fields.insert((crossing + len(stale)) % 4, slot)
+            script.packet([map_header(other, fields)])
+            script.check_error(FLAG_IN_USE | FLAG_MAP)
+            script.packet([error_clear_header(FLAG_MAP)])
+            script.check_error(FLAG_IN_USE)
+        script.packet([error_clear_header(FLAG_IN_USE)])
+
+        stage.write_map(other, [stage.content[0][slot] for slot in following])
+        script.sync()
+        stage.sample(other, 0.1 + 0.04 * crossing, 0.3)
+        script.sync()
+        for tile, slot in stale:
+            stage.refill(slot, stage.content[tile][slot], tiles=[tile])
+        bank = other
+    script.check_error(0)
+
+
+def error_mask():
+    script, stage = begin("error_mask", 22, "error clears with a mask, in stream order, beside refills and resets")
+    stage.sample(0, 0.4, 0.4)
+    script.settle()
+
+    script.comment("each flag cleared alone while the others stay set, then kept alone")
+    for flag in FLAGS:
+        set_every_flag(script)
+        script.packet([error_clear_header(flag)])
+        script.check_error(ALL_FLAGS & ~flag)
+    for flag in FLAGS:
+        set_every_flag(script)
+        script.packet([error_clear_header(ALL_FLAGS & ~flag)])
+        script.check_error(flag)
+        script.packet([error_clear_header(flag)])
+        script.check_error(0)
+
+    script.comment("masks 0 and f, two flags at once, and reserved bits beside the mask")
+    reserved = ((1 << 60) - 1) & ~ALL_FLAGS
+    clears = [
+        (error_clear_header(0), 0),
+        (error_clear_header(ALL_FLAGS), 0),
+        (error_clear_header(FLAG_FORMAT | FLAG_IN_USE), FLAG_RANGE | FLAG_MAP),
+        (error_clear_header(FLAG_RANGE | FLAG_MAP) | reserved, FLAG_FORMAT | FLAG_IN_USE),
+        (error_clear_header(0) | reserved, 0),
+        (error_clear_header(0) | 0x10, 0),
+        (error_clear_header(FLAG_IN_USE) | 0xF0, ALL_FLAGS & ~FLAG_IN_USE),
+    ]
+    for header, flags in clears:
+        set_every_flag(script)
+        script.packet([header])
+        script.check_error(flags)
+    script.packet([error_clear_header(ALL_FLAGS)])
+    script.check_error(0)
+
+    script.comment("clears and dropped packets back to back, held behind a short refill while an update runs")
+    script.setting("refill_rate", 100)
+    groups = [
+        (0, [error_clear_header(FLAG_FORMAT | FLAG_RANGE), DROPPED[FLAG_RANGE], DROPPED[FLAG_MAP],
+             error_clear_header(FLAG_IN_USE | FLAG_MAP), DROPPED[FLAG_IN_USE]], FLAG_RANGE | FLAG_IN_USE),
+        (1, [DROPPED[FLAG_RANGE], error_clear_header(FLAG_FORMAT | FLAG_RANGE), DROPPED[FLAG_FORMAT],
+             DROPPED[FLAG_IN_USE], error_clear_header(FLAG_IN_USE | FLAG_MAP), DROPPED[FLAG_MAP]],
+         FLAG_FORMAT | FLAG_MAP),
+        (2, [error_clear_header(0), DROPPED[FLAG_MAP], DROPPED[FLAG_IN_USE]], FLAG_IN_USE | FLAG_MAP),
+        (3, [DROPPED[FLAG_RANGE], error_clear_header(ALL_FLAGS) | reserved, DROPPED[FLAG_FORMAT],
+             DROPPED[FLAG_MAP]], FLAG_FORMAT | FLAG_MAP),
+    ]
+    for number, (tile, words, flags) in enumerate(groups):
+        held_group(script, stage, tile, 0.3 + 0.1 * number, words, flags)
+        script.packet([error_clear_header(0)])
+    script.check_error(0)
+
+    script.comment("clears between the six refills of a slot, whose payload words all read as error clears")
+    set_every_flag(script)
+    stage.sample(0, 0.6, 0.6)
+    stage.refill(5, ("clear",), tiles=range(3))
+    script.packet([error_clear_header(FLAG_RANGE)])
+    stage.refill(5, ("clear",), tiles=range(3, 5))
+    script.packet([error_clear_header(FLAG_MAP)])
+    stage.refill(5, ("clear",), tiles=[5])
+    script.check_error(FLAG_FORMAT | FLAG_IN_USE)
+    stage.write_map(1, [grid(0, 0), grid(1, 0), ("clear",), grid(1, 1)])
+    script.sync()
+    stage.sample(1, 0.2, 0.1)
+    stage.sample(0, 0.6, 0.65)
+    script.check_error(FLAG_FORMAT | FLAG_IN_USE)
+
+    script.comment("compute reset with a clear in the FIFO, then a dropped packet at once")
+    set_every_flag(script)
+    for delay in (0, 3):
+        script.reset("compute", "word", 0, delay, cut=[error_clear_header(FLAG_RANGE)])
+        script.packet([DROPPED[FLAG_RANGE]])
+        script.check_error(FLAG_RANGE)
+
+    script.comment("a clear at once after a compute reset, then dropped packets that it selects")
+    script.reset("compute")
+    script.packet([error_clear_header(FLAG_FORMAT | FLAG_RANGE | FLAG_MAP)])
+    script.packet([DROPPED[FLAG_RANGE]])
+    script.packet([DROPPED[FLAG_FORMAT]])
+    script.packet([map_header(0, (0, 1, 2, 3))])
+    script.check_error(FLAG_FORMAT | FLAG_RANGE | FLAG_MAP)
+    script.packet([error_clear_header(FLAG_MAP)])
+    script.check_error(FLAG_FORMAT | FLAG_RANGE)
+    script.packet([error_clear_header(0)])
+    reload(script, stage, 0, (0, 0), (0, 1, 2, 3), [(0.5, 0.5)])
+
+    script.comment("a stale slot in every tile and slot, each alone when a map write names it")
+    stale_sweep(script, stage)
+
+    script.comment("a map write into bank A while only the waiting sample has selected A")
+    stage.write_map(1, [stage.content[0][slot] for slot in ROTATION[1]])
+    script.sync()
+    stage.sample(1, 0.5, 0.3)
+    script.settle()
+    script.setting("act_ready", 0)
+    stage.sample(1, 0.55, 0.3)
+    stage.sample(0, 0.2, 0.2)
+    script.select_barrier()
+    swapped = [stage.content[0][slot] for slot in (1, 0, 2, 3)]
+    stage.write_map(0, swapped, accepted=False)
+    script.wait_cycles(200)
+    script.setting("act_ready", 100)
+    script.check_error(FLAG_IN_USE)
+    script.packet([error_clear_header(FLAG_IN_USE)])
+    script.check_error(0)
+    return script
+
+
 CASES = [workload, power_up, latency_refill, crossing, fabric_reset, compute_reset, wrong_length, bad_codes,
-         errors, both_resets, stalls]
+         errors, both_resets, stalls, error_mask]
 
 
 def main():

--- a/model/README.rst
+++ b/model/README.rst
@@ -15,7 +15,7 @@
 ``python3 model/generate.py NAME``         writes the named runs only
 ``python3 model/generate.py --out DIR``    writes the runs into ``DIR`` instead
 ``tests/check_vectors.sh``                 writes every run into a scratch folder and fails if ``tests/cases`` differs
-``python3 model/test_model.py``            self-tests of the arithmetic, the framing, the flip timing, the gap pattern, the lane split, the APB reset with ``clk`` stopped and CTRL.FREEZE
+``python3 model/test_model.py``            self-tests of the arithmetic, the framing, the flip timing, the gap pattern, the lane split, the APB reset with ``clk`` stopped, CTRL.FREEZE and the window length after a change of WINDOW_LOG2
 =========================================  ============================================================
 
 The generator is deterministic, so two calls give identical files. The testbench ``tb/mlse_tb.sv`` reads them, and ``tests/cases/README.rst`` gives their format and the runs. A change of the specification's latency table or of the model that is not followed by new vectors makes ``tests/check_vectors.sh`` fail.
@@ -36,10 +36,21 @@
 
 The fifth window holds its samples within 1 LSB of three levels. The generator finds the tables that the window will use by running the model on the stimulus written so far. It then takes the levels from -16 to 16 at which moving one tail sample by 8 LSB changes a decision most often, since on such samples the survivors stay apart up to the end of the block. The generator stops with an error unless every engine has a block of each mode with each parity, a block in the fifth window whose decisions depend on a tail sample, and +3 for every decision of the window of constant samples.
 
-Saturation
-----------
+Window length
+-------------
+
+A window ends with the result that brings its count of blocks to ``2^L`` and divides its sums by ``2^L``. ``L`` follows WINDOW_LOG2 in every cycle in which the window holds fewer than ``2^W`` results. A value that the window has already reached does not act, so a WINDOW_LOG2 lowered below the count of the window in progress leaves that window to run on to the length it had, and the new value applies from the next window. An APB reset that returns WINDOW_LOG2 to 8 acts in the same way. Every window therefore divides by exactly its own number of blocks. Raising WINDOW_LOG2 always acts on the window in progress.
+
+The model follows the values that CTRL can take between one result and the next, in the order of the writes, and takes for ``L`` the last one that the window had not reached. A write that can land either before or after the window reaches the new value leaves the window's end open, and the generator stops with an error.
+
+The run ``window_lowered`` lowers WINDOW_LOG2 from 9 to 7 when its fourth window of 512 blocks holds about 330 blocks, in full mode on a clean channel. ``dec.hex`` marks every decision of the blocks after that window, so the testbench compares them with the sent symbols as well as with the model. The generator stops with an error unless the write lands after the window holds 128 results, the window still ends after 512 blocks, every window end gives taps within 2 quarter LSB of the channel's (30.8, 6 and 2), and at least 200 blocks after the window decide the sent symbols.
+
+Largest window
+--------------
+
+Since every window divides by its own number of blocks, none of the estimator's saturations can be reached. A block's error energy is at most 62 * 63^2 = 246,078, so the error energy of a window is at most 246,078 / 64 = 3,845, rounded. A block's lag sum has at most 64 terms of 32 * 3, so a tap is at most 6,144 / 80 = 77 quarter LSB, well below 127. The lag 3 sum has 61 terms, so ``h3`` is at most 73 and the tail energy at most 3,845 + (73^2 + 8) / 16 = 4,178. Both energies stay far below 65,535. The accumulators do not overflow either, since 4,096 blocks give at most 25,165,824 for a lag sum (26 bits, signed) and 1,007,935,488 for the error energy (30 bits).
 
-A block's error energy is at most 62 * 63^2 = 246,078, so the error energy of a window, which is its sum over ``2^(6+W)``, reaches 65535 only when a window of at least 2,182 such blocks ends at a WINDOW_LOG2 of 7. That happens when WINDOW_LOG2 is lowered below the count of the window in progress. The seventh window of ``engines`` runs in DFE-aided mode at +31 on the tables of the sixth (h = 74, 73, 72, 71 quarter LSB). From state 0 every level with its second post-cursor term lies more than 63 below the sample, so all four branch metrics are 63, the tie keeps the trellis in state 0, and every error term is 63. The generator stops with an error unless that window holds 2,240 blocks, ends at WINDOW_LOG2 7 and exceeds 65535 before saturation.
+The seventh window of ``engines`` runs in DFE-aided mode at +31 on the tables of the sixth (h = 74, 73, 72, 71 quarter LSB). From state 0 every level with its second post-cursor term lies more than 63 below the sample, so all four branch metrics are 63, the tie keeps the trellis in state 0, and every error term is 63. WINDOW_LOG2 is written as 15 and lowered to 2 after 2,239 blocks. The generator stops with an error unless that window runs on to 4,096 blocks at WINDOW_LOG2 12, every block on the tables of the sixth window has an error energy of 246,078, and the window's error energy reaches bit 29 of its accumulator, which takes at least 2,182 such blocks.
 
 Frozen tables
 -------------
--- a/model/generate.py
+++ b/model/generate.py
@@ -73,7 +73,7 @@
             else:
                 level = sum(h * model.level(a) for h, a in zip(self.taps, self.history))
                 value = math.floor(level / 4 + self.rng.gauss(0.0, self.noise) + 0.5) \
-                    if self.noise else (level + 2) >> 2
+                    if self.noise else math.floor(level / 4 + 0.5)
                 samples.append(max(-32, min(31, value)))
         return samples, symbols
 
@@ -893,10 +893,14 @@
               "of the sixth, whose levels all lie so far below the samples that every branch "
               "metric is 63 and the trellis never leaves state 0, so every error term is 63. "
               "WINDOW_LOG2 is written as 15, which acts as 12, and after 2,239 blocks it is "
-              "lowered to 2, which acts as 7 and ends the window with the next result. The error "
-              "energy of 2,240 blocks over 2^13 exceeds 65535, so both the error energy and the "
-              "tail energy saturate, and TAPS, TAIL_ENERGY, WINDOWS and STATUS are read after "
-              "it.")
+              "lowered to 2, which acts as 7. The window already holds more than 128 blocks, "
+              "so it runs on to 4,096 blocks. Its error energy comes within 1% of 62 * 63^2 / 64 "
+              "= 3,845, the largest that any window can give, and TAPS, TAIL_ENERGY, WINDOWS and "
+              "STATUS are read after it. Because every window divides by exactly its own number of "
+              "blocks, none of the estimator's saturations can be reached. The error energy "
+              "stays at or below 3,845 and the tail energy at or below 3,845 + (73^2 + 8) / 16 "
+              "= 4,178, both far from 65,535. A tap stays within 64 * 32 * 3 / 80 = 77 quarter "
+              "LSB (73 for h3, whose first three terms are zero), short of 127.")
     run.channel = Channel(run.rng, taps=(20, 20, 0, 0), noise=2.0)
     run.valid = block_gaps(run.rng)
     run.log2 = 7
@@ -919,42 +923,41 @@
         run.until_block(run.window_block(window))
     run.traffic(160)
     run.quiet_reads(["TAPS", "TAIL_ENERGY", "STATUS"])
-    saturation(run, run.window_block(len(plan)) + 1)
-    run.checks += [check_engines, check_saturation]
+    largest_window(run, run.window_block(len(plan)) + 1)
+    run.checks += [check_engines, check_largest_window]
     return run
 
 
-SATURATED_BLOCKS = 2240
+LOWERED_AT = 2239
+MOST_ENERGY = 62 * 63 * 63
 
 
-def saturation(run, first):
-    """A window of SATURATED_BLOCKS blocks at +31 in DFE-aided mode on the tables of the
-    constant window, ended early by a lowered WINDOW_LOG2."""
+def largest_window(run, first):
+    """A window of 4,096 blocks at +31 in DFE-aided mode on the tables of the constant
+    window, with WINDOW_LOG2 lowered after LOWERED_AT blocks."""
     run.valid = always
     run.write("CTRL", 0x0F04 | DFE, at=run.now)
-    last = run.until_block(first + SATURATED_BLOCKS - 2)
-
-    # the write lands after the window-end span of the block before and ahead of the next one
-    run.idle(last + D_UPD + 2 - run.now)
+    run.until_block(first + LOWERED_AT - 1)
     run.write("CTRL", 0x0204 | DFE, at=run.now)
-    run.idle(run.apb_high + 2 - run.now)
-    run.until_block(first + SATURATED_BLOCKS - 1)
+    run.until_block(first + (1 << 12) - 1)
     run.traffic(160)
     run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])
 
 
-def check_saturation(run):
-    """The last window holds SATURATED_BLOCKS blocks, ends at WINDOW_LOG2 7, and saturates
-    both the error energy and the tail energy."""
-    window = run.detector.windows[-1]
-    log2 = window["log2"]
-    count = window["block"] - run.detector.windows[-2]["block"]
-    mse = (window["acc_energy"] + (1 << (5 + log2))) >> (6 + log2)
-    h3 = window["taps"][3]
-    if count != SATURATED_BLOCKS or log2 != 7 or mse <= 65535 or \
-            window["mse"] != 65535 or window["tail"] != 65535 or (h3 * h3 + 8) >> 4 == 0:
-        raise ModelError(f"{run.name}: the last window of {count} blocks gives an error "
-                         f"energy of {mse} and taps {window['taps']}, not saturated")
+def check_largest_window(run):
+    """The last window runs on to 4,096 blocks although WINDOW_LOG2 is lowered to 7 inside
+    it, every block on the tables of the constant window has the largest error energy, and
+    the window's sum reaches bit 29 of its accumulator."""
+    constant, window = run.detector.windows[-2:]
+    count = window["block"] - constant["block"]
+    energies = {b.energy for b in run.detector.blocks
+                if b.index <= window["block"] and b.first_cycle >= constant["threshold"]}
+    lowered = run.config.values("CTRL", window["last_cycle"], window["last_cycle"] + D_UPD)
+    if count != 1 << 12 or window["log2"] != 12 or \
+            {model.window_log2(c) for c in lowered} != {7} or energies != {MOST_ENERGY} or \
+            window["acc_energy"] >> 29 != 1 or window["tail"] <= window["mse"]:
+        raise ModelError(f"{run.name}: the last window of {count} blocks ends at WINDOW_LOG2 "
+                         f"{window['log2']} with an error energy of {window['mse']}")
 
 
 def tail_changes(samples, table, mode, decisions):
@@ -1368,9 +1371,84 @@
                       [(len(blocks_after(run, second)), changed)]))
 
 
+LOWERED_TAPS = (30.8, 6, 2, 0)
+
+
+def window_lowered():
+    run = Run("window_lowered", 19, "Full mode forced at full rate on a clean channel (h = 7.7, "
+              "1.5, 0.5 LSB, no noise) in windows of 512 blocks, with TAPS read after each "
+              "window end. When the fourth window holds about 330 blocks, WINDOW_LOG2 is "
+              "lowered to 7. The window already holds more than 128 blocks, so it runs on to "
+              "512 blocks and its taps keep their scale, and windows of 128 blocks follow. "
+              "TAPS is also read once between the write and the end of the fourth window. "
+              "Every decision of the blocks after the fourth window is compared with the sent "
+              "symbol. A window ended early by the write would hold about 340 blocks and "
+              "divide by 128, and the tables built from its taps would decide many symbols "
+              "wrong.")
+    run.channel = Channel(run.rng, taps=LOWERED_TAPS)
+    run.log2 = 9
+    startup(run, [("CTRL", 0x0906)], ["CTRL"])
+    for window in range(1, 4):
+        last = run.until_block(run.window_block(window))
+        run.read("TAPS", at=between_ends(last))
+
+    # lowered in mid-window
+    run.until_block(run.window_block(3) + 330)
+    run.write("CTRL", 0x0706, at=run.now)
+
+    # no window end may follow the write, so TAPS still holds the third window's taps
+    run.until_block(run.window_block(3) + 440)
+    run.read("TAPS", at=run.now)
+    run.lowered = run.window_block(4)
+    last = run.until_block(run.lowered)
+    run.read("TAPS", at=between_ends(last))
+    for window in range(1, 4):
+        last = run.until_block(run.lowered + (window << 7))
+        run.read("TAPS", at=between_ends(last))
+    wind_down(run, 160)
+    run.trusted = lambda run, block: block.index > run.lowered
+    run.checks.append(check_lowered)
+    return run
+
+
+def check_lowered(run):
+    """The write lands when the fourth window holds more than 128 results and that window
+    still ends after 512 blocks, every window end gives taps within 2 quarter LSB of the
+    channel's, and at least 200 blocks after the fourth window decide the sent symbols."""
+    windows = run.detector.windows
+    ends = [w["block"] for w in windows]
+    if run.lowered not in ends or ends[ends.index(run.lowered) - 1] != run.lowered - 512:
+        raise ModelError(f"{run.name}: no window of 512 blocks ends at block {run.lowered}")
+    lowered = windows[ends.index(run.lowered)]
+    (low, high, _value), = [e for e in run.config.events["CTRL"] if e[2] == 0x0706]
+    window = [b for b in run.detector.blocks if run.lowered - 512 < b.index <= run.lowered]
+    fewest = sum(1 for b in window if b.last_cycle + D_UPD < low)
+    most = sum(1 for b in window if b.last_cycle < high)
+    if fewest < 128 or high >= lowered["last_cycle"]:
+        raise ModelError(f"{run.name}: the write lands with {fewest} results held, not inside "
+                         f"the fourth window after 128")
+
+    for window in windows:
+        if any(abs(h - tap) > 2 for h, tap in zip(window["taps"][:3], LOWERED_TAPS)):
+            raise ModelError(f"{run.name}: window end {window['number']} gives taps "
+                             f"{window['taps']}")
+
+    after = [b for b in run.detector.blocks if b.emitted and b.index > run.lowered]
+    short = [w for w in windows if w["block"] > run.lowered and w["log2"] == 7]
+    errors = sum(run.errors(b) for b in after)
+    if len(after) < 200 or len(short) < 2 or errors or \
+            not all(run.trusted(run, b) for b in after):
+        raise ModelError(f"{run.name}: {errors} errors in {len(after)} blocks after the "
+                         f"fourth window")
+    run.notes.append((["Results held when the write lands", "Fourth window",
+                       "Blocks after it", "Errors"],
+                      [(f"{fewest} to {most}", f"blocks {run.lowered - 511} to {run.lowered}",
+                        len(after), f"{errors}/{64 * len(after)}")]))
+
+
 RUNS = [workload, mode_full, mode_reduced, mode_dfe, adapt, config_writes, core_reset,
         apb_reset, muted, gaps, lane_split, engines, freeze_hold, freeze_fallback,
-        freeze_core_reset, freeze_apb_reset, freeze_meet, freeze_busy]
+        freeze_core_reset, freeze_apb_reset, freeze_meet, freeze_busy, window_lowered]
 
 
 def window_table(run):
@@ -1461,7 +1539,8 @@
     text.append("The errors column counts decisions that differ from the sent symbols in the "
                 "window's blocks. It is a property of the channel. The testbench compares "
                 "every decision with the model, and with the sent symbols only where "
-                "``dec.hex`` marks them, which is in the trusted blocks of lane_split.\n\n")
+                "``dec.hex`` marks them, which is in the trusted blocks of lane_split and in "
+                "the blocks after the fourth window of window_lowered.\n\n")
     text.append("A window end marked frozen writes no table and keeps the mode named after "
                 "it. One marked \"or frozen\" may have seen either value of CTRL.FREEZE, and "
                 "the table gives its outcome without FREEZE. Outcome n of a run takes bit n of "
--- a/model/mlse_model.py
+++ b/model/mlse_model.py
@@ -256,6 +256,19 @@
     return min(max(ctrl >> 8 & 15, 7), 12)
 
 
+def window_lengths(count, log2s, possible, kept):
+    """Lengths (log2) that a window holding count results may run to. log2s are the values of
+    WINDOW_LOG2 in the order in which they take over, possible the indices of those that may
+    hold at the result, and kept the lengths that the window may have had before. A value
+    that the window has already reached does not act, and the window keeps the last length
+    it took."""
+    lengths = set()
+    for index in possible:
+        taken = [log2 for log2 in log2s[:index + 1] if count < 1 << log2]
+        lengths |= {taken[-1]} if taken else kept
+    return lengths
+
+
 def reset_mode(ctrl):
     forced, mode = force_of(ctrl)
     return mode if forced else FULL
@@ -321,6 +334,18 @@
                 found.add(e[2])
         return found
 
+    def sequence(self, name, since, low, high):
+        """Values from since to high in the order of their changes, and the indices of those
+        that may hold somewhere in [low, high]."""
+        events = self.events[name]
+        settled = [e for e in events if e[1] < since]
+        before = max(settled, key=lambda e: e[1])[2] if settled else CONFIG_RESET[name]
+        changes = [e for e in events if e[0] <= high and e[1] >= since]
+        values = [before] + [e[2] for e in changes]
+        possible = [i for i in range(len(values))
+                    if i == len(changes) or changes[i][1] >= low]
+        return values, possible
+
     def value(self, name, low, high, what):
         found = self.values(name, low, high)
         if len(found) != 1:
@@ -542,6 +567,8 @@
 
         flips = []
         count = 0
+        lengths = set()
+        since = release
         acc = [0, 0, 0, 0]
         acc_energy = 0
         modes_now = {start_mode}
@@ -609,13 +636,19 @@
                 for name in ("WINDOWS", "TAPS", "TAIL_ENERGY", "FALLBACK", "MODE", "BANK"):
                     change(name, low, stop - 1, None)
                 continue
+
+            # window length, from the values that CTRL took since the result before
+            ctrl_values = config.values("CTRL", low, high)
+            sequence, possible = config.sequence("CTRL", since, low, high)
+            lengths = window_lengths(count, [window_log2(c) for c in sequence], possible, lengths)
+            since = low
+
             count += 1
             for lag in range(4):
                 acc[lag] += block.sums[lag]
             acc_energy += block.energy
 
-            ctrl_values = config.values("CTRL", low, high)
-            ends = {count >= (1 << window_log2(c)) for c in ctrl_values}
+            ends = {count >= 1 << log2 for log2 in lengths}
             if len(ends) != 1:
                 raise ModelError(f"the window length is open at block {k} of epoch {epoch}")
             if not ends.pop():
@@ -632,10 +665,10 @@
             else:
                 (held,) = freezes
 
-            log2 = {window_log2(c) for c in ctrl_values}
-            if len(log2) != 1:
+            if len(lengths) != 1:
                 raise ModelError(f"WINDOW_LOG2 is open at the window end of block {k}")
-            window = self.window_end(block, acc, acc_energy, log2.pop(), modes_now, ctrl_values)
+            (log2,) = lengths
+            window = self.window_end(block, acc, acc_energy, log2, modes_now, ctrl_values)
             windows = (windows + 1) & 0xFFFF
             threshold = block.last_cycle + self.d_upd
             window.update(epoch=epoch, threshold=threshold, number=windows, frozen=held,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -304,6 +304,65 @@
         self.assertEqual(run.shadow["CTRL"], 0x0F0F)
 
 
+def clean_stream(cycles, rng, release=10):
+    channel = generate.Channel(rng)
+    return [(int(cycle >= release), 1, channel.beat()[0]) for cycle in range(cycles)]
+
+
+def block_cycle(k, release=10):
+    """Cycle of the last beat of block k at full rate."""
+    return release + generate.R_CORE + model.block_pieces(k)[-1][0]
+
+
+class WindowLength(unittest.TestCase):
+    def run_detector(self, blocks, ctrl, writes):
+        """Writes of CTRL that land within 20 cycles after the last beat of the given block."""
+        config = model.ConfigHistory()
+        config.change("CTRL", -100, -50, ctrl)
+        for block, value in writes:
+            config.change("CTRL", block_cycle(block), block_cycle(block) + 20, value)
+        stim = clean_stream(block_cycle(blocks) + 20, random.Random(15))
+        detector = model.Detector()
+        detector.run(stim, config)
+        return [(w["block"], w["log2"]) for w in detector.windows], detector.windows
+
+    def test_lengths(self):
+        self.assertEqual(model.window_lengths(300, [7], [0], {10}), {10})
+        self.assertEqual(model.window_lengths(300, [9], [0], {10}), {9})
+        self.assertEqual(model.window_lengths(300, [7, 9, 7], [1, 2], {10}), {9})
+        self.assertEqual(model.window_lengths(300, [7, 9, 7], [0, 1, 2], {10}), {9, 10})
+        self.assertEqual(model.window_lengths(100, [9, 7], [0, 1], {9}), {7, 9})
+
+    def test_lowered_before_reached(self):
+        ends, _windows = self.run_detector(300, 0x0900, [(40, 0x0700)])
+        self.assertEqual(ends, [(127, 7), (255, 7)])
+
+    def test_lowered_after_reached_runs_on(self):
+        ends, windows = self.run_detector(700, 0x0900, [(200, 0x0700)])
+        self.assertEqual(ends, [(511, 9), (639, 7)])
+        self.assertEqual(windows[0]["taps"][0], 32)
+
+    def test_lowered_raised_and_lowered(self):
+        ends, _windows = self.run_detector(700, 0x0A00, [(290, 0x0700), (320, 0x0900),
+                                                          (350, 0x0700)])
+        self.assertEqual(ends, [(511, 9), (639, 7)])
+
+    def test_lowered_at_the_window_end_is_open(self):
+        with self.assertRaises(model.ModelError):
+            self.run_detector(300, 0x0900, [(140, 0x0700)])
+
+    def test_apb_reset_after_reached(self):
+        run = generate.Run("window_reset", 15, "")
+        generate.startup(run, [("CTRL", 0x0A00)])
+        run.until_block(400)
+        run.apb_reset(6, at=run.now)
+        run.until_block(1024 + 260)
+        run.traffic(160)
+        windows = run.build().detector.windows
+        self.assertEqual([(w["block"], w["log2"]) for w in windows], [(1023, 10), (1279, 8)])
+        self.assertEqual(windows[0]["taps"][0], 32)
+
+
 class LaneSplit(unittest.TestCase):
     def test_copies_carry_lane_neighbours(self):
         blocks = 4
--- a/rtl/mlse_tail_estimator.sv
+++ b/rtl/mlse_tail_estimator.sv
@@ -61,6 +61,10 @@
     endcase
   endfunction
 
+  function automatic logic [3:0] clamp_window(input logic [3:0] value);
+    return (value < 4'd7) ? 4'd7 : (value > 4'd12) ? 4'd12 : value;
+  endfunction
+
   function automatic logic [7:0] quarter_round_saturate(input logic signed [10:0] value);
     logic signed [10:0] rounded;
     rounded = (value + 11'sd2) >>> 2;
@@ -89,10 +93,18 @@
   logic [29:0]        energy_accumulator;
   logic signed [25:0] sum_next [4];
   logic [29:0]        energy_next;
+  logic [3:0]         window_requested;
+  logic [3:0]         window_length;
+  logic [3:0]         window_kept;
   logic [3:0]         window_clamped;
   logic               window_end;
 
-  assign window_clamped = (window_log2 < 4'd7) ? 4'd7 : (window_log2 > 4'd12) ? 4'd12 : window_log2;
+  // a lowered WINDOW_LOG2 takes over a window only while the window holds fewer
+  // than 2^W results. Otherwise the window runs to its own length, so that its
+  // sums always hold as many blocks as the shifts at its end divide by
+  assign window_requested = clamp_window(window_log2);
+  assign window_kept = ({1'b0, result_count} < (14'd1 << window_requested)) ? window_log2 : window_length;
+  assign window_clamped = clamp_window(window_kept);
   assign window_end = result_valid && ({1'b0, result_count} + 14'd1 >= (14'd1 << window_clamped));
 
   always_comb begin
@@ -125,6 +137,12 @@
     end
   end
 
+  // no reset: the count is 0 from the first edge of a core reset on, so the
+  // length takes WINDOW_LOG2 in every later cycle of the reset
+  always_ff @(posedge clk) begin
+    window_length <= window_kept;
+  end
+
   // window snapshot
   logic signed [25:0] sum_snapshot [4];
   logic [17:0]        energy_snapshot;
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -3,7 +3,7 @@
   timeprecision 1ps;
 
   localparam int MAX_CYCLES = 16384;
-  localparam int MAX_BEATS = 8192;
+  localparam int MAX_BEATS = 16384;
   localparam int MAX_ALTERNATIVES = 8192;
   localparam int HISTORY = 16;
   localparam int CHECK_FROM = 32;

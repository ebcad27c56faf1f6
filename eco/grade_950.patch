diff --git a/model/generate.py b/model/generate.py
index d9b95f2..380fe67 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -1017,6 +1017,16 @@ def between_ends(last):
     return last + D_UPD + STALE + 2
 
 
+def end_after_apb(run, window):
+    """The last beat of a window, held back until the APB is done. At a clk period of
+    1.052 ns an early write and a read between two window ends outlast a window of 128
+    blocks at full rate."""
+    last_beat = model.block_pieces(run.window_block(window))[-1][0]
+    run.until_beat(last_beat - 1)
+    run.idle(run.apb_high + 1 - run.now)
+    return run.until_beat(last_beat)
+
+
 def after_flip(last):
     """The same for STATUS after a flip, which shows until the first block on the new
     tables is issued. A read there ends in the next window end's span."""
@@ -1123,18 +1133,18 @@ def freeze_hold():
     run.channel.taps = (32, 10, 12, 0)
 
     # the second window end flips on its own estimates
-    last = run.until_block(run.window_block(2))
+    last = end_after_apb(run, 2)
     early_write(run, last, "CTRL", 0x0700 | FREEZE | 4 | DFE)
     run.read("WINDOWS", at=between_ends(last))
 
     # frozen with a forced mode
-    last = run.until_block(run.window_block(3))
+    last = end_after_apb(run, 3)
     run.read("STATUS", at=last)
     early_write(run, last, "CTRL", 0x0700 | 4 | DFE)
     run.read("TAPS", at=between_ends(last))
 
     # the forced mode once FREEZE is cleared
-    last = run.until_block(run.window_block(4))
+    last = end_after_apb(run, 4)
     run.read("STATUS", at=after_flip(last))
     run.read("CTRL")
 
@@ -1176,14 +1186,14 @@ def freeze_fallback():
 
     # muted and frozen
     run.channel.kind = "zero"
-    last = run.until_block(run.window_block(2))
+    last = end_after_apb(run, 2)
     run.read("STATUS", at=last, need=0xFFFFFFDF)
     run.channel.kind = "isi"
     early_write(run, last, "CTRL", 0x0700)
     run.read("STATUS", at=between_ends(last))
 
     # cleared
-    last = run.until_block(run.window_block(3))
+    last = end_after_apb(run, 3)
     early_write(run, last, "STATUS", 0x20)
     run.read("STATUS", at=run.apb_high + STALE + 1)
     wind_down(run, 160)
@@ -1236,7 +1246,8 @@ def freeze_core_reset():
     run.read("STATUS", at=last)
     early_write(run, last, "CTRL", 0x0700)
     run.read("WINDOWS", at=between_ends(last))
-    run.until_block(run.window_block(2), extra=160)
+    end_after_apb(run, 2)
+    run.traffic(160)
     run.quiet_reads(["STATUS", "TAPS", "WINDOWS"])
     run.checks += [check_frozen]
     return run
@@ -1281,9 +1292,15 @@ def check_apb_reset(run):
 # from the last beat of its last block to D_UPD cycles later. These writes are aimed at the
 # cycle in which the current RTL takes the window's last result, found in simulation, by the
 # idle cycles before the window's last beat and the write's start after it. The model accepts
-# either outcome, so the aim only decides which corner the RTL meets.
-MEET_AIMS = ((1, FREEZE | 4 | DFE, 1, 78), (2, 4 | FULL, 3, 78), (3, FREEZE | 4 | REDUCED, 3, 78),
-             (4, 0, 3, 78))
+# either outcome, so the aim only decides which corner the RTL meets. A write lands with the
+# phase of pclk, so the meeting writes have their own aims at each clk period. The writes of
+# BUSY_AIMS land within the table writes at both 1.176 and 1.052 ns.
+MEET_AIMS = {
+    1.176: ((1, FREEZE | 4 | DFE, 1, 78), (2, 4 | FULL, 3, 78), (3, FREEZE | 4 | REDUCED, 3, 78),
+            (4, 0, 3, 78)),
+    1.052: ((1, FREEZE | 4 | DFE, 6, 72), (2, 4 | FULL, 3, 72), (3, FREEZE | 4 | REDUCED, 2, 72),
+            (4, 0, 3, 72)),
+}
 BUSY_AIMS = ((1, FREEZE | 4 | DFE, 1, 88), (2, 4 | FULL, 3, 88))
 
 
@@ -1332,7 +1349,9 @@ def freeze_meet():
               "testbench takes the decision beats of either outcome. A window end that took "
               "FREEZE from one write and the forced mode from another would flip to a mode "
               "that no outcome has.")
-    return aimed(run, MEET_AIMS, 4, status=False)
+    if CLK_NS not in MEET_AIMS:
+        raise ModelError(f"{run.name}: no aim at a clk period of {CLK_NS} ns")
+    return aimed(run, MEET_AIMS[CLK_NS], 4, status=False)
 
 
 def freeze_busy():

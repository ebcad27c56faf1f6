--- a/model/generate.py
+++ b/model/generate.py
@@ -1022,8 +1022,8 @@
 
 def end_after_apb(run, window):
     """The last beat of a window, held back until the APB is done. At a clk period of
-    1.052 ns an early write and a read between two window ends outlast a window of 128
-    blocks at full rate."""
+    1.052 ns a read between two window ends, alone or after an early write, outlasts a
+    window of 128 blocks at full rate."""
     last_beat = model.block_pieces(run.window_block(window))[-1][0]
     run.until_beat(last_beat - 1)
     run.idle(run.apb_high + 1 - run.now)
@@ -1400,10 +1400,12 @@
               "lowered to 7. The window already holds more than 128 blocks, so it runs on to "
               "512 blocks and its taps keep their scale, and windows of 128 blocks follow. "
               "TAPS is also read once between the write and the end of the fourth window. "
-              "Every decision of the blocks after the fourth window is compared with the sent "
-              "symbol. A window ended early by the write would hold about 340 blocks and "
-              "divide by 128, and the tables built from its taps would decide many symbols "
-              "wrong.")
+              "Each window of 128 blocks ends only once the TAPS read after the window end "
+              "before it is done, with its last beat held back by idle cycles where the read "
+              "needs them. Every decision of the blocks after the fourth window is compared "
+              "with the sent symbol. A window ended early by the write would hold about 340 "
+              "blocks and divide by 128, and the tables built from its taps would decide many "
+              "symbols wrong.")
     run.channel = Channel(run.rng, taps=LOWERED_TAPS)
     run.log2 = 9
     startup(run, [("CTRL", 0x0906)], ["CTRL"])
@@ -1421,8 +1423,11 @@
     run.lowered = run.window_block(4)
     last = run.until_block(run.lowered)
     run.read("TAPS", at=between_ends(last))
-    for window in range(1, 4):
-        last = run.until_block(run.lowered + (window << 7))
+
+    # windows of 128 blocks, numbered on from the 16 that the first four make
+    run.log2 = 7
+    for window in range(17, 20):
+        last = end_after_apb(run, window)
         run.read("TAPS", at=between_ends(last))
     wind_down(run, 160)
     run.trusted = lambda run, block: block.index > run.lowered

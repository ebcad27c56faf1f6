diff --git a/rtl/mlse_apb_regs.sv b/rtl/mlse_apb_regs.sv
index cffa6b3..1de9849 100644
--- a/rtl/mlse_apb_regs.sv
+++ b/rtl/mlse_apb_regs.sv
@@ -18,6 +18,7 @@ module mlse_apb_regs
   output logic        apb_slverr,
   output logic [1:0]  force_mode,
   output logic        force_en,
+  output logic        freeze,
   output logic [3:0]  window_log2,
   output logic [7:0]  th_red,
   output logic [7:0]  th_full,
@@ -148,6 +149,7 @@ module mlse_apb_regs
 
   // apb side
   logic [6:0]  ctrl_apb;
+  logic        freeze_apb;
   logic [23:0] mode_th_apb;
   logic [15:0] tail_th_apb;
   logic [15:0] slicer_apb;
@@ -163,6 +165,7 @@ module mlse_apb_regs
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       ctrl_apb       <= CTRL_DEFAULT;
+      freeze_apb     <= 1'b0;
       mode_th_apb    <= MODE_TH_DEFAULT;
       tail_th_apb    <= TAIL_TH_DEFAULT;
       slicer_apb     <= SLICER_DEFAULT;
@@ -176,7 +179,8 @@ module mlse_apb_regs
       request        <= !request;
       busy           <= 1'b1;
       if (hit_ctrl) begin
-        ctrl_apb <= {apb_wdata[11:8], apb_wdata[2:0]};
+        ctrl_apb   <= {apb_wdata[11:8], apb_wdata[2:0]};
+        freeze_apb <= apb_wdata[3];
       end
       if (hit_mode_th) begin
         mode_th_apb <= apb_wdata[23:0];
@@ -223,7 +227,7 @@ module mlse_apb_regs
     in_map = 1'b1;
     case (word)
       WORD_ID:            read_data = {16'h4d4c, 8'(TILES), 8'(ENGINES)};
-      WORD_CTRL:          read_data = {20'd0, ctrl_apb[6:3], 5'd0, ctrl_apb[2:0]};
+      WORD_CTRL:          read_data = {20'd0, ctrl_apb[6:3], 4'd0, freeze_apb, ctrl_apb[2:0]};
       WORD_MODE_TH:       read_data = {8'd0, mode_th_apb};
       WORD_TAIL_TH:       read_data = {16'd0, tail_th_apb};
       WORD_SLICER:        read_data = {16'd0, slicer_apb};
@@ -237,6 +241,7 @@ module mlse_apb_regs
 
   // clk side
   logic [6:0]  ctrl_clk;
+  logic        freeze_clk;
   logic [23:0] mode_th_clk;
   logic [15:0] tail_th_clk;
   logic [15:0] slicer_clk;
@@ -244,6 +249,7 @@ module mlse_apb_regs
   always_ff @(posedge clk) begin
     if (!config_rst_n) begin
       ctrl_clk           <= CTRL_DEFAULT;
+      freeze_clk         <= 1'b0;
       mode_th_clk        <= MODE_TH_DEFAULT;
       tail_th_clk        <= TAIL_TH_DEFAULT;
       slicer_clk         <= SLICER_DEFAULT;
@@ -258,7 +264,8 @@ module mlse_apb_regs
       fallback_clear     <= 1'b0;
       if (request_sync != acknowledge) begin
         if (target[0]) begin
-          ctrl_clk <= ctrl_apb;
+          ctrl_clk   <= ctrl_apb;
+          freeze_clk <= freeze_apb;
         end
         if (target[1]) begin
           mode_th_clk <= mode_th_apb;
@@ -282,6 +289,7 @@ module mlse_apb_regs
 
   assign force_mode = ctrl_clk[1:0];
   assign force_en = ctrl_clk[2];
+  assign freeze = freeze_clk;
   assign window_log2 = ctrl_clk[6:3];
   assign th_red = mode_th_clk[7:0];
   assign th_full = mode_th_clk[15:8];
diff --git a/rtl/mlse_tail_estimator.sv b/rtl/mlse_tail_estimator.sv
index 2f2df64..3c56d6f 100644
--- a/rtl/mlse_tail_estimator.sv
+++ b/rtl/mlse_tail_estimator.sv
@@ -8,6 +8,7 @@ module mlse_tail_estimator
   input  logic [17:0] result_energy,
   input  logic [3:0]  window_log2,
   input  logic        force_en,
+  input  logic        freeze,
   input  logic [1:0]  force_mode,
   input  logic [7:0]  th_red,
   input  logic [7:0]  th_full,
@@ -129,6 +130,7 @@ module mlse_tail_estimator
   logic [17:0]        energy_snapshot;
   logic [2:0]         window_offset;
   logic               force_en_snapshot;
+  logic               freeze_snapshot;
   logic [1:0]         force_mode_snapshot;
   logic [7:0]         th_red_snapshot;
   logic [7:0]         th_full_snapshot;
@@ -149,6 +151,7 @@ module mlse_tail_estimator
       energy_snapshot     <= energy_next[29:12];
       window_offset       <= 3'(window_clamped - 4'd7);
       force_en_snapshot   <= force_en;
+      freeze_snapshot     <= freeze;
       force_mode_snapshot <= force_mode;
       th_red_snapshot     <= th_red;
       th_full_snapshot    <= th_full;
@@ -293,6 +296,11 @@ module mlse_tail_estimator
   end
 
   // sequence and flip
+  // a window end taken with freeze set writes no table entry and makes no flip
+  logic flip;
+
+  assign flip = busy && step == STEP_FLIP && !freeze_snapshot;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy          <= 1'b0;
@@ -311,7 +319,7 @@ module mlse_tail_estimator
     end else begin
       level_valid  <= writing;
       cfg_valid    <= level_valid;
-      flip_request <= busy && step == STEP_FLIP;
+      flip_request <= flip;
       fallback     <= fallback && !fallback_clear;
       if (window_end) begin
         busy <= 1'b1;
@@ -320,7 +328,7 @@ module mlse_tail_estimator
         step <= step + 6'd1;
       end
       if (busy && step == STEP_DECIDE) begin
-        writing       <= 1'b1;
+        writing       <= !freeze_snapshot;
         write_address <= 5'd0;
         taps          <= {tap[3], tap[2], tap[1], tap[0]};
         tail_energy   <= tail_value;
@@ -333,7 +341,9 @@ module mlse_tail_estimator
         write_address <= write_address + 5'd1;
       end
       if (busy && step == STEP_FLIP) begin
-        busy         <= 1'b0;
+        busy <= 1'b0;
+      end
+      if (flip) begin
         bank_current <= !bank_current;
         mode_current <= mode_next;
       end
diff --git a/rtl/mlse_top.sv b/rtl/mlse_top.sv
index 5a916f2..82a3a15 100644
--- a/rtl/mlse_top.sv
+++ b/rtl/mlse_top.sv
@@ -67,6 +67,7 @@ module mlse_top
   // apb registers
   logic [1:0]  force_mode;
   logic        force_en;
+  logic        freeze;
   logic [3:0]  window_log2;
   logic [7:0]  th_red;
   logic [7:0]  th_full;
@@ -97,6 +98,7 @@ module mlse_top
     .apb_slverr      (apb_slverr),
     .force_mode      (force_mode),
     .force_en        (force_en),
+    .freeze          (freeze),
     .window_log2     (window_log2),
     .th_red          (th_red),
     .th_full         (th_full),
@@ -187,6 +189,7 @@ module mlse_top
     .result_energy  (spine_center_res.energy),
     .window_log2    (window_log2),
     .force_en       (force_en),
+    .freeze         (freeze),
     .force_mode     (force_mode),
     .th_red         (th_red),
     .th_full        (th_full),

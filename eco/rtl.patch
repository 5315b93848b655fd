diff -ruN a/rtl/cerredo_cfr.sv b/rtl/cerredo_cfr.sv
--- a/rtl/cerredo_cfr.sv	2026-12-23 22:26:50.340663295 +0000
+++ b/rtl/cerredo_cfr.sv	2026-12-23 22:32:25.272911265 +0000
@@ -92,6 +92,10 @@
   settings_t delivered;
   logic      engine_busy;
   logic [15:0] blocks_gray;
+  logic [CLIP_COUNT_W-1:0] clip_first;
+  logic [CLIP_COUNT_W-1:0] clip_third;
+  logic        clip_toggle;
+  logic        clip_valid;
 
   cfr_registers u_registers (
     .clk                  (clk_reg),
@@ -107,7 +111,11 @@
     .delivery_acknowledge (delivery_acknowledge),
     .core_needs_settings  (needs_settings),
     .core_engine_busy     (engine_busy),
-    .core_blocks_gray     (blocks_gray)
+    .core_blocks_gray     (blocks_gray),
+    .core_clip_first      (clip_first),
+    .core_clip_third      (clip_third),
+    .core_clip_toggle     (clip_toggle),
+    .core_clip_valid      (clip_valid)
   );
 
   cfr_settings_receiver u_settings (
@@ -277,7 +285,11 @@
     .out_first    (out_first),
     .out_pass     (out_pass),
     .out_sample   (out_sample),
-    .busy         (engine_active)
+    .busy         (engine_active),
+    .clip_first   (clip_first),
+    .clip_third   (clip_third),
+    .clip_toggle  (clip_toggle),
+    .clip_valid   (clip_valid)
   );
 
   // Drain
diff -ruN a/rtl/cfr_clip_count.sv b/rtl/cfr_clip_count.sv
--- a/rtl/cfr_clip_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cfr_clip_count.sv	2026-12-23 23:45:32.416125430 +0000
@@ -0,0 +1,145 @@
+// Peaks that passes 1 and 3 of each block decide. The check stage's decisions
+// and the restored lane 7 of the block before are added cycle by cycle, and
+// at the end of pass 3 both passes' counts are published together with a
+// toggle, for the register side to take behind a synchroniser.
+module cfr_clip_count
+  import cfr_pkg::*;
+(
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic                    test_enable,
+
+  // Stage 8: the restored lane 7 of the same pass of the block before
+  input  logic                    entry_first,
+  input  logic                    entry_peak,
+
+  // Stage 9: the cycle's peak decisions
+  input  logic                    check_valid,
+  input  logic                    check_first,
+  input  logic                    check_last,
+  input  logic [1:0]              check_pass,
+  input  logic [LANES-1:0]        check_peak,
+
+  output logic [CLIP_COUNT_W-1:0] first_count,
+  output logic [CLIP_COUNT_W-1:0] third_count,
+  output logic                    toggle,
+  output logic                    valid
+);
+
+  localparam int COUNT_W = CLIP_COUNT_W;
+  localparam int SUM_W   = $clog2(LANES + 2);
+
+  // Decisions of one cycle. Lane 7 of a pass's last cycle is decided in the next block.
+  logic             seam_peak;
+  logic             cycle_valid;
+  logic             cycle_first;
+  logic             cycle_last;
+  logic [1:0]       cycle_pass;
+  logic [LANES-1:0] cycle_peak;
+  logic             cycle_seam;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seam_peak   <= 1'b0;
+      cycle_valid <= 1'b0;
+      cycle_first <= 1'b0;
+      cycle_last  <= 1'b0;
+      cycle_pass  <= '0;
+      cycle_peak  <= '0;
+      cycle_seam  <= 1'b0;
+    end else begin
+      seam_peak   <= entry_first && entry_peak;
+      cycle_valid <= check_valid;
+      cycle_first <= check_first;
+      cycle_last  <= check_last;
+      cycle_pass  <= check_pass;
+      cycle_peak  <= check_valid ? {check_peak[LANES-1] && !check_last, check_peak[LANES-2:0]} : '0;
+      cycle_seam  <= check_valid && check_first && seam_peak;
+    end
+  end
+
+  // Peaks of the cycle
+  logic [SUM_W-1:0] cycle_sum;
+  logic [SUM_W-1:0] sum;
+  logic             sum_valid;
+  logic             sum_first;
+  logic             sum_last;
+  logic [1:0]       sum_pass;
+
+  always_comb begin
+    cycle_sum = SUM_W'(cycle_seam);
+    for (int k = 0; k < LANES; k++) begin
+      cycle_sum = cycle_sum + SUM_W'(cycle_peak[k]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sum_valid <= 1'b0;
+      sum_first <= 1'b0;
+      sum_last  <= 1'b0;
+      sum_pass  <= '0;
+      sum       <= '0;
+    end else begin
+      sum_valid <= cycle_valid;
+      sum_first <= cycle_first;
+      sum_last  <= cycle_last;
+      sum_pass  <= cycle_pass;
+      sum       <= cycle_sum;
+    end
+  end
+
+  // A pass's total is taken from the running count in the cycle after its last
+  logic       total_last;
+  logic [1:0] total_pass;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      total_last <= 1'b0;
+      total_pass <= '0;
+    end else begin
+      total_last <= sum_valid && sum_last;
+      total_pass <= sum_pass;
+    end
+  end
+
+  // Peaks of the pass so far, clocked only in the cycles that count
+  logic               count_clk;
+  logic [COUNT_W-1:0] running;
+  logic [COUNT_W-1:0] first_pass;
+
+  cfr_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (sum_valid || total_last),
+    .test_enable (test_enable),
+    .gated_clk   (count_clk)
+  );
+
+  // The sum is 0 in a cycle that does not count, so running needs no enable
+  always_ff @(posedge count_clk) begin
+    running <= ((sum_valid && sum_first) ? COUNT_W'(0) : running) + COUNT_W'(sum);
+    if (total_last && total_pass == 2'd0) begin
+      first_pass <= running;
+    end
+  end
+
+  // Published counts. A core reset clears only the level and the toggle, so
+  // that the counts never change while the register side may be taking them.
+  always_ff @(posedge count_clk) begin
+    if (total_last && total_pass == 2'(PASSES - 1)) begin
+      first_count <= first_pass;
+      third_count <= running;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      toggle <= 1'b0;
+      valid  <= 1'b0;
+    end else if (total_last && total_pass == 2'(PASSES - 1)) begin
+      toggle <= !toggle;
+      valid  <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/cfr_composite.sv b/rtl/cfr_composite.sv
--- a/rtl/cfr_composite.sv	2026-12-23 22:26:50.340959971 +0000
+++ b/rtl/cfr_composite.sv	2026-12-23 22:32:25.272209278 +0000
@@ -19,7 +19,13 @@
   input  logic [GAIN_W-1:0]                             in_gain,
 
   input  logic [BANDS-1:0][LANES-1:0][LANE_VALUE_W-1:0] lane_value,
-  output logic [LANES-1:0][ERROR_W-1:0]                 error
+  output logic [LANES-1:0][ERROR_W-1:0]                 error,
+
+  // Clip counts of the last block
+  output logic [CLIP_COUNT_W-1:0]                       clip_first,
+  output logic [CLIP_COUNT_W-1:0]                       clip_third,
+  output logic                                          clip_toggle,
+  output logic                                          clip_valid
 );
 
   // Stage 7 holds the magnitudes of a sample, stage 9 its peak decisions
@@ -161,6 +167,10 @@
   logic [ERROR_W-1:0]            save_pending;
   logic [MAGNITUDE_W-1:0]        save_magnitude;
   logic [MAGNITUDE_W-1:0]        save_run;
+  logic                          restored_lead;
+  logic                          save_lead;
+  logic                          entry_peak;
+  logic [LANES-1:0]              check_peak;
 
   cfr_peak_detector u_peak_detector (
     .clk                (gated_clk),
@@ -177,11 +187,15 @@
     .restored_pending   (restored_pending),
     .restored_magnitude (restored_magnitude),
     .restored_run       (restored_run),
+    .restored_lead      (restored_lead),
     .save_error         (save_error),
     .save_pending       (save_pending),
     .save_magnitude     (save_magnitude),
     .save_run           (save_run),
-    .error              (error)
+    .save_lead          (save_lead),
+    .error              (error),
+    .entry_peak         (entry_peak),
+    .check_peak         (check_peak)
   );
 
   cfr_composite_history u_history (
@@ -192,12 +206,32 @@
     .save_pending    (save_pending),
     .save_magnitude  (save_magnitude),
     .save_run        (save_run),
+    .save_lead       (save_lead),
     .entry_pass      (stage_pass[8]),
     .entry_error     (restored_error),
     .entry_pending   (restored_pending),
     .entry_magnitude (restored_magnitude),
+    .entry_lead      (restored_lead),
     .run_pass        (stage_pass[9]),
     .run             (restored_run)
   );
 
+  // Peaks of pass 1 and pass 3 of each block
+  cfr_clip_count u_clip_count (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .entry_first (stage_valid[8] && stage_first[8]),
+    .entry_peak  (entry_peak),
+    .check_valid (stage_valid[9]),
+    .check_first (stage_first[9]),
+    .check_last  (stage_last[9]),
+    .check_pass  (stage_pass[9]),
+    .check_peak  (check_peak),
+    .first_count (clip_first),
+    .third_count (clip_third),
+    .toggle      (clip_toggle),
+    .valid       (clip_valid)
+  );
+
 endmodule
diff -ruN a/rtl/cfr_composite_history.sv b/rtl/cfr_composite_history.sv
--- a/rtl/cfr_composite_history.sv	2026-12-23 22:26:50.340976583 +0000
+++ b/rtl/cfr_composite_history.sv	2026-12-23 22:26:50.454308825 +0000
@@ -10,11 +10,13 @@
   input  logic [ERROR_W-1:0]                   save_pending,
   input  logic [MAGNITUDE_W-1:0]               save_magnitude,
   input  logic [MAGNITUDE_W-1:0]               save_run,
+  input  logic                                 save_lead,
 
   input  logic [1:0]                           entry_pass,
   output logic [LANES-2:0][ERROR_W-1:0]        entry_error,
   output logic [ERROR_W-1:0]                   entry_pending,
   output logic [MAGNITUDE_W-1:0]               entry_magnitude,
+  output logic                                 entry_lead,
 
   input  logic [1:0]                           run_pass,
   output logic [MAGNITUDE_W-1:0]               run
@@ -24,6 +26,7 @@
   logic [PASSES-1:0][ERROR_W-1:0]            pending_bank;
   logic [PASSES-1:0][MAGNITUDE_W-1:0]        magnitude_bank;
   logic [PASSES-1:0][MAGNITUDE_W-1:0]        run_bank;
+  logic [PASSES-1:0]                         lead_bank;
 
   for (genvar p = 0; p < PASSES; p++) begin : bank
     always_ff @(posedge clk) begin
@@ -32,6 +35,7 @@
         pending_bank[p]   <= save_pending;
         magnitude_bank[p] <= save_magnitude;
         run_bank[p]       <= save_run;
+        lead_bank[p]      <= save_lead;
       end
     end
   end
@@ -43,16 +47,19 @@
         entry_error     = error_bank[1];
         entry_pending   = pending_bank[1];
         entry_magnitude = magnitude_bank[1];
+        entry_lead      = lead_bank[1];
       end
       2'd2: begin
         entry_error     = error_bank[2];
         entry_pending   = pending_bank[2];
         entry_magnitude = magnitude_bank[2];
+        entry_lead      = lead_bank[2];
       end
       default: begin
         entry_error     = error_bank[0];
         entry_pending   = pending_bank[0];
         entry_magnitude = magnitude_bank[0];
+        entry_lead      = lead_bank[0];
       end
     endcase
   end
diff -ruN a/rtl/cfr_engine.sv b/rtl/cfr_engine.sv
--- a/rtl/cfr_engine.sv	2026-12-23 22:26:50.341136863 +0000
+++ b/rtl/cfr_engine.sv	2026-12-23 22:32:25.272520612 +0000
@@ -20,7 +20,11 @@
   output logic                            out_first,
   output logic [1:0]                      out_pass,
   output logic [BANDS-1:0][COMPLEX_W-1:0] out_sample,
-  output logic                            busy
+  output logic                            busy,
+  output logic [CLIP_COUNT_W-1:0]         clip_first,
+  output logic [CLIP_COUNT_W-1:0]         clip_third,
+  output logic                            clip_toggle,
+  output logic                            clip_valid
 );
 
   localparam int LANE_VALUE_W = 19;
@@ -136,7 +140,11 @@
     .in_threshold (in_threshold),
     .in_gain      (in_gain),
     .lane_value   (lane_value),
-    .error        (error)
+    .error        (error),
+    .clip_first   (clip_first),
+    .clip_third   (clip_third),
+    .clip_toggle  (clip_toggle),
+    .clip_valid   (clip_valid)
   );
 
   // Every input index leaves exactly ENGINE_LATENCY cycles later, in step with the channels
diff -ruN a/rtl/cfr_peak_detector.sv b/rtl/cfr_peak_detector.sv
--- a/rtl/cfr_peak_detector.sv	2026-12-23 22:26:50.341454128 +0000
+++ b/rtl/cfr_peak_detector.sv	2026-12-23 22:26:50.454164715 +0000
@@ -30,12 +30,18 @@
   input  logic [ERROR_W-1:0]                 restored_pending,
   input  logic [MAGNITUDE_W-1:0]             restored_magnitude,
   input  logic [MAGNITUDE_W-1:0]             restored_run,
+  input  logic                               restored_lead,
   output logic [LANES-2:0][ERROR_W-1:0]      save_error,
   output logic [ERROR_W-1:0]                 save_pending,
   output logic [MAGNITUDE_W-1:0]             save_magnitude,
   output logic [MAGNITUDE_W-1:0]             save_run,
+  output logic                               save_lead,
 
-  output logic [LANES-1:0][ERROR_W-1:0]      error
+  output logic [LANES-1:0][ERROR_W-1:0]      error,
+
+  // Peak decisions for the clip counts
+  output logic                               entry_peak,
+  output logic [LANES-1:0]                   check_peak
 );
 
   // First stage: lanes against the threshold and each other
@@ -193,6 +199,11 @@
   assign save_pending   = leads[LANES - 1] ? clip_error[LANES - 1] : '0;
   assign save_magnitude = magnitude_q[LANES - 1];
   assign save_run       = next_run;
+  assign save_lead      = leads[LANES - 1];
+
+  // Decisions for the clip counts
+  assign entry_peak = entry_history && restored_lead && restored_magnitude >= compared_q[0];
+  assign check_peak = peak;
 
   // Entry for the band channels: the previous cycle's errors, or the restored ones
   always_ff @(posedge clk) begin
diff -ruN a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv	2026-12-23 22:26:50.341488423 +0000
+++ b/rtl/cfr_pkg.sv	2026-12-23 22:32:25.271084158 +0000
@@ -38,12 +38,18 @@
   localparam logic [4:0] ADDR_GAIN           = 5'h04;
   localparam logic [4:0] ADDR_COMMIT         = 5'h05;
   localparam logic [4:0] ADDR_STATUS         = 5'h06;
+  localparam logic [4:0] ADDR_CLIP_COUNT     = 5'h07;
   localparam logic [4:0] ADDR_COMMITTED1     = 5'h09;
   localparam logic [4:0] ADDR_COMMITTED2     = 5'h0A;
   localparam logic [4:0] ADDR_COMMITTED3     = 5'h0B;
   localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4346, 8'h00, 8'(LANES)};
+  localparam logic [7:0]  REVISION = 8'h01;
+
+  // Peaks of one pass: at most 4096, since neighbours are never both peaks
+  localparam int CLIP_COUNT_W = 13;
+
+  localparam logic [31:0] ID_VALUE = {16'h4346, REVISION, 8'(LANES)};
 
   // Reset values of the settings
   localparam logic [THRESHOLD_W-1:0] THRESHOLD_RESET = '1;
diff -ruN a/rtl/cfr_registers.sv b/rtl/cfr_registers.sv
--- a/rtl/cfr_registers.sv	2026-12-23 22:26:50.341530291 +0000
+++ b/rtl/cfr_registers.sv	2026-12-23 22:33:25.827126374 +0000
@@ -25,7 +25,13 @@
 
   // Status from the core
   input  logic        core_engine_busy,
-  input  logic [15:0] core_blocks_gray
+  input  logic [15:0] core_blocks_gray,
+
+  // Clip counts from the core
+  input  logic [CLIP_COUNT_W-1:0] core_clip_first,
+  input  logic [CLIP_COUNT_W-1:0] core_clip_third,
+  input  logic                    core_clip_toggle,
+  input  logic                    core_clip_valid
 );
 
   typedef enum logic [1:0] {
@@ -75,6 +81,42 @@
     assign blocks[i] = ^blocks_gray[15:i];
   end
 
+  // Clip counts from clk_core. These synchronisers and the copy have no
+  // register reset, so that a register reset loses no counts. The copy is
+  // cleared while the core's valid level is low, which a core reset clears.
+  logic                    clip_toggle;
+  logic                    clip_valid;
+  logic                    clip_toggle_seen;
+  logic                    clip_valid_seen;
+  logic [CLIP_COUNT_W-1:0] clip_first;
+  logic [CLIP_COUNT_W-1:0] clip_third;
+
+  cfr_sync u_clip_toggle_sync (
+    .clk      (clk),
+    .rst_n    (1'b1),
+    .async_in (core_clip_toggle),
+    .sync_out (clip_toggle)
+  );
+
+  cfr_sync u_clip_valid_sync (
+    .clk      (clk),
+    .rst_n    (1'b1),
+    .async_in (core_clip_valid),
+    .sync_out (clip_valid)
+  );
+
+  always_ff @(posedge clk) begin
+    clip_toggle_seen <= clip_toggle;
+    clip_valid_seen  <= clip_valid;
+    if (!clip_valid) begin
+      clip_first <= '0;
+      clip_third <= '0;
+    end else if (clip_toggle != clip_toggle_seen || !clip_valid_seen) begin
+      clip_first <= core_clip_first;
+      clip_third <= core_clip_third;
+    end
+  end
+
   // Access decode
   settings_t       pending;
   settings_t       committed;
@@ -102,6 +144,7 @@
       ADDR_THRESHOLD3:     read_value = 32'(pending.threshold3);
       ADDR_GAIN:           read_value = 32'(pending.gain);
       ADDR_STATUS:         read_value = {blocks, 14'd0, engine_busy, commit_busy};
+      ADDR_CLIP_COUNT:     read_value = {16'(clip_third), 16'(clip_first)};
       ADDR_COMMITTED1:     read_value = 32'(committed.threshold1);
       ADDR_COMMITTED2:     read_value = 32'(committed.threshold2);
       ADDR_COMMITTED3:     read_value = 32'(committed.threshold3);

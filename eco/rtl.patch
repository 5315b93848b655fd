diff --git a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
index c81ad7d..304ec77 100644
--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -45,8 +45,9 @@ package cfr_pkg;
   localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
 
   // Revision of the ID register: 0x00 in releases 1.0 and 1.1, 0x01 in 1.2,
-  // 0x02 from release 1.3 on, given by tie cells (cfr_revision)
-  localparam logic [7:0]  REVISION = 8'h02;
+  // 0x02 in 1.3 and 1.3.1, 0x03 from release 1.4 on, given by tie cells
+  // (cfr_revision)
+  localparam logic [7:0]  REVISION = 8'h03;
 
   // Peaks of one pass: at most 4096, since neighbours are never both peaks
   localparam int CLIP_COUNT_W = 13;
diff --git a/rtl/cfr_registers.sv b/rtl/cfr_registers.sv
index cbc78cf..4b39440 100644
--- a/rtl/cfr_registers.sv
+++ b/rtl/cfr_registers.sv
@@ -61,9 +61,11 @@ module cfr_registers
     .sync_out (needs_settings)
   );
 
+  // The engine's level and the block count have no register reset, so that
+  // STATUS shows the core from the first request after a register reset.
   cfr_sync u_engine_busy_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (1'b1),
     .async_in (core_engine_busy),
     .sync_out (engine_busy)
   );
@@ -71,7 +73,7 @@ module cfr_registers
   for (genvar i = 0; i < 16; i++) begin : blocks_sync
     cfr_sync u_sync (
       .clk      (clk),
-      .rst_n    (rst_n),
+      .rst_n    (1'b1),
       .async_in (core_blocks_gray[i]),
       .sync_out (blocks_gray[i])
     );
@@ -136,6 +138,9 @@ module cfr_registers
   logic            serve;
   logic            commit;
   logic            commit_busy;
+  logic            write_ignored;
+  logic            ignored_write;
+  logic            status_read;
   logic [31:0]     read_value;
 
   assign delivery_free = delivery_state == DELIVERY_IDLE && !acknowledge;
@@ -144,6 +149,8 @@ module cfr_registers
   assign serve         = access && (!commit_access || delivery_free);
   assign commit        = serve && commit_access;
   assign commit_busy   = delivery_state != DELIVERY_IDLE || needs_settings;
+  assign ignored_write = serve && reg_write && !(reg_addr inside {[ADDR_THRESHOLD1:ADDR_COMMIT]});
+  assign status_read   = serve && !reg_write && reg_addr == ADDR_STATUS;
 
   always_comb begin
     case (reg_addr)
@@ -152,7 +159,7 @@ module cfr_registers
       ADDR_THRESHOLD2:     read_value = 32'(pending.threshold2);
       ADDR_THRESHOLD3:     read_value = 32'(pending.threshold3);
       ADDR_GAIN:           read_value = 32'(pending.gain);
-      ADDR_STATUS:         read_value = {blocks, 14'd0, engine_busy, commit_busy};
+      ADDR_STATUS:         read_value = {blocks, 13'd0, write_ignored, engine_busy, commit_busy};
       ADDR_CLIP_COUNT:     read_value = {16'(clip_third), 16'(clip_first)};
       ADDR_COMMITTED1:     read_value = 32'(committed.threshold1);
       ADDR_COMMITTED2:     read_value = 32'(committed.threshold2);
@@ -185,6 +192,18 @@ module cfr_registers
     end
   end
 
+  // Sticky flag of writes that changed nothing, cleared by the STATUS read
+  // that returns it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_ignored <= 1'b0;
+    end else if (ignored_write) begin
+      write_ignored <= 1'b1;
+    end else if (status_read) begin
+      write_ignored <= 1'b0;
+    end
+  end
+
   // Delivery. The held copy has no reset, so that a register reset during a
   // delivery never changes the data that the core may be capturing.
   always_ff @(posedge clk) begin

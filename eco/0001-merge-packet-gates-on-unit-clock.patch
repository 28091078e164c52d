Warp and merge: flow and mosaic packet gates on the unit clock

--- a/rtl/fb_warp_merge.sv
+++ b/rtl/fb_warp_merge.sv
@@ -78,6 +78,10 @@
   endfunction
 
   // PACKET GATES
+  // Both gates run on the unit clock. A gate is armed only in ARM and the unit
+  // waits in DRAIN until both gates are idle, so a gate is busy only while the
+  // unit clock runs, and an idle gate that is not armed holds every register.
+  logic         unit_clk;
   logic [63:0]  flow_beat;
   logic         flow_beat_valid;
   logic         flow_beat_ready;
@@ -96,7 +100,7 @@
     .DATA_W (64),
     .LEN_W  (11)
   ) u_flow_gate (
-    .clk         (clk),
+    .clk         (unit_clk),
     .rst         (rst),
     .arm         (arm),
     .exp_index   (slot),
@@ -125,7 +129,7 @@
     .DATA_W (128),
     .LEN_W  (11)
   ) u_mos_gate (
-    .clk         (clk),
+    .clk         (unit_clk),
     .rst         (rst),
     .arm         (arm),
     .exp_index   (slot),
@@ -269,7 +273,6 @@
     read_enable <= rst || (valid[3] && s3_core);
   end
 
-  logic            unit_clk;
   logic            load_clk;
   logic [STAGES:2] stage_clk;
   logic            read_clk;

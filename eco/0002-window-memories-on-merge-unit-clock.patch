Window memories on the unit clock of warp and merge

--- a/rtl/fb_warp_merge.sv
+++ b/rtl/fb_warp_merge.sv
@@ -41,6 +41,7 @@
   output logic [3:0][7:0]  w_addr,
   output logic [3:0][59:0] w_wdata,
   input  logic [3:0][59:0] w_rdata,
+  output logic             w_clk,            // clock of the window memories
 
   // ENTRIES TO INFILL
   output logic             e_valid,
@@ -562,6 +563,11 @@
     end
   end
 
+  // The window memories run on the unit clock. The port registers are on the
+  // unit clock and the unit leaves DRAIN for IDLE only when no read is in
+  // flight, so ce is 0 whenever the unit clock stops and the memories miss
+  // only edges at which they do nothing.
+  assign w_clk  = unit_clk;
   assign w_ce   = port_ce;
   assign w_we   = port_we;
   assign w_addr = port_addr;
--- a/rtl/flameback_hdr.sv
+++ b/rtl/flameback_hdr.sv
@@ -476,6 +476,7 @@
   logic [3:0]         w_we;
   logic [3:0][7:0]    w_addr;
   logic [3:0][59:0]   w_wdata;
+  logic               w_clk;
   logic [3:0][59:0]   w_rdata;
 
   // FLOW FIELDS
@@ -556,7 +557,7 @@
 
   // WARP WINDOW
   fb_sram_256x64 u_sram_w0 (
-    .clk   (frame_clk),
+    .clk   (w_clk),
     .ce    (w_ce[0]),
     .we    (w_we[0]),
     .addr  (w_addr[0]),
@@ -565,7 +566,7 @@
   );
 
   fb_sram_256x64 u_sram_w1 (
-    .clk   (frame_clk),
+    .clk   (w_clk),
     .ce    (w_ce[1]),
     .we    (w_we[1]),
     .addr  (w_addr[1]),
@@ -574,7 +575,7 @@
   );
 
   fb_sram_256x64 u_sram_w2 (
-    .clk   (frame_clk),
+    .clk   (w_clk),
     .ce    (w_ce[2]),
     .we    (w_we[2]),
     .addr  (w_addr[2]),
@@ -583,7 +584,7 @@
   );
 
   fb_sram_256x64 u_sram_w3 (
-    .clk   (frame_clk),
+    .clk   (w_clk),
     .ce    (w_ce[3]),
     .we    (w_we[3]),
     .addr  (w_addr[3]),
@@ -725,6 +726,7 @@
     .w_addr          (w_addr),
     .w_wdata         (w_wdata),
     .w_rdata         (w_rdata),
+    .w_clk           (w_clk),
     .e_valid         (entry_valid),
     .e_ready         (entry_ready),
     .e_tr            (entry_tr),

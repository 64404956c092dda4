diff -ruN a/rtl/diver_mmu.sv b/rtl/diver_mmu.sv
--- a/rtl/diver_mmu.sv	2026-12-23 08:36:04.896305110 +0000
+++ b/rtl/diver_mmu.sv	2026-12-23 08:38:44.480600754 +0000
@@ -105,6 +105,20 @@
     // in which the core does not yet see the reset.
     assign port_open = core_reset_n & rst_n;
 
+    // The AXI4-Lite port closes on the cfg_rst_n pin in the same way, since
+    // its registers see the reset only after their synchroniser.
+    logic cfg_awready_inside;
+    logic cfg_wready_inside;
+    logic cfg_bvalid_inside;
+    logic cfg_arready_inside;
+    logic cfg_rvalid_inside;
+
+    assign cfg_awready = cfg_awready_inside & cfg_rst_n;
+    assign cfg_wready  = cfg_wready_inside & cfg_rst_n;
+    assign cfg_bvalid  = cfg_bvalid_inside & cfg_rst_n;
+    assign cfg_arready = cfg_arready_inside & cfg_rst_n;
+    assign cfg_rvalid  = cfg_rvalid_inside & cfg_rst_n;
+
     // The chains are stitched and gated by the flow.
     assign scan_out = '0;
 
@@ -139,19 +153,19 @@
         .cfg_reset_n         (cfg_reset_n),
         .core_reset_n        (core_reset_n),
         .cfg_awvalid         (cfg_awvalid),
-        .cfg_awready         (cfg_awready),
+        .cfg_awready         (cfg_awready_inside),
         .cfg_awaddr          (cfg_awaddr),
         .cfg_wvalid          (cfg_wvalid),
-        .cfg_wready          (cfg_wready),
+        .cfg_wready          (cfg_wready_inside),
         .cfg_wdata           (cfg_wdata),
         .cfg_wstrb           (cfg_wstrb),
-        .cfg_bvalid          (cfg_bvalid),
+        .cfg_bvalid          (cfg_bvalid_inside),
         .cfg_bready          (cfg_bready),
         .cfg_bresp           (cfg_bresp),
         .cfg_arvalid         (cfg_arvalid),
-        .cfg_arready         (cfg_arready),
+        .cfg_arready         (cfg_arready_inside),
         .cfg_araddr          (cfg_araddr),
-        .cfg_rvalid          (cfg_rvalid),
+        .cfg_rvalid          (cfg_rvalid_inside),
         .cfg_rready          (cfg_rready),
         .cfg_rdata           (cfg_rdata),
         .cfg_rresp           (cfg_rresp),

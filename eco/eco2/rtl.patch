diff -ruN a/rtl/diver_mmu.sv b/rtl/diver_mmu.sv
--- a/rtl/diver_mmu.sv
+++ b/rtl/diver_mmu.sv
@@ -131,6 +131,7 @@
     logic        bus_error;
     logic [47:3] error_address;
     logic [1:0]  error_response;
+    logic [1:0]  error_kind;
 
     diver_mmu_config u_config (
         .cfg_clock           (cfg_clock),
@@ -175,7 +176,8 @@
         .error_clear_request (error_clear_request),
         .bus_error           (bus_error),
         .error_address       (error_address),
-        .error_response      (error_response)
+        .error_response      (error_response),
+        .error_kind          (error_kind)
     );
 
     // ------------------------------------------------------------------------
@@ -514,6 +516,7 @@
     logic         beat_error;
     logic         beat_response_low;
     logic         beat_last;
+    logic [1:0]   beat_kind;
     logic [44:0]  beat_address;
 
     diver_mmu_walk_queue #(
@@ -568,6 +571,7 @@
         .beat_data          (beat_data),
         .beat_error         (beat_error),
         .beat_last          (beat_last),
+        .beat_kind          (beat_kind),
         .beat_address       (beat_address)
     );
 
@@ -612,12 +616,14 @@
         .beat_valid        (beat_valid),
         .beat_error        (beat_error),
         .beat_response_low (beat_response_low),
+        .beat_kind         (beat_kind),
         .beat_address      (beat_address),
         .clear_request     (error_clear_request),
         .cfg_edge_next     (cfg_edge_next),
         .bus_error         (bus_error),
         .error_address     (error_address),
-        .error_response    (error_response)
+        .error_response    (error_response),
+        .error_kind        (error_kind)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/diver_mmu_config.sv b/rtl/diver_mmu_config.sv
--- a/rtl/diver_mmu_config.sv
+++ b/rtl/diver_mmu_config.sv
@@ -53,7 +53,8 @@
     output logic        error_clear_request,
     input  logic        bus_error,
     input  logic [47:3] error_address,
-    input  logic [1:0]  error_response
+    input  logic [1:0]  error_response,
+    input  logic [1:0]  error_kind
 );
 
     // Register word indices, byte address bits 7:2
@@ -177,7 +178,7 @@
     assign host_base_hi_word      = {16'd0, host_base[47:32]};
     assign host_size_word         = {26'd0, host_size};
     assign error_addr_lo_word     = {error_address[31:3], 1'b0, error_response};
-    assign error_addr_hi_word     = {16'd0, error_address[47:32]};
+    assign error_addr_hi_word     = {14'd0, error_kind, error_address[47:32]};
 
     // ------------------------------------------------------------------------
     // Write address and data
diff -ruN a/rtl/diver_mmu_error_record.sv b/rtl/diver_mmu_error_record.sv
--- a/rtl/diver_mmu_error_record.sv
+++ b/rtl/diver_mmu_error_record.sv
@@ -10,6 +10,7 @@
     input  logic        beat_valid,
     input  logic        beat_error,
     input  logic        beat_response_low,
+    input  logic [1:0]  beat_kind,
     input  logic [44:0] beat_address,
 
     // clearing write of STATUS bit 3
@@ -18,7 +19,8 @@
 
     output logic        bus_error,
     output logic [47:3] error_address,
-    output logic [1:0]  error_response
+    output logic [1:0]  error_response,
+    output logic [1:0]  error_kind
 );
 
     logic error_now;
@@ -37,11 +39,13 @@
             bus_error      <= 1'b0;
             error_address  <= '0;
             error_response <= '0;
+            error_kind     <= '0;
         end else begin
             bus_error <= error_now | (bus_error & ~clear_now);
             if (record_now) begin
                 error_address  <= beat_address;
                 error_response <= {beat_error, beat_response_low};
+                error_kind     <= beat_kind;
             end
         end
     end
diff -ruN a/rtl/diver_mmu_walk_queue.sv b/rtl/diver_mmu_walk_queue.sv
--- a/rtl/diver_mmu_walk_queue.sv
+++ b/rtl/diver_mmu_walk_queue.sv
@@ -68,6 +68,7 @@
     input  logic [255:0]            beat_data,
     input  logic                    beat_error,
     input  logic                    beat_last,
+    output logic [1:0]              beat_kind,
     output logic [44:0]             beat_address
 );
 
@@ -279,7 +280,6 @@
     // ------------------------------------------------------------------------
 
     logic         beat_match;
-    logic [1:0]   beat_kind;
     logic         beat_stale;
     logic [1:0]   beat_number;
     logic         beat_bus_error;

diff -ruN a/rtl/diver_mmu.sv b/rtl/diver_mmu.sv
--- a/rtl/diver_mmu.sv	2026-12-21 02:19:26.354577106 +0000
+++ b/rtl/diver_mmu.sv	2026-12-21 02:19:55.797710227 +0000
@@ -81,20 +81,24 @@
     logic       cfg_clock;
     logic       core_reset_n;
     logic       cfg_reset_n;
+    logic       cfg_reset_core_n;
+    logic       cfg_edge_next;
     logic       macro_clock;
     logic       port_open;
 
     diver_mmu_clock_control u_clock_control (
-        .clk          (clk),
-        .rst_n        (rst_n),
-        .cfg_rst_n    (cfg_rst_n),
-        .test_mode    (test_mode),
-        .scan_en      (scan_en),
-        .group_clock  (group_clock),
-        .cfg_clock    (cfg_clock),
-        .core_reset_n (core_reset_n),
-        .cfg_reset_n  (cfg_reset_n),
-        .macro_clock  (macro_clock)
+        .clk              (clk),
+        .rst_n            (rst_n),
+        .cfg_rst_n        (cfg_rst_n),
+        .test_mode        (test_mode),
+        .scan_en          (scan_en),
+        .group_clock      (group_clock),
+        .cfg_clock        (cfg_clock),
+        .core_reset_n     (core_reset_n),
+        .cfg_reset_n      (cfg_reset_n),
+        .cfg_reset_core_n (cfg_reset_core_n),
+        .cfg_edge_next    (cfg_edge_next),
+        .macro_clock      (macro_clock)
     );
 
     // The pin term closes the ports during the two synchroniser cycles
@@ -123,47 +127,55 @@
     logic        bist_request;
     logic        busy;
     logic        bist_running;
+    logic        error_clear_request;
+    logic        bus_error;
+    logic [47:3] error_address;
+    logic [1:0]  error_response;
 
     diver_mmu_config u_config (
-        .cfg_clock       (cfg_clock),
-        .core_clock      (group_clock[2]),
-        .cfg_reset_n     (cfg_reset_n),
-        .core_reset_n    (core_reset_n),
-        .cfg_awvalid     (cfg_awvalid),
-        .cfg_awready     (cfg_awready),
-        .cfg_awaddr      (cfg_awaddr),
-        .cfg_wvalid      (cfg_wvalid),
-        .cfg_wready      (cfg_wready),
-        .cfg_wdata       (cfg_wdata),
-        .cfg_wstrb       (cfg_wstrb),
-        .cfg_bvalid      (cfg_bvalid),
-        .cfg_bready      (cfg_bready),
-        .cfg_bresp       (cfg_bresp),
-        .cfg_arvalid     (cfg_arvalid),
-        .cfg_arready     (cfg_arready),
-        .cfg_araddr      (cfg_araddr),
-        .cfg_rvalid      (cfg_rvalid),
-        .cfg_rready      (cfg_rready),
-        .cfg_rdata       (cfg_rdata),
-        .cfg_rresp       (cfg_rresp),
-        .cfg_phase       (cfg_phase),
-        .enable          (enable),
-        .guest_enable    (guest_enable),
-        .guest_partition (guest_partition),
-        .seg_base        (seg_base),
-        .seg_size        (seg_size),
-        .hpt_base        (hpt_base),
-        .hpt_size        (hpt_size),
-        .guest_hpt_base  (guest_hpt_base),
-        .guest_hpt_size  (guest_hpt_size),
-        .host_base       (host_base),
-        .host_size       (host_size),
-        .invalidate      (invalidate),
-        .bist_request    (bist_request),
-        .busy            (busy),
-        .bist_running    (bist_running),
-        .bist_done       (bist_done),
-        .bist_fail       (bist_fail)
+        .cfg_clock           (cfg_clock),
+        .core_clock          (group_clock[2]),
+        .cfg_reset_n         (cfg_reset_n),
+        .core_reset_n        (core_reset_n),
+        .cfg_awvalid         (cfg_awvalid),
+        .cfg_awready         (cfg_awready),
+        .cfg_awaddr          (cfg_awaddr),
+        .cfg_wvalid          (cfg_wvalid),
+        .cfg_wready          (cfg_wready),
+        .cfg_wdata           (cfg_wdata),
+        .cfg_wstrb           (cfg_wstrb),
+        .cfg_bvalid          (cfg_bvalid),
+        .cfg_bready          (cfg_bready),
+        .cfg_bresp           (cfg_bresp),
+        .cfg_arvalid         (cfg_arvalid),
+        .cfg_arready         (cfg_arready),
+        .cfg_araddr          (cfg_araddr),
+        .cfg_rvalid          (cfg_rvalid),
+        .cfg_rready          (cfg_rready),
+        .cfg_rdata           (cfg_rdata),
+        .cfg_rresp           (cfg_rresp),
+        .cfg_phase           (cfg_phase),
+        .enable              (enable),
+        .guest_enable        (guest_enable),
+        .guest_partition     (guest_partition),
+        .seg_base            (seg_base),
+        .seg_size            (seg_size),
+        .hpt_base            (hpt_base),
+        .hpt_size            (hpt_size),
+        .guest_hpt_base      (guest_hpt_base),
+        .guest_hpt_size      (guest_hpt_size),
+        .host_base           (host_base),
+        .host_size           (host_size),
+        .invalidate          (invalidate),
+        .bist_request        (bist_request),
+        .busy                (busy),
+        .bist_running        (bist_running),
+        .bist_done           (bist_done),
+        .bist_fail           (bist_fail),
+        .error_clear_request (error_clear_request),
+        .bus_error           (bus_error),
+        .error_address       (error_address),
+        .error_response      (error_response)
     );
 
     // ------------------------------------------------------------------------
@@ -500,7 +512,9 @@
     logic         beat_valid;
     logic [4:0]   beat_id;
     logic         beat_error;
+    logic         beat_response_low;
     logic         beat_last;
+    logic [44:0]  beat_address;
 
     diver_mmu_walk_queue #(
         .WALK_ENTRIES (WALK_ENTRIES)
@@ -553,7 +567,8 @@
         .beat_id            (beat_id),
         .beat_data          (beat_data),
         .beat_error         (beat_error),
-        .beat_last          (beat_last)
+        .beat_last          (beat_last),
+        .beat_address       (beat_address)
     );
 
     diver_mmu_axi_read u_axi_read (
@@ -568,8 +583,9 @@
         .beat_valid    (beat_valid),
         .beat_id       (beat_id),
         .beat_data     (beat_data),
-        .beat_error    (beat_error),
-        .beat_last     (beat_last),
+        .beat_error        (beat_error),
+        .beat_response_low (beat_response_low),
+        .beat_last         (beat_last),
         .l2_arvalid    (l2_arvalid),
         .l2_arready    (l2_arready),
         .l2_arid       (l2_arid),
@@ -586,6 +602,25 @@
     );
 
     // ------------------------------------------------------------------------
+    // Bus error record
+    // ------------------------------------------------------------------------
+
+    // Cleared by the configuration reset alone, so a core reset keeps it.
+    diver_mmu_error_record u_error_record (
+        .clock             (group_clock[3]),
+        .reset_n           (cfg_reset_core_n),
+        .beat_valid        (beat_valid),
+        .beat_error        (beat_error),
+        .beat_response_low (beat_response_low),
+        .beat_address      (beat_address),
+        .clear_request     (error_clear_request),
+        .cfg_edge_next     (cfg_edge_next),
+        .bus_error         (bus_error),
+        .error_address     (error_address),
+        .error_response    (error_response)
+    );
+
+    // ------------------------------------------------------------------------
     // Drain report to the memory test
     // ------------------------------------------------------------------------
 
diff -ruN a/rtl/diver_mmu_axi_read.sv b/rtl/diver_mmu_axi_read.sv
--- a/rtl/diver_mmu_axi_read.sv	2026-12-21 02:19:26.354715030 +0000
+++ b/rtl/diver_mmu_axi_read.sv	2026-12-21 02:19:33.292855089 +0000
@@ -19,6 +19,7 @@
     output logic [4:0]   beat_id,
     output logic [255:0] beat_data,
     output logic         beat_error,
+    output logic         beat_response_low,
     output logic         beat_last,
 
     output logic         l2_arvalid,
@@ -32,9 +33,7 @@
     output logic         l2_rready,
     input  logic [4:0]   l2_rid,
     input  logic [255:0] l2_rdata,
-    // verilator lint_off UNUSEDSIGNAL
     input  logic [1:0]   l2_rresp,
-    // verilator lint_on UNUSEDSIGNAL
     input  logic         l2_rlast
 );
 
@@ -85,10 +84,11 @@
     end
 
     always_ff @(posedge clock) begin
-        beat_id    <= l2_rid;
-        beat_data  <= l2_rdata;
-        beat_error <= l2_rresp[1];
-        beat_last  <= l2_rlast;
+        beat_id           <= l2_rid;
+        beat_data         <= l2_rdata;
+        beat_error        <= l2_rresp[1];
+        beat_response_low <= l2_rresp[0];
+        beat_last         <= l2_rlast;
     end
 
 endmodule
diff -ruN a/rtl/diver_mmu_clock_control.sv b/rtl/diver_mmu_clock_control.sv
--- a/rtl/diver_mmu_clock_control.sv	2026-12-21 02:19:26.354867674 +0000
+++ b/rtl/diver_mmu_clock_control.sv	2026-12-21 02:19:33.294376496 +0000
@@ -12,6 +12,8 @@
     output logic       cfg_clock,
     output logic       core_reset_n,
     output logic       cfg_reset_n,
+    output logic       cfg_reset_core_n,
+    output logic       cfg_edge_next,
     output logic       macro_clock
 );
 
@@ -25,7 +27,6 @@
     logic       core_reset_sync_n;
     logic       cfg_reset_core_sync_n;
     logic       cfg_reset_sync_n;
-    logic       cfg_reset_core_n;
     logic       both_in_reset;
     logic       divider_toggle;
     logic       divider_enable;
@@ -139,6 +140,7 @@
     end
 
     assign divider_enable = divider_toggle | both_in_reset;
+    assign cfg_edge_next  = divider_enable;
 
     diver_mmu_clock_gate u_divider_gate (
         .clock       (group_clock[2]),
diff -ruN a/rtl/diver_mmu_config.sv b/rtl/diver_mmu_config.sv
--- a/rtl/diver_mmu_config.sv	2026-12-21 02:19:26.354985094 +0000
+++ b/rtl/diver_mmu_config.sv	2026-12-21 02:19:42.861917676 +0000
@@ -48,7 +48,12 @@
     input  logic        busy,
     input  logic        bist_running,
     input  logic        bist_done,
-    input  logic [9:0]  bist_fail
+    input  logic [9:0]  bist_fail,
+
+    output logic        error_clear_request,
+    input  logic        bus_error,
+    input  logic [47:3] error_address,
+    input  logic [1:0]  error_response
 );
 
     // Register word indices, byte address bits 7:2
@@ -67,6 +72,8 @@
     localparam logic [5:0] HOST_BASE_LO      = 6'h10;
     localparam logic [5:0] HOST_BASE_HI      = 6'h11;
     localparam logic [5:0] HOST_SIZE         = 6'h12;
+    localparam logic [5:0] ERROR_ADDR_LO     = 6'h14;
+    localparam logic [5:0] ERROR_ADDR_HI     = 6'h15;
 
     localparam logic [1:0] OKAY   = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
@@ -116,6 +123,8 @@
     logic [31:0] host_base_lo_word;
     logic [31:0] host_base_hi_word;
     logic [31:0] host_size_word;
+    logic [31:0] error_addr_lo_word;
+    logic [31:0] error_addr_hi_word;
 
     // verilator lint_off UNUSEDSIGNAL
     logic [31:0] ctrl_next;
@@ -153,7 +162,7 @@
     // ------------------------------------------------------------------------
 
     assign ctrl_word              = {30'd0, guest_bit, enable_bit};
-    assign status_word            = {6'd0, bist_fail, 13'd0, busy, bist_done, bist_running};
+    assign status_word            = {6'd0, bist_fail, 12'd0, bus_error, busy, bist_done, bist_running};
     assign guest_partition_word   = {20'd0, guest_partition};
     assign seg_base_lo_word       = {seg_base[31:7], 7'd0};
     assign seg_base_hi_word       = {16'd0, seg_base[47:32]};
@@ -167,6 +176,8 @@
     assign host_base_lo_word      = {host_base[31:3], 3'd0};
     assign host_base_hi_word      = {16'd0, host_base[47:32]};
     assign host_size_word         = {26'd0, host_size};
+    assign error_addr_lo_word     = {error_address[31:3], 1'b0, error_response};
+    assign error_addr_hi_word     = {16'd0, error_address[47:32]};
 
     // ------------------------------------------------------------------------
     // Write address and data
@@ -230,6 +241,8 @@
             HOST_BASE_LO,
             HOST_BASE_HI,
             HOST_SIZE:         write_invalidates = 1'b1;
+            ERROR_ADDR_LO,
+            ERROR_ADDR_HI:     write_invalidates = 1'b0;
             default: begin
                 write_listed      = 1'b0;
                 write_invalidates = 1'b0;
@@ -240,6 +253,9 @@
     assign write_flush = (write_address == CTRL) & write_strobe[0] & write_data[2];
     assign write_bist  = (write_address == CTRL) & write_strobe[0] & write_data[3];
 
+    // A one in STATUS bit 3 clears the bus error in the core domain.
+    assign error_clear_request = write_go & (write_address == STATUS) & write_strobe[0] & write_data[3];
+
     // Strobed merge of each register image
     assign ctrl_next              = (ctrl_word & ~write_mask) | (write_data & write_mask);
     assign guest_partition_next   = (guest_partition_word & ~write_mask) | (write_data & write_mask);
@@ -374,6 +390,8 @@
             HOST_BASE_LO:      read_value = host_base_lo_word;
             HOST_BASE_HI:      read_value = host_base_hi_word;
             HOST_SIZE:         read_value = host_size_word;
+            ERROR_ADDR_LO:     read_value = error_addr_lo_word;
+            ERROR_ADDR_HI:     read_value = error_addr_hi_word;
             default: begin
                 read_value  = 32'd0;
                 read_listed = 1'b0;
diff -ruN a/rtl/diver_mmu_error_record.sv b/rtl/diver_mmu_error_record.sv
--- a/rtl/diver_mmu_error_record.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/diver_mmu_error_record.sv	2026-12-21 02:19:37.375573066 +0000
@@ -0,0 +1,49 @@
+// ============================================================================
+// diver_mmu_error_record.sv : first bus error of the read port
+// ============================================================================
+
+module diver_mmu_error_record (
+    input  logic        clock,
+    input  logic        reset_n,
+
+    // registered read beat
+    input  logic        beat_valid,
+    input  logic        beat_error,
+    input  logic        beat_response_low,
+    input  logic [44:0] beat_address,
+
+    // clearing write of STATUS bit 3
+    input  logic        clear_request,
+    input  logic        cfg_edge_next,
+
+    output logic        bus_error,
+    output logic [47:3] error_address,
+    output logic [1:0]  error_response
+);
+
+    logic error_now;
+    logic clear_now;
+    logic record_now;
+
+    // The clear request lasts one cfg_clk cycle, two core cycles. It is taken
+    // at the core edge in its middle, the one that is not a cfg_clk edge, as
+    // the other write pulses are, so that an error in either cycle survives.
+    assign error_now  = beat_valid & beat_error;
+    assign clear_now  = clear_request & ~cfg_edge_next;
+    assign record_now = error_now & (~bus_error | clear_now);
+
+    always_ff @(posedge clock) begin
+        if (!reset_n) begin
+            bus_error      <= 1'b0;
+            error_address  <= '0;
+            error_response <= '0;
+        end else begin
+            bus_error <= error_now | (bus_error & ~clear_now);
+            if (record_now) begin
+                error_address  <= beat_address;
+                error_response <= {beat_error, beat_response_low};
+            end
+        end
+    end
+
+endmodule
diff -ruN a/rtl/diver_mmu_walk_queue.sv b/rtl/diver_mmu_walk_queue.sv
--- a/rtl/diver_mmu_walk_queue.sv	2026-12-21 02:19:26.355879219 +0000
+++ b/rtl/diver_mmu_walk_queue.sv	2026-12-21 02:19:33.293646067 +0000
@@ -67,7 +67,8 @@
     input  logic [4:0]              beat_id,
     input  logic [255:0]            beat_data,
     input  logic                    beat_error,
-    input  logic                    beat_last
+    input  logic                    beat_last,
+    output logic [44:0]             beat_address
 );
 
     localparam int N = WALK_ENTRIES;
@@ -308,6 +309,7 @@
         beat_key         = '0;
         beat_word        = '0;
         beat_segment_key = '0;
+        beat_address     = '0;
         for (int index = 0; index < N; index++) begin
             beat_kind        = beat_kind        | ({2{beat_here[index]}}  & walk_kind[index]);
             beat_stale       = beat_stale       | (beat_here[index]       & stale[index]);
@@ -316,6 +318,7 @@
             beat_found       = beat_found       | (beat_here[index]       & segment_found[index]);
             beat_key         = beat_key         | ({36{beat_here[index]}} & walk_key[index]);
             beat_word        = beat_word        | ({2{beat_here[index]}}  & walk_address[index][1:0]);
+            beat_address     = beat_address     | ({45{beat_here[index]}} & walk_address[index]);
             beat_segment_key = beat_segment_key | ({68{beat_here[index]}}
                                                  & {request[index].partition,
                                                     request[index].process,

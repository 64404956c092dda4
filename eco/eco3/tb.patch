diff -ruN a/tb/diver_mmu_cfg_master.sv b/tb/diver_mmu_cfg_master.sv
--- a/tb/diver_mmu_cfg_master.sv	2026-12-23 09:10:08.943599153 +0000
+++ b/tb/diver_mmu_cfg_master.sv	2026-12-23 09:10:08.947199361 +0000
@@ -94,6 +94,19 @@
     cfg_bready <= 1'b1;
     cfg_rready <= 1'b1;
     full_rate  <= bench != null && bench.cfg_full_rate;
+
+    // A run driving the pins itself overrides the assignments above
+    if (bench != null && bench.cfg_direct) begin
+      cfg_awvalid <= bench.direct_awvalid;
+      cfg_awaddr  <= bench.direct_awaddr;
+      cfg_wvalid  <= bench.direct_wvalid;
+      cfg_wdata   <= bench.direct_wdata;
+      cfg_wstrb   <= bench.direct_wstrb;
+      cfg_bready  <= bench.direct_bready;
+      cfg_arvalid <= bench.direct_arvalid;
+      cfg_araddr  <= bench.direct_araddr;
+      cfg_rready  <= bench.direct_rready;
+    end
   end
 
   // Phase tracking
@@ -268,8 +281,9 @@
         bench.cfg_busy         = (state != IDLE) || (bench.cfg_commands.size() > 0);
         bench.cfg_write_active = (state != IDLE) && active.write;
 
-        // No response without a request
-        if (cfg_rst_n && cycle > cfg_reset_cycle + CFG_RESET_MARGIN) begin
+        // No response without a request. Transfers driven by a run are
+        // not known here, and that run checks them itself.
+        if (cfg_rst_n && cycle > cfg_reset_cycle + CFG_RESET_MARGIN && !bench.cfg_direct) begin
           bench.check(!(cfg_bvalid && !(state == IDLE && active.write && bench.cfg_last_done == cycle)),
                         "cfg_bvalid without a write waiting for it");
           bench.check(!(cfg_rvalid && !(state == IDLE && !active.write && bench.cfg_last_done == cycle) &&
diff -ruN a/tb/diver_mmu_tb.sv b/tb/diver_mmu_tb.sv
--- a/tb/diver_mmu_tb.sv	2026-12-23 09:10:08.943100287 +0000
+++ b/tb/diver_mmu_tb.sv	2026-12-23 09:10:08.946663637 +0000
@@ -238,6 +238,15 @@
       bench.pin_cfg_arvalid   = cfg_arvalid;
       bench.pin_cfg_wready    = cfg_wready;
       bench.pin_cfg_arready   = cfg_arready;
+      bench.pin_cfg_wvalid    = cfg_wvalid;
+      bench.pin_cfg_bvalid    = cfg_bvalid;
+      bench.pin_cfg_bready    = cfg_bready;
+      bench.pin_cfg_bresp     = cfg_bresp;
+      bench.pin_cfg_rvalid    = cfg_rvalid;
+      bench.pin_cfg_rready    = cfg_rready;
+      bench.pin_cfg_rdata     = cfg_rdata;
+      bench.pin_cfg_rresp     = cfg_rresp;
+      bench.pin_cfg_rst_n     = cfg_rst_n;
       bench.pin_cfg_phase     = cfg_phase;
       bench.pin_bist_done     = bist_done;
       bench.pin_bist_fail     = bist_fail;
@@ -248,7 +257,6 @@
   always @(negedge clk) begin
     if (bench != null) begin
       rst_n      <= bench.drive_rst_n;
-      cfg_rst_n  <= bench.drive_cfg_rst_n;
       bist_start <= bench.drive_bist_start;
       test_mode  <= bench.drive_test_mode;
       scan_en    <= bench.drive_scan_en;
@@ -259,6 +267,21 @@
     end
   end
 
+  // A run may move cfg_rst_n from the falling edge to just after the rising
+  // edge, to land a configuration reset on a chosen core edge
+  localparam real CFG_RESET_SKEW_NS = 0.05;
+
+  always @(posedge clk or negedge clk) begin
+    if (bench != null) begin
+      if (clk && bench.cfg_reset_after_edge) begin
+        #(CFG_RESET_SKEW_NS);
+        cfg_rst_n <= bench.drive_cfg_rst_n;
+      end else if (!clk && !bench.cfg_reset_after_edge) begin
+        cfg_rst_n <= bench.drive_cfg_rst_n;
+      end
+    end
+  end
+
   // Bus error record, fed from the pins
   always @(posedge clk) begin
     if (bench != null) begin
diff -ruN a/tb/diver_mmu_tb_pkg.sv b/tb/diver_mmu_tb_pkg.sv
--- a/tb/diver_mmu_tb_pkg.sv	2026-12-23 09:10:08.942958398 +0000
+++ b/tb/diver_mmu_tb_pkg.sv	2026-12-23 09:10:08.947128953 +0000
@@ -261,6 +261,15 @@
     logic             pin_cfg_arvalid;
     logic             pin_cfg_wready;
     logic             pin_cfg_arready;
+    logic             pin_cfg_wvalid;
+    logic             pin_cfg_bvalid;
+    logic             pin_cfg_bready;
+    logic [1:0]       pin_cfg_bresp;
+    logic             pin_cfg_rvalid;
+    logic             pin_cfg_rready;
+    logic [31:0]      pin_cfg_rdata;
+    logic [1:0]       pin_cfg_rresp;
+    logic             pin_cfg_rst_n;
     logic             pin_cfg_phase;
     logic             pin_bist_done;
     logic [9:0]       pin_bist_fail;
@@ -364,6 +373,19 @@
     longint           cfg_last_done;
     bit               cfg_write_active;
     bit               cfg_full_rate;
+    bit               cfg_reset_after_edge;
+
+    // AXI4-Lite pins driven by a run in place of the register master
+    bit               cfg_direct;
+    logic             direct_awvalid;
+    logic [7:0]       direct_awaddr;
+    logic             direct_wvalid;
+    logic [31:0]      direct_wdata;
+    logic [3:0]       direct_wstrb;
+    logic             direct_bready;
+    logic             direct_arvalid;
+    logic [7:0]       direct_araddr;
+    logic             direct_rready;
 
     // Forward progress of woken requests, by tag
     int               walk_entries;
@@ -440,8 +462,19 @@
       cfg_last_done     = 0;
       cfg_write_active  = 1'b0;
       cfg_full_rate     = 1'b0;
+      cfg_direct        = 1'b0;
+      direct_awvalid    = 1'b0;
+      direct_awaddr     = '0;
+      direct_wvalid     = 1'b0;
+      direct_wdata      = '0;
+      direct_wstrb      = '0;
+      direct_bready     = 1'b1;
+      direct_arvalid    = 1'b0;
+      direct_araddr     = '0;
+      direct_rready     = 1'b1;
       cfg_edge_cycle        = -1;
       cfg_write_taken_cycle = -1;
+      cfg_reset_after_edge  = 1'b0;
       l2_error_beat_cycle   = -1;
       l2_error_beat_address = '0;
       record_cfg_reset_low  = '0;
diff -ruN a/tb/diver_mmu_tb_runs.sv b/tb/diver_mmu_tb_runs.sv
--- a/tb/diver_mmu_tb_runs.sv	2026-12-23 09:10:08.943155199 +0000
+++ b/tb/diver_mmu_tb_runs.sv	2026-12-23 09:10:30.845313536 +0000
@@ -4207,6 +4207,325 @@
       read_kind_writes();
     endtask
 
+    // ==========================================================================
+    // cfg_reset: AXI4-Lite outputs through a configuration reset alone
+    // ==========================================================================
+
+    // The run drives the port's pins itself, so that a write response and a
+    // read response can wait together with their readies held low.
+    typedef enum int {
+      PORT_RESPONSES_WAITING,
+      PORT_DATA_AWAITED,
+      PORT_IDLE
+    } port_state_t;
+
+    localparam int DIRECT_LIMIT = 64;
+
+    bit        direct_address_taken;
+    bit        direct_data_taken;
+    bit        direct_write_waiting;
+    bit        direct_read_waiting;
+    bit        direct_b_held;
+    bit        direct_r_held;
+    bit [7:0]  direct_read_address;
+    int        direct_writes;
+    int        direct_reads;
+    int        direct_read_edge;
+    int        reset_edges;
+    int        reset_cfg_edges;
+    int        release_cfg_edges;
+
+    function void direct_dropped();
+      direct_address_taken = 1'b0;
+      direct_data_taken    = 1'b0;
+      direct_write_waiting = 1'b0;
+      direct_read_waiting  = 1'b0;
+      direct_b_held        = 1'b0;
+      direct_r_held        = 1'b0;
+      release_cfg_edges    = 0;
+    endfunction
+
+    // One core edge: the closed port while cfg_rst_n is low, else at a
+    // cfg_clk edge the handshakes and the rules of one write and one read
+    task cfg_step();
+      bit        cfg_edge;
+      bit        b_handshake;
+      bit        r_handshake;
+      bit [31:0] expected;
+      string     edge_name;
+
+      tick();
+      cfg_edge = (bench.cfg_edge_cycle == bench.cycle);
+
+      // Closed at every core edge in reset, with no margin
+      if (bench.pin_cfg_rst_n !== 1'b1) begin
+        edge_name = "core";
+        reset_edges++;
+        if (cfg_edge) begin
+          edge_name = "cfg_clk";
+          reset_cfg_edges++;
+        end
+        bench.check(bench.pin_cfg_awready === 1'b0 && bench.pin_cfg_wready === 1'b0 &&
+                    bench.pin_cfg_arready === 1'b0 && bench.pin_cfg_bvalid === 1'b0 &&
+                    bench.pin_cfg_rvalid === 1'b0,
+                    $sformatf("%s edge %0d after cfg_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
+                              edge_name, reset_edges, bench.pin_cfg_awready,
+                              bench.pin_cfg_wready, bench.pin_cfg_arready, bench.pin_cfg_bvalid,
+                              bench.pin_cfg_rvalid));
+        direct_dropped();
+        return;
+      end
+      if (!cfg_edge) begin
+        return;
+      end
+      release_cfg_edges++;
+      b_handshake = bench.pin_cfg_bvalid === 1'b1 && bench.pin_cfg_bready === 1'b1;
+      r_handshake = bench.pin_cfg_rvalid === 1'b1 && bench.pin_cfg_rready === 1'b1;
+
+      // Readies after a transfer was taken
+      if ((direct_address_taken || direct_write_waiting) && !b_handshake) begin
+        bench.check(bench.pin_cfg_awready === 1'b0, "cfg_awready is 1 after a write address was taken, before its B handshake");
+      end
+      if ((direct_data_taken || direct_write_waiting) && !b_handshake) begin
+        bench.check(bench.pin_cfg_wready === 1'b0, "cfg_wready is 1 after write data was taken, before its B handshake");
+      end
+      if (direct_read_waiting && !r_handshake) begin
+        bench.check(bench.pin_cfg_arready === 1'b0, "cfg_arready is 1 after a read address was taken, before its R handshake");
+      end
+
+      // Write response
+      if (bench.pin_cfg_bvalid !== 1'b0) begin
+        bench.check(direct_write_waiting, "cfg_bvalid without a write waiting for it");
+        bench.check(bench.pin_cfg_bresp === 2'd0, $sformatf("write answered %0d", bench.pin_cfg_bresp));
+      end else begin
+        bench.check(!direct_b_held, "cfg_bvalid fell before cfg_bready");
+      end
+      if (b_handshake && direct_write_waiting) begin
+        direct_write_waiting = 1'b0;
+        direct_writes++;
+        bench.close_window(bench.cycle);
+      end
+      direct_b_held = bench.pin_cfg_bvalid === 1'b1 && !b_handshake;
+
+      // Read response
+      if (bench.pin_cfg_rvalid !== 1'b0) begin
+        expected = bench.registers.read(direct_read_address);
+        bench.check(direct_read_waiting, "cfg_rvalid without a read waiting for it");
+        bench.check(bench.pin_cfg_rdata === expected && bench.pin_cfg_rresp === 2'd0,
+                    $sformatf("register %02h reads %08h answered %0d, expected %08h", direct_read_address,
+                              bench.pin_cfg_rdata, bench.pin_cfg_rresp, expected));
+      end else begin
+        bench.check(!direct_r_held, "cfg_rvalid fell before cfg_rready");
+      end
+      if (r_handshake && direct_read_waiting) begin
+        direct_read_waiting = 1'b0;
+        direct_reads++;
+      end
+      direct_r_held = bench.pin_cfg_rvalid === 1'b1 && !r_handshake;
+
+      // Addresses and data taken at this edge
+      if (bench.pin_cfg_awvalid === 1'b1 && bench.pin_cfg_awready === 1'b1) begin
+        direct_address_taken = 1'b1;
+        bench.direct_awvalid = 1'b0;
+      end
+      if (bench.pin_cfg_wvalid === 1'b1 && bench.pin_cfg_wready === 1'b1) begin
+        direct_data_taken   = 1'b1;
+        bench.direct_wvalid = 1'b0;
+      end
+      if (direct_address_taken && direct_data_taken) begin
+        direct_write_waiting = 1'b1;
+        direct_address_taken = 1'b0;
+        direct_data_taken    = 1'b0;
+      end
+      if (bench.pin_cfg_arvalid === 1'b1 && bench.pin_cfg_arready === 1'b1) begin
+        direct_read_waiting  = 1'b1;
+        direct_read_address  = bench.direct_araddr;
+        direct_read_edge     = release_cfg_edges;
+        bench.direct_arvalid = 1'b0;
+      end
+    endtask
+
+    // Write on the pins. With data_late the data follows the address by a
+    // cfg_clk cycle, and with hold the response is left waiting.
+    task direct_write(bit [7:0] address, bit [31:0] data, bit data_late, bit hold, string what);
+      int writes;
+      int waited;
+
+      writes               = direct_writes;
+      bench.direct_awvalid = 1'b1;
+      bench.direct_awaddr  = address;
+      bench.direct_wvalid  = !data_late;
+      bench.direct_wdata   = data;
+      bench.direct_wstrb   = 4'hF;
+      bench.direct_bready  = !hold;
+      bench.registers.write(address, data, 4'hF);
+      bench.open_window(bench.registers.settings());
+      waited = 0;
+      while ((hold ? !direct_b_held : direct_writes == writes) && waited < DIRECT_LIMIT) begin
+        cfg_step();
+        waited++;
+        if (data_late && direct_address_taken) begin
+          bench.direct_wvalid = 1'b1;
+        end
+      end
+      if (waited >= DIRECT_LIMIT) begin
+        bench.fail($sformatf("%s: write of %02h not done after %0d core cycles", what, address, DIRECT_LIMIT));
+        finish();
+      end
+    endtask
+
+    // Write address alone; the data is never offered
+    task direct_write_address(bit [7:0] address, string what);
+      int waited;
+
+      bench.direct_awvalid = 1'b1;
+      bench.direct_awaddr  = address;
+      bench.direct_wvalid  = 1'b0;
+      waited = 0;
+      while (!direct_address_taken && waited < DIRECT_LIMIT) begin
+        cfg_step();
+        waited++;
+      end
+      if (waited >= DIRECT_LIMIT) begin
+        bench.fail($sformatf("%s: write address %02h not taken after %0d core cycles", what, address, DIRECT_LIMIT));
+        finish();
+      end
+    endtask
+
+    task direct_read(bit [7:0] address, bit hold, string what);
+      int reads;
+      int waited;
+
+      reads                = direct_reads;
+      bench.direct_arvalid = 1'b1;
+      bench.direct_araddr  = address;
+      bench.direct_rready  = !hold;
+      waited = 0;
+      while ((hold ? !direct_r_held : direct_reads == reads) && waited < DIRECT_LIMIT) begin
+        cfg_step();
+        waited++;
+      end
+      if (waited >= DIRECT_LIMIT) begin
+        bench.fail($sformatf("%s: read of %02h not done after %0d core cycles", what, address, DIRECT_LIMIT));
+        finish();
+      end
+    endtask
+
+    // One reset of the configuration domain alone, cfg_rst_n falling just
+    // after a cfg_clk edge or just after the core edge between two
+    task cfg_reset_case(port_state_t port_state, bit after_cfg_edge, int length, bit [11:0] partition);
+      string what;
+      string landing;
+      int    first_edge;
+
+      landing = "an odd core edge";
+      if (after_cfg_edge) begin
+        landing = "a cfg_clk edge";
+      end
+      what = $sformatf("%s, fall after %s, %0d cycles low", port_state.name(), landing, length);
+
+      // Port at the fall
+      case (port_state)
+        PORT_RESPONSES_WAITING: begin
+          direct_write(REG_GUEST_PARTITION, {20'h0, partition}, 1'b0, 1'b1, what);
+          direct_read(REG_HPT_SIZE, 1'b1, what);
+        end
+        PORT_DATA_AWAITED: begin
+          direct_write_address(REG_GUEST_PARTITION, what);
+          direct_read(REG_HPT_SIZE, 1'b1, what);
+        end
+        default: begin
+        end
+      endcase
+      repeat (4) begin
+        cfg_step();
+      end
+      while ((bench.cfg_edge_cycle == bench.cycle) == after_cfg_edge) begin
+        cfg_step();
+      end
+
+      // The next core edge is the chosen one: the pin falls just after it,
+      // with the master's valids already at 0
+      reset_edges           = 0;
+      reset_cfg_edges       = 0;
+      bench.direct_awvalid  = 1'b0;
+      bench.direct_wvalid   = 1'b0;
+      bench.direct_arvalid  = 1'b0;
+      bench.drive_cfg_rst_n = 1'b0;
+      configuration_reset_starts();
+      cfg_step();
+      for (int count = 1; count <= length; count++) begin
+        cfg_step();
+        if (count == 9) begin
+          bench.close_window(bench.cycle);
+        end
+        if (count == length - 1) begin
+          bench.drive_cfg_rst_n = 1'b1;
+        end
+      end
+      bench.check(reset_edges == length && reset_cfg_edges == (after_cfg_edge ? length / 2 : (length + 1) / 2),
+                  $sformatf("%s: cfg_rst_n was low at %0d core edges, %0d of them cfg_clk edges", what,
+                            reset_edges, reset_cfg_edges));
+
+      // First access offered from the release on. The register is back at
+      // its reset value, since the held write was dropped.
+      direct_read(REG_GUEST_PARTITION, 1'b0, what);
+      first_edge = direct_read_edge;
+      bench.check(first_edge <= 4, $sformatf("%s: first read address taken at cfg_clk edge %0d after the release",
+                                             what, first_edge));
+      direct_write(REG_GUEST_PARTITION, {20'h0, ~partition}, 1'b1, 1'b0, what);
+      direct_read(REG_GUEST_PARTITION, 1'b0, what);
+      direct_read(REG_HPT_SIZE, 1'b0, what);
+      $display("INFO %s: %0d core edges in reset checked, %0d of them cfg_clk edges, first access at cfg_clk edge %0d after the release",
+               what, reset_edges, reset_cfg_edges, first_edge);
+    endtask
+
+    task run_cfg_reset();
+      port_state_t states[3];
+      int          number;
+
+      power_on();
+      bench.cfg_direct           = 1'b1;
+      bench.cfg_reset_after_edge = 1'b1;
+      direct_dropped();
+      repeat (4) begin
+        cfg_step();
+      end
+
+      // Every length, fall position and port state
+      states = '{PORT_RESPONSES_WAITING, PORT_DATA_AWAITED, PORT_IDLE};
+      number = 0;
+      for (int length = 10; length <= 13; length++) begin
+        for (int after_cfg_edge = 0; after_cfg_edge < 2; after_cfg_edge++) begin
+          foreach (states[i]) begin
+            cfg_reset_case(states[i], after_cfg_edge[0], length, 12'(12'h3A0 + number));
+            number++;
+          end
+        end
+      end
+
+      // The register master again
+      bench.cfg_direct           = 1'b0;
+      bench.cfg_reset_after_edge = 1'b0;
+      ticks(4);
+      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID});
+      cfg_expect(REG_GUEST_PARTITION, {20'h0, GUEST_ID});
+      cfg_expect(REG_HPT_SIZE, 32'd8);
+    endtask
+
+    // The resets run carries the cfg_reset cases after its own. Those drive
+    // the port's pins themselves, so the register master must be idle first.
+    // They start again from power-on, which returns the registers to their
+    // reset values and restarts the divider, as at the start of their own run.
+    task run_resets_then_cfg_reset();
+      run_resets();
+      while (bench.cfg_busy) begin
+        tick();
+      end
+      $display("INFO resets cases: %0d checks, %0d errors, cycle %0d", bench.checks, bench.errors, bench.cycle);
+      run_cfg_reset();
+    endtask
+
     // Every run ends with the error record read against the model
     task read_record();
       bit [31:0] data;
@@ -4228,18 +4547,19 @@
       standard = make_settings(8, 12, 10, 24);
       #(bench.period_ns * 0.75);
       case (name)
-        "workload": run_workload();
-        "latency":  run_latency();
-        "walks":    run_walks();
-        "faults":   run_faults();
-        "guest":    run_guest();
-        "queue":    run_queue();
-        "resets":   run_resets();
-        "config":   run_config();
-        "bist":     run_bist();
-        "random":   run_random();
-        "errors":   run_errors();
-        default:    bench.fail($sformatf("no run named %s", name));
+        "workload":  run_workload();
+        "latency":   run_latency();
+        "walks":     run_walks();
+        "faults":    run_faults();
+        "guest":     run_guest();
+        "queue":     run_queue();
+        "resets":    run_resets_then_cfg_reset();
+        "config":    run_config();
+        "bist":      run_bist();
+        "random":    run_random();
+        "errors":    run_errors();
+        "cfg_reset": run_cfg_reset();
+        default:     bench.fail($sformatf("no run named %s", name));
       endcase
       if (bench.started) begin
         read_record();

diff -ruN a/tb/diver_mmu_cfg_master.sv b/tb/diver_mmu_cfg_master.sv
--- a/tb/diver_mmu_cfg_master.sv	2026-12-21 02:30:10.363992859 +0000
+++ b/tb/diver_mmu_cfg_master.sv	2026-12-21 02:45:19.237112812 +0000
@@ -72,6 +72,8 @@
   bit          w_done         = 1'b0;
   int          w_wait         = 0;
   int          cfg_edges      = 0;
+  longint      read_address_cycle  = 0;
+  longint      probe_address_cycle = 0;
 
   // In test-mode capture cfg_clk follows every core edge
   assign toggled  = (cfg_phase !== phase_q);
@@ -167,6 +169,7 @@
       edge_seen = edge_now;
       if (edge_now) begin
         cfg_edges++;
+        bench.cfg_edge_cycle = cycle;
 
         // Ports closed in reset
         if (!cfg_rst_n && cycle > cfg_reset_cycle + CFG_RESET_MARGIN) begin
@@ -200,10 +203,12 @@
                 end else if (probe_state == 1 && cfg_arvalid && cfg_arready) begin
                   arvalid_q   <= 1'b0;
                   probe_state =  2;
+                  probe_address_cycle = cycle;
                 end else if (probe_state == 2 && cfg_rvalid) begin
                   bench.cfg_probe_rdata = cfg_rdata;
                   bench.cfg_probe_resp  = cfg_rresp;
                   bench.cfg_probes++;
+                  bench.record_read_check(active.probe_address, cfg_rdata, cfg_rresp, probe_address_cycle, cycle);
                   probe_cycle           = cycle;
                   probe_state           = 3;
                 end
@@ -218,6 +223,11 @@
               end
               if (aw_done && w_done) begin
                 state = RESPONSE;
+                bench.cfg_write_taken_cycle = cycle;
+                if ({active.address[7:2], 2'b00} == REG_STATUS && active.strobe[0] &&
+                    active.data[STATUS_BUS_ERROR]) begin
+                  bench.record_clear(cycle);
+                end
                 if (active.tracked && active.invalidates) begin
                   bench.open_window(active.after);
                 end
@@ -226,12 +236,15 @@
               if (cfg_arvalid && cfg_arready) begin
                 arvalid_q <= 1'b0;
                 state = RESPONSE;
+                read_address_cycle = cycle;
               end
             end
           end
 
           RESPONSE: begin
             if (active.write && cfg_bvalid) begin
+              bench.check(cfg_bresp == (is_register(active.address) ? 2'd0 : 2'd2),
+                          $sformatf("write of %02h answered %0d", active.address, cfg_bresp));
               bench.cfg_last_resp = cfg_bresp;
               bench.cfg_last_done = cycle;
               bench.cfg_completed++;
@@ -241,6 +254,7 @@
               state = IDLE;
             end
             if (!active.write && cfg_rvalid) begin
+              bench.record_read_check(active.address, cfg_rdata, cfg_rresp, read_address_cycle, cycle);
               bench.cfg_last_resp  = cfg_rresp;
               bench.cfg_last_rdata = cfg_rdata;
               bench.cfg_last_done  = cycle;
diff -ruN a/tb/diver_mmu_l2_slave.sv b/tb/diver_mmu_l2_slave.sv
--- a/tb/diver_mmu_l2_slave.sv	2026-12-21 02:30:10.364115227 +0000
+++ b/tb/diver_mmu_l2_slave.sv	2026-12-21 04:27:21.971886243 +0000
@@ -34,6 +34,7 @@
     int         beats;
     int         sent;
     longint     issue_cycle;
+    longint     first_cycle;
     longint     ready_cycle;
     read_kind_t kind;
     bit         indexed;
@@ -145,9 +146,11 @@
                              int'($urandom_range(bench.l2_latency_max - bench.l2_latency_min)) : 0);
     reads[id].busy        = 1'b1;
     reads[id].address     = l2_araddr;
+    bench.l2_read_address[id] = l2_araddr;
     reads[id].beats       = int'(l2_arlen) + 1;
     reads[id].sent        = 0;
     reads[id].issue_cycle = cycle;
+    reads[id].first_cycle = ar_first_cycle;
     reads[id].ready_cycle = cycle + longint'(latency);
     reads[id].kind        = kind;
     reads[id].error_beat  = -1;
@@ -185,7 +188,7 @@
     if (bench.l2_check_sets && reads[id].indexed) begin
       foreach (reads[other]) begin
         if (other != id && reads[other].busy && reads[other].indexed &&
-            reads[other].issue_cycle > bench.invalidated_cycle &&
+            reads[other].first_cycle > bench.invalidated_cycle &&
             reads[other].kind == kind && reads[other].table_index[7:0] == reads[id].table_index[7:0]) begin
           bench.fail($sformatf("%s read %012h (ID %0d) issued on cache set %02h while read %012h (ID %0d) is in flight",
                                kind == READ_HOST ? "host" : "group", l2_araddr, id, reads[id].table_index[7:0],
@@ -198,7 +201,8 @@
   function automatic int pick_read();
     int choices[$];
     foreach (reads[id]) begin
-      if (reads[id].busy && reads[id].sent < reads[id].beats && reads[id].ready_cycle <= cycle) begin
+      if (reads[id].busy && reads[id].sent < reads[id].beats && reads[id].ready_cycle <= cycle &&
+          !bench.l2_held.exists(reads[id].address)) begin
         choices.push_back(id);
       end
     end
diff -ruN a/tb/diver_mmu_model.sv b/tb/diver_mmu_model.sv
--- a/tb/diver_mmu_model.sv	2026-12-21 02:30:10.364248905 +0000
+++ b/tb/diver_mmu_model.sv	2026-12-21 02:45:19.240312162 +0000
@@ -42,6 +42,8 @@
   localparam bit [7:0] REG_HOST_BASE_LO      = 8'h40;
   localparam bit [7:0] REG_HOST_BASE_HI      = 8'h44;
   localparam bit [7:0] REG_HOST_SIZE         = 8'h48;
+  localparam bit [7:0] REG_ERROR_ADDR_LO     = 8'h50;
+  localparam bit [7:0] REG_ERROR_ADDR_HI     = 8'h54;
 
   // CTRL bits
   localparam int CTRL_ENABLE = 0;
@@ -49,6 +51,9 @@
   localparam int CTRL_FLUSH  = 2;
   localparam int CTRL_BIST   = 3;
 
+  // STATUS bits
+  localparam int STATUS_BUS_ERROR = 3;
+
   // Read kinds seen on the AXI4 port
   typedef enum int {
     READ_SEGMENT,
@@ -100,7 +105,8 @@
       REG_SEG_BASE_LO, REG_SEG_BASE_HI, REG_SEG_SIZE,
       REG_HPT_BASE_LO, REG_HPT_BASE_HI, REG_HPT_SIZE,
       REG_GUEST_HPT_BASE_LO, REG_GUEST_HPT_BASE_HI, REG_GUEST_HPT_SIZE,
-      REG_HOST_BASE_LO, REG_HOST_BASE_HI, REG_HOST_SIZE:
+      REG_HOST_BASE_LO, REG_HOST_BASE_HI, REG_HOST_SIZE,
+      REG_ERROR_ADDR_LO, REG_ERROR_ADDR_HI:
         return 1'b1;
       default:
         return 1'b0;
@@ -110,7 +116,7 @@
   function automatic bit [31:0] register_mask(bit [7:0] offset);
     case ({offset[7:2], 2'b00})
       REG_CTRL:              return 32'h0000_0003;
-      REG_STATUS:            return 32'h03FF_0007;
+      REG_STATUS:            return 32'h03FF_000F;
       REG_GUEST_PARTITION:   return 32'h0000_0FFF;
       REG_SEG_BASE_LO:       return 32'hFFFF_FF80;
       REG_SEG_BASE_HI:       return 32'h0000_FFFF;
@@ -124,6 +130,8 @@
       REG_HOST_BASE_LO:      return 32'hFFFF_FFF8;
       REG_HOST_BASE_HI:      return 32'h0000_FFFF;
       REG_HOST_SIZE:         return 32'h0000_003F;
+      REG_ERROR_ADDR_LO:     return 32'hFFFF_FFFB;
+      REG_ERROR_ADDR_HI:     return 32'h0000_FFFF;
       default:               return 32'h0000_0000;
     endcase
   endfunction
@@ -164,6 +172,12 @@
     return is_register(word) && word >= REG_GUEST_PARTITION && word <= REG_HOST_SIZE;
   endfunction
 
+  // The error record is read-only and lives in the core domain
+  function automatic bit is_record_register(bit [7:0] offset);
+    return {offset[7:2], 2'b00} == REG_ERROR_ADDR_LO || {offset[7:2], 2'b00} == REG_ERROR_ADDR_HI;
+  endfunction
+
+  // Registers of the configuration domain, STATUS and the record aside
   class register_image;
     bit [31:0] value [bit [7:0]];
 
@@ -192,7 +206,7 @@
     function void write(bit [7:0] offset, bit [31:0] data, bit [3:0] strobe);
       bit [7:0] word;
       word = {offset[7:2], 2'b00};
-      if (!is_register(word) || word == REG_STATUS) begin
+      if (!is_register(word) || word == REG_STATUS || is_record_register(word)) begin
         return;
       end
       value[word] = register_write_value(word, value[word], data, strobe);
@@ -201,7 +215,7 @@
     function bit [31:0] read(bit [7:0] offset);
       bit [7:0] word;
       word = {offset[7:2], 2'b00};
-      if (!is_register(word)) begin
+      if (!value.exists(word)) begin
         return 32'h0;
       end
       return value[word];
@@ -224,6 +238,135 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Bus error record
+  // ==========================================================================
+
+  typedef struct packed {
+    bit        bus_error;
+    bit [47:3] address;
+    bit [1:0]  response;
+  } error_record_t;
+
+  // What reaches the record at one core edge: the registered beat, the
+  // clearing write and the configuration reset
+  typedef struct {
+    bit        reset;
+    bit        reset_maybe;
+    bit        error;
+    bit        error_maybe;
+    bit [47:0] address;
+    bit [1:0]  response;
+    bit        clear;
+  } record_input_t;
+
+  function automatic bit [31:0] record_mask(bit [7:0] offset);
+    case ({offset[7:2], 2'b00})
+      REG_STATUS:        return 32'h1 << STATUS_BUS_ERROR;
+      REG_ERROR_ADDR_LO,
+      REG_ERROR_ADDR_HI: return 32'hFFFF_FFFF;
+      default:           return 32'h0;
+    endcase
+  endfunction
+
+  function automatic bit [31:0] record_word(error_record_t record, bit [7:0] offset);
+    case ({offset[7:2], 2'b00})
+      REG_STATUS:        return 32'(record.bus_error) << STATUS_BUS_ERROR;
+      REG_ERROR_ADDR_LO: return {record.address[31:3], 1'b0, record.response};
+      REG_ERROR_ADDR_HI: return {16'h0, record.address[47:32]};
+      default:           return 32'h0;
+    endcase
+  endfunction
+
+  // The states that the record may be in. Most edges leave one. The edges
+  // next to a configuration reset pin edge, where the synchroniser's delay
+  // is not specified, and a failing beat offered while rst_n is low, which
+  // has no handshake, leave both outcomes open.
+  class error_record_model;
+    error_record_t states[$];
+    bit            known;
+
+    function new();
+      error_record_t cleared;
+      cleared = '0;
+      states.push_back(cleared);
+      known = 1'b0;
+    endfunction
+
+    // First error sets the bit; an error beside a clear wins and is recorded
+    function error_record_t advance(error_record_t now, bit error, bit [47:0] address,
+                                    bit [1:0] response, bit clear);
+      error_record_t after;
+      after           = now;
+      after.bus_error = error | (now.bus_error & !clear);
+      if (error && (!now.bus_error || clear)) begin
+        after.address  = address[47:3];
+        after.response = response;
+      end
+      return after;
+    endfunction
+
+    function void add(ref error_record_t list[$], input error_record_t state);
+      foreach (list[i]) begin
+        if (list[i] == state) begin
+          return;
+        end
+      end
+      list.push_back(state);
+    endfunction
+
+    function void step(record_input_t seen);
+      error_record_t after[$];
+      error_record_t cleared;
+      cleared = '0;
+      if (seen.reset) begin
+        after.push_back(cleared);
+        known = 1'b1;
+      end else begin
+        foreach (states[i]) begin
+          if (seen.reset_maybe) begin
+            add(after, cleared);
+          end
+          add(after, advance(states[i], seen.error, seen.address, seen.response, seen.clear));
+          if (seen.error_maybe) begin
+            add(after, advance(states[i], 1'b1, seen.address, seen.response, seen.clear));
+          end
+        end
+      end
+      states = after;
+    endfunction
+
+    // Scan data or a clear in test mode leaves the record unknown until the
+    // next configuration reset
+    function void forget();
+      known = 1'b0;
+    endfunction
+
+    function bit allows(bit [7:0] offset, bit [31:0] data);
+      if (!known) begin
+        return 1'b1;
+      end
+      foreach (states[i]) begin
+        if ((data & record_mask(offset)) == record_word(states[i], offset)) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function string text(bit [7:0] offset);
+      string listed;
+      if (!known) begin
+        return "any value";
+      end
+      listed = "";
+      foreach (states[i]) begin
+        listed = {listed, (i > 0) ? " or " : "", $sformatf("%08h", record_word(states[i], offset))};
+      end
+      return listed;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Entry formats
   // ==========================================================================
diff -ruN a/tb/diver_mmu_tb.sv b/tb/diver_mmu_tb.sv
--- a/tb/diver_mmu_tb.sv	2026-12-21 02:30:10.364334034 +0000
+++ b/tb/diver_mmu_tb.sv	2026-12-21 02:45:19.241263706 +0000
@@ -228,6 +228,7 @@
       bench.pin_l2_rready     = l2_rready;
       bench.pin_cfg_awvalid   = cfg_awvalid;
       bench.pin_cfg_awready   = cfg_awready;
+      bench.pin_cfg_arvalid   = cfg_arvalid;
       bench.pin_cfg_wready    = cfg_wready;
       bench.pin_cfg_arready   = cfg_arready;
       bench.pin_cfg_phase     = cfg_phase;
@@ -251,6 +252,13 @@
     end
   end
 
+  // Bus error record, fed from the pins
+  always @(posedge clk) begin
+    if (bench != null) begin
+      bench.record_edge(cycle, l2_rvalid, l2_rready, l2_rid, l2_rresp, cfg_rst_n, test_mode, scan_en);
+    end
+  end
+
   // Ports that hold still outside their use
   always @(posedge clk) begin
     if (bench != null && bench.started && rst_n && cycle > bench.reset_cycle + 8) begin
diff -ruN a/tb/diver_mmu_tb_pkg.sv b/tb/diver_mmu_tb_pkg.sv
--- a/tb/diver_mmu_tb_pkg.sv	2026-12-21 02:30:10.364398436 +0000
+++ b/tb/diver_mmu_tb_pkg.sv	2026-12-21 03:18:45.844331602 +0000
@@ -221,6 +221,13 @@
     endfunction
   endclass
 
+  // The error record's states from one core edge on
+  class record_snapshot;
+    longint        from_cycle;
+    bit            known;
+    error_record_t states[$];
+  endclass
+
   // ==========================================================================
   // Shared testbench state
   // ==========================================================================
@@ -245,6 +252,7 @@
     logic             pin_l2_rready;
     logic             pin_cfg_awvalid;
     logic             pin_cfg_awready;
+    logic             pin_cfg_arvalid;
     logic             pin_cfg_wready;
     logic             pin_cfg_arready;
     logic             pin_cfg_phase;
@@ -318,6 +326,18 @@
     int               l2_read_id    [bit [47:0]];
     int               l2_beat_runs[$];
     longint           l2_last_beat [bit [47:0]];
+    bit [47:0]        l2_read_address [32];
+    bit               l2_held [bit [47:0]];
+    longint           l2_error_beat_cycle;
+    bit [47:0]        l2_error_beat_address;
+
+    // Bus error record: the model, its states by edge and what feeds it
+    error_record_model record;
+    record_snapshot    record_history[$];
+    bit [5:0]          record_cfg_reset_low;
+    record_input_t     record_beat;
+    longint            record_clear_cycle;
+    int                record_reads;
 
     // Register master
     command_t         cfg_commands[$];
@@ -326,6 +346,8 @@
     bit               cfg_busy;
     bit               cfg_locked;
     bit [31:0]        cfg_last_rdata;
+    longint           cfg_edge_cycle;
+    longint           cfg_write_taken_cycle;
     bit [31:0]        cfg_probe_rdata;
     bit [1:0]         cfg_probe_resp;
     int               cfg_probes;
@@ -354,6 +376,7 @@
       model     = new(memory);
       builder   = new(memory, model);
       registers = new();
+      record    = new();
       settings_now      = registers.settings();
       settings_next     = settings_now;
       window_open       = 1'b0;
@@ -408,6 +431,14 @@
       cfg_last_done     = 0;
       cfg_write_active  = 1'b0;
       cfg_full_rate     = 1'b0;
+      cfg_edge_cycle        = -1;
+      cfg_write_taken_cycle = -1;
+      l2_error_beat_cycle   = -1;
+      l2_error_beat_address = '0;
+      record_cfg_reset_low  = '0;
+      record_beat           = '{default: '0};
+      record_clear_cycle    = -1;
+      record_reads          = 0;
       walk_entries      = 18;
       progress_bound    = 48 * 18;
       progress_quiet_until = -1;
@@ -657,6 +688,96 @@
       end
     endfunction
 
+    // ==========================================================================
+    // Bus error record
+    // ==========================================================================
+
+    // Once a cycle, at the rising edge. A beat at the pins reaches the
+    // record through the read port's register, so the record takes it at
+    // the next edge. The configuration reset passes a synchroniser: it has
+    // acted once cfg_rst_n was low at the four edges before, and it may act
+    // from the first low edge and up to four edges after the release.
+    function void record_edge(longint edge_cycle, logic rvalid, logic rready, logic [4:0] rid,
+                              logic [1:0] rresp, logic cfg_reset_pin, logic test_mode_pin, logic scan_en_pin);
+      record_input_t  seen;
+      record_snapshot snapshot;
+      bit             test_mode;
+
+      test_mode            = (test_mode_pin === 1'b1);
+      record_cfg_reset_low = {record_cfg_reset_low[4:0], cfg_reset_pin !== 1'b1};
+      seen                 = record_beat;
+      seen.reset           = !test_mode && record_cfg_reset_low[4:1] == 4'hF;
+      seen.reset_maybe     = !test_mode && record_cfg_reset_low != 6'h00 && !seen.reset;
+      seen.clear           = (edge_cycle == record_clear_cycle);
+      record.step(seen);
+      if (test_mode && (scan_en_pin === 1'b1 || seen.clear)) begin
+        record.forget();
+      end
+
+      // A new snapshot only where the states change
+      snapshot = new();
+      snapshot.from_cycle = edge_cycle;
+      snapshot.known      = record.known;
+      snapshot.states     = record.states;
+      if (record_history.size() == 0 || record_history[$].known != snapshot.known ||
+          record_history[$].states != snapshot.states) begin
+        record_history.push_back(snapshot);
+      end
+      while (record_history.size() > 2 && record_history[1].from_cycle < edge_cycle - 256) begin
+        void'(record_history.pop_front());
+      end
+
+      // Beat at the pins now
+      record_beat = '{default: '0};
+      if (rvalid === 1'b1 && rresp[1] === 1'b1) begin
+        record_beat.address  = l2_read_address[rid];
+        record_beat.response = rresp;
+        if (rready === 1'b1) begin
+          record_beat.error     = 1'b1;
+          l2_error_beat_cycle   = edge_cycle;
+          l2_error_beat_address = l2_read_address[rid];
+        end else begin
+          record_beat.error_maybe = 1'b1;
+        end
+      end
+    endfunction
+
+    // A clearing write acts at the core edge after the cfg_clk edge that
+    // takes its address and data
+    function void record_clear(longint handshake_cycle);
+      record_clear_cycle = handshake_cycle + 1;
+    endfunction
+
+    // Every register read: the response, and the record's bits against the
+    // states sampled at the edges from the address handshake to cfg_rvalid,
+    // which rose two edges before the master saw it
+    function void record_read_check(bit [7:0] offset, bit [31:0] data, bit [1:0] resp,
+                                    longint address_cycle, longint done_cycle);
+      bit    allowed;
+      string listed;
+      check(resp == (is_register(offset) ? 2'd0 : 2'd2),
+            $sformatf("read of %02h answered %0d", offset, resp));
+      if (record_mask(offset) == 32'h0) begin
+        return;
+      end
+      record_reads++;
+      allowed = 1'b0;
+      listed  = "";
+      foreach (record_history[i]) begin
+        if ((i + 1 == record_history.size() || record_history[i + 1].from_cycle > address_cycle - 1) &&
+            record_history[i].from_cycle <= done_cycle - 2) begin
+          error_record_model states;
+          states        = new();
+          states.known  = record_history[i].known;
+          states.states = record_history[i].states;
+          allowed |= states.allows(offset, data);
+          listed   = {listed, (listed == "") ? "" : " or ", states.text(offset)};
+        end
+      end
+      check(allowed, $sformatf("register %02h reads %08h, the error record allows %s (mask %08h)",
+                               offset, data, listed, record_mask(offset)));
+    endfunction
+
     function int in_flight();
       int count;
       count = 0;
diff -ruN a/tb/diver_mmu_tb_runs.sv b/tb/diver_mmu_tb_runs.sv
--- a/tb/diver_mmu_tb_runs.sv	2026-12-21 02:30:10.364523773 +0000
+++ b/tb/diver_mmu_tb_runs.sv	2026-12-21 03:20:48.331001064 +0000
@@ -43,6 +43,7 @@
       end
       $display("INFO replay bound worst %0d of %0d cycles over %0d waits", bench.progress_worst,
                bench.progress_bound, bench.progress_waits);
+      $display("INFO error record: %0d register reads checked against the model", bench.record_reads);
       $display("RESULT %s: %0d checks, %0d errors, %0d requests answered, cycle %0d",
                bench.test_name, bench.checks, bench.errors, bench.responded, bench.cycle);
       if (bench.errors == 0) begin
@@ -2414,8 +2415,8 @@
         cfg_write(8'(offset), 32'hFFFF_FFFF, 4'hF, 0, 2);
         cfg_expect(8'(offset), 32'h0);
       end
-      cfg_write(8'h50, 32'hFFFF_FFFF, 4'hF, 1, 2);
-      cfg_expect(8'h50, 32'h0);
+      cfg_write(REG_ERROR_ADDR_LO, 32'hFFFF_FFFF, 4'hF, 1);
+      cfg_expect(REG_ERROR_ADDR_LO, 32'h0);
       cfg_expect(8'hFC, 32'h0);
       foreach (offsets[i]) begin
         if (offsets[i] != REG_STATUS) begin
@@ -3403,6 +3404,554 @@
       wait_idle(60000, "random traffic");
     endtask
 
+    // ==========================================================================
+    // errors: the bus error record
+    // ==========================================================================
+
+    // Bases whose address bits 47:19 differ between tables, so that every
+    // recorded address bit takes both values
+    localparam bit [47:0] ERROR_SEG_BASE  = 48'hC3A5_9E6C_0000;
+    localparam bit [47:0] ERROR_HPT_BASE  = 48'h3C5A_6190_0000;
+    localparam bit [47:0] ERROR_HOST_BASE = 48'h96F0_0800_0000;
+    localparam bit [35:0] ERROR_HOST_PAGE = 36'hF_5A30_0000;
+
+    typedef enum int {
+      FAIL_SEGMENT,
+      FAIL_GROUP,
+      FAIL_HOST,
+      FAIL_GUEST_SEGMENT,
+      FAIL_GUEST_GROUP,
+      FAIL_GROUP_HOST,
+      FAIL_SECONDARY
+    } failing_read_t;
+
+    function string response_name(bit [1:0] response);
+      if (response == 2'd3) begin
+        return "DECERR";
+      end
+      return "SLVERR";
+    endfunction
+
+    // Reads the record and holds it to what the test expects; the bench
+    // also checks every read against the model
+    task expect_record(bit bus_error, bit [47:0] address, bit [1:0] response, string what);
+      bit [31:0] status;
+      bit [31:0] low;
+      bit [31:0] high;
+      bit [1:0]  resp;
+      cfg_read(REG_STATUS, status, resp);
+      cfg_read(REG_ERROR_ADDR_LO, low, resp);
+      cfg_read(REG_ERROR_ADDR_HI, high, resp);
+      bench.check(status[STATUS_BUS_ERROR] == bus_error,
+                  $sformatf("%s: STATUS.BUS_ERROR reads %0d, the test expects %0d", what,
+                            status[STATUS_BUS_ERROR], bus_error));
+      bench.check(low == {address[31:3], 1'b0, response} && high == {16'h0, address[47:32]},
+                  $sformatf("%s: ERROR_ADDR_HI and ERROR_ADDR_LO read %08h %08h, the test expects address %012h with %0d",
+                            what, high, low, address, response));
+      $display("INFO %s: BUS_ERROR %0d, record %04h_%08h", what, status[STATUS_BUS_ERROR], high[15:0], low);
+    endtask
+
+    task clear_record(bit [3:0] strobe = 4'hF);
+      cfg_write(REG_STATUS, 32'h0000_0008, strobe);
+    endtask
+
+    // A request and the read of it that is to fail, on fresh tables, so
+    // that the read is made. The guest frame's low byte sets address bits
+    // 10:3 of a host entry.
+    function void failing_read(failing_read_t kind, output request_t request, output bit [47:0] address,
+                               output int beats, output string name);
+      segment_t  segment;
+      page_t     page;
+      bit [47:0] guest_group;
+      beats = 4;
+      case (kind)
+        FAIL_SEGMENT,
+        FAIL_GUEST_SEGMENT: begin
+          segment = new_segment(kind == FAIL_GUEST_SEGMENT, 2'd0);
+          page    = new_page(segment, 1'b0, -1, 1'b1, kind == FAIL_GUEST_SEGMENT ? int'($urandom_range(255)) : -1);
+          address = bench.model.segment_address(page.request, bench.settings_now);
+          name    = "segment-table read";
+          if (kind == FAIL_GUEST_SEGMENT) begin
+            name = "segment-table read of a guest";
+          end
+        end
+        FAIL_GROUP,
+        FAIL_SECONDARY: begin
+          segment = new_segment(1'b0, 2'($urandom_range(2)));
+          page    = new_page(segment, kind == FAIL_SECONDARY);
+          address = page.primary_address;
+          name    = "page-table group read";
+          if (kind == FAIL_SECONDARY) begin
+            address = page.secondary_address;
+            name    = "secondary page-table group read";
+          end
+        end
+        FAIL_GUEST_GROUP,
+        FAIL_GROUP_HOST: begin
+          segment     = new_segment(1'b1, 2'd0);
+          page        = new_page(segment, 1'b0, -1, 1'b1, int'($urandom_range(255)));
+          guest_group = bench.model.group_address(1'b1, page.primary_group, bench.settings_now);
+          if (kind == FAIL_GUEST_GROUP) begin
+            address = page.primary_address;
+            name    = "guest page-table group read";
+          end else begin
+            address = bench.model.host_entry_address(guest_group[47:12], bench.settings_now);
+            beats   = 1;
+            name    = "host-entry read of a guest group";
+          end
+        end
+        default: begin
+          segment = new_segment(1'b1, 2'd0);
+          page    = new_page(segment, 1'b0, -1, 1'b1, int'($urandom_range(255)));
+          address = bench.model.host_entry_address(page.guest_frame, bench.settings_now);
+          beats   = 1;
+          name    = "host-entry read";
+        end
+      endcase
+      request = page.request;
+    endfunction
+
+    // A request whose read of the address is held at the L2 model, with an
+    // error on one beat; returns once that read and the held ones before it
+    // are the only reads out
+    task hold_failing_read(request_t request, bit [47:0] address, int beat, bit [1:0] response,
+                           output int id, input string what, input int held_before = 0);
+      int reads;
+      int waited;
+      bench.memory.inject_error(address, beat, response);
+      bench.l2_held[address] = 1'b1;
+      reads  = reads_of(address);
+      id     = send(request);
+      waited = 0;
+      while ((reads_of(address) == reads || bench.l2_outstanding > held_before + 1 || bench.pending.size() > 0 ||
+              bench.lsu_offering) && waited < 3000) begin
+        tick();
+        waited++;
+      end
+      bench.check(reads_of(address) == reads + 1 && bench.l2_outstanding == held_before + 1,
+                  $sformatf("%s: the read of %012h is not the only one out (%0d reads of it, %0d out)", what,
+                            address, reads_of(address) - reads, bench.l2_outstanding));
+      ticks(2);
+    endtask
+
+    // Released in the low phase after edge E, the read's first beat is at
+    // the pins at edge E + 2
+    function void release_read(bit [47:0] address);
+      bench.l2_held.delete(address);
+    endfunction
+
+    // Ticks until the next rising edge is, or is not, a cfg_clk edge
+    task wait_cfg_phase(bit cfg_edge_next);
+      tick();
+      if ((bench.cfg_edge_cycle == bench.cycle - 1) != cfg_edge_next) begin
+        tick();
+      end
+    endtask
+
+    // A request whose read fails, with nothing held; gives the read's address
+    task fail_freely(failing_read_t kind, bit [1:0] response, output bit [47:0] address);
+      request_t request;
+      int       beats;
+      int       id;
+      string    name;
+      failing_read(kind, request, address, beats, name);
+      bench.memory.inject_error(address, int'($urandom_range(beats - 1)), response);
+      send_alone(request, id, 4);
+      bench.memory.clear_error(address);
+      expect_fault(id, FAULT_BUS, name);
+    endtask
+
+    // ECO-01: the error beat at a cfg_clk edge, or at the core edge between
+    task error_at_edge(failing_read_t kind, bit [1:0] response, bit at_cfg_edge);
+      request_t  request;
+      bit [47:0] address;
+      int        beats;
+      int        beat;
+      int        id;
+      string     name;
+      string     what;
+      bit        cfg_edge_seen;
+
+      flush();
+      clear_record();
+      failing_read(kind, request, address, beats, name);
+      what = $sformatf("%s failing with %s at the core edge between cfg_clk edges", name, response_name(response));
+      if (at_cfg_edge) begin
+        what = $sformatf("%s failing with %s at a cfg_clk edge", name, response_name(response));
+      end
+      beat = int'($urandom_range(beats - 1));
+      hold_failing_read(request, address, beat, response, id, what);
+      wait_cfg_phase(!(at_cfg_edge ^ beat[0]));
+      release_read(address);
+      wait_idle(5000, what);
+      bench.memory.clear_error(address);
+
+      cfg_edge_seen = ((bench.l2_error_beat_cycle - bench.cfg_edge_cycle) % 2) == 0;
+      bench.check(bench.l2_error_beat_address == address && cfg_edge_seen == at_cfg_edge,
+                  $sformatf("testbench fault, %s: the error beat came at cycle %0d, a cfg_clk edge at %0d", what,
+                            bench.l2_error_beat_cycle, bench.cfg_edge_cycle));
+      expect_fault(id, FAULT_BUS, what);
+      expect_record(1'b1, address, response, what);
+    endtask
+
+    // ECO-02: a clearing write whose address and data are taken at the
+    // cfg_clk edge C, so that the clear acts at the core edge C + 1, and an
+    // error beat at the pins at C + offset, which reaches the record at
+    // C + offset + 1. At C the error meets the clear: set wins and the
+    // record is the new error's. At C - 1 it is recorded or held at C and
+    // then cleared.
+    task clear_beside_error(int offset, bit set_before, bit [1:0] response);
+      request_t  request;
+      bit [47:0] first;
+      bit [47:0] address;
+      int        beats;
+      int        id;
+      string     name;
+      string     what;
+
+      case (offset)
+        -1:      name = "one core cycle before the clear";
+        0:       name = "with the clear";
+        1:       name = "one core cycle after the clear";
+        default: name = $sformatf("%0d core cycles after the clear", offset);
+      endcase
+      what = $sformatf("%s reaching the record %s, BUS_ERROR %0d before", response_name(response), name, set_before);
+      flush();
+      clear_record();
+      if (set_before) begin
+        fail_freely(FAIL_SEGMENT, response ^ 2'd1, first);
+        expect_record(1'b1, first, response ^ 2'd1, {what, ", first error"});
+      end
+      failing_read(FAIL_GROUP, request, address, beats, name);
+      hold_failing_read(request, address, offset + 1, response, id, what);
+
+      // The write is taken two edges after the next cfg_clk edge, the beat
+      // 2 + offset + 1 edges after the release
+      wait_cfg_phase(1'b1);
+      release_read(address);
+      clear_record();
+      wait_idle(5000, what);
+      bench.memory.clear_error(address);
+      bench.check(bench.l2_error_beat_address == address &&
+                  bench.l2_error_beat_cycle - bench.cfg_write_taken_cycle == longint'(offset),
+                  $sformatf("testbench fault, %s: the error beat came at cycle %0d, the write was taken at %0d", what,
+                            bench.l2_error_beat_cycle, bench.cfg_write_taken_cycle));
+      expect_fault(id, FAULT_BUS, what);
+      if (offset < 0 && set_before) begin
+        expect_record(1'b0, first, response ^ 2'd1, what);
+      end else begin
+        expect_record(offset >= 0, address, response, what);
+      end
+    endtask
+
+    // A second error keeps the first; writes that are not a clear
+    task error_held();
+      bit [47:0] first;
+      bit [47:0] second;
+      bit [47:0] third;
+
+      flush();
+      clear_record();
+      fail_freely(FAIL_SEGMENT, 2'd3, first);
+      expect_record(1'b1, first, 2'd3, "first error");
+      fail_freely(FAIL_HOST, 2'd2, second);
+      expect_record(1'b1, first, 2'd3, "second error while BUS_ERROR is 1");
+      fail_freely(FAIL_GROUP, 2'd2, second);
+      expect_record(1'b1, first, 2'd3, "third error while BUS_ERROR is 1");
+
+      cfg_write(REG_STATUS, 32'hFFFF_FFF7);
+      expect_record(1'b1, first, 2'd3, "STATUS written with bit 3 at 0");
+      cfg_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
+      expect_record(1'b1, first, 2'd3, "STATUS written with byte strobe 0 at 0");
+      cfg_write(REG_SEG_SIZE, 32'd8);
+      expect_record(1'b1, first, 2'd3, "SEG_SIZE written with bit 3 at 1");
+      cfg_write(REG_ERROR_ADDR_LO, 32'h0000_0008);
+      cfg_write(REG_ERROR_ADDR_HI, 32'h0000_0008);
+      expect_record(1'b1, first, 2'd3, "ERROR_ADDR_LO and ERROR_ADDR_HI written with bit 3 at 1");
+      cfg_write(8'h58, 32'h0000_0008, 4'hF, 0, 2);
+      expect_record(1'b1, first, 2'd3, "an unlisted address written with bit 3 at 1");
+
+      // A clear by byte 0 alone; the address stays until the next error
+      clear_record(4'b0001);
+      expect_record(1'b0, first, 2'd3, "after a clear");
+      fail_freely(FAIL_GROUP, 2'd2, third);
+      expect_record(1'b1, third, 2'd2, "first error after a clear");
+    endtask
+
+    // Writes to the record answer OKAY, change nothing and invalidate nothing
+    task record_writes();
+      segment_t  segment;
+      page_t     page;
+      bit [31:0] status;
+      bit [31:0] low;
+      bit [31:0] high;
+      bit [31:0] data;
+      bit [1:0]  resp;
+      int        id;
+      int        reads;
+
+      flush();
+      segment = new_segment(1'b0, 2'd0);
+      page    = new_page(segment, 1'b0);
+      send_alone(page.request, id, 4);
+      cfg_read(REG_STATUS, status, resp);
+      cfg_read(REG_ERROR_ADDR_LO, low, resp);
+      cfg_read(REG_ERROR_ADDR_HI, high, resp);
+      reads = bench.l2_reads_total;
+      cfg_write(REG_ERROR_ADDR_LO, 32'hFFFF_FFFF);
+      cfg_write(REG_ERROR_ADDR_HI, 32'hFFFF_FFFF);
+      cfg_write(REG_ERROR_ADDR_LO, 32'h0000_0000, 4'b1010);
+      cfg_write(REG_ERROR_ADDR_HI + 8'd2, 32'h0000_0000, 4'b0011);
+      cfg_read(REG_STATUS, data, resp);
+      bench.check(data == status, $sformatf("writes to the record changed STATUS from %08h to %08h", status, data));
+      cfg_read(REG_ERROR_ADDR_LO + 8'd1, data, resp);
+      bench.check(data == low, $sformatf("writes to the record changed ERROR_ADDR_LO from %08h to %08h", low, data));
+      cfg_read(REG_ERROR_ADDR_HI, data, resp);
+      bench.check(data == high, $sformatf("writes to the record changed ERROR_ADDR_HI from %08h to %08h", high, data));
+      send_alone(page.request, id, 4);
+      bench.check(bench.l2_reads_total == reads && result_of(id).fault == FAULT_NONE,
+                  $sformatf("a write to the record invalidated: a cached page made %0d reads",
+                            bench.l2_reads_total - reads));
+    endtask
+
+    // A read that is out when an invalidation makes its walk stale fails
+    task error_on_stale_read(failing_read_t kind, bit [1:0] response);
+      request_t  request;
+      bit [47:0] address;
+      int        beats;
+      int        id;
+      int        reads;
+      string     what;
+
+      flush();
+      clear_record();
+      failing_read(kind, request, address, beats, what);
+      what  = {"stale ", what};
+      reads = reads_of(address);
+      hold_failing_read(request, address, beats - 1, response, id, what);
+      bench.memory.clear_error(address);
+      flush();
+      ticks(10);
+      release_read(address);
+      wait_idle(5000, what);
+      bench.check(result_of(id).fault != FAULT_BUS,
+                  $sformatf("%s: the request ended with the bus fault of a stale read", what));
+      bench.check(reads_of(address) == reads + 2,
+                  $sformatf("%s: %0d reads of %012h, the restarted walk should read it again", what,
+                            reads_of(address) - reads, address));
+      expect_record(1'b1, address, response, what);
+    endtask
+
+    task count_to_cfg_read(output int edges);
+      edges = 0;
+      do begin
+        tick();
+        edges++;
+      end while (!(bench.pin_cfg_arvalid && bench.pin_cfg_arready) && edges < 40);
+    endtask
+
+    // Core reset alone in mid-traffic: the record survives it
+    task error_core_reset();
+      segment_t  segment;
+      page_t     pages[$];
+      bit [47:0] first;
+      bit [47:0] second;
+      bit [31:0] status;
+      bit [1:0]  resp;
+      int        id;
+      int        edges;
+      int        waited;
+
+      flush();
+      clear_record();
+      fail_freely(FAIL_HOST, 2'd3, first);
+      l2_profile(10, 40, 100, 0);
+      segment = new_segment(1'b0, 2'd1);
+      for (int count = 0; count < 8; count++) begin
+        pages.push_back(new_page(segment, count % 3 == 2));
+        void'(send(pages[count].request));
+      end
+      waited = 0;
+      while (bench.l2_outstanding < 3 && waited < 500) begin
+        tick();
+        waited++;
+      end
+      bench.check(bench.l2_outstanding >= 3, "no reads out before the core reset");
+      bench.drive_rst_n = 1'b0;
+      apply_pins();
+      ticks(12);
+      cfg_read(REG_STATUS, status, resp);
+      bench.check(status[2:0] == 3'b000, $sformatf("STATUS reads %08h in a core reset", status));
+      expect_record(1'b1, first, 2'd3, "in a core reset");
+      id = send(pages[0].request);
+      bench.drive_rst_n = 1'b1;
+      count_to_lsu_accept(edges);
+      bench.check(edges <= 4, $sformatf("lsu_req_ready rose %0d edges after a core reset ended", edges));
+      wait_idle(5000, "after a core reset");
+      l2_profile(1, 1, 100, 0);
+      expect_record(1'b1, first, 2'd3, "after a core reset");
+      clear_record();
+      fail_freely(FAIL_SEGMENT, 2'd2, second);
+      expect_record(1'b1, second, 2'd2, "first error after a core reset");
+    endtask
+
+    // A failing beat offered at the edge at which rst_n falls has no
+    // handshake, since l2_rready falls with the pin. The function leaves
+    // open whether it counts; the model takes either, and the run reports
+    // which one the design gives.
+    task error_at_core_reset_edge();
+      request_t  request;
+      bit [47:0] address;
+      bit [31:0] status;
+      bit [1:0]  resp;
+      int        beats;
+      int        id;
+      string     what;
+
+      flush();
+      clear_record();
+      failing_read(FAIL_HOST, request, address, beats, what);
+      what = {what, " failing at the edge at which rst_n falls"};
+      hold_failing_read(request, address, 0, 2'd2, id, what);
+      release_read(address);
+      tick();
+      bench.drive_rst_n = 1'b0;
+      ticks(12);
+      bench.check(bench.record.states.size() == 2,
+                  $sformatf("testbench fault, %s: the beat did not meet the reset edge", what));
+      cfg_read(REG_STATUS, status, resp);
+      $display("INFO %s: BUS_ERROR reads %0d", what, status[STATUS_BUS_ERROR]);
+      bench.drive_rst_n = 1'b1;
+      apply_pins();
+      wait_idle(5000, "after the core reset at a failing beat");
+      bench.memory.clear_error(address);
+    endtask
+
+    // Configuration reset alone in mid-traffic: the record is cleared, an
+    // error in the reset is not recorded, and a stale read that fails after
+    // it is
+    task error_configuration_reset(settings_t s);
+      segment_t  segment;
+      page_t     pages[$];
+      request_t  request;
+      bit [47:0] first;
+      bit [47:0] failing_in_reset;
+      bit [47:0] address;
+      int        beats;
+      int        id;
+      int        edges;
+      string     what;
+
+      flush();
+      clear_record();
+      fail_freely(FAIL_GROUP, 2'd3, first);
+      expect_record(1'b1, first, 2'd3, "before a configuration reset");
+      failing_read(FAIL_HOST, request, failing_in_reset, beats, what);
+      hold_failing_read(request, failing_in_reset, 0, 2'd3, id, "host-entry read failing in a configuration reset");
+      failing_read(FAIL_SEGMENT, request, address, beats, what);
+      what = {what, " out through a configuration reset"};
+      hold_failing_read(request, address, 2, 2'd2, id, what, 1);
+      segment = new_segment(1'b0, 2'd0);
+      for (int count = 0; count < 6; count++) begin
+        pages.push_back(new_page(segment, 1'b0));
+        void'(send(pages[count].request));
+      end
+      ticks(6);
+      bench.drive_cfg_rst_n = 1'b0;
+      configuration_reset_starts();
+      apply_pins();
+      ticks(9);
+      bench.close_window(bench.cycle);
+      release_read(failing_in_reset);
+      ticks(8);
+      bench.check(bench.l2_error_beat_address == failing_in_reset,
+                  "testbench fault: the host-entry read did not fail in the configuration reset");
+      fork
+        begin
+          bit [31:0] data;
+          bit [1:0]  resp;
+          cfg_read(REG_ERROR_ADDR_LO, data, resp);
+        end
+      join_none
+      ticks(2);
+      bench.drive_cfg_rst_n = 1'b1;
+      count_to_cfg_read(edges);
+      bench.check(edges <= 9, $sformatf("cfg_arready rose %0d core edges after a configuration reset ended", edges));
+      while (bench.cfg_busy) begin
+        tick();
+      end
+      bench.check(bench.cfg_last_rdata == 32'h0,
+                  $sformatf("first read after a configuration reset: ERROR_ADDR_LO reads %08h", bench.cfg_last_rdata));
+      expect_record(1'b0, 48'h0, 2'd0, "after a configuration reset");
+      release_read(address);
+      wait_idle(5000, what);
+      bench.memory.clear_error(failing_in_reset);
+      bench.memory.clear_error(address);
+      expect_record(1'b1, address, 2'd2, what);
+      wait_locked();
+      program_settings(s);
+    endtask
+
+    task run_errors();
+      settings_t     s;
+      failing_read_t kinds[$];
+
+      s           = make_settings(8, 12, 10, 24);
+      s.seg_base  = ERROR_SEG_BASE;
+      s.hpt_base  = ERROR_HPT_BASE;
+      s.host_base = ERROR_HOST_BASE;
+      setup(s);
+      bench.builder.next_host_page = ERROR_HOST_PAGE;
+      power_on();
+      expect_record(1'b0, 48'h0, 2'd0, "after power-on");
+      program_settings(s);
+      l2_profile(1, 1, 100, 0);
+
+      // ECO-01: both core edges of a cfg_clk period, both responses
+      kinds = '{FAIL_GROUP, FAIL_SEGMENT, FAIL_HOST};
+      foreach (kinds[i]) begin
+        for (int response = 2; response < 4; response++) begin
+          error_at_edge(kinds[i], 2'(response), 1'b1);
+          error_at_edge(kinds[i], 2'(response), 1'b0);
+        end
+      end
+      error_at_edge(FAIL_GUEST_SEGMENT, 2'd3, 1'b0);
+      error_at_edge(FAIL_GUEST_GROUP, 2'd2, 1'b1);
+      error_at_edge(FAIL_GROUP_HOST, 2'd3, 1'b0);
+      error_at_edge(FAIL_SECONDARY, 2'd2, 1'b1);
+
+      // ECO-02: a clear one cycle before, with and after an error
+      for (int offset = -1; offset <= 2; offset++) begin
+        clear_beside_error(offset, 1'b1, offset % 2 == 0 ? 2'd2 : 2'd3);
+      end
+      clear_beside_error(-1, 1'b0, 2'd3);
+      clear_beside_error(0, 1'b0, 2'd2);
+
+      error_held();
+      record_writes();
+      error_on_stale_read(FAIL_GROUP, 2'd3);
+      error_on_stale_read(FAIL_HOST, 2'd2);
+      error_core_reset();
+      error_at_core_reset_edge();
+      error_configuration_reset(s);
+    endtask
+
+    // Every run ends with the error record read against the model
+    task read_record();
+      bit [31:0] data;
+      bit [1:0]  resp;
+      bit [31:0] low;
+      bit [31:0] high;
+      while (bench.cfg_busy) begin
+        tick();
+      end
+      cfg_read(REG_STATUS, data, resp);
+      cfg_read(REG_ERROR_ADDR_LO, low, resp);
+      cfg_read(REG_ERROR_ADDR_HI, high, resp);
+      $display("INFO error record at the end: BUS_ERROR %0d, ERROR_ADDR_HI %08h, ERROR_ADDR_LO %08h",
+               data[STATUS_BUS_ERROR], high, low);
+    endtask
+
     // Run selection
     task run(string name);
       standard = make_settings(8, 12, 10, 24);
@@ -3418,8 +3967,12 @@
         "config":   run_config();
         "bist":     run_bist();
         "random":   run_random();
+        "errors":   run_errors();
         default:    bench.fail($sformatf("no run named %s", name));
       endcase
+      if (bench.started) begin
+        read_record();
+      end
       finish();
     endtask
   endclass

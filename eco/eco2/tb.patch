diff -ruN a/tb/diver_mmu_l2_slave.sv b/tb/diver_mmu_l2_slave.sv
--- a/tb/diver_mmu_l2_slave.sv	2026-12-22 07:24:17.422926262 +0000
+++ b/tb/diver_mmu_l2_slave.sv	2026-12-22 07:24:17.427575864 +0000
@@ -147,6 +147,7 @@
     reads[id].busy        = 1'b1;
     reads[id].address     = l2_araddr;
     bench.l2_read_address[id] = l2_araddr;
+    bench.l2_read_kind[id]    = record_kind(kind);
     reads[id].beats       = int'(l2_arlen) + 1;
     reads[id].sent        = 0;
     reads[id].issue_cycle = cycle;
@@ -209,6 +210,18 @@
     if (choices.size() == 0) begin
       return -1;
     end
+
+    // A set order of beats, one read's address a beat, takes the place of
+    // the choice until it runs out
+    if (bench.l2_beat_order.size() > 0) begin
+      foreach (choices[i]) begin
+        if (reads[choices[i]].address == bench.l2_beat_order[0]) begin
+          void'(bench.l2_beat_order.pop_front());
+          return choices[i];
+        end
+      end
+      return -1;
+    end
     if (!bench.l2_out_of_order) begin
       return choices[0];
     end
@@ -255,6 +268,10 @@
           end else if (current < 0) begin
             bench.fail("testbench fault: a beat was taken with no read chosen");
           end else begin
+            bench.l2_beats_seen.push_back('{cycle: cycle, address: reads[current].address});
+            if (bench.l2_beats_seen.size() > 16) begin
+              void'(bench.l2_beats_seen.pop_front());
+            end
             reads[current].sent++;
             if (reads[current].sent == reads[current].beats) begin
               bench.note($sformatf("R last id %0d address %012h", current, reads[current].address));
diff -ruN a/tb/diver_mmu_model.sv b/tb/diver_mmu_model.sv
--- a/tb/diver_mmu_model.sv	2026-12-22 07:24:17.423061265 +0000
+++ b/tb/diver_mmu_model.sv	2026-12-22 07:24:17.427669259 +0000
@@ -131,7 +131,7 @@
       REG_HOST_BASE_HI:      return 32'h0000_FFFF;
       REG_HOST_SIZE:         return 32'h0000_003F;
       REG_ERROR_ADDR_LO:     return 32'hFFFF_FFFB;
-      REG_ERROR_ADDR_HI:     return 32'h0000_FFFF;
+      REG_ERROR_ADDR_HI:     return 32'h0003_FFFF;
       default:               return 32'h0000_0000;
     endcase
   endfunction
@@ -246,8 +246,22 @@
     bit        bus_error;
     bit [47:3] address;
     bit [1:0]  response;
+    bit [1:0]  kind;
   } error_record_t;
 
+  // READ_KIND codes of ERROR_ADDR_HI
+  localparam bit [1:0] RECORD_SEGMENT = 2'd0;
+  localparam bit [1:0] RECORD_GROUP   = 2'd1;
+  localparam bit [1:0] RECORD_HOST    = 2'd2;
+
+  function automatic bit [1:0] record_kind(read_kind_t kind);
+    case (kind)
+      READ_SEGMENT: return RECORD_SEGMENT;
+      READ_GROUP:   return RECORD_GROUP;
+      default:      return RECORD_HOST;
+    endcase
+  endfunction
+
   // What reaches the record at one core edge: the registered beat, the
   // clearing write and the configuration reset
   typedef struct {
@@ -257,6 +271,7 @@
     bit        error_maybe;
     bit [47:0] address;
     bit [1:0]  response;
+    bit [1:0]  kind;
     bit        clear;
   } record_input_t;
 
@@ -273,7 +288,7 @@
     case ({offset[7:2], 2'b00})
       REG_STATUS:        return 32'(record.bus_error) << STATUS_BUS_ERROR;
       REG_ERROR_ADDR_LO: return {record.address[31:3], 1'b0, record.response};
-      REG_ERROR_ADDR_HI: return {16'h0, record.address[47:32]};
+      REG_ERROR_ADDR_HI: return {14'h0, record.kind, record.address[47:32]};
       default:           return 32'h0;
     endcase
   endfunction
@@ -295,13 +310,14 @@
 
     // First error sets the bit; an error beside a clear wins and is recorded
     function error_record_t advance(error_record_t now, bit error, bit [47:0] address,
-                                    bit [1:0] response, bit clear);
+                                    bit [1:0] response, bit [1:0] kind, bit clear);
       error_record_t after;
       after           = now;
       after.bus_error = error | (now.bus_error & !clear);
       if (error && (!now.bus_error || clear)) begin
         after.address  = address[47:3];
         after.response = response;
+        after.kind     = kind;
       end
       return after;
     endfunction
@@ -327,9 +343,9 @@
           if (seen.reset_maybe) begin
             add(after, cleared);
           end
-          add(after, advance(states[i], seen.error, seen.address, seen.response, seen.clear));
+          add(after, advance(states[i], seen.error, seen.address, seen.response, seen.kind, seen.clear));
           if (seen.error_maybe) begin
-            add(after, advance(states[i], 1'b1, seen.address, seen.response, seen.clear));
+            add(after, advance(states[i], 1'b1, seen.address, seen.response, seen.kind, seen.clear));
           end
         end
       end
diff -ruN a/tb/diver_mmu_tb_pkg.sv b/tb/diver_mmu_tb_pkg.sv
--- a/tb/diver_mmu_tb_pkg.sv	2026-12-22 07:24:17.424065038 +0000
+++ b/tb/diver_mmu_tb_pkg.sv	2026-12-22 07:24:17.428103614 +0000
@@ -221,6 +221,12 @@
     endfunction
   endclass
 
+  // A beat taken at the L2 port
+  typedef struct {
+    longint    cycle;
+    bit [47:0] address;
+  } beat_seen_t;
+
   // The error record's states from one core edge on
   class record_snapshot;
     longint        from_cycle;
@@ -327,9 +333,12 @@
     int               l2_beat_runs[$];
     longint           l2_last_beat [bit [47:0]];
     bit [47:0]        l2_read_address [32];
+    bit [1:0]         l2_read_kind    [32];
     bit               l2_held [bit [47:0]];
+    bit [47:0]        l2_beat_order[$];
     longint           l2_error_beat_cycle;
     bit [47:0]        l2_error_beat_address;
+    beat_seen_t       l2_beats_seen[$];
 
     // Bus error record: the model, its states by edge and what feeds it
     error_record_model record;
@@ -731,6 +740,7 @@
       record_beat = '{default: '0};
       if (rvalid === 1'b1 && rresp[1] === 1'b1) begin
         record_beat.address  = l2_read_address[rid];
+        record_beat.kind     = l2_read_kind[rid];
         record_beat.response = rresp;
         if (rready === 1'b1) begin
           record_beat.error     = 1'b1;
diff -ruN a/tb/diver_mmu_tb_runs.sv b/tb/diver_mmu_tb_runs.sv
--- a/tb/diver_mmu_tb_runs.sv	2026-12-22 07:24:17.423481493 +0000
+++ b/tb/diver_mmu_tb_runs.sv	2026-12-22 07:24:17.428175969 +0000
@@ -3432,9 +3432,19 @@
       return "SLVERR";
     endfunction
 
+    function bit [1:0] read_kind_of(failing_read_t kind);
+      case (kind)
+        FAIL_SEGMENT,
+        FAIL_GUEST_SEGMENT: return RECORD_SEGMENT;
+        FAIL_HOST,
+        FAIL_GROUP_HOST:    return RECORD_HOST;
+        default:            return RECORD_GROUP;
+      endcase
+    endfunction
+
     // Reads the record and holds it to what the test expects; the bench
     // also checks every read against the model
-    task expect_record(bit bus_error, bit [47:0] address, bit [1:0] response, string what);
+    task expect_record(bit bus_error, bit [47:0] address, bit [1:0] response, bit [1:0] kind, string what);
       bit [31:0] status;
       bit [31:0] low;
       bit [31:0] high;
@@ -3445,10 +3455,15 @@
       bench.check(status[STATUS_BUS_ERROR] == bus_error,
                   $sformatf("%s: STATUS.BUS_ERROR reads %0d, the test expects %0d", what,
                             status[STATUS_BUS_ERROR], bus_error));
-      bench.check(low == {address[31:3], 1'b0, response} && high == {16'h0, address[47:32]},
+      bench.check(low == {address[31:3], 1'b0, response} && high[15:0] == address[47:32],
                   $sformatf("%s: ERROR_ADDR_HI and ERROR_ADDR_LO read %08h %08h, the test expects address %012h with %0d",
                             what, high, low, address, response));
-      $display("INFO %s: BUS_ERROR %0d, record %04h_%08h", what, status[STATUS_BUS_ERROR], high[15:0], low);
+      bench.check(high[17:16] == kind,
+                  $sformatf("%s: READ_KIND reads %0d, the test expects %0d", what, high[17:16], kind));
+      bench.check(high[31:18] == 14'h0,
+                  $sformatf("%s: ERROR_ADDR_HI bits 31:18 read %04h, not 0", what, high[31:18]));
+      $display("INFO %s: BUS_ERROR %0d, READ_KIND %0d, record %04h_%08h", what, status[STATUS_BUS_ERROR],
+               high[17:16], high[15:0], low);
     endtask
 
     task clear_record(bit [3:0] strobe = 4'hF);
@@ -3516,9 +3531,14 @@
     // are the only reads out
     task hold_failing_read(request_t request, bit [47:0] address, int beat, bit [1:0] response,
                            output int id, input string what, input int held_before = 0);
+      bench.memory.inject_error(address, beat, response);
+      hold_read(request, address, id, what, held_before);
+    endtask
+
+    task hold_read(request_t request, bit [47:0] address, output int id, input string what,
+                   input int held_before = 0);
       int reads;
       int waited;
-      bench.memory.inject_error(address, beat, response);
       bench.l2_held[address] = 1'b1;
       reads  = reads_of(address);
       id     = send(request);
@@ -3591,7 +3611,7 @@
                   $sformatf("testbench fault, %s: the error beat came at cycle %0d, a cfg_clk edge at %0d", what,
                             bench.l2_error_beat_cycle, bench.cfg_edge_cycle));
       expect_fault(id, FAULT_BUS, what);
-      expect_record(1'b1, address, response, what);
+      expect_record(1'b1, address, response, read_kind_of(kind), what);
     endtask
 
     // ECO-02: a clearing write whose address and data are taken at the
@@ -3600,7 +3620,8 @@
     // C + offset + 1. At C the error meets the clear: set wins and the
     // record is the new error's. At C - 1 it is recorded or held at C and
     // then cleared.
-    task clear_beside_error(int offset, bit set_before, bit [1:0] response);
+    task clear_beside_error(int offset, bit set_before, bit [1:0] response,
+                            failing_read_t first_kind = FAIL_SEGMENT, failing_read_t kind = FAIL_GROUP);
       request_t  request;
       bit [47:0] first;
       bit [47:0] address;
@@ -3619,10 +3640,10 @@
       flush();
       clear_record();
       if (set_before) begin
-        fail_freely(FAIL_SEGMENT, response ^ 2'd1, first);
-        expect_record(1'b1, first, response ^ 2'd1, {what, ", first error"});
+        fail_freely(first_kind, response ^ 2'd1, first);
+        expect_record(1'b1, first, response ^ 2'd1, read_kind_of(first_kind), {what, ", first error"});
       end
-      failing_read(FAIL_GROUP, request, address, beats, name);
+      failing_read(kind, request, address, beats, name);
       hold_failing_read(request, address, offset + 1, response, id, what);
 
       // The write is taken two edges after the next cfg_clk edge, the beat
@@ -3638,9 +3659,9 @@
                             bench.l2_error_beat_cycle, bench.cfg_write_taken_cycle));
       expect_fault(id, FAULT_BUS, what);
       if (offset < 0 && set_before) begin
-        expect_record(1'b0, first, response ^ 2'd1, what);
+        expect_record(1'b0, first, response ^ 2'd1, read_kind_of(first_kind), what);
       end else begin
-        expect_record(offset >= 0, address, response, what);
+        expect_record(offset >= 0, address, response, read_kind_of(kind), what);
       end
     endtask
 
@@ -3653,29 +3674,29 @@
       flush();
       clear_record();
       fail_freely(FAIL_SEGMENT, 2'd3, first);
-      expect_record(1'b1, first, 2'd3, "first error");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "first error");
       fail_freely(FAIL_HOST, 2'd2, second);
-      expect_record(1'b1, first, 2'd3, "second error while BUS_ERROR is 1");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "second error while BUS_ERROR is 1");
       fail_freely(FAIL_GROUP, 2'd2, second);
-      expect_record(1'b1, first, 2'd3, "third error while BUS_ERROR is 1");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "third error while BUS_ERROR is 1");
 
       cfg_write(REG_STATUS, 32'hFFFF_FFF7);
-      expect_record(1'b1, first, 2'd3, "STATUS written with bit 3 at 0");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "STATUS written with bit 3 at 0");
       cfg_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
-      expect_record(1'b1, first, 2'd3, "STATUS written with byte strobe 0 at 0");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "STATUS written with byte strobe 0 at 0");
       cfg_write(REG_SEG_SIZE, 32'd8);
-      expect_record(1'b1, first, 2'd3, "SEG_SIZE written with bit 3 at 1");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "SEG_SIZE written with bit 3 at 1");
       cfg_write(REG_ERROR_ADDR_LO, 32'h0000_0008);
       cfg_write(REG_ERROR_ADDR_HI, 32'h0000_0008);
-      expect_record(1'b1, first, 2'd3, "ERROR_ADDR_LO and ERROR_ADDR_HI written with bit 3 at 1");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "ERROR_ADDR_LO and ERROR_ADDR_HI written with bit 3 at 1");
       cfg_write(8'h58, 32'h0000_0008, 4'hF, 0, 2);
-      expect_record(1'b1, first, 2'd3, "an unlisted address written with bit 3 at 1");
+      expect_record(1'b1, first, 2'd3, RECORD_SEGMENT, "an unlisted address written with bit 3 at 1");
 
       // A clear by byte 0 alone; the address stays until the next error
       clear_record(4'b0001);
-      expect_record(1'b0, first, 2'd3, "after a clear");
+      expect_record(1'b0, first, 2'd3, RECORD_SEGMENT, "after a clear");
       fail_freely(FAIL_GROUP, 2'd2, third);
-      expect_record(1'b1, third, 2'd2, "first error after a clear");
+      expect_record(1'b1, third, 2'd2, RECORD_GROUP, "first error after a clear");
     endtask
 
     // Writes to the record answer OKAY, change nothing and invalidate nothing
@@ -3739,7 +3760,7 @@
       bench.check(reads_of(address) == reads + 2,
                   $sformatf("%s: %0d reads of %012h, the restarted walk should read it again", what,
                             reads_of(address) - reads, address));
-      expect_record(1'b1, address, response, what);
+      expect_record(1'b1, address, response, read_kind_of(kind), what);
     endtask
 
     task count_to_cfg_read(output int edges);
@@ -3782,17 +3803,17 @@
       ticks(12);
       cfg_read(REG_STATUS, status, resp);
       bench.check(status[2:0] == 3'b000, $sformatf("STATUS reads %08h in a core reset", status));
-      expect_record(1'b1, first, 2'd3, "in a core reset");
+      expect_record(1'b1, first, 2'd3, RECORD_HOST, "in a core reset");
       id = send(pages[0].request);
       bench.drive_rst_n = 1'b1;
       count_to_lsu_accept(edges);
       bench.check(edges <= 4, $sformatf("lsu_req_ready rose %0d edges after a core reset ended", edges));
       wait_idle(5000, "after a core reset");
       l2_profile(1, 1, 100, 0);
-      expect_record(1'b1, first, 2'd3, "after a core reset");
+      expect_record(1'b1, first, 2'd3, RECORD_HOST, "after a core reset");
       clear_record();
       fail_freely(FAIL_SEGMENT, 2'd2, second);
-      expect_record(1'b1, second, 2'd2, "first error after a core reset");
+      expect_record(1'b1, second, 2'd2, RECORD_SEGMENT, "first error after a core reset");
     endtask
 
     // A failing beat offered at the edge at which rst_n falls has no
@@ -3845,7 +3866,7 @@
       flush();
       clear_record();
       fail_freely(FAIL_GROUP, 2'd3, first);
-      expect_record(1'b1, first, 2'd3, "before a configuration reset");
+      expect_record(1'b1, first, 2'd3, RECORD_GROUP, "before a configuration reset");
       failing_read(FAIL_HOST, request, failing_in_reset, beats, what);
       hold_failing_read(request, failing_in_reset, 0, 2'd3, id, "host-entry read failing in a configuration reset");
       failing_read(FAIL_SEGMENT, request, address, beats, what);
@@ -3882,16 +3903,244 @@
       end
       bench.check(bench.cfg_last_rdata == 32'h0,
                   $sformatf("first read after a configuration reset: ERROR_ADDR_LO reads %08h", bench.cfg_last_rdata));
-      expect_record(1'b0, 48'h0, 2'd0, "after a configuration reset");
+      expect_record(1'b0, 48'h0, 2'd0, RECORD_SEGMENT, "after a configuration reset");
       release_read(address);
       wait_idle(5000, what);
       bench.memory.clear_error(failing_in_reset);
       bench.memory.clear_error(address);
-      expect_record(1'b1, address, 2'd2, what);
+      expect_record(1'b1, address, 2'd2, RECORD_SEGMENT, what);
       wait_locked();
       program_settings(s);
     endtask
 
+    // ==========================================================================
+    // errors: READ_KIND of ERROR_ADDR_HI
+    // ==========================================================================
+
+    // One failing read of each kind after another; each READ_KIND differs
+    // from the one recorded before it, so every change of either bit is seen
+    task read_kind_each();
+      failing_read_t kinds[$];
+      bit [47:0]     address;
+      bit [1:0]      response;
+
+      kinds = '{FAIL_HOST, FAIL_SEGMENT, FAIL_GUEST_GROUP, FAIL_GROUP_HOST, FAIL_GROUP,
+                FAIL_GUEST_SEGMENT, FAIL_HOST, FAIL_SECONDARY, FAIL_SEGMENT};
+      foreach (kinds[i]) begin
+        response = 2'(2 + i % 2);
+        flush();
+        clear_record();
+        fail_freely(kinds[i], response, address);
+        expect_record(1'b1, address, response, read_kind_of(kinds[i]),
+                      $sformatf("READ_KIND after %s failing with %s", kinds[i].name(), response_name(response)));
+      end
+    endtask
+
+    // The failing beat is taken between a beat of each of the two other
+    // kinds, each read under an ID of its own. The failing read is issued
+    // first, and the record held the kind of the first companion before.
+    task error_among_kinds(failing_read_t kind, int beat, bit [1:0] response);
+      failing_read_t companions[2];
+      request_t      request;
+      bit [47:0]     address;
+      int            count;
+      int            id;
+      string         name;
+      bit [47:0]     addresses[3];
+      int            beats[3];
+      int            ids[3];
+      string         what;
+      bit [47:0]     primed;
+      bit            placed;
+
+      case (read_kind_of(kind))
+        RECORD_SEGMENT: companions = '{FAIL_GROUP, FAIL_GROUP_HOST};
+        RECORD_GROUP:   companions = '{FAIL_HOST, FAIL_SEGMENT};
+        default:        companions = '{FAIL_SEGMENT, FAIL_GROUP};
+      endcase
+      flush();
+      clear_record();
+      fail_freely(companions[0], response ^ 2'd1, primed);
+      clear_record();
+
+      // The three reads held out at the L2 port
+      failing_read(kind, request, address, count, name);
+      what = $sformatf("%s failing with %s on beat %0d between beats of other kinds", name,
+                       response_name(response), beat);
+      hold_failing_read(request, address, beat, response, id, what);
+      addresses[0] = address;
+      beats[0]     = count;
+      ids[0]       = id;
+      for (int other = 1; other < 3; other++) begin
+        failing_read(companions[other - 1], request, address, count, name);
+        hold_read(request, address, id, {what, ", ", name}, other);
+        addresses[other] = address;
+        beats[other]     = count;
+        ids[other]       = id;
+      end
+
+      // Beats in order: the failing read's first ones, one of the first
+      // companion, the failing beat, one of the second companion, the rest
+      bench.l2_beat_order.delete();
+      repeat (beat) bench.l2_beat_order.push_back(addresses[0]);
+      bench.l2_beat_order.push_back(addresses[1]);
+      bench.l2_beat_order.push_back(addresses[0]);
+      bench.l2_beat_order.push_back(addresses[2]);
+      repeat (beats[0] - beat - 1) bench.l2_beat_order.push_back(addresses[0]);
+      repeat (beats[1] - 1) bench.l2_beat_order.push_back(addresses[1]);
+      repeat (beats[2] - 1) bench.l2_beat_order.push_back(addresses[2]);
+      foreach (addresses[i]) begin
+        release_read(addresses[i]);
+      end
+      wait_idle(5000, what);
+      bench.memory.clear_error(addresses[0]);
+
+      placed = 1'b0;
+      foreach (bench.l2_beats_seen[i]) begin
+        if (i > 0 && i + 1 < bench.l2_beats_seen.size() &&
+            bench.l2_beats_seen[i].cycle == bench.l2_error_beat_cycle &&
+            bench.l2_beats_seen[i].address == addresses[0] &&
+            bench.l2_beats_seen[i - 1].cycle == bench.l2_error_beat_cycle - 1 &&
+            bench.l2_beats_seen[i - 1].address == addresses[1] &&
+            bench.l2_beats_seen[i + 1].cycle == bench.l2_error_beat_cycle + 1 &&
+            bench.l2_beats_seen[i + 1].address == addresses[2]) begin
+          placed = 1'b1;
+        end
+      end
+      bench.check(placed && bench.l2_beat_order.size() == 0,
+                  $sformatf("testbench fault, %s: the failing beat at cycle %0d was not taken between the other reads",
+                            what, bench.l2_error_beat_cycle));
+      bench.check(ids[0] != ids[1] && ids[0] != ids[2], $sformatf("testbench fault, %s: requests share an ID", what));
+      expect_fault(ids[0], FAULT_BUS, what);
+      expect_record(1'b1, addresses[0], response, read_kind_of(kind), what);
+    endtask
+
+    // A stale read fails after the record was left at another kind
+    task read_kind_stale(failing_read_t kind, failing_read_t prior, bit [1:0] response);
+      bit [47:0] address;
+      flush();
+      clear_record();
+      fail_freely(prior, response ^ 2'd1, address);
+      error_on_stale_read(kind, response);
+    endtask
+
+    // Errors of other kinds while BUS_ERROR is 1 leave READ_KIND as it is
+    task read_kind_held();
+      failing_read_t sequences[2][3];
+      bit [47:0]     first;
+      bit [47:0]     later;
+
+      sequences = '{'{FAIL_HOST, FAIL_SEGMENT, FAIL_GUEST_GROUP},
+                    '{FAIL_GROUP, FAIL_GROUP_HOST, FAIL_GUEST_SEGMENT}};
+      foreach (sequences[i]) begin
+        flush();
+        clear_record();
+        fail_freely(sequences[i][0], 2'd2, first);
+        expect_record(1'b1, first, 2'd2, read_kind_of(sequences[i][0]),
+                      $sformatf("%s failing first", sequences[i][0].name()));
+        for (int step = 1; step < 3; step++) begin
+          fail_freely(sequences[i][step], 2'd3, later);
+          expect_record(1'b1, first, 2'd2, read_kind_of(sequences[i][0]),
+                        $sformatf("%s failing while BUS_ERROR is 1", sequences[i][step].name()));
+        end
+      end
+    endtask
+
+    // A core reset alone keeps READ_KIND
+    task read_kind_core_reset(failing_read_t kind);
+      bit [47:0] first;
+      flush();
+      clear_record();
+      fail_freely(kind, 2'd2, first);
+      expect_record(1'b1, first, 2'd2, read_kind_of(kind), "before a core reset alone");
+      bench.drive_rst_n = 1'b0;
+      apply_pins();
+      ticks(12);
+      expect_record(1'b1, first, 2'd2, read_kind_of(kind), "in a core reset alone");
+      bench.drive_rst_n = 1'b1;
+      apply_pins();
+      ticks(8);
+      expect_record(1'b1, first, 2'd2, read_kind_of(kind), "after a core reset alone");
+    endtask
+
+    // A configuration reset alone clears READ_KIND with the record
+    task read_kind_configuration_reset(settings_t s, failing_read_t kind);
+      bit [47:0] first;
+      flush();
+      clear_record();
+      fail_freely(kind, 2'd3, first);
+      expect_record(1'b1, first, 2'd3, read_kind_of(kind), "before a configuration reset alone");
+      bench.drive_cfg_rst_n = 1'b0;
+      configuration_reset_starts();
+      apply_pins();
+      ticks(9);
+      bench.close_window(bench.cycle);
+      ticks(4);
+      bench.drive_cfg_rst_n = 1'b1;
+      apply_pins();
+      wait_locked();
+      expect_record(1'b0, 48'h0, 2'd0, RECORD_SEGMENT, "after a configuration reset alone");
+      program_settings(s);
+    endtask
+
+    // READ_KIND shows at 0x54 alone, at each of its byte addresses, with
+    // bits 31:18 at 0, and every other word of the map reads as before
+    task read_kind_decode(failing_read_t kind);
+      bit [47:0] address;
+      bit [31:0] word;
+      bit [31:0] data;
+      bit [1:0]  resp;
+
+      flush();
+      clear_record();
+      fail_freely(kind, 2'd2, address);
+      expect_record(1'b1, address, 2'd2, read_kind_of(kind), $sformatf("%s failing before the map is read", kind.name()));
+      word = {14'h0, read_kind_of(kind), address[47:32]};
+      for (int offset = 0; offset < 'h100; offset += 4) begin
+        case (8'(offset))
+          REG_STATUS:        cfg_expect(REG_STATUS, 32'h1 << STATUS_BUS_ERROR);
+          REG_ERROR_ADDR_LO: cfg_expect(REG_ERROR_ADDR_LO, {address[31:3], 1'b0, 2'd2});
+          REG_ERROR_ADDR_HI: begin
+            for (int lane = 0; lane < 4; lane++) begin
+              cfg_read(8'(offset + lane), data, resp);
+              bench.check(data == word && resp == 2'd0,
+                          $sformatf("ERROR_ADDR_HI read at %02h gives %08h answered %0d, expected %08h",
+                                    offset + lane, data, resp, word));
+            end
+          end
+          default:           cfg_expect(8'(offset), bench.registers.read(8'(offset)));
+        endcase
+      end
+    endtask
+
+    // Writes to ERROR_ADDR_HI answer OKAY, change nothing and invalidate
+    // nothing, also where their data would set READ_KIND
+    task read_kind_writes();
+      segment_t  segment;
+      page_t     page;
+      bit [47:0] first;
+      int        id;
+      int        reads;
+
+      flush();
+      clear_record();
+      fail_freely(FAIL_HOST, 2'd3, first);
+      segment = new_segment(1'b0, 2'd0);
+      page    = new_page(segment, 1'b0);
+      send_alone(page.request, id, 4);
+      reads = bench.l2_reads_total;
+      cfg_write(REG_ERROR_ADDR_HI, 32'h0000_0000);
+      expect_record(1'b1, first, 2'd3, RECORD_HOST, "ERROR_ADDR_HI written with 0");
+      cfg_write(REG_ERROR_ADDR_HI, 32'hFFFF_FFFF);
+      expect_record(1'b1, first, 2'd3, RECORD_HOST, "ERROR_ADDR_HI written with all ones");
+      cfg_write(REG_ERROR_ADDR_HI + 8'd2, 32'h0001_0000, 4'b0100);
+      expect_record(1'b1, first, 2'd3, RECORD_HOST, "byte 2 of ERROR_ADDR_HI written with READ_KIND 1");
+      send_alone(page.request, id, 4);
+      bench.check(bench.l2_reads_total == reads && result_of(id).fault == FAULT_NONE,
+                  $sformatf("a write to ERROR_ADDR_HI invalidated: a cached page made %0d reads",
+                            bench.l2_reads_total - reads));
+    endtask
+
     task run_errors();
       settings_t     s;
       failing_read_t kinds[$];
@@ -3903,7 +4152,7 @@
       setup(s);
       bench.builder.next_host_page = ERROR_HOST_PAGE;
       power_on();
-      expect_record(1'b0, 48'h0, 2'd0, "after power-on");
+      expect_record(1'b0, 48'h0, 2'd0, RECORD_SEGMENT, "after power-on");
       program_settings(s);
       l2_profile(1, 1, 100, 0);
 
@@ -3934,6 +4183,28 @@
       error_core_reset();
       error_at_core_reset_edge();
       error_configuration_reset(s);
+
+      // READ_KIND of ERROR_ADDR_HI
+      read_kind_each();
+      error_among_kinds(FAIL_GROUP, 2, 2'd2);
+      error_among_kinds(FAIL_GUEST_GROUP, 3, 2'd3);
+      error_among_kinds(FAIL_SEGMENT, 1, 2'd3);
+      error_among_kinds(FAIL_HOST, 0, 2'd2);
+      error_among_kinds(FAIL_GROUP_HOST, 0, 2'd3);
+      read_kind_stale(FAIL_SEGMENT, FAIL_HOST, 2'd2);
+      read_kind_stale(FAIL_GUEST_GROUP, FAIL_SEGMENT, 2'd3);
+      read_kind_stale(FAIL_GROUP_HOST, FAIL_GROUP, 2'd2);
+      read_kind_held();
+      clear_beside_error(0, 1'b1, 2'd3, FAIL_HOST, FAIL_SEGMENT);
+      clear_beside_error(0, 1'b1, 2'd2, FAIL_SEGMENT, FAIL_GUEST_GROUP);
+      clear_beside_error(-1, 1'b1, 2'd2, FAIL_HOST, FAIL_SEGMENT);
+      clear_beside_error(1, 1'b1, 2'd3, FAIL_HOST, FAIL_GROUP);
+      read_kind_core_reset(FAIL_GUEST_GROUP);
+      read_kind_configuration_reset(s, FAIL_GROUP);
+      read_kind_configuration_reset(s, FAIL_GROUP_HOST);
+      read_kind_decode(FAIL_GROUP);
+      read_kind_decode(FAIL_HOST);
+      read_kind_writes();
     endtask
 
     // Every run ends with the error record read against the model

// ============================================================================
// diver_mmu_tb_pkg.sv : table builder and shared testbench state
// ============================================================================

`timescale 1ns/1ps

package diver_mmu_tb_pkg;

  import diver_mmu_model_pkg::*;

  // Cycles that a synchronised reset may take to act at a port
  localparam int CORE_RESET_MARGIN = 4;
  localparam int CFG_RESET_MARGIN  = 8;

  // One request as the tests queue it
  typedef struct {
    int        id;
    request_t  request;
    bit        has_wanted;
    response_t wanted;
    int        tag;
  } item_t;

  // One accepted request
  typedef struct {
    bit          busy;
    item_t       item;
    longint      accept_cycle;
    response_t   alternates[$];
  } flight_t;

  // One completed request
  typedef struct {
    int        tag;
    longint    accept_cycle;
    longint    response_cycle;
    response_t response;
  } done_t;

  // One register transfer asked for by a test
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        data_delay;
    bit        tracked;
    bit        control;
    bit        invalidates;
    bit        probe;
    bit [7:0]  probe_address;
    settings_t after;
  } command_t;

  // ==========================================================================
  // Table builder
  // ==========================================================================

  class table_builder;
    memory_image      memory;
    translation_model model;
    settings_t        s;
    bit [35:0]        next_host_page;

    function new(memory_image memory, translation_model model);
      this.memory         = memory;
      this.model          = model;
      this.next_host_page = 36'h0_ABC0_0000;
    endfunction

    function void use_settings(settings_t s);
      this.s = s;
    endfunction

    // Segment-table entry, first free slot unless one is given
    function int add_ste(bit [11:0] partition, bit [19:0] process, bit [35:0] esid,
                         bit [39:0] vsid, bit [1:0] page_size, int slot = -1, bit valid = 1'b1);
      request_t   request;
      bit [47:0]  address;
      request.ea        = {esid, 28'h0};
      request.partition = partition;
      request.process   = process;
      address = model.segment_address(request, s);
      if (slot < 0) begin
        slot = free_slot(address);
      end
      if (slot < 0) begin
        faults++;
        $display("ERROR table builder: segment group %012h is full (partition %03h process %05h esid %09h)", address, partition, process, esid);
        return -1;
      end
      memory.write_word(address + 48'(16 * slot), ste_word(valid, page_size, partition, process, esid, vsid));
      return slot;
    endfunction

    int faults = 0;

    function int used_slots(bit [47:0] group_base);
      int count;
      count = 0;
      for (int slot = 0; slot < 8; slot++) begin
        if (memory.read_word(group_base + 48'(16 * slot))[0]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int free_slot(bit [47:0] group_base);
      for (int slot = 0; slot < 8; slot++) begin
        if (!memory.read_word(group_base + 48'(16 * slot))[0]) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Host entry of a guest page
    function void add_host(bit [35:0] gpn, bit [35:0] hrpn, bit valid = 1'b1);
      memory.set_host_entry(model.host_entry_address(gpn, s), gpn, valid, hrpn);
    endfunction

    // Real address of a group, mapping the guest table's page on first use
    function bit [47:0] group_real_address(bit guest_table, bit [27:0] group);
      bit [47:0] address;
      bit [63:0] entry;
      address = model.group_address(guest_table, group, s);
      if (!guest_table) begin
        return address;
      end
      entry = memory.read_double(model.host_entry_address(address[47:12], s));
      if (!entry[0]) begin
        add_host(address[47:12], next_host_page);
        next_host_page++;
        entry = memory.read_double(model.host_entry_address(address[47:12], s));
      end
      return {entry[47:12], address[11:0]};
    endfunction

    // Page-table entry in its primary or secondary group
    function int add_pte(bit guest_table, bit [39:0] vsid, bit [63:0] ea, bit [1:0] page_size,
                         bit [35:0] rpn, bit [11:0] attr, bit secondary = 1'b0, int slot = -1,
                         bit valid = 1'b1, bit [1:0] entry_size = 2'd3, bit entry_h = 1'b0,
                         bit use_entry_h = 1'b0);
      bit [27:0]  group;
      bit [47:0]  address;
      bit [55:0]  avpn;
      bit [55:0]  noise;
      bit [35:0]  stored_rpn;
      group   = hash_group(vsid, page_index(ea, page_size), secondary,
                           guest_table ? s.guest_hpt_size : s.hpt_size);
      address = group_real_address(guest_table, group);
      if (slot < 0) begin
        slot = free_slot(address);
      end
      if (slot < 0) begin
        faults++;
        $display("ERROR table builder: page group %012h is full", address);
        return -1;
      end

      // Ignored bits carry noise
      noise      = {$urandom, $urandom};
      avpn       = vpn_of(vsid, ea);
      avpn       = (avpn & compare_mask(page_size)) | (noise & ~compare_mask(page_size));
      stored_rpn = rpn;
      if (page_size == 2'd1) begin
        stored_rpn[3:0] = 4'($urandom);
      end
      if (page_size == 2'd2) begin
        stored_rpn[11:0] = 12'($urandom);
      end
      memory.write_word(address + 48'(16 * slot),
                        pte_word(valid, use_entry_h ? entry_h : secondary,
                                 entry_size == 2'd3 ? page_size : entry_size,
                                 avpn, stored_rpn, attr));
      return slot;
    endfunction

    function bit [47:0] page_group_real(bit guest_table, bit [39:0] vsid, bit [63:0] ea,
                                        bit [1:0] page_size, bit secondary);
      bit [27:0] group;
      group = hash_group(vsid, page_index(ea, page_size), secondary,
                         guest_table ? s.guest_hpt_size : s.hpt_size);
      return group_real_address(guest_table, group);
    endfunction

    function bit [27:0] page_group(bit guest_table, bit [39:0] vsid, bit [63:0] ea,
                                   bit [1:0] page_size, bit secondary);
      return hash_group(vsid, page_index(ea, page_size), secondary,
                        guest_table ? s.guest_hpt_size : s.hpt_size);
    endfunction

    // Effective address whose group is the one asked for
    function bit [63:0] ea_for_group(bit [35:0] esid, bit [39:0] vsid, bit [1:0] page_size,
                                     bit [27:0] group, bit secondary, bit guest_table,
                                     bit [27:0] offset_noise);
      bit [27:0] index;
      bit [27:0] mask;
      bit [27:0] folded;
      bit [63:0] ea;
      mask   = size_mask(guest_table ? s.guest_hpt_size : s.hpt_size);
      folded = secondary ? ~vsid[27:0] : vsid[27:0];
      index  = ((group ^ folded) & mask) | (offset_noise & ~mask);
      ea     = {esid, 28'h0};
      case (page_size)
        2'd0: begin
          ea[27:12] = index[15:0];
          ea[11:0]  = offset_noise[11:0];
        end
        2'd1: begin
          ea[27:16] = index[11:0];
          ea[15:0]  = offset_noise[15:0];
        end
        default: begin
          ea[27:24] = index[3:0];
          ea[23:0]  = {offset_noise[11:0], offset_noise[11:0]};
        end
      endcase
      return ea;
    endfunction
  endclass

  // ==========================================================================
  // Shared testbench state
  // ==========================================================================

  class bench_context;
    memory_image      memory;
    translation_model model;
    table_builder     builder;
    register_image    registers;
    string            test_name;
    int               seed;

    // Cycle count at the last rising edge, and the clock period
    longint           cycle;
    real              period_ns;

    // Pins as sampled at the last rising edge
    logic             pin_lsu_req_valid;
    logic             pin_lsu_req_ready;
    logic             pin_lsu_rsp_valid;
    logic             pin_l2_arvalid;
    logic             pin_l2_rready;
    logic             pin_cfg_awvalid;
    logic             pin_cfg_awready;
    logic             pin_cfg_wready;
    logic             pin_cfg_arready;
    logic             pin_cfg_phase;
    logic             pin_bist_done;
    logic [9:0]       pin_bist_fail;

    // Pins as held in the low phase after the last rising edge
    logic             low_lsu_req_ready;
    logic             low_cfg_phase;
    logic [15:0]      low_scan_out;

    // Pins that the tests drive, applied at the falling edge
    logic             drive_rst_n;
    logic             drive_cfg_rst_n;
    logic             drive_bist_start;
    logic             drive_test_mode;
    logic             drive_scan_en;
    logic [15:0]      drive_scan_in;
    logic             drive_lsu_valid;
    bit               started;
    bit               bist_expected;
    bit               bist_window;
    bit               test_window;
    bit               shift_window;

    // Settings in force, and those of a write under way
    settings_t        settings_now;
    settings_t        settings_next;
    settings_t        settings_before;
    bit               window_open;
    bit               control_open;
    longint           invalidated_cycle;

    // Results from memory before a change, acceptable until a flush's bvalid edge
    response_t        legacy [string];
    longint           legacy_until;

    // Accepted requests by tag, and completed ones by id
    flight_t          flight [64];
    done_t            done [int];
    int               lost_ids[$];
    longint           reset_cycle;
    int               accepted;
    int               responded;

    // Load-store driver
    item_t            pending[$];
    int               next_id;
    bit               lsu_enabled;
    bit               lsu_checking;
    bit               lsu_offering;
    int               lsu_gap_pct;
    int               lsu_tag_limit;
    int               lsu_ready_low_run;

    // L2 model controls and counts
    int               l2_latency_min;
    int               l2_latency_max;
    int               l2_arready_pct;
    int               l2_gap_pct;
    bit               l2_hold_ar;
    bit               l2_hold_r;
    bit               l2_check_sets;
    bit               l2_out_of_order;
    int               l2_reads_total;
    int               l2_segment_reads;
    int               l2_group_reads;
    int               l2_host_reads;
    int               l2_outstanding;
    int               l2_read_count [bit [47:0]];
    int               l2_read_id    [bit [47:0]];
    int               l2_beat_runs[$];
    longint           l2_last_beat [bit [47:0]];

    // Register master
    command_t         cfg_commands[$];
    int               cfg_issued;
    int               cfg_completed;
    bit               cfg_busy;
    bit               cfg_locked;
    bit [31:0]        cfg_last_rdata;
    bit [31:0]        cfg_probe_rdata;
    bit [1:0]         cfg_probe_resp;
    int               cfg_probes;
    bit [1:0]         cfg_last_resp;
    longint           cfg_last_done;
    bit               cfg_write_active;
    bit               cfg_full_rate;

    // Forward progress of woken requests, by tag
    int               walk_entries;
    int               progress_bound;
    longint           progress_armed [64];
    bit               progress_skip [64];
    bit [47:0]        progress_needs [64][$];
    longint           progress_quiet_until;
    longint           progress_worst;
    int               progress_waits;

    // Checks
    bit               verbose;
    int               errors;
    int               checks;

    function new();
      memory    = new();
      model     = new(memory);
      builder   = new(memory, model);
      registers = new();
      settings_now      = registers.settings();
      settings_next     = settings_now;
      window_open       = 1'b0;
      control_open      = 1'b0;
      invalidated_cycle = -1;
      legacy_until      = -1;
      reset_cycle       = -1000;
      accepted          = 0;
      responded         = 0;
      errors            = 0;
      checks            = 0;
      cycle             = 0;
      drive_rst_n       = 1'b0;
      drive_cfg_rst_n   = 1'b0;
      drive_bist_start  = 1'b0;
      drive_test_mode   = 1'b0;
      drive_scan_en     = 1'b0;
      drive_scan_in     = 16'h0;
      drive_lsu_valid   = 1'b0;
      started           = 1'b0;
      bist_expected     = 1'b0;
      bist_window       = 1'b0;
      test_window       = 1'b0;
      shift_window      = 1'b0;
      next_id           = 1;
      lsu_enabled       = 1'b0;
      lsu_checking      = 1'b0;
      lsu_offering      = 1'b0;
      lsu_gap_pct       = 0;
      lsu_tag_limit     = 64;
      lsu_ready_low_run = 0;
      l2_latency_min    = 4;
      l2_latency_max    = 24;
      l2_arready_pct    = 80;
      l2_gap_pct        = 10;
      l2_hold_ar        = 1'b0;
      l2_hold_r         = 1'b0;
      l2_check_sets     = 1'b1;
      l2_out_of_order   = 1'b1;
      l2_reads_total    = 0;
      l2_segment_reads  = 0;
      l2_group_reads    = 0;
      l2_host_reads     = 0;
      l2_outstanding    = 0;
      cfg_issued        = 0;
      cfg_completed     = 0;
      cfg_probes        = 0;
      cfg_busy          = 1'b0;
      cfg_locked        = 1'b0;
      cfg_last_rdata    = '0;
      cfg_last_resp     = '0;
      cfg_last_done     = 0;
      cfg_write_active  = 1'b0;
      cfg_full_rate     = 1'b0;
      walk_entries      = 18;
      progress_bound    = 48 * 18;
      progress_quiet_until = -1;
      progress_worst    = 0;
      progress_waits    = 0;
      foreach (progress_armed[tag]) begin
        progress_armed[tag] = -1;
        progress_skip[tag]  = 1'b1;
      end
      foreach (flight[tag]) begin
        flight[tag].busy = 1'b0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.2f ns cycle %0d [%s] %s", $realtime, cycle, test_name, message);
      end
    endfunction

    function void note(string message);
      if (verbose) begin
        $display("NOTE %0.2f ns cycle %0d [%s] %s", $realtime, cycle, test_name, message);
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endfunction

    function void add_alternate(int tag, response_t response);
      foreach (flight[tag].alternates[i]) begin
        if (flight[tag].alternates[i] == response) begin
          return;
        end
      end
      flight[tag].alternates.push_back(response);
    endfunction

    // A write of ENABLE or GUEST: requests in flight may see either value
    function void open_control(settings_t next);
      foreach (flight[tag]) begin
        if (flight[tag].busy) begin
          add_alternate(tag, model.translate(flight[tag].item.request, settings_now));
          add_alternate(tag, model.translate(flight[tag].item.request, next));
        end
      end
      settings_next = next;
      control_open  = 1'b1;
    endfunction

    // An invalidation accepted: responses may follow either settings
    function void open_window(settings_t next);
      settings_next = next;
      window_open   = 1'b1;
    endfunction

    // The edge from which responses follow the new settings
    function void close_window(longint cycle, bit invalidates = 1'b1);
      settings_before   = settings_now;
      settings_now      = settings_next;
      window_open       = 1'b0;
      control_open      = 1'b0;
      invalidated_cycle = cycle;
      if (invalidates) begin
        memory.caches_emptied();
      end
    endfunction

    // Every response that a request may get when sampled now
    function void expected_set(int tag, ref response_t choices[$]);
      response_t response;
      choices.delete();
      if (flight[tag].item.has_wanted) begin
        choices.push_back(flight[tag].item.wanted);
        return;
      end
      choices.push_back(model.translate(flight[tag].item.request, settings_now));
      if (window_open || control_open) begin
        choices.push_back(model.translate(flight[tag].item.request, settings_next));
      end
      if (cycle <= invalidated_cycle) begin
        choices.push_back(model.translate(flight[tag].item.request, settings_before));
      end
      foreach (flight[tag].alternates[i]) begin
        choices.push_back(flight[tag].alternates[i]);
      end
      if (cycle <= legacy_until && legacy.exists(request_text(flight[tag].item.request))) begin
        choices.push_back(legacy[request_text(flight[tag].item.request)]);
      end
    endfunction

    // The present result of a request stays acceptable until the next flush
    function void keep_legacy(request_t request);
      legacy[request_text(request)] = model.translate(request, settings_now);
      legacy_until                  = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // Queue a request; tag -1 takes the next free one
    function int send(request_t request, int tag = -1, bit has_wanted = 1'b0,
                      response_t wanted = '{default: '0});
      item_t item;
      item.id         = next_id;
      item.request    = request;
      item.tag        = tag;
      item.has_wanted = has_wanted;
      item.wanted     = wanted;
      next_id++;
      pending.push_back(item);
      return item.id;
    endfunction

    // Queue a register transfer and return its ticket
    function int cfg_push(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                          int data_delay, bit tracked, settings_t after, bit control, bit invalidates);
      command_t command;
      command.write       = write;
      command.address     = address;
      command.data        = data;
      command.strobe      = strobe;
      command.data_delay  = data_delay;
      command.tracked     = tracked;
      command.after       = after;
      command.control     = control;
      command.invalidates = invalidates;
      command.probe       = 1'b0;
      command.probe_address = '0;
      cfg_commands.push_back(command);
      cfg_issued++;
      return cfg_issued;
    endfunction

    // The last queued write also reads probe_address while its data waits
    function void cfg_probe_last(bit [7:0] probe_address);
      cfg_commands[cfg_commands.size() - 1].probe         = 1'b1;
      cfg_commands[cfg_commands.size() - 1].probe_address = probe_address;
    endfunction

    function int reads_of(bit [47:0] address);
      return l2_read_count.exists(address) ? l2_read_count[address] : 0;
    endfunction

    // ==========================================================================
    // Forward progress of woken requests
    // ==========================================================================

    // The last R beat of a read ends a walk. From there, every request in
    // flight that needs that read (its segment-table group, page-table group
    // or host entry, by the reference model) must respond, or have the read
    // of its next walk taken, within progress_bound core cycles.
    // Requests that a configuration write, either reset, a BIST start or a
    // test-mode window overtook are skipped, because their walks restart.
    // The count stops while the L2 model holds its address or data channel,
    // since no walk can start or end then.

    function bit progress_overtaking();
      return cfg_write_active || !drive_cfg_rst_n || !drive_rst_n || drive_bist_start ||
             bist_window || test_window || shift_window;
    endfunction

    function void progress_accept(int tag);
      read_t reads[$];
      void'(model.translate_reads(flight[tag].item.request, settings_now, reads));
      progress_needs[tag].delete();
      foreach (reads[i]) begin
        progress_needs[tag].push_back(reads[i].address);
      end
      progress_armed[tag] = -1;
      progress_skip[tag]  = progress_overtaking() || window_open || control_open ||
                            cycle <= progress_quiet_until;
    endfunction

    function bit progress_needs_read(int tag, bit [47:0] address);
      foreach (progress_needs[tag][i]) begin
        if (progress_needs[tag][i] == address) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void progress_measure(int tag);
      longint waited;
      if (progress_armed[tag] < 0) begin
        return;
      end
      waited = cycle - progress_armed[tag];
      if (waited > progress_worst) begin
        progress_worst = waited;
      end
      progress_waits++;
      progress_armed[tag] = -1;
    endfunction

    function void progress_read_end(bit [47:0] address);
      foreach (flight[tag]) begin
        if (flight[tag].busy && !progress_skip[tag] && progress_needs_read(tag, address)) begin
          progress_measure(tag);
          progress_armed[tag] = cycle;
        end
      end
    endfunction

    function void progress_read_start(bit [47:0] address);
      foreach (flight[tag]) begin
        if (flight[tag].busy && progress_needs_read(tag, address)) begin
          progress_measure(tag);
        end
      end
    endfunction

    function void progress_respond(int tag);
      if (!progress_skip[tag]) begin
        progress_measure(tag);
      end
      progress_armed[tag] = -1;
    endfunction

    // Once a cycle, at the rising edge
    function void progress_tick();
      bit held;
      if (progress_overtaking()) begin
        foreach (flight[tag]) begin
          progress_skip[tag]  = 1'b1;
          progress_armed[tag] = -1;
        end
        progress_quiet_until = cycle + 16;
      end
      held = l2_hold_ar || l2_hold_r;
      foreach (flight[tag]) begin
        if (flight[tag].busy && progress_armed[tag] >= 0) begin
          if (held) begin
            progress_armed[tag]++;
          end else if (cycle - progress_armed[tag] > longint'(progress_bound)) begin
            fail($sformatf("tag %0d request %0d (%s): no response and no read of its next walk %0d cycles after the end of a walk it needs, beyond the bound of %0d cycles",
                           tag, flight[tag].item.id, request_text(flight[tag].item.request),
                           cycle - progress_armed[tag], progress_bound));
            progress_worst      = cycle - progress_armed[tag];
            progress_armed[tag] = -1;
            progress_skip[tag]  = 1'b1;
          end
        end
      end
    endfunction

    function int in_flight();
      int count;
      count = 0;
      foreach (flight[tag]) begin
        if (flight[tag].busy) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage

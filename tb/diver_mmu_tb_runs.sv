// ============================================================================
// diver_mmu_tb_runs.sv : runs and helpers of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package diver_mmu_tb_runs_pkg;

  import diver_mmu_model_pkg::*;
  import diver_mmu_tb_pkg::*;

  class bench_runs;
    bench_context bench;
    settings_t    standard;

    function new(bench_context bench);
      this.bench = bench;
    endfunction

    // ==========================================================================
    // Common tasks
    // ==========================================================================

    function void finish();
      if (bench.builder.faults > 0) begin
        bench.fail($sformatf("testbench fault: %0d table entries found no free slot", bench.builder.faults));
      end
      if (bench.memory.stale_writes > 0) begin
        bench.fail($sformatf("testbench fault: %0d table writes under lines the walker had read",
                             bench.memory.stale_writes));
      end
      begin
        int    codes[8];
        string text;
        foreach (bench.done[id]) begin
          codes[bench.done[id].response.fault]++;
        end
        text = "";
        for (int code = 0; code < 7; code++) begin
          text = {text, $sformatf(" %0d", codes[code])};
        end
        $display("INFO responses by fault code 0 to 6:%s", text);
      end
      $display("INFO replay bound worst %0d of %0d cycles over %0d waits", bench.progress_worst,
               bench.progress_bound, bench.progress_waits);
      $display("RESULT %s: %0d checks, %0d errors, %0d requests answered, cycle %0d",
               bench.test_name, bench.checks, bench.errors, bench.responded, bench.cycle);
      if (bench.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // The runs act a quarter period after each rising edge
    task tick();
      #(bench.period_ns);
    endtask

    task ticks(int count);
      repeat (count) tick();
    endtask

    // Both resets, then the ports open
    task power_on(int hold = 20);
      bench.lsu_checking = 1'b0;
      tick();
      bench.drive_rst_n     = 1'b0;
      bench.drive_cfg_rst_n = 1'b0;
      ticks(hold);
      bench.reset_cycle = bench.cycle;
      bench.lsu_checking = 1'b1;
      ticks(2);
      bench.check(bench.pin_lsu_req_ready == 1'b0, "lsu_req_ready is 1 in reset");
      bench.check(bench.pin_l2_arvalid == 1'b0, "l2_arvalid is 1 in reset");
      bench.check(bench.pin_l2_rready == 1'b0, "l2_rready is 1 in reset");
      bench.check(bench.pin_lsu_rsp_valid == 1'b0, "lsu_rsp_valid is 1 in reset");
      bench.check(bench.pin_cfg_awready == 1'b0 && bench.pin_cfg_wready == 1'b0 && bench.pin_cfg_arready == 1'b0,
                    "a cfg ready is 1 in reset");
      bench.registers.clear();
      bench.settings_now  = bench.registers.settings();
      bench.settings_next = bench.settings_now;
      bench.window_open   = 1'b0;
      tick();
      bench.drive_rst_n     = 1'b1;
      bench.drive_cfg_rst_n = 1'b1;
      bench.lsu_enabled = 1'b1;
      bench.started       = 1'b1;
      wait_locked();
    endtask

    task wait_locked();
      int waited;
      waited = 0;
      while (!bench.cfg_locked && waited < 200) begin
        tick();
        waited++;
      end
      bench.check(bench.cfg_locked, "cfg_phase never toggled after reset");
    endtask

    task wait_cfg(int ticket, string what);
      int waited;
      waited = 0;
      while (bench.cfg_completed < ticket && waited < 4000) begin
        tick();
        waited++;
      end
      if (bench.cfg_completed < ticket) begin
        bench.fail($sformatf("%s never completed on the AXI4-Lite port", what));
        finish();
      end
    endtask

    // Write whose data waits while the register is read: old or new value
    task cfg_write_probed(bit [7:0] address, bit [31:0] data);
      bit [31:0] old_value;
      bit [31:0] new_value;
      int        ticket;
      int        probes;
      register_image image;
      old_value = bench.registers.read(address);
      image   = new();
      image.copy_from(bench.registers);
      image.write(address, data, 4'hF);
      new_value  = image.read(address);
      ticket = bench.cfg_push(1'b1, address, data, 4'hF, 6, 1'b1, image.settings(),
                              {address[7:2], 2'b00} == REG_CTRL, is_invalidation(address, data, 4'hF));
      bench.cfg_probe_last(address);
      bench.registers.write(address, data, 4'hF);
      probes = bench.cfg_probes;
      wait_cfg(ticket, $sformatf("probed write of %02h", address));
      bench.check(bench.cfg_probes == probes + 1, $sformatf("the read beside the write of %02h never ended", address));
      bench.check(bench.cfg_probe_rdata == old_value || bench.cfg_probe_rdata == new_value,
                  $sformatf("register %02h read %08h while a write of %08h waited for its data, expected %08h or %08h",
                            address, bench.cfg_probe_rdata, data, old_value, new_value));
      cfg_expect(address, new_value);
    endtask

    // Register write; the settings window covers it
    task cfg_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                   int data_delay = 0, int expect_resp = -1);
      register_image after;
      int            ticket;
      bit            control;
      after = new();
      after.copy_from(bench.registers);
      after.write(address, data, strobe);
      control = ({address[7:2], 2'b00} == REG_CTRL);
      ticket  = bench.cfg_push(1'b1, address, data, strobe, data_delay, 1'b1, after.settings(), control,
                               is_invalidation(address, data, strobe));
      bench.note($sformatf("write %02h data %08h strobe %h", address, data, strobe));
      bench.registers.write(address, data, strobe);
      wait_cfg(ticket, $sformatf("write of %02h", address));
      if (expect_resp < 0) begin
        expect_resp = is_register(address) ? 0 : 2;
      end
      bench.check(bench.cfg_last_resp == 2'(expect_resp),
                  $sformatf("write of %02h answered %0d, expected %0d", address, bench.cfg_last_resp, expect_resp));
    endtask

    task cfg_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] resp);
      int        ticket;
      settings_t unused;
      ticket = bench.cfg_push(1'b0, address, 32'h0, 4'h0, 0, 1'b0, unused, 1'b0, 1'b0);
      wait_cfg(ticket, $sformatf("read of %02h", address));
      data = bench.cfg_last_rdata;
      resp = bench.cfg_last_resp;
    endtask

    task cfg_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      bit [1:0]  resp;
      cfg_read(address, data, resp);
      bench.check((data & mask) == (expected & mask),
                    $sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
      bench.check(resp == (is_register(address) ? 2'd0 : 2'd2),
                    $sformatf("read of %02h answered %0d", address, resp));
    endtask

    // Standard settings
    localparam bit [11:0] GUEST_ID      = 12'h5A3;
    localparam bit [47:0] SEG_BASE      = 48'h0123_4560_0000;
    localparam bit [47:0] HPT_BASE      = 48'h0456_7800_0000;
    localparam bit [47:0] HPT_BASE_ALT  = 48'h0456_7900_0000;
    localparam bit [47:0] GHPT_BASE     = 48'h0000_0020_0000;
    localparam bit [47:0] HOST_BASE     = 48'h0789_0000_0000;

    function settings_t make_settings(int seg_size, int hpt_size, int guest_hpt_size, int host_size);
      settings_t s;
      s.enable          = 1'b1;
      s.guest           = 1'b1;
      s.guest_partition = GUEST_ID;
      s.seg_base        = SEG_BASE;
      s.seg_size        = seg_size;
      s.hpt_base        = HPT_BASE;
      s.hpt_size        = hpt_size;
      s.guest_hpt_base  = GHPT_BASE;
      s.guest_hpt_size  = guest_hpt_size;
      s.host_base       = HOST_BASE;
      s.host_size       = host_size;
      return s;
    endfunction

    task program_settings(settings_t s);
      cfg_write(REG_GUEST_PARTITION,   {20'h0, s.guest_partition});
      cfg_write(REG_SEG_BASE_LO,       s.seg_base[31:0]);
      cfg_write(REG_SEG_BASE_HI,       {16'h0, s.seg_base[47:32]});
      cfg_write(REG_SEG_SIZE,          32'(s.seg_size));
      cfg_write(REG_HPT_BASE_LO,       s.hpt_base[31:0]);
      cfg_write(REG_HPT_BASE_HI,       {16'h0, s.hpt_base[47:32]});
      cfg_write(REG_HPT_SIZE,          32'(s.hpt_size));
      cfg_write(REG_GUEST_HPT_BASE_LO, s.guest_hpt_base[31:0]);
      cfg_write(REG_GUEST_HPT_BASE_HI, {16'h0, s.guest_hpt_base[47:32]});
      cfg_write(REG_GUEST_HPT_SIZE,    32'(s.guest_hpt_size));
      cfg_write(REG_HOST_BASE_LO,      s.host_base[31:0]);
      cfg_write(REG_HOST_BASE_HI,      {16'h0, s.host_base[47:32]});
      cfg_write(REG_HOST_SIZE,         32'(s.host_size));
      cfg_write(REG_CTRL,              {30'h0, s.guest, s.enable});
      bench.check(bench.settings_now == s, "programmed settings differ from those asked for");
    endtask

    task flush();
      cfg_write(REG_CTRL, {29'h0, 1'b1, bench.settings_now.guest, bench.settings_now.enable});
    endtask

    task set_ctrl(bit enable, bit guest);
      cfg_write(REG_CTRL, {30'h0, guest, enable});
    endtask

    // Waits for every request queued so far
    task wait_idle(int limit = 30000, string what = "");
      int waited;
      bench.note($sformatf("wait for %s", what));
      waited = 0;
      while ((bench.pending.size() > 0 || bench.lsu_offering || bench.in_flight() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) begin
        bench.fail($sformatf("%s: requests still open after %0d cycles (%0d queued, %0d in flight, %0d reads outstanding)",
                               what, limit, bench.pending.size(), bench.in_flight(), bench.l2_outstanding));
        foreach (bench.flight[tag]) begin
          if (bench.flight[tag].busy) begin
            $display("  open tag %0d request %0d %s accepted at cycle %0d, expected %s", tag,
                     bench.flight[tag].item.id, request_text(bench.flight[tag].item.request),
                     bench.flight[tag].accept_cycle,
                     response_text(bench.model.translate(bench.flight[tag].item.request, bench.settings_now)));
          end
        end
        finish();
      end
      ticks(2);
    endtask

    task wait_reads_done(int limit = 5000);
      int waited;
      waited = 0;
      while (bench.l2_outstanding > 0 && waited < limit) begin
        tick();
        waited++;
      end
    endtask

    function int send(request_t request, int tag = -1);
      return bench.send(request, tag);
    endfunction

    function int send_expect(request_t request, response_t wanted);
      return bench.send(request, -1, 1'b1, wanted);
    endfunction

    function response_t result_of(int id);
      response_t none;
      none = '{rpn: '0, page_size: '0, attr: '0, fault: 3'd7};
      if (!bench.done.exists(id)) begin
        return none;
      end
      return bench.done[id].response;
    endfunction

    function void expect_fault(int id, bit [2:0] code, string what);
      if (!bench.done.exists(id)) begin
        bench.fail($sformatf("%s: request %0d has no response", what, id));
        return;
      end
      bench.check(bench.done[id].response.fault == code,
                    $sformatf("%s: request %0d ended with fault %0d, the test meant %0d", what, id,
                              bench.done[id].response.fault, code));
    endfunction

    function int latency_of(int id);
      if (!bench.done.exists(id)) begin
        return -1;
      end
      return int'(bench.done[id].response_cycle - bench.done[id].accept_cycle);
    endfunction

    function int reads_of(bit [47:0] address);
      return bench.l2_read_count.exists(address) ? bench.l2_read_count[address] : 0;
    endfunction

    function response_t expected(request_t request);
      return bench.model.translate(request, bench.settings_now);
    endfunction

    // ==========================================================================
    // Table helpers
    // ==========================================================================

    typedef struct {
      bit        guest;
      bit [11:0] partition;
      bit [19:0] process;
      bit [35:0] esid;
      bit [39:0] vsid;
      bit [1:0]  page_size;
    } segment_t;

    typedef struct {
      request_t  request;
      segment_t  segment;
      bit        secondary;
      bit [27:0] primary_group;
      bit [27:0] secondary_group;
      bit [47:0] primary_address;
      bit [47:0] secondary_address;
      bit [35:0] guest_frame;
    } page_t;

    function bit [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function segment_t new_segment(bit guest, bit [1:0] page_size, bit install = 1'b1);
      segment_t segment;
      segment.guest     = guest;
      segment.partition = guest ? GUEST_ID : 12'h000;
      segment.process   = 20'($urandom);
      segment.esid      = 36'(random64());
      segment.vsid      = 40'(random64());
      segment.page_size = page_size;
      while (install && bench.builder.used_slots(bench.model.segment_address(
                 segment_request(segment, {segment.esid, 28'h0}), bench.builder.s)) > 4) begin
        segment.esid = 36'(random64());
      end
      if (install) begin
        void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid,
                                      segment.vsid, segment.page_size));
      end
      return segment;
    endfunction

    function request_t segment_request(segment_t segment, bit [63:0] ea);
      request_t request;
      request.ea        = ea;
      request.partition = segment.partition;
      request.process   = segment.process;
      return request;
    endfunction

    // Page in a segment; an index or group of -1 is free
    function page_t new_page(segment_t segment, bit secondary, int group_index = -1,
                                       bit map = 1'b1, int guest_index = -1, bit host_valid = 1'b1,
                                       longint exact_group = -1);
      page_t     page;
      bit [27:0] group;
      bit [63:0] ea;
      bit [35:0] rpn;
      bit [35:0] frame;
      bit [27:0] mask;
      bit [1:0]  size;
      size  = segment.page_size;
      mask  = size_mask(segment.guest ? bench.builder.s.guest_hpt_size : bench.builder.s.hpt_size);

      // A free choice avoids groups that the walker may hold in the cache
      for (int attempt = 0; attempt < 64; attempt++) begin
        group = 28'($urandom) & mask;
        if (group_index >= 0) begin
          group[7:0] = 8'(group_index);
        end
        if (exact_group >= 0) begin
          group = 28'(exact_group) & mask;
        end
        if (size == 2'd2) begin
          ea = {segment.esid, 28'($urandom)};
        end else begin
          ea = bench.builder.ea_for_group(segment.esid, segment.vsid, size, group, secondary,
                                            segment.guest, 28'($urandom));
        end
        // A page of an exact group may still land on a mapped page
        if (!map || (exact_group >= 0 && !mapped_already(segment, ea)) ||
            !(fetched_group(segment, ea, secondary) || mapped_already(segment, ea) || full_group(segment, ea, secondary))) begin
          break;
        end
      end

      // Guest frame, kept inside the host table and off the table's own pages
      rpn = 36'(random64());
      if (segment.guest) begin
        rpn[35:24] = 12'h0;
        if (rpn[23:12] == 12'h0) begin
          rpn[23:12] = 12'h001;
        end
        if (guest_index >= 0) begin
          case (size)
            2'd0: rpn[7:0] = 8'(guest_index);
            2'd1: begin
              rpn[7:4]  = 4'(guest_index >> 4);
              ea[15:12] = 4'(guest_index);
            end
            default: ea[19:12] = 8'(guest_index);
          endcase
        end
      end
      frame = frame_rpn(rpn, size, ea);

      page.request           = segment_request(segment, ea);
      page.segment           = segment;
      page.secondary         = secondary;
      page.guest_frame       = frame;
      page.primary_group     = bench.builder.page_group(segment.guest, segment.vsid, ea, size, 1'b0);
      page.secondary_group   = bench.builder.page_group(segment.guest, segment.vsid, ea, size, 1'b1);
      page.primary_address   = bench.builder.page_group_real(segment.guest, segment.vsid, ea, size, 1'b0);
      page.secondary_address = bench.builder.page_group_real(segment.guest, segment.vsid, ea, size, 1'b1);
      if (map) begin
        void'(bench.builder.add_pte(segment.guest, segment.vsid, ea, size, rpn, 12'($urandom), secondary));
        if (segment.guest) begin
          bench.builder.add_host(frame, 36'(random64()), host_valid);
        end
      end
      return page;
    endfunction

    function bit full_group(segment_t segment, bit [63:0] ea, bit secondary);
      return bench.builder.used_slots(bench.builder.page_group_real(segment.guest, segment.vsid, ea,
                                                                    segment.page_size, secondary)) >= 4;
    endfunction

    // A page mapped twice would give a result that depends on the cache
    function bit mapped_already(segment_t segment, bit [63:0] ea);
      response_t response;
      response = bench.model.translate(segment_request(segment, ea), bench.builder.s);
      return response.fault == FAULT_NONE || response.fault == FAULT_HOST;
    endfunction

    function bit fetched_group(segment_t segment, bit [63:0] ea, bit secondary);
      bit [27:0] group;
      bit [47:0] address;
      group   = bench.builder.page_group(segment.guest, segment.vsid, ea, segment.page_size, secondary);
      address = bench.model.group_address(segment.guest, group, bench.builder.s);
      if (segment.guest) begin
        bit [63:0] entry;
        entry = bench.memory.read_double(bench.model.host_entry_address(address[47:12], bench.builder.s));
        if (!entry[0]) begin
          return 1'b0;
        end
        address = {entry[47:12], address[11:0]};
      end
      return bench.memory.fetched.exists(address[47:3]);
    endfunction

    // Page whose cache sets no other page in the set map uses
    function page_t new_page_free(segment_t segment, bit secondary, ref bit used[256], input int guest_index = -1,
                                  input int low = 0, input int high = 255);
      page_t page;
      int    index;
      for (int attempt = 0; attempt < 200; attempt++) begin
        index = $urandom_range(high, low);
        if (!used[index] && !used[8'(~index)]) begin
          page = new_page(segment, secondary, index, 1'b1, guest_index);
          if (!used[page.primary_group[7:0]] && !(secondary && used[page.secondary_group[7:0]])) begin
            used[page.primary_group[7:0]] = 1'b1;
            if (secondary) begin
              used[page.secondary_group[7:0]] = 1'b1;
            end
            return page;
          end
        end
      end
      bench.fail("no free cache set left for a page");
      return page;
    endfunction

    // Decoy entries that must never match
    function void add_decoys(page_t page);
      bit [39:0] vsid;
      vsid = page.segment.vsid;
      if (bench.builder.used_slots(page.secondary ? page.secondary_address : page.primary_address) > 3) begin
        return;
      end
      void'(bench.builder.add_pte(page.segment.guest, vsid, page.request.ea, page.segment.page_size,
                                    36'(random64()), 12'hBAD, page.secondary, -1, 1'b0));
      void'(bench.builder.add_pte(page.segment.guest, vsid, page.request.ea, page.segment.page_size,
                                    36'(random64()), 12'hBAD, page.secondary, -1, 1'b1, 2'd3, !page.secondary, 1'b1));
      void'(bench.builder.add_pte(page.segment.guest, vsid, page.request.ea, page.segment.page_size,
                                    36'(random64()), 12'hBAD, page.secondary, -1, 1'b1,
                                    page.segment.page_size == 2'd0 ? 2'd1 : 2'd0));
      void'(bench.builder.add_pte(page.segment.guest, vsid ^ 40'h1, page.request.ea, page.segment.page_size,
                                    36'(random64()), 12'hBAD, page.secondary));
    endfunction

    function void add_segment_decoys(segment_t segment);
      if (bench.builder.used_slots(bench.model.segment_address(segment_request(segment, {segment.esid, 28'h0}),
                                                               bench.builder.s)) > 2) begin
        return;
      end
      void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid, 40'(random64()), 2'd3));
      void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid, 40'(random64()),
                                    segment.page_size, -1, 1'b0));
      void'(bench.builder.add_ste(segment.partition ^ 12'h100, segment.process, segment.esid,
                                    40'(random64()), segment.page_size));
      void'(bench.builder.add_ste(segment.partition, segment.process ^ 20'h1, segment.esid,
                                    40'(random64()), segment.page_size));
    endfunction

    task setup(settings_t s);
      bench.memory.clear();
      bench.builder.use_settings(s);
    endtask


    // ==========================================================================
    // Helpers shared by the runs
    // ==========================================================================

    function void shuffled(int low, int high, ref int values[$]);
      values.delete();
      for (int value = low; value <= high; value++) begin
        values.push_back(value);
      end
      values.shuffle();
    endfunction

    task standard_start(settings_t s);
      setup(s);
      power_on();
      program_settings(s);
    endtask

    task l2_profile(int latency_min, int latency_max, int arready_pct = 80, int gap_pct = 10);
      bench.l2_latency_min = latency_min;
      bench.l2_latency_max = latency_max;
      bench.l2_arready_pct = arready_pct;
      bench.l2_gap_pct     = gap_pct;
    endtask

    // Sends one request alone and returns its id
    task send_alone(request_t request, output int id, input int settle = 16);
      ticks(settle);
      id = send(request);
      wait_idle(5000, "single request");
    endtask

    // Measures one hit with nothing else running
    task measure_hit(page_t page, int expected_cycles, string what, inout int worst);
      int id;
      int reads;
      int latency;
      reads = bench.l2_reads_total;
      send_alone(page.request, id, 20);
      latency = latency_of(id);
      bench.check(bench.l2_reads_total == reads,
                    $sformatf("%s: a hit read memory (%0d reads)", what, bench.l2_reads_total - reads));
      bench.check(result_of(id).fault == FAULT_NONE, $sformatf("%s: the hit faulted", what));
      bench.check(latency == expected_cycles,
                    $sformatf("%s: hit took %0d cycles, the specification states %0d", what, latency, expected_cycles));
      bench.check(latency <= HIT_LIMIT_CYCLES,
                    $sformatf("%s: hit took %0d cycles, beyond the limit of %0d", what, latency, HIT_LIMIT_CYCLES));
      $display("INFO %s: %0d cycles", what, latency);
      if (latency > worst) begin
        worst = latency;
      end
    endtask

    // ==========================================================================
    // workload: hit-and-fill traffic, then a window of primary hits
    // ==========================================================================

    task run_workload();
      segment_t segments[$];
      page_t    hot[$];
      page_t    cold[$];
      int       indices[$];
      int       guest_indices[$];
      int       next_index;
      int       next_guest;
      segment_t segment;
      page_t    page;
      int       start_cycle;
      int       start_count;
      int       window;
      int       answered;
      int       reads;
      int       percent;

      standard_start(standard);
      l2_profile(6, 30);

      // Hot pages: own cache and host-cache sets, cold pages on 70 to 8F only
      shuffled(0, 8'hFF, indices);
      foreach (indices[i]) begin
        if (indices[i] >= 8'h70 && indices[i] <= 8'h8F) begin
          indices[i] = -1;
        end
      end
      indices = indices.find(value) with (value >= 0);
      shuffled(8'h40, 8'hFF, guest_indices);
      next_index = 0;
      next_guest = 0;
      for (int number = 0; number < 14; number++) begin
        segment = new_segment(number >= 10, 2'(number % 2));
        segments.push_back(segment);
        for (int group = 0; group < 4; group++) begin
          automatic int index = indices[next_index];
          automatic longint exact;
          next_index++;
          page = new_page(segment, 1'b0, index, 1'b1, segment.guest ? guest_indices[next_guest] : -1);
          next_guest++;
          hot.push_back(page);
          exact = longint'(page.primary_group);
          if (segment.page_size == 2'd0) begin
            page = new_page(segment, 1'b0, -1, 1'b1, segment.guest ? guest_indices[next_guest] : -1,
                            1'b1, exact);
            next_guest++;
            hot.push_back(page);
          end
        end
      end

      // Cold pages on sets that no hot page uses
      for (int number = 0; number < 2; number++) begin
        segment = new_segment(1'b0, 2'(number));
        for (int count = 0; count < 40; count++) begin
          page = new_page(segment, count % 5 == 4, 8'h70 + int'($urandom_range(31)), count % 7 != 6);
          cold.push_back(page);
        end
      end

      // Warm the hot set
      foreach (hot[i]) begin
        void'(send(hot[i].request));
      end
      wait_idle(20000, "workload warm-up");

      // Hit and fill
      for (int count = 0; count < 3000; count++) begin
        if ($urandom_range(99) < 80) begin
          void'(send(hot[$urandom_range(hot.size() - 1)].request));
        end else begin
          void'(send(cold[$urandom_range(cold.size() - 1)].request));
        end
      end
      wait_idle(40000, "workload hit and fill");

      // Window of primary hits
      reads  = bench.l2_reads_total;
      window = 1500;
      for (int count = 0; count < 2000; count++) begin
        void'(send(hot[$urandom_range(hot.size() - 1)].request));
      end
      start_count = bench.responded;
      while (bench.responded < start_count + 100) begin
        tick();
      end
      start_count = bench.responded;
      start_cycle = int'(bench.cycle);
      repeat (window) tick();
      answered = bench.responded - start_count;
      wait_idle(10000, "workload window");
      percent = (answered * 100) / window;
      bench.check(bench.l2_reads_total == reads,
                    $sformatf("the hit window read memory %0d times", bench.l2_reads_total - reads));
      bench.check(percent >= 100,
                    $sformatf("primary hits ran at %0d translations in %0d cycles", answered, window));
      $display("INFO window of %0d cycles from cycle %0d: %0d translations", window, start_cycle, answered);
      $display("FIGURE hit_throughput_pct %0d", percent);
    endtask

    // ==========================================================================
    // latency: hits without contention
    // ==========================================================================

    task run_latency();
      page_t    pages[$];
      int       kinds[$];
      int       indices[$];
      int       guest_indices[$];
      segment_t segment;
      page_t    page;
      int       worst;
      int       id;
      string    names[4];
      bit       used[256];

      names = '{"native primary", "native secondary", "guest primary", "guest secondary"};
      standard_start(standard);
      l2_profile(4, 12);
      shuffled(0, 255, indices);
      shuffled(8'h40, 8'hFF, guest_indices);

      for (int kind = 0; kind < 4; kind++) begin
        for (int size = 0; size < 3; size++) begin
          segment = new_segment(kind >= 2, 2'(size));
          page    = new_page_free(segment, kind % 2 == 1, used, kind >= 2 ? guest_indices.pop_front() : -1);
          pages.push_back(page);
          kinds.push_back(kind);
        end
      end

      // Warm each page alone
      foreach (pages[i]) begin
        send_alone(pages[i].request, id, 4);
        bench.check(result_of(id).fault == FAULT_NONE, "latency page did not translate");
      end

      worst = 0;
      for (int round = 0; round < 2; round++) begin
        foreach (pages[i]) begin
          measure_hit(pages[i], kinds[i] % 2 == 1 ? SECONDARY_HIT_CYCLES : PRIMARY_HIT_CYCLES,
                      $sformatf("%s hit, page size %0d", names[kinds[i]], pages[i].segment.page_size), worst);
        end
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
    endtask

    // ==========================================================================
    // walks: native walks, merges and set sharing
    // ==========================================================================

    task walks_slb_miss_then_hit(bit guest);
      segment_t segment;
      segment_t others[$];
      page_t    primary_page;
      page_t    secondary_page;
      page_t    page;
      int       id;
      int       segment_reads;
      int       group_reads;
      bit [47:0] segment_address;

      flush();
      segment        = new_segment(guest, 2'd0);
      primary_page   = new_page(segment, 1'b0, 8'h10, 1'b1, guest ? 8'h50 : -1);
      secondary_page = new_page(segment, 1'b1, 8'h20, 1'b1, guest ? 8'h51 : -1);
      void'(send(primary_page.request));
      void'(send(secondary_page.request));
      wait_idle(5000, "DR-01 warm-up");

      // Sixteen other segments push it out of the SLB
      for (int number = 0; number < SLB_ENTRIES; number++) begin
        others.push_back(new_segment(1'b0, 2'd0));
        page = new_page(others[number], 1'b0, 8'h30 + number);
        void'(send(page.request));
      end
      wait_idle(10000, "DR-01 SLB eviction");

      segment_address = bench.model.segment_address(primary_page.request, bench.settings_now);
      segment_reads   = reads_of(segment_address);
      group_reads     = reads_of(primary_page.primary_address) + reads_of(secondary_page.primary_address) +
                        reads_of(secondary_page.secondary_address);
      send_alone(primary_page.request, id);
      bench.check(result_of(id).fault == FAULT_NONE, "DR-01: the primary page did not translate");
      send_alone(secondary_page.request, id);
      bench.check(result_of(id).fault == FAULT_NONE, "DR-01: the secondary page did not translate");
      bench.check(reads_of(segment_address) == segment_reads + 1,
                    $sformatf("DR-01: the evicted segment was read %0d times", reads_of(segment_address) - segment_reads));
      bench.check(reads_of(primary_page.primary_address) + reads_of(secondary_page.primary_address) +
                    reads_of(secondary_page.secondary_address) == group_reads,
                    "DR-01: a group still cached was read again after the SLB miss");
    endtask

    task walks_merges_sweep();
      for (int round = 0; round < 24; round++) begin
        walks_merges(4 + (round % 8) * 4 + int'($urandom_range(3)));
      end
    endtask

    task walks_merges(int latency = 20);
      segment_t segment;
      segment_t neighbour;
      page_t    pages[$];
      page_t    page;
      page_t    warm;
      bit [47:0] segment_address;
      int       segment_reads;
      int       shared_reads;
      bit       used[256];
      int       primary_reads;
      int       secondary_reads;

      flush();
      l2_profile(latency, latency + 10);
      segment   = new_segment(1'b0, 2'd0);
      neighbour = new_segment(1'b0, 2'd1);
      warm      = new_page_free(neighbour, 1'b0, used);

      // Six pages of one empty group, one group shared with another segment
      do begin
        page = new_page_free(segment, 1'b0, used);
      end while (bench.builder.used_slots(page.primary_address) != 1);
      pages.push_back(page);
      for (int count = 0; count < 5; count++) begin
        pages.push_back(new_page(segment, 1'b0, -1, count != 3, -1, 1'b1, longint'(page.primary_group)));
      end
      pages.push_back(new_page(neighbour, 1'b0, -1, 1'b1, -1, 1'b1, longint'(page.primary_group)));

      // And a secondary group that three requests want
      page = new_page_free(segment, 1'b1, used);
      for (int count = 0; count < 3; count++) begin
        pages.push_back(page);
      end
      void'(send(warm.request));
      wait_idle(5000, "merge warm-up");

      segment_address = bench.model.segment_address(pages[0].request, bench.settings_now);
      segment_reads   = reads_of(segment_address);
      shared_reads    = reads_of(pages[0].primary_address);
      primary_reads   = reads_of(page.primary_address);
      secondary_reads = reads_of(page.secondary_address);
      foreach (pages[i]) begin
        void'(send(pages[i].request));
      end
      wait_idle(5000, "merges");
      bench.check(reads_of(segment_address) == segment_reads + 1,
                  $sformatf("merge: the segment group was read %0d times", reads_of(segment_address) - segment_reads));
      bench.check(reads_of(pages[0].primary_address) == shared_reads + 1,
                  $sformatf("merge with reads of %0d cycles: the shared group was read %0d times", latency,
                            reads_of(pages[0].primary_address) - shared_reads));
      bench.check(reads_of(page.primary_address) == primary_reads + 1 &&
                  reads_of(page.secondary_address) == secondary_reads + 1,
                  $sformatf("merge: the secondary page's groups were read %0d and %0d times",
                            reads_of(page.primary_address) - primary_reads,
                            reads_of(page.secondary_address) - secondary_reads));
      l2_profile(4, 24);
    endtask

    task walks_same_set();
      segment_t segments[$];
      page_t    page;
      page_t    pages[$];

      flush();
      l2_profile(5, 40, 90, 0);
      for (int number = 0; number < 6; number++) begin
        segments.push_back(new_segment(1'b0, 2'(number % 2)));
        page = new_page(segments[number], 1'b0, 8'h90 + number);
        void'(send(page.request));
      end
      wait_idle(5000, "set sharing warm-up");

      // Three groups on one set, two pages each, all at once
      for (int trial = 0; trial < 6; trial++) begin
        automatic int index = 8'hA0 + trial;
        pages.delete();
        for (int group = 0; group < 3; group++) begin
          page = new_page(segments[(trial + group) % 6], 1'b0, index);
          pages.push_back(page);
          pages.push_back(new_page(segments[(trial + group + 3) % 6], group == 1, -1, 1'b1, -1, 1'b1,
                                   longint'(page.primary_group)));
        end
        foreach (pages[i]) begin
          void'(send(pages[i].request));
        end
        wait_idle(5000, "DR-02 groups on one set");
        foreach (pages[i]) begin
          void'(send(pages[i].request));
        end
        wait_idle(5000, "DR-02 second pass");
      end
      l2_profile(4, 24);
    endtask

    // Page at a given address, its entry in the group asked for
    function page_t page_at(segment_t segment, bit [63:0] ea, bit secondary, bit map = 1'b1);
      page_t page;
      bit [1:0] size;
      size = segment.page_size;
      page.request           = segment_request(segment, ea);
      page.segment           = segment;
      page.secondary         = secondary;
      page.guest_frame       = '0;
      page.primary_group     = bench.builder.page_group(segment.guest, segment.vsid, ea, size, 1'b0);
      page.secondary_group   = bench.builder.page_group(segment.guest, segment.vsid, ea, size, 1'b1);
      page.primary_address   = bench.builder.page_group_real(segment.guest, segment.vsid, ea, size, 1'b0);
      page.secondary_address = bench.builder.page_group_real(segment.guest, segment.vsid, ea, size, 1'b1);
      if (map) begin
        void'(bench.builder.add_pte(segment.guest, segment.vsid, ea, size, 36'(random64()), 12'($urandom),
                                    secondary));
      end
      return page;
    endfunction

    task walks_secondary();
      segment_t segment;
      page_t    page;
      page_t    sibling;
      int       id;
      int       reads;
      int       primary_reads;
      int       secondary_reads;

      flush();
      segment = new_segment(1'b0, 2'd0);
      page    = new_page(segment, 1'b1, 8'hB0);

      // Same primary group, entry in the same secondary group
      sibling = page_at(segment, bench.builder.ea_for_group(segment.esid, segment.vsid, 2'd0, page.primary_group,
                                                            1'b0, 1'b0, 28'($urandom)), 1'b1);
      bench.check(sibling.secondary_group == page.secondary_group, "DR-03 sibling page was not built as meant");
      primary_reads   = reads_of(page.primary_address);
      secondary_reads = reads_of(page.secondary_address);
      send_alone(page.request, id);
      bench.check(result_of(id).fault == FAULT_NONE, "DR-03: secondary page did not translate");
      bench.check(reads_of(page.primary_address) == primary_reads + 1 &&
                  reads_of(page.secondary_address) == secondary_reads + 1,
                  "DR-03: a cold secondary page should read each group once");

      // A cached primary with no match is not fetched again
      send_alone(sibling.request, id);
      bench.check(result_of(id).fault == FAULT_NONE, "DR-03: second secondary page did not translate");
      bench.check(reads_of(page.primary_address) == primary_reads + 1 &&
                  reads_of(page.secondary_address) == secondary_reads + 1,
                  "DR-03: a cached group was fetched again for a secondary-group hit");
      reads = bench.l2_reads_total;
      send_alone(page.request, id);
      send_alone(sibling.request, id);
      bench.check(bench.l2_reads_total == reads, "DR-03: secondary-group hits read memory");
    endtask

    task walks_segment_burst();
      segment_t segment;
      segment_t others[$];
      page_t    pages[$];
      page_t    page;
      bit [47:0] segment_address;
      int       segment_reads;

      flush();
      l2_profile(12, 12, 100, 0);
      segment = new_segment(1'b0, 2'd0);
      for (int count = 0; count < 40; count++) begin
        pages.push_back(new_page(segment, count % 4 == 3, -1, count % 9 != 8));
      end
      for (int number = 0; number < SLB_ENTRIES - 1; number++) begin
        others.push_back(new_segment(1'b0, 2'(number % 3)));
        pages.push_back(new_page(others[number], 1'b0));
      end
      segment_address = bench.model.segment_address(pages[0].request, bench.settings_now);
      segment_reads   = reads_of(segment_address);
      for (int number = 0; number < 40; number++) begin
        void'(send(pages[number].request));
      end
      wait_idle(10000, "DR-05 burst");
      bench.check(reads_of(segment_address) == segment_reads + 1,
                  $sformatf("DR-05: one missing segment was walked %0d times", reads_of(segment_address) - segment_reads));

      // Fifteen more segments fill the SLB exactly
      for (int number = 40; number < pages.size(); number++) begin
        void'(send(pages[number].request));
      end
      wait_idle(10000, "DR-05 SLB fill");
      segment_reads = bench.l2_segment_reads;
      void'(send(pages[0].request));
      for (int number = 40; number < pages.size(); number++) begin
        void'(send(pages[number].request));
      end
      wait_idle(10000, "DR-05 SLB hits");
      bench.check(bench.l2_segment_reads == segment_reads,
                    $sformatf("DR-05: %0d segment walks with sixteen segments in a 16-entry SLB",
                              bench.l2_segment_reads - segment_reads));
      l2_profile(4, 24);
    endtask

    // Pages A and B unmapped, each one's primary set the other's secondary set
    task walks_crossed_sets(bit mapped);
      segment_t  segment_a;
      segment_t  segment_b;
      page_t     page_a;
      page_t     page_b;
      bit [27:0] group_a;
      bit [27:0] group_b;
      bit [27:0] mask;
      int        ids[$];

      flush();
      l2_profile(5, 30, 80, 10);
      mask      = size_mask(bench.builder.s.hpt_size);
      segment_a = new_segment(1'b0, 2'd0);
      segment_b = new_segment(1'b0, 2'd0);
      group_a   = 28'($urandom) & mask;
      group_b   = ~group_a & mask;
      group_b[7:0]  = ~group_a[7:0];
      group_b[11:8] = group_b[11:8] ^ 4'h5;
      page_a = new_page(segment_a, 1'b1, -1, mapped, -1, 1'b1, longint'(group_a));
      page_b = new_page(segment_b, 1'b1, -1, mapped, -1, 1'b1, longint'(group_b));
      page_a.primary_group = bench.builder.page_group(1'b0, segment_a.vsid, page_a.request.ea, 2'd0, 1'b0);
      bench.check(page_a.primary_group[7:0] == page_b.secondary_group[7:0] &&
                    page_a.secondary_group[7:0] == page_b.primary_group[7:0] &&
                    page_a.primary_group != page_b.secondary_group &&
                    page_a.secondary_group != page_b.primary_group,
                    "crossed-set pages were not built as meant");
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(page_a.request));
        ids.push_back(send(page_b.request));
      end
      wait_idle(6000, "crossed sets");
      foreach (ids[i]) begin
        expect_fault(ids[i], mapped ? FAULT_NONE : FAULT_PAGE, "crossed sets");
      end
      l2_profile(4, 24);
    endtask

    // Segments A (absent) and B (present) whose entries share one group
    task walks_shared_segment_group();
      segment_t present;
      segment_t absent;
      segment_t other_process;
      page_t    page;
      int       ids_absent[$];
      int       ids_present[$];
      request_t request;

      flush();
      present            = new_segment(1'b0, 2'd0);
      absent             = present;
      absent.esid[35:28] = present.esid[35:28] ^ 8'h5A;
      other_process      = present;
      other_process.process[19:12] = present.process[19:12] ^ 8'h21;
      other_process.esid[27:20]    = present.esid[27:20] ^ 8'h21;
      page = new_page(present, 1'b0);
      bench.check(bench.model.segment_address(segment_request(absent, {absent.esid, 28'h0}), bench.settings_now) ==
                    bench.model.segment_address(segment_request(present, {present.esid, 28'h0}), bench.settings_now) &&
                    bench.model.segment_address(segment_request(other_process, {other_process.esid, 28'h0}), bench.settings_now) ==
                    bench.model.segment_address(segment_request(present, {present.esid, 28'h0}), bench.settings_now),
                    "shared segment group was not built as meant");
      for (int count = 0; count < 3; count++) begin
        request = page.request;
        request.ea[63:28] = absent.esid;
        ids_absent.push_back(send(request));
        ids_present.push_back(send(page.request));
        request = page.request;
        request.ea[63:28] = other_process.esid;
        request.process   = other_process.process;
        ids_absent.push_back(send(request));
      end
      wait_idle(5000, "shared segment group");
      foreach (ids_absent[i]) begin
        expect_fault(ids_absent[i], FAULT_SEGMENT, "absent segment beside a present one");
      end
      foreach (ids_present[i]) begin
        expect_fault(ids_present[i], FAULT_NONE, "present segment beside an absent one");
      end
    endtask

    task walks_entry_forms();
      segment_t segment;
      page_t    pages[$];
      page_t    page;

      flush();
      for (int size = 0; size < 3; size++) begin
        // A segment whose group is still empty
        do begin
          segment = new_segment(1'b0, 2'(size), 1'b0);
        end while (bench.builder.free_slot(bench.model.segment_address(segment_request(segment, {segment.esid, 28'h0}),
                                                                      bench.settings_now)) != 0 ||
                   bench.builder.used_slots(bench.model.segment_address(segment_request(segment, {segment.esid, 28'h0}),
                                                                       bench.settings_now)) != 0);
        add_segment_decoys(segment);
        void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid, segment.vsid,
                                      segment.page_size));
        void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid, 40'(random64()),
                                      segment.page_size));
        void'(bench.builder.add_ste(segment.partition, segment.process, segment.esid ^ 36'h8_0000_0000,
                                      40'(random64()), segment.page_size));
        for (int count = 0; count < 4; count++) begin
          do begin
            page = new_page(segment, count % 2 == 1, -1, 1'b0);
          end while (bench.builder.used_slots(page.secondary ? page.secondary_address : page.primary_address) != 0);
          add_decoys(page);
          void'(bench.builder.add_pte(1'b0, segment.vsid ^ 40'h80_0000_0000, page.request.ea, segment.page_size,
                                        36'(random64()), 12'hBAD, page.secondary));
          void'(bench.builder.add_pte(1'b0, segment.vsid, page.request.ea, segment.page_size,
                                        36'(random64()), 12'($urandom), page.secondary));
          void'(bench.builder.add_pte(1'b0, segment.vsid, page.request.ea, segment.page_size,
                                        36'(random64()), 12'hBAD, page.secondary));
          pages.push_back(page);

          // Another frame of the same page
          page.request.ea[23:12] = page.request.ea[23:12] ^ 12'hFFF;
          if (segment.page_size != 2'd0) begin
            pages.push_back(page);
          end
        end
      end
      foreach (pages[i]) begin
        void'(send(pages[i].request));
      end
      wait_idle(5000, "entry forms");
      foreach (pages[i]) begin
        void'(send(pages[i].request));
      end
      wait_idle(5000, "entry forms again");
    endtask

    task walks_tag_reuse();
      segment_t segment;
      page_t    pages[$];

      flush();
      segment = new_segment(1'b0, 2'd1);
      for (int count = 0; count < 6; count++) begin
        pages.push_back(new_page(segment, count == 4, -1, count != 5));
      end
      for (int limit = 1; limit <= 2; limit++) begin
        bench.lsu_tag_limit = limit;
        for (int count = 0; count < 24; count++) begin
          void'(send(pages[$urandom_range(pages.size() - 1)].request));
        end
        wait_idle(10000, "tag reuse");
      end
      bench.lsu_tag_limit = 64;
    endtask

    function string span_text(int values[$]);
      int low;
      int high;
      low  = values[0];
      high = values[0];
      foreach (values[i]) begin
        low  = values[i] < low ? values[i] : low;
        high = values[i] > high ? values[i] : high;
      end
      return $sformatf("%0d to %0d", low, high);
    endfunction

    function string entry_text(int values[$]);
      string text;
      text = "";
      foreach (values[i]) begin
        text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
      end
      return text;
    endfunction

    // A native group on a free set, empty in memory, whose neighbour on the
    // same set (group bit 8 inverted) is empty too
    function bit [27:0] empty_group_pair(ref bit used[256]);
      bit [27:0] group;
      for (int attempt = 0; attempt < 400; attempt++) begin
        group = 28'($urandom) & size_mask(bench.builder.s.hpt_size);
        if (!used[group[7:0]] && !used[8'(~group[7:0])] &&
            bench.builder.used_slots(bench.model.group_address(1'b0, group, bench.builder.s)) == 0 &&
            bench.builder.used_slots(bench.model.group_address(1'b0, group ^ 28'h100, bench.builder.s)) == 0) begin
          used[group[7:0]] = 1'b1;
          return group;
        end
      end
      bench.fail("testbench fault: no empty group pair on a free set");
      return group;
    endfunction

    // LW-06 and LW-07. Memory timing is fixed, so each trial moves request B
    // one cycle later against the end of A's walk of group G: B follows the
    // walk, joins it in its end cycle, is woken by its merge window, or hits.
    // Four more requests of G follow B. C leads group G' of the same set,
    // right behind them or, with refill_first, right ahead of B, so that its
    // read waits on the set rule alone and returns at the shortest latency.
    // Every request looked at the set before C's fill could start, so each
    // group is read once.
    task walks_end_sweep(int run_length, int latency, bit refill_first = 1'b0);
      segment_t segment;
      page_t    page_a;
      page_t    page_b;
      page_t    page_c;
      page_t    others[$];
      bit       used[256];
      int       id_a;
      int       id_b;
      int       id_c;
      int       ids[$];
      int       offsets[$];
      int       group_reads;
      int       refill_reads;
      bit [27:0] group;
      string    what;

      what = run_length > 0 ? $sformatf("an idle cycle after every %0d beats", run_length) : "beats back to back";
      what = $sformatf("%s%s, latency %0d", refill_first ? "C first, " : "", what, latency);
      flush();
      l2_profile(latency, latency, 100, 0);
      segment = new_segment(1'b0, 2'd0);
      page_a  = new_page_free(segment, 1'b0, used);
      send_alone(page_a.request, id_a);
      for (int delay = 0; delay < 24; delay++) begin
        group  = empty_group_pair(used);
        page_a = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group));
        page_b = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group));
        page_c = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group ^ 28'h100));
        others.delete();
        for (int count = 0; count < 4; count++) begin
          others.push_back(new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group)));
        end
        group_reads  = reads_of(page_a.primary_address);
        refill_reads = reads_of(page_c.primary_address);
        for (int run = 0; run_length > 0 && run < 8; run++) begin
          bench.l2_beat_runs.push_back(run_length);
        end
        id_a = send(page_a.request);
        ticks(delay);
        if (refill_first) begin
          id_c = send(page_c.request);
        end
        id_b = send(page_b.request);
        ids.delete();
        foreach (others[i]) begin
          ids.push_back(send(others[i].request));
        end
        if (!refill_first) begin
          id_c = send(page_c.request);
        end
        wait_idle(3000, $sformatf("walk end met %0d cycles after its leader, %s", delay, what));
        bench.l2_beat_runs.delete();
        bench.check(reads_of(page_a.primary_address) == group_reads + 1 &&
                    reads_of(page_c.primary_address) == refill_reads + 1,
                    $sformatf("walk end met %0d cycles after its leader, %s: group G read %0d times and G' %0d times, where each is read once",
                              delay, what, reads_of(page_a.primary_address) - group_reads,
                              reads_of(page_c.primary_address) - refill_reads));
        expect_fault(id_b, FAULT_NONE, "request meeting a walk's end");
        foreach (ids[i]) begin
          expect_fault(ids[i], FAULT_NONE, "request behind one meeting a walk's end");
        end
        expect_fault(id_c, FAULT_NONE, "request refilling the set after a walk's end");
        offsets.push_back(int'(bench.done[id_b].accept_cycle - bench.l2_last_beat[page_a.primary_address]));
      end
      $display("INFO LW-06 and LW-07 group sweep, %s: B accepted %s cycles from the last beat of the walk",
               what, span_text(offsets));
      l2_profile(4, 24);
    endtask

    // LW-07 on segment walks: B misses the SLB on A's segment and meets the
    // segment walk's end, one cycle later each trial. Both share a group, so
    // the segment and the group are each read once.
    task walks_segment_end_sweep();
      segment_t  segment;
      page_t     page_a;
      page_t     page_b;
      bit        used[256];
      bit [47:0] segment_address;
      int        segment_reads;
      int        group_reads;
      int        id_a;
      int        id_b;
      int        offsets[$];

      flush();
      l2_profile(1, 1, 100, 0);
      for (int delay = 0; delay < 20; delay++) begin
        segment         = new_segment(1'b0, 2'(delay % 2));
        page_a          = new_page_free(segment, 1'b0, used);
        page_b          = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(page_a.primary_group));
        segment_address = bench.model.segment_address(page_a.request, bench.settings_now);
        segment_reads   = reads_of(segment_address);
        group_reads     = reads_of(page_a.primary_address);
        if (delay % 4 == 3) begin
          bench.l2_beat_runs = '{1, 1, 1, 1};
        end
        id_a = send(page_a.request);
        ticks(delay);
        id_b = send(page_b.request);
        wait_idle(3000, $sformatf("segment walk end met %0d cycles after its leader", delay));
        bench.l2_beat_runs.delete();
        bench.check(reads_of(segment_address) == segment_reads + 1 && reads_of(page_a.primary_address) == group_reads + 1,
                    $sformatf("segment walk end met %0d cycles after its leader: segment read %0d times, group %0d times",
                              delay, reads_of(segment_address) - segment_reads,
                              reads_of(page_a.primary_address) - group_reads));
        expect_fault(id_a, FAULT_NONE, "segment walk leader");
        expect_fault(id_b, FAULT_NONE, "request meeting a segment walk's end");
        offsets.push_back(int'(bench.done[id_b].accept_cycle - bench.l2_last_beat[segment_address]));
      end
      $display("INFO LW-07 segment sweep: B accepted %s cycles from the last beat of the segment read",
               span_text(offsets));
      l2_profile(4, 24);
    endtask

    task run_walks();
      standard_start(standard);
      l2_profile(4, 24);
      walks_slb_miss_then_hit(1'b0);
      walks_merges_sweep();
      walks_same_set();
      walks_secondary();
      walks_segment_burst();
      walks_crossed_sets(1'b0);
      walks_crossed_sets(1'b1);
      walks_shared_segment_group();
      walks_entry_forms();
      walks_tag_reuse();
      walks_end_sweep(0, 1);
      walks_end_sweep(1, 1);
      walks_end_sweep(2, 1);
      walks_end_sweep(1, 3);
      walks_end_sweep(2, 3);
      walks_end_sweep(0, 1, 1'b1);
      walks_end_sweep(1, 1, 1'b1);
      walks_end_sweep(2, 1, 1'b1);
      walks_end_sweep(0, 0, 1'b1);
      walks_end_sweep(1, 0, 1'b1);
      walks_segment_end_sweep();
    endtask

    // ==========================================================================
    // faults: translation faults, bus errors, partition and disabled
    // ==========================================================================

    // Requests that need a read ending in an error, then the same without it
    task fault_bus_case(request_t request, bit [47:0] address, int beat, bit [1:0] resp,
                                  request_t bystander, string what);
      int ids[$];
      int id;
      int reads;

      flush();
      bench.memory.inject_error(address, beat, resp);
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(request));
        if (count == 0) begin
          void'(send(bystander));
        end
      end
      wait_idle(5000, what);
      foreach (ids[i]) begin
        expect_fault(ids[i], FAULT_BUS, what);
      end

      // Nothing was installed
      bench.memory.clear_error(address);
      reads = reads_of(address);
      send_alone(request, id);
      bench.check(reads_of(address) == reads + 1,
                    $sformatf("%s: the failed read was not made again (%0d reads)", what, reads_of(address) - reads));
      bench.check(result_of(id).fault != FAULT_BUS, $sformatf("%s: a later walk still ended with a bus fault", what));
    endtask

    task run_faults();
      segment_t  segment;
      segment_t  missing;
      segment_t  bystander_segment;
      page_t     page;
      page_t     secondary_page;
      page_t     unmapped;
      page_t     bystander;
      page_t     neighbour;
      request_t  request;
      int        ids[$];
      int        id;
      int        reads;
      int        secondary_reads;
      bit [1:0]  resp;
      bit [47:0] address;

      standard_start(standard);
      l2_profile(4, 24);
      bystander_segment = new_segment(1'b0, 2'd1);
      bystander         = new_page(bystander_segment, 1'b0, 8'hF0);

      // Segment faults with followers
      for (int number = 0; number < 3; number++) begin
        missing = new_segment(1'b0, 2'(number), 1'b0);
        unmapped = new_page(missing, 1'b0, -1, 1'b0);
        reads    = reads_of(bench.model.segment_address(unmapped.request, bench.settings_now));
        ids.delete();
        for (int count = 0; count < 3; count++) begin
          request = unmapped.request;
          request.ea[27:12] = 16'($urandom);
          ids.push_back(send(request));
        end
        wait_idle(5000, "segment faults");
        foreach (ids[i]) begin
          expect_fault(ids[i], FAULT_SEGMENT, "segment fault with followers");
        end
        bench.check(reads_of(bench.model.segment_address(request, bench.settings_now)) == reads + 1,
                    "segment fault: followers walked the segment again");
      end

      // Page faults with followers
      segment  = new_segment(1'b0, 2'd0);
      unmapped = new_page(segment, 1'b0, 8'h60, 1'b0);
      page     = new_page(segment, 1'b0, -1, 1'b0, -1, 1'b1, longint'(unmapped.primary_group));
      add_decoys(unmapped);
      ids.delete();
      reads           = reads_of(unmapped.primary_address);
      secondary_reads = reads_of(unmapped.secondary_address);
      for (int count = 0; count < 4; count++) begin
        ids.push_back(send(unmapped.request));
      end
      ids.push_back(send(page.request));
      wait_idle(5000, "page faults");
      foreach (ids[i]) begin
        expect_fault(ids[i], FAULT_PAGE, "page fault with followers");
      end
      bench.check(reads_of(unmapped.primary_address) == reads + 1 &&
                  reads_of(unmapped.secondary_address) == secondary_reads + 1,
                    "page fault: each group should be read once");

      // Bus errors on every beat of every read kind
      for (int beat = 0; beat < 4; beat++) begin
        resp    = (beat % 2 == 0) ? 2'd2 : 2'd3;
        segment = new_segment(1'b0, 2'(beat % 3));
        page    = new_page(segment, 1'b0, 8'h80 + beat);
        address = bench.model.segment_address(page.request, bench.settings_now);
        fault_bus_case(page.request, address, beat, resp, bystander.request,
                       $sformatf("bus error on beat %0d of a segment read", beat));

        segment = new_segment(1'b0, 2'(beat % 2));
        page    = new_page(segment, 1'b0, 8'h88 + beat);
        fault_bus_case(page.request, page.primary_address, beat, resp, bystander.request,
                       $sformatf("bus error on beat %0d of a primary group read", beat));

        secondary_page = new_page(segment, 1'b1, 8'hC0 + beat);
        fault_bus_case(secondary_page.request, secondary_page.secondary_address, beat, resp ^ 2'd1,
                       bystander.request, $sformatf("bus error on beat %0d of a secondary group read", beat));
      end

      // EXOKAY beats carry data
      flush();
      segment = new_segment(1'b0, 2'd0);
      for (int beat = 0; beat < 4; beat++) begin
        page = new_page(segment, 1'b0, 8'hD0 + beat, 1'b1, -1, 1'b1);
        bench.memory.inject_error(page.primary_address, beat, 2'd1);
        ids.push_back(send(page.request));
      end
      wait_idle(5000, "EXOKAY beats");
      for (int beat = 0; beat < 4; beat++) begin
        expect_fault(ids[ids.size() - 4 + beat], FAULT_NONE, $sformatf("EXOKAY on beat %0d", beat));
      end
      bench.memory.clear_errors();

      // Partition faults read nothing
      flush();
      segment = new_segment(1'b0, 2'd0);
      page    = new_page(segment, 1'b0);
      reads   = bench.l2_reads_total;
      ids.delete();
      request = page.request;
      request.partition = 12'h123;
      ids.push_back(send(request));
      request.partition = GUEST_ID ^ 12'h800;
      ids.push_back(send(request));
      request.partition = {4'h0, GUEST_ID[7:0]};
      ids.push_back(send(request));
      wait_idle(2000, "partition faults");
      foreach (ids[i]) begin
        expect_fault(ids[i], FAULT_PARTITION, "partition fault");
      end
      bench.check(bench.l2_reads_total == reads, "a partition fault read memory");

      // Guest partition while guests are off
      set_ctrl(1'b1, 1'b0);
      request = page.request;
      request.partition = GUEST_ID;
      send_alone(request, id);
      expect_fault(id, FAULT_PARTITION, "guest partition with CTRL.GUEST at 0");
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "native request with CTRL.GUEST at 0");
      set_ctrl(1'b1, 1'b1);

      // Guest partition register at 0 makes no guest
      cfg_write(REG_GUEST_PARTITION, 32'h0);
      request.partition = 12'h0;
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "native request with GUEST_PARTITION at 0");
      request = page.request;
      request.partition = GUEST_ID;
      send_alone(request, id);
      expect_fault(id, FAULT_PARTITION, "old guest partition after GUEST_PARTITION is 0");
      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID});

      // Disabled: any walk faults, hits still translate
      neighbour = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(page.primary_group));
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "warm-up before disabling");
      set_ctrl(1'b0, 1'b1);
      reads = bench.l2_reads_total;
      begin
        settings_t enabled_settings;
        enabled_settings        = bench.settings_now;
        enabled_settings.enable = 1'b1;
        id = send_expect(page.request, bench.model.translate(page.request, enabled_settings));
        wait_idle(2000, "hit while disabled");
        expect_fault(id, FAULT_NONE, "cached page while CTRL.ENABLE is 0");
        id = send_expect(neighbour.request, bench.model.translate(neighbour.request, enabled_settings));
        wait_idle(2000, "hit while disabled");
        expect_fault(id, FAULT_NONE, "cached group while CTRL.ENABLE is 0");
      end
      bystander_segment = new_segment(1'b0, 2'd2);
      unmapped = new_page(bystander_segment, 1'b0);
      send_alone(unmapped.request, id);
      expect_fault(id, FAULT_DISABLED, "walk while CTRL.ENABLE is 0");
      request = page.request;
      request.ea[27:12] = request.ea[27:12] ^ 16'h0F0F;
      send_alone(request, id);
      expect_fault(id, FAULT_DISABLED, "group walk while CTRL.ENABLE is 0");
      flush();
      send_alone(page.request, id);
      expect_fault(id, FAULT_DISABLED, "flushed page while CTRL.ENABLE is 0");
      request.partition = GUEST_ID;
      send_alone(request, id);
      expect_fault(id, FAULT_DISABLED, "guest walk while CTRL.ENABLE is 0");
      request.partition = 12'h321;
      send_alone(request, id);
      expect_fault(id, FAULT_PARTITION, "partition fault while CTRL.ENABLE is 0");
      bench.check(bench.l2_reads_total == reads, "memory was read while CTRL.ENABLE is 0");
      set_ctrl(1'b1, 1'b1);
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "page after enabling again");
    endtask

    // ==========================================================================
    // guest: nested host walks and host faults
    // ==========================================================================

    // LW-02. Guests whose final pages share one host-cache set. Each group
    // is cached first through a neighbour page on another host set, so the
    // walks left are the host entries of the final pages, and every host
    // fill lands on the set that another request's replay has to read. The
    // requests are sent one cycle further apart each trial. In the first
    // trials the groups sit on sets of their own, and each host entry is read
    // once: a replay evicted before it read would walk again. In the last
    // ones the two groups also share a group-cache set, so each request's
    // fills can evict what the other's replay reads in either cache; they
    // must still end within the wait limit.
    task guest_host_set_sweep(segment_t first);
      segment_t second;
      segment_t owners[2];
      page_t    pages[$];
      page_t    warm[$];
      int       ids[$];
      int       reads[$];
      int       count;
      int       delay;
      bit       crossed;
      bit [7:0] index;
      string    what;

      flush();
      second = new_segment(1'b1, 2'd0);
      owners = '{first, second};
      for (int trial = 0; trial < 24; trial++) begin
        crossed = trial >= 16;
        index   = 8'hC0 + 8'(trial);
        count   = (!crossed && trial % 4 == 3) ? 3 : 2;
        delay   = crossed ? (trial - 16) : trial / 2;
        what    = $sformatf("LW-02 %0d guests on host-cache set %02h%s, %0d cycles apart", count, index,
                            crossed ? " and one group-cache set" : "", delay);
        l2_profile(trial % 16 < 8 ? 1 : 2, trial % 16 < 8 ? 1 : 9, 100, 0);
        pages.delete();
        warm.delete();
        ids.delete();
        reads.delete();
        for (int number = 0; number < count; number++) begin
          if (crossed && number == 1) begin
            pages.push_back(new_page(owners[1], 1'b0, -1, 1'b1, index, 1'b1, longint'(pages[0].primary_group ^ 28'h100)));
          end else begin
            pages.push_back(new_page(owners[number % 2], 1'b0, crossed ? 8'h80 + trial : 8'h20 + 4 * trial + number,
                                     1'b1, index));
          end
          warm.push_back(new_page(owners[number % 2], 1'b0, -1, 1'b1, 8'hE0 + 8'((3 * trial + number) % 32), 1'b1,
                                  longint'(pages[number].primary_group)));
        end
        foreach (warm[i]) begin
          void'(send(warm[i].request));
        end
        wait_idle(3000, "LW-02 groups warmed");
        foreach (pages[i]) begin
          reads.push_back(reads_of(bench.model.host_entry_address(pages[i].guest_frame, bench.settings_now)));
        end
        foreach (pages[i]) begin
          ids.push_back(send(pages[i].request));
          ticks(delay);
        end
        wait_idle(3000, what);
        foreach (pages[i]) begin
          automatic bit [47:0] address = bench.model.host_entry_address(pages[i].guest_frame, bench.settings_now);
          expect_fault(ids[i], FAULT_NONE, "guest sharing a host-cache set");
          if (!crossed) begin
            bench.check(reads_of(address) == reads[i] + 1,
                        $sformatf("%s: host entry %012h read %0d times", what, address, reads_of(address) - reads[i]));
          end
        end
      end
      l2_profile(4, 24);
    endtask

    task run_guest();
      bit        used[256];
      segment_t  segments[$];
      segment_t  segment;
      segment_t  native;
      page_t     pages[$];
      page_t     page;
      page_t     other;
      request_t  request;
      int        ids[$];
      int        id;
      int        reads;
      bit [47:0] address;
      bit [35:0] gpn;

      standard_start(standard);
      l2_profile(4, 24);

      // Cold guest pages, every page size, both groups
      for (int size = 0; size < 3; size++) begin
        segment = new_segment(1'b1, 2'(size));
        segments.push_back(segment);
        for (int count = 0; count < 4; count++) begin
          page = new_page_free(segment, count >= 2, used, 8'h40 + 4 * size + count);
          pages.push_back(page);
        end
      end

      // Read counts of one cold primary and one cold secondary page
      flush();
      page = pages[0];
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "cold guest primary page");
      bench.check(bench.l2_segment_reads >= 1 && reads_of(page.primary_address) == 1 &&
                    reads_of(bench.model.host_entry_address(page.guest_frame, bench.settings_now)) == 1,
                    "cold guest primary page: expected one segment, group and host read each");
      page = pages[2];
      reads = bench.l2_host_reads;
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "cold guest secondary page");
      bench.check(reads_of(page.secondary_address) == 1 && reads_of(page.primary_address) == 1,
                    "cold guest secondary page: expected one read of each group");

      // All pages at once, twice
      foreach (pages[i]) begin
        void'(send(pages[i].request));
        void'(send(pages[i].request));
      end
      wait_idle(8000, "guest pages");
      reads = bench.l2_reads_total;
      foreach (pages[i]) begin
        void'(send(pages[i].request));
      end
      wait_idle(8000, "guest hits");
      bench.check(bench.l2_reads_total == reads, "guest pages missed after their walks");

      // Merges on group and host walks
      flush();
      l2_profile(20, 30);
      segment = segments[0];
      page    = new_page(segment, 1'b0, 8'h33, 1'b1, 8'h77);
      other   = new_page(segment, 1'b0, -1, 1'b1, 8'h77, 1'b1, longint'(page.primary_group));
      ids.delete();
      reads = reads_of(page.primary_address);
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(page.request));
        ids.push_back(send(other.request));
      end
      wait_idle(5000, "guest merges");
      bench.check(reads_of(page.primary_address) == reads + 1, "guest merge: the group was read more than once");
      l2_profile(4, 24);

      // SLB miss then group hit for a guest
      walks_slb_miss_then_hit(1'b1);

      // Host faults: final page invalid, beyond the table, group page invalid
      flush();
      segment = segments[1];
      page    = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b0);
      ids.delete();
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(page.request));
      end
      wait_idle(5000, "host entry invalid");
      foreach (ids[i]) begin
        expect_fault(ids[i], FAULT_HOST, "final page with an invalid host entry");
      end

      segment = segments[0];
      page    = new_page(segment, 1'b0, -1, 1'b0);
      void'(bench.builder.add_pte(1'b1, segment.vsid, page.request.ea, segment.page_size,
                                    36'h0_F00_0000 | 36'($urandom_range(4095)), 12'h5A5, 1'b0));
      reads = bench.l2_host_reads;
      send_alone(page.request, id);
      expect_fault(id, FAULT_HOST, "final page beyond the host table");

      begin
        bit [27:0] group;
        bit [47:0] group_address;
        group = 28'(32 * 7 + 5);
        group_address = bench.model.group_address(1'b1, group, bench.settings_now);
        page = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group));
        flush();
        bench.builder.add_host(group_address[47:12], 36'h0, 1'b0);
        ids.delete();
        ids.push_back(send(page.request));
        ids.push_back(send(page.request));
        wait_idle(5000, "group page invalid");
        foreach (ids[i]) begin
          expect_fault(ids[i], FAULT_HOST, "group in a guest page with an invalid host entry");
        end

        // Host table too small for the guest table: no read at all
        cfg_write(REG_HOST_SIZE, 32'd9);
        bench.builder.add_host(group_address[47:12], bench.builder.next_host_page, 1'b1);
        bench.builder.next_host_page++;
      end
      reads = bench.l2_host_reads;
      ids.delete();
      ids.push_back(send(pages[0].request));
      ids.push_back(send(pages[5].request));
      wait_idle(5000, "guest table beyond the host table");
      foreach (ids[i]) begin
        expect_fault(ids[i], FAULT_HOST, "group address beyond the host table");
      end
      bench.check(bench.l2_host_reads == reads, "a host entry beyond the table was read");
      cfg_write(REG_HOST_SIZE, 32'd24);

      // Bus errors on host reads and guest group reads
      native = new_segment(1'b0, 2'd0);
      other  = new_page(native, 1'b0, 8'hEE);
      for (int beat = 0; beat < 4; beat++) begin
        segment = segments[beat % 3];
        page    = new_page(segment, 1'b0, 8'hD0 + beat, 1'b1, 8'h90 + beat);
        fault_bus_case(page.request, page.primary_address, beat, beat % 2 ? 2'd2 : 2'd3, other.request,
                       $sformatf("bus error on beat %0d of a guest group read", beat));
      end
      page    = new_page(segments[0], 1'b0, 8'hD8, 1'b1, 8'h98);
      address = bench.model.host_entry_address(page.guest_frame, bench.settings_now);
      fault_bus_case(page.request, address, 0, 2'd2, other.request, "SLVERR on a final page's host read");
      page    = new_page(segments[1], 1'b0, 8'hD9, 1'b1, 8'h99);
      address = bench.model.host_entry_address(page.guest_frame, bench.settings_now);
      fault_bus_case(page.request, address, 0, 2'd3, other.request, "DECERR on a final page's host read");
      begin
        bit [47:0] group_address;
        page          = new_page(segments[2], 1'b0, -1, 1'b1, 8'h9A, 1'b1, longint'(28'(32 * 11 + 3)));
        group_address = bench.model.group_address(1'b1, page.primary_group, bench.settings_now);
        address       = bench.model.host_entry_address(group_address[47:12], bench.settings_now);
        fault_bus_case(page.request, address, 0, 2'd2, other.request, "SLVERR on a group page's host read");
      end

      // Native and guest groups on one set, together
      flush();
      l2_profile(5, 40, 90, 0);
      ids.delete();
      for (int trial = 0; trial < 4; trial++) begin
        page  = new_page(segments[trial % 3], trial % 2 == 1, 8'hA8 + trial, 1'b1, 8'hA0 + trial);
        other = new_page(native, trial % 2 == 0, 8'hA8 + trial);
        ids.push_back(send(page.request));
        ids.push_back(send(other.request));
      end
      wait_idle(8000, "native and guest on one set");
      l2_profile(4, 24);
      guest_host_set_sweep(segments[0]);
    endtask

    // ==========================================================================
    // queue: every walk queue entry busy, all 64 tags queued
    // ==========================================================================

    task run_queue();
      bit       used[256];
      page_t    all_pages[$];
      page_t    warm_pages[$];
      segment_t segments[$];
      page_t    pages[$];
      page_t    page;
      int       indices[$];
      int       entries;
      int       waited;
      bit [31:0] data;
      bit [1:0]  resp;

      standard_start(standard);
      l2_profile(4, 16);
      shuffled(0, 255, indices);
      for (int number = 0; number < 4; number++) begin
        segments.push_back(new_segment(1'b0, 2'(number % 2)));
        warm_pages.push_back(new_page(segments[number], 1'b0, indices.pop_front()));
      end

      for (int pass = 0; pass < 3; pass++) begin
        for (int count = 0; count < 64; count++) begin
          if (pass == 2) begin
            if (count == 0) begin
              foreach (all_pages[i]) begin
                used[all_pages[i].primary_group[7:0]]   = 1'b1;
                used[all_pages[i].secondary_group[7:0]] = 1'b1;
              end
              foreach (warm_pages[i]) begin
                used[warm_pages[i].primary_group[7:0]] = 1'b1;
              end
              page = new_page_free(segments[0], 1'b0, used);
            end
            all_pages.push_back(page);
          end else begin
            all_pages.push_back(new_page(segments[count % 4], count % 8 == 7, pass == 0 ? indices[count] : -1,
                                         count % 11 != 10));
          end
        end
      end

      foreach (warm_pages[i]) begin
        void'(send(warm_pages[i].request));
      end
      wait_idle(5000, "queue warm-up");

      for (int pass = 0; pass < 3; pass++) begin
        pages.delete();
        for (int count = 0; count < 64; count++) begin
          pages.push_back(all_pages[64 * pass + count]);
        end
        if (pass == 1) begin
          bench.l2_hold_r = 1'b1;
        end else begin
          bench.l2_hold_ar = 1'b1;
        end
        foreach (pages[i]) begin
          void'(send(pages[i].request));
        end

        // Wait for ready to stay low
        waited = 0;
        while (bench.lsu_ready_low_run < 64 && waited < 4000) begin
          tick();
          waited++;
        end
        entries = bench.in_flight();
        $display("INFO queue pass %0d: %0d requests accepted with ready held low, %0d still queued",
                 pass, entries, bench.pending.size());
        bench.check(bench.lsu_ready_low_run >= 64, "lsu_req_ready did not stay low with the walk queue full");
        bench.check(entries == bench.walk_entries,
                      $sformatf("walk queue took %0d requests, not its %0d entries", entries, bench.walk_entries));
        cfg_read(REG_STATUS, data, resp);
        bench.check(data[2] == 1'b1, "STATUS.BUSY is 0 with the walk queue full");
        bench.l2_hold_ar = 1'b0;
        bench.l2_hold_r  = 1'b0;
        wait_idle(20000, "queue drain");
        ticks(8);
        cfg_read(REG_STATUS, data, resp);
        bench.check(data[2] == 1'b0, "STATUS.BUSY is 1 with the walk queue empty");
      end
      queue_progress(2);
      queue_progress(3);
      queue_progress(5);
      queue_progress(8);
      queue_progress(0, 30);
      queue_shift_rotation(entries);
    endtask

    // Forward progress of replays with every walk queue entry leading a
    // walk on a group-cache set of its own. Every page has its entry in its
    // secondary group, so every replay steers to its secondary set. The L2
    // model holds the data until all the reads are out, then returns beats
    // in ID order, back to back with one idle cycle after each run of beats:
    // a replay takes the idle slot, and the secondary read that follows it
    // meets a fill beat. The bound check measures every wake.
    task queue_progress(int run_length, int gap_pct = 0);
      segment_t segments[$];
      page_t    pages[$];
      page_t    page;
      bit       used[256];
      int       reads[$];
      int       id;
      int       waited;
      int       issued;
      longint   worst_before;
      string    what;

      what = run_length > 0 ? $sformatf("an idle cycle after every %0d beats", run_length)
                            : $sformatf("%0d%% idle cycles", gap_pct);
      flush();
      l2_profile(1, 1, 100, 0);
      for (int number = 0; number < 4; number++) begin
        segments.push_back(new_segment(1'b0, 2'(number % 2)));
        send_alone(new_page_free(segments[number], 1'b0, used).request, id, 2);
      end
      for (int number = 0; number < bench.walk_entries; number++) begin
        page = new_page_free(segments[number % 4], 1'b1, used);
        pages.push_back(page);
        reads.push_back(reads_of(page.primary_address));
        reads.push_back(reads_of(page.secondary_address));
      end

      // Every entry leads a read that waits for its data
      bench.l2_hold_r = 1'b1;
      issued = bench.l2_reads_total;
      foreach (pages[i]) begin
        void'(send(pages[i].request));
      end
      waited = 0;
      while ((bench.l2_reads_total < issued + bench.walk_entries || bench.pending.size() > 0) && waited < 2000) begin
        tick();
        waited++;
      end
      ticks(8);
      bench.check(bench.in_flight() == bench.walk_entries && bench.pin_lsu_req_ready == 1'b0,
                  $sformatf("progress, %s: %0d walks out and lsu_req_ready %0d, expected %0d and 0", what,
                            bench.l2_reads_total - issued, bench.pin_lsu_req_ready, bench.walk_entries));

      // Data in ID order with the planned idle cycles
      worst_before         = bench.progress_worst;
      bench.progress_worst = 0;
      bench.l2_out_of_order = 1'b0;
      bench.l2_gap_pct      = gap_pct;
      for (int run = 0; run_length > 0 && run < 8 * bench.walk_entries; run++) begin
        bench.l2_beat_runs.push_back(run_length);
      end
      bench.l2_hold_r = 1'b0;
      wait_idle(20000, $sformatf("progress, %s", what));
      bench.l2_beat_runs.delete();
      bench.l2_out_of_order = 1'b1;
      foreach (pages[i]) begin
        bench.check(reads_of(pages[i].primary_address) == reads[2 * i] + 1 &&
                    reads_of(pages[i].secondary_address) == reads[2 * i + 1] + 1,
                    $sformatf("progress, %s: page %0d read its groups %0d and %0d times", what, i,
                              reads_of(pages[i].primary_address) - reads[2 * i],
                              reads_of(pages[i].secondary_address) - reads[2 * i + 1]));
      end
      $display("INFO progress with %0d walks, %s: worst %0d of %0d cycles from a walk's end", bench.walk_entries,
               what, bench.progress_worst, bench.progress_bound);
      if (worst_before > bench.progress_worst) begin
        bench.progress_worst = worst_before;
      end
      l2_profile(4, 16);
    endtask

    // Pins held in the low phase after each of the next edges, with new
    // scan data offered for every edge
    task low_samples(int count, ref logic ready[$], ref logic phase[$], ref logic [15:0] scan[$]);
      ready.delete();
      phase.delete();
      scan.delete();
      repeat (count) begin
        bench.drive_scan_in = 16'($urandom);
        tick();
        ready.push_back(bench.low_lsu_req_ready);
        phase.push_back(bench.low_cfg_phase);
        scan.push_back(bench.low_scan_out);
      end
    endtask

    // Chain outputs move only on their own group's shift edges; returns the
    // bits that moved
    function automatic bit [15:0] scan_moves(logic [15:0] scan[$], string what);
      bit [15:0] moved;
      bit [15:0] stray;
      int        group;
      moved = '0;
      for (int edge_index = 1; edge_index < scan.size(); edge_index++) begin
        group = (edge_index - 1) % 4;
        stray = 16'(scan[edge_index] ^ scan[edge_index - 1]) & ~(16'hF << (4 * group));
        bench.check(stray == 16'h0,
                    $sformatf("scan_out bits %04h moved at edge %0d of the %s, where group %0d alone shifts",
                              stray, edge_index - 1, what, group));
        moved |= 16'(scan[edge_index] ^ scan[edge_index - 1]);
      end
      return moved;
    endfunction

    // Shift clocks one group an edge, group 0 first (specification,
    // section 12). In the RTL, and in a netlist without chains, scan_out
    // stays 0 and the registers keep their next state, taken on their
    // group's edges only: the port register shows the edges of group 0 and
    // cfg_phase those of group 2. With one walk queue entry free, an access
    // taken on a group 0 edge lowers lsu_req_ready. With chains, every
    // register takes its scan input instead, so the rotation shows at
    // scan_out: group g's bits move on its own edges only, and each chain's
    // output moves in a long shift of random data.
    task queue_shift_rotation(int entries);
      localparam int LONG_SHIFT = 256;
      segment_t    segment;
      logic        ready[$];
      logic        phase[$];
      logic        second_ready[$];
      logic        second_phase[$];
      logic [15:0] scan[$];
      logic [15:0] second_scan[$];
      bit   [15:0] moved;
      bit          chained;
      int          waited;

      segment = new_segment(1'b0, 2'd0);
      bench.l2_hold_ar = 1'b1;
      for (int count = 0; count < entries - 1; count++) begin
        void'(send(segment_request(segment, {segment.esid, 16'(count), 12'h0})));
      end
      waited = 0;
      while ((bench.pending.size() > 0 || bench.lsu_offering || bench.in_flight() < entries - 1) && waited < 2000) begin
        tick();
        waited++;
      end
      ticks(16);
      bench.check(bench.in_flight() == entries - 1 && bench.pin_lsu_req_ready,
                  $sformatf("%0d requests in flight and lsu_req_ready %0d before the shift test, expected %0d and 1",
                            bench.in_flight(), bench.pin_lsu_req_ready, entries - 1));

      // Capture edges before the shift
      bench.lsu_enabled     = 1'b0;
      bench.lsu_checking    = 1'b0;
      bench.test_window     = 1'b1;
      bench.drive_test_mode = 1'b1;
      ticks(6);

      // Shift with an access offered on every edge
      bench.drive_scan_en   = 1'b1;
      bench.drive_lsu_valid = 1'b1;
      bench.shift_window    = 1'b1;
      low_samples(9, ready, phase, scan);

      // A second, long shift after capture edges starts again at group 0
      bench.drive_lsu_valid = 1'b0;
      bench.drive_scan_en   = 1'b0;
      ticks(3);
      bench.drive_scan_en   = 1'b1;
      low_samples(LONG_SHIFT + 1, second_ready, second_phase, second_scan);
      bench.drive_scan_in   = 16'h0;

      // Chains exist when scan_out leaves 0
      chained = 1'b0;
      foreach (scan[i]) begin
        chained |= (scan[i] != 16'h0);
      end
      foreach (second_scan[i]) begin
        chained |= (second_scan[i] != 16'h0);
      end
      if (chained) begin
        $display("INFO shift test: scan_out moved, rotation checked at the chain outputs");
        moved  = scan_moves(scan, "first shift");
        moved |= scan_moves(second_scan, "second shift");
        for (int chain = 0; chain < 16; chain++) begin
          bench.check(moved[chain], $sformatf("scan_out bit %0d never moved in %0d shift edges of random data",
                                              chain, 8 + LONG_SHIFT));
        end
      end else begin
        $display("INFO shift test: scan_out held 0, rotation checked at the port register and cfg_phase");
        bench.check(ready[0] == 1'b1, "lsu_req_ready is 0 before the first shift edge");
        for (int edge_index = 1; edge_index <= 4; edge_index++) begin
          bench.check(ready[edge_index] == 1'b0,
                      $sformatf("lsu_req_ready is 1 after shift edge %0d: the access offered at shift edge 0 was not taken on a group 0 edge",
                                edge_index - 1));
        end
        for (int edge_index = 1; edge_index <= 8; edge_index++) begin
          bench.check((phase[edge_index] != phase[edge_index - 1]) == (edge_index % 4 == 3),
                      $sformatf("cfg_phase %s at shift edge %0d, where group %0d alone shifts",
                                phase[edge_index] != phase[edge_index - 1] ? "toggled" : "held",
                                edge_index - 1, (edge_index - 1) % 4));
        end
        for (int edge_index = 1; edge_index <= 8; edge_index++) begin
          bench.check((second_phase[edge_index] != second_phase[edge_index - 1]) == (edge_index % 4 == 3),
                      $sformatf("cfg_phase %s at edge %0d of the second shift, where group %0d alone shifts",
                                second_phase[edge_index] != second_phase[edge_index - 1] ? "toggled" : "held",
                                edge_index - 1, (edge_index - 1) % 4));
        end
      end

      // Shift left the groups apart, and with chains every register holds
      // scan data: both resets restore the block
      bench.drive_scan_en   = 1'b0;
      bench.drive_test_mode = 1'b0;
      bench.l2_hold_ar      = 1'b0;
      ticks(4);
      bench.test_window     = 1'b0;
      power_on();
      bench.shift_window    = 1'b0;
      program_settings(standard);
      for (int count = 0; count < 8; count++) begin
        void'(send(new_page(segment, count % 2 == 1).request));
      end
      wait_idle(5000, "translation after the shift test");
    endtask

    // ==========================================================================
    // resets: each reset alone in mid-traffic, first access after each
    // ==========================================================================

    task traffic(ref page_t pages[$], input int count);
      for (int number = 0; number < count; number++) begin
        void'(send(pages[$urandom_range(pages.size() - 1)].request));
      end
    endtask

    // Pins set now change at the next falling edge
    task apply_pins();
      tick();
      bench.note($sformatf("pins rst_n %0d cfg_rst_n %0d bist_start %0d", bench.drive_rst_n,
                           bench.drive_cfg_rst_n, bench.drive_bist_start));
    endtask

    // Rising edges after a release until the port takes its access
    task count_to_lsu_accept(output int edges);
      edges = 0;
      do begin
        tick();
        edges++;
      end while (!(bench.pin_lsu_req_valid && bench.pin_lsu_req_ready) && edges < 40);
    endtask

    task count_to_cfg_accept(output int edges);
      edges = 0;
      do begin
        tick();
        edges++;
      end while (!(bench.pin_cfg_awvalid && bench.pin_cfg_awready) && edges < 40);
    endtask

    task check_registers_reset();
      for (int offset = 0; offset <= 'h48; offset += 4) begin
        if (is_register(8'(offset)) && offset != REG_STATUS) begin
          cfg_expect(8'(offset), bench.registers.read(8'(offset)));
        end
      end
    endtask

    // The configuration domain goes to its reset values
    function void configuration_reset_starts();
      register_image empty;
      empty = new();
      bench.open_window(empty.settings());
      bench.registers.clear();
    endfunction

    task run_resets();
      page_t     quiet_page;
      segment_t  segments[$];
      page_t     pages[$];
      request_t  request;
      int        id;
      int        guest_id;
      int        edges;
      int        reads;
      int        toggles;
      int        waited;
      logic      phase_seen;
      bit [31:0] data;
      bit [1:0]  resp;

      setup(standard);
      for (int number = 0; number < 6; number++) begin
        segments.push_back(new_segment(number >= 4, 2'(number % 3), 1'b1));
        for (int count = 0; count < 5; count++) begin
          pages.push_back(new_page(segments[number], count == 4, -1, count != 3,
                                   number >= 4 ? 8'h40 + 8 * number + count : -1));
        end
      end

      // First access after both resets, with the registers at reset values
      bench.lsu_checking    = 1'b0;
      bench.drive_rst_n     = 1'b0;
      bench.drive_cfg_rst_n = 1'b0;
      apply_pins();
      ticks(20);
      bench.reset_cycle  = bench.cycle;
      bench.lsu_checking = 1'b1;
      bench.lsu_enabled  = 1'b1;
      bench.started      = 1'b1;
      bench.registers.clear();
      bench.settings_now = bench.registers.settings();
      request  = pages[0].request;
      id       = send(request);
      request.partition = GUEST_ID;
      guest_id = send(request);
      ticks(4);
      bench.drive_rst_n     = 1'b1;
      bench.drive_cfg_rst_n = 1'b1;
      count_to_lsu_accept(edges);
      $display("INFO first request after both resets accepted at edge %0d after release", edges);
      bench.check(edges <= 4, $sformatf("lsu_req_ready rose %0d edges after both resets ended", edges));
      wait_idle(2000, "first access after both resets");
      expect_fault(id, FAULT_DISABLED, "first request after both resets");
      expect_fault(guest_id, FAULT_PARTITION, "guest request after both resets");
      wait_locked();
      check_registers_reset();
      program_settings(standard);
      l2_profile(30, 70, 80, 10);

      // Core reset alone with reads outstanding, and a STATUS read in it
      begin
        segment_t quiet;
        bit       used[256];
        foreach (pages[i]) begin
          used[pages[i].primary_group[7:0]]   = 1'b1;
          used[pages[i].secondary_group[7:0]] = 1'b1;
        end
        quiet      = new_segment(1'b0, 2'd1);
        quiet_page = new_page_free(quiet, 1'b0, used);
        send_alone(quiet_page.request, id);
      end
      traffic(pages, 40);
      waited = 0;
      while (bench.l2_outstanding < 4 && waited < 2000) begin
        tick();
        waited++;
      end
      bench.check(bench.l2_outstanding >= 4, "no reads outstanding before the core reset");
      reads = bench.lost_ids.size();
      bench.drive_rst_n = 1'b0;
      apply_pins();
      toggles    = 0;
      phase_seen = bench.pin_cfg_phase;
      for (int count = 0; count < 16; count++) begin
        tick();
        if (bench.pin_cfg_phase !== phase_seen) begin
          toggles++;
        end
        phase_seen = bench.pin_cfg_phase;
      end
      bench.check(toggles >= 7, $sformatf("cfg_phase toggled %0d times in 16 cycles of core reset", toggles));
      cfg_read(REG_STATUS, data, resp);
      bench.check(data == 32'h0, $sformatf("STATUS reads %08h in core reset", data));
      cfg_expect(REG_HPT_BASE_LO, HPT_BASE[31:0]);
      $display("INFO core reset dropped %0d requests", bench.lost_ids.size() - reads);
      bench.drive_rst_n = 1'b1;
      count_to_lsu_accept(edges);
      $display("INFO first request after the core reset accepted at edge %0d after release", edges);
      bench.check(edges <= 4, $sformatf("lsu_req_ready rose %0d edges after the core reset ended", edges));
      wait_idle(20000, "after the core reset");
      cfg_expect(REG_CTRL, 32'h3);
      reads   = reads_of(quiet_page.primary_address);
      waited  = reads_of(bench.model.segment_address(quiet_page.request, bench.settings_now));
      send_alone(quiet_page.request, id);
      bench.check(reads_of(bench.model.segment_address(quiet_page.request, bench.settings_now)) == waited + 1,
                  "the SLB kept an entry through the core reset");
      bench.check(reads_of(quiet_page.primary_address) == reads + 1, "a group stayed cached through the core reset");

      // Requests waiting on memory when the configuration resets
      begin
        page_t native_page;
        page_t guest_page;
        int    native_id;
        int    guest_wait_id;
        flush();
        native_page = new_page(segments[0], 1'b0, 8'hE4);
        guest_page  = new_page(segments[4], 1'b0, 8'hE5, 1'b1, 8'hE6);
        bench.l2_hold_r = 1'b1;
        native_id     = send(native_page.request);
        guest_wait_id = send(guest_page.request);
        ticks(40);
        bench.drive_cfg_rst_n = 1'b0;
        configuration_reset_starts();
        apply_pins();
        ticks(9);
        bench.close_window(bench.cycle);
        ticks(8);
        bench.drive_cfg_rst_n = 1'b1;
        apply_pins();
        bench.l2_hold_r = 1'b0;
        wait_idle(5000, "requests waiting through a configuration reset");
        expect_fault(native_id, FAULT_DISABLED, "native request waiting through a configuration reset");
        expect_fault(guest_wait_id, FAULT_PARTITION, "guest request waiting through a configuration reset");
        wait_locked();
        program_settings(standard);
      end

      // Configuration reset alone in mid-walk; a write waits through it
      traffic(pages, 30);
      waited = 0;
      while (bench.l2_outstanding < 4 && waited < 2000) begin
        tick();
        waited++;
      end
      bench.drive_cfg_rst_n = 1'b0;
      configuration_reset_starts();
      apply_pins();
      ticks(9);
      bench.close_window(bench.cycle);
      for (int count = 0; count < 8; count++) begin
        tick();
        bench.check(bench.pin_cfg_phase == 1'b0, "cfg_phase is not held at 0 in configuration reset");
      end
      traffic(pages, 6);
      fork
        cfg_write(REG_SEG_SIZE, 32'd8);
      join_none
      ticks(12);
      bench.drive_cfg_rst_n = 1'b1;
      count_to_cfg_accept(edges);
      $display("INFO first write after the configuration reset accepted at edge %0d after release", edges);
      bench.check(edges <= 9, $sformatf("cfg_awready rose %0d core edges after the configuration reset ended", edges));
      wait_idle(20000, "after the configuration reset");
      while (bench.cfg_busy) begin
        tick();
      end
      ticks(8);
      check_registers_reset();
      program_settings(standard);
      traffic(pages, 40);
      wait_idle(20000, "traffic after the configuration reset");

      // Both resets in mid-traffic
      traffic(pages, 30);
      ticks(40);
      bench.drive_rst_n     = 1'b0;
      bench.drive_cfg_rst_n = 1'b0;
      configuration_reset_starts();
      apply_pins();
      ticks(24);
      bench.close_window(bench.cycle);
      bench.drive_rst_n     = 1'b1;
      bench.drive_cfg_rst_n = 1'b1;
      apply_pins();
      wait_idle(20000, "after both resets");
      wait_locked();
      check_registers_reset();
      program_settings(standard);

      // Core reset while a register write is under way
      traffic(pages, 20);
      fork
        flush();
      join_none
      ticks(3);
      bench.drive_rst_n = 1'b0;
      apply_pins();
      ticks(12);
      bench.drive_rst_n = 1'b1;
      apply_pins();
      wait_idle(20000, "core reset beside a register write");
      while (bench.cfg_busy) begin
        tick();
      end
      traffic(pages, 40);
      wait_idle(20000, "traffic after the last reset");
    endtask

    // ==========================================================================
    // config: registers, writes in mid-walk, flush
    // ==========================================================================

    task config_registers();
      bit [7:0]  offsets[$];
      bit [31:0] data;
      bit [1:0]  resp;

      // Reset values
      for (int offset = 0; offset <= 'h48; offset += 4) begin
        if (is_register(8'(offset))) begin
          offsets.push_back(8'(offset));
          cfg_expect(8'(offset), bench.registers.read(8'(offset)));
        end
      end

      // Every field, then its complement
      foreach (offsets[i]) begin
        if (offsets[i] != REG_CTRL && offsets[i] != REG_STATUS) begin
          cfg_write(offsets[i], 32'hFFFF_FFFF);
          cfg_expect(offsets[i], bench.registers.read(offsets[i]));
          cfg_write(offsets[i], 32'h5A5A_5A5A, 4'hF, 2);
          cfg_expect(offsets[i], bench.registers.read(offsets[i]));
          cfg_write(offsets[i], 32'hA5A5_A5A4);
          cfg_expect(offsets[i], bench.registers.read(offsets[i]));
        end
      end
      // Reads while a write waits for its data. The write before leaves
      // other low bits in the data channel than the probed write carries, so
      // a register that takes data before its W shows a third value.
      foreach (offsets[i]) begin
        if (offsets[i] != REG_CTRL && offsets[i] != REG_STATUS) begin
          cfg_write(REG_HOST_BASE_LO, ($urandom & 32'hFFFF_FFC0) | 32'd21);
          cfg_write_probed(offsets[i], ($urandom & 32'hFFFF_FFC0) | 32'd13);
        end
      end
      cfg_write(REG_CTRL, 32'h0000_0007);
      cfg_expect(REG_CTRL, 32'h3);
      cfg_write(REG_CTRL, 32'hFFFF_FFF1);
      cfg_expect(REG_CTRL, 32'h1);
      cfg_write(REG_CTRL, 32'h0);

      // Sizes kept in range
      cfg_write(REG_SEG_SIZE, 32'd0);
      cfg_expect(REG_SEG_SIZE, 32'd0);
      cfg_write(REG_SEG_SIZE, 32'd29);
      cfg_expect(REG_SEG_SIZE, 32'd28);
      cfg_write(REG_HPT_SIZE, 32'd7);
      cfg_expect(REG_HPT_SIZE, 32'd8);
      cfg_write(REG_HPT_SIZE, 32'd30);
      cfg_expect(REG_HPT_SIZE, 32'd28);
      cfg_write(REG_GUEST_HPT_SIZE, 32'd0);
      cfg_expect(REG_GUEST_HPT_SIZE, 32'd8);
      cfg_write(REG_GUEST_HPT_SIZE, 32'd28);
      cfg_expect(REG_GUEST_HPT_SIZE, 32'd28);
      cfg_write(REG_HOST_SIZE, 32'd37);
      cfg_expect(REG_HOST_SIZE, 32'd36);
      cfg_write(REG_HOST_SIZE, 32'd36);
      cfg_expect(REG_HOST_SIZE, 32'd36);
      cfg_write(REG_HOST_SIZE, 32'd63);
      cfg_expect(REG_HOST_SIZE, 32'd36);

      // Byte strobes and ignored address bits
      cfg_write(REG_SEG_BASE_LO, 32'h1122_3380);
      cfg_write(REG_SEG_BASE_LO, 32'hAABB_CCDD, 4'b0100);
      cfg_expect(REG_SEG_BASE_LO, 32'h11BB_3380);
      cfg_write(REG_HPT_BASE_HI, 32'h0000_1234);
      cfg_write(REG_HPT_BASE_HI, 32'h0000_AB00, 4'b0010);
      cfg_expect(REG_HPT_BASE_HI, 32'h0000_AB34);
      cfg_write(REG_GUEST_PARTITION + 8'd2, 32'h0000_0ABC);
      cfg_expect(REG_GUEST_PARTITION + 8'd3, 32'h0000_0ABC);
      cfg_write(REG_HOST_BASE_LO, 32'hFFFF_FFFF, 4'b0001);
      cfg_expect(REG_HOST_BASE_LO, bench.registers.read(REG_HOST_BASE_LO));

      // Unlisted addresses and the read-only status
      cfg_write(REG_STATUS, 32'hFFFF_FFFF);
      cfg_expect(REG_STATUS, 32'h0);
      foreach (offsets[i]) begin
        data = bench.registers.read(offsets[i]);
      end
      for (int offset = 'h0C; offset < 'h100; offset += 'h10) begin
        cfg_write(8'(offset), 32'hFFFF_FFFF, 4'hF, 0, 2);
        cfg_expect(8'(offset), 32'h0);
      end
      cfg_write(8'h50, 32'hFFFF_FFFF, 4'hF, 1, 2);
      cfg_expect(8'h50, 32'h0);
      cfg_expect(8'hFC, 32'h0);
      foreach (offsets[i]) begin
        if (offsets[i] != REG_STATUS) begin
          cfg_expect(offsets[i], bench.registers.read(offsets[i]));
        end
      end
    endtask

    // Two native tables that give one page different frames
    task config_base_in_mid_walk(int writes);
      segment_t  segment;
      page_t     page;
      settings_t alternate;
      int        ids[$];
      int        id;
      int        waited;
      bit [27:0] group;
      bit [63:0] ea;

      program_settings(standard);
      flush();
      segment = new_segment(1'b0, 2'd0);
      page    = new_page(segment, 1'b0, 8'h21);
      group   = page.primary_group;
      group[11] = 1'b0;
      page    = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group));
      alternate          = standard;
      alternate.hpt_base = HPT_BASE_ALT;
      if (writes == 2) begin
        alternate.hpt_size = 11;
      end
      bench.builder.use_settings(alternate);
      void'(bench.builder.add_pte(1'b0, segment.vsid, page.request.ea, 2'd0, 36'h9_8765_4321, 12'h777, 1'b0));
      bench.builder.use_settings(standard);

      // Warm the SLB with another page of the segment
      send_alone(new_page(segment, 1'b0, 8'h22).request, id);

      bench.l2_hold_r = 1'b1;
      ids.push_back(send(page.request));
      waited = 0;
      while (reads_of(page.primary_address) == 0 && waited < 2000) begin
        tick();
        waited++;
      end
      bench.check(reads_of(page.primary_address) == 1, "mid-walk write: the old group read never started");
      cfg_write(REG_HPT_BASE_LO, HPT_BASE_ALT[31:0]);
      if (writes == 2) begin
        cfg_write(REG_HPT_SIZE, 32'd11);
      end
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(page.request));
      end
      ticks(40);
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, "mid-walk base write");
      for (int count = 0; count < 3; count++) begin
        ids.push_back(send(page.request));
      end
      wait_idle(5000, "after the mid-walk base write");
      for (int i = 1; i < ids.size(); i++) begin
        bench.check(result_of(ids[i]).rpn == 36'h9_8765_4321,
                      $sformatf("after %0d mid-walk writes: request %0d got rpn %09h, the new table holds 987654321",
                                writes, ids[i], result_of(ids[i]).rpn));
      end
      bench.builder.use_settings(standard);
      program_settings(standard);
    endtask

    // A size change while requests wait: no read beyond the new table
    task config_size_while_waiting();
      segment_t  segment;
      page_t     page;
      page_t     rival;
      settings_t smaller;
      bit [27:0] group;
      int        ids[$];
      int        id;
      int        waited;

      program_settings(standard);
      flush();
      segment   = new_segment(1'b0, 2'd0);
      group     = 28'($urandom) & size_mask(12);
      group[11] = 1'b1;
      page      = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'(group));
      rival     = new_page(segment, 1'b0, -1, 1'b1, -1, 1'b1, longint'({group[27:10], ~group[9:8], group[7:0]}));
      smaller          = standard;
      smaller.hpt_size = 11;
      bench.builder.use_settings(smaller);
      void'(bench.builder.add_pte(1'b0, segment.vsid, page.request.ea, 2'd0, 36'h1_2345_6789, 12'h321, 1'b0));
      bench.builder.use_settings(standard);
      send_alone(new_page(segment, 1'b0, 8'h23).request, id);

      bench.l2_hold_r = 1'b1;
      ids.push_back(send(page.request));
      waited = 0;
      while (reads_of(page.primary_address) == 0 && waited < 2000) begin
        tick();
        waited++;
      end
      ids.push_back(send(rival.request));
      ids.push_back(send(page.request));
      ticks(30);
      cfg_write(REG_HPT_SIZE, 32'd11);
      ticks(10);
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, "size change while waiting");
      send_alone(page.request, id);
      bench.check(result_of(id).rpn == 36'h1_2345_6789,
                    $sformatf("after the size change the page gave rpn %09h", result_of(id).rpn));
      program_settings(standard);
    endtask

    task config_flush_in_traffic();
      segment_t segments[$];
      page_t    pages[$];
      page_t    page;
      int       id;
      int       reads;
      int       slot;

      program_settings(standard);
      l2_profile(4, 30);
      for (int number = 0; number < 5; number++) begin
        segments.push_back(new_segment(number == 4, 2'(number % 3)));
        for (int count = 0; count < 6; count++) begin
          pages.push_back(new_page(segments[number], count == 5, -1, count != 4,
                                   number == 4 ? 8'h60 + count : -1));
        end
      end
      traffic(pages, 600);
      for (int count = 0; count < 5; count++) begin
        ticks(120);
        flush();
      end
      wait_idle(20000, "flush in mid-traffic");

      // A cached page is walked again after a flush
      page = pages[0];
      send_alone(page.request, id);
      reads = reads_of(page.primary_address);
      flush();
      send_alone(page.request, id);
      bench.check(reads_of(page.primary_address) == reads + 1, "a flush left a group cached");

      // A changed entry is seen after a flush
      slot = -1;
      for (int number = 0; number < 8; number++) begin
        bit [127:0] word;
        word = bench.memory.read_word(page.primary_address + 48'(16 * number));
        if (slot < 0 && word[0] && word[1] == 1'b0 &&
            ((word[59:4] ^ vpn_of(page.segment.vsid, page.request.ea)) & compare_mask(page.segment.page_size)) == 0) begin
          slot = number;
          word[99:64] = ~word[99:64];
          bench.memory.overwrite_word(page.primary_address + 48'(16 * number), word);
        end
      end
      bench.check(slot >= 0, "flush: the page's entry was not found");
      flush();
      send_alone(page.request, id);
      bench.check(result_of(id) == expected(page.request), "flush: the changed entry was not read");
    endtask

    task config_status_busy();
      segment_t segment;
      page_t    page;
      bit [31:0] data;
      bit [1:0]  resp;

      segment = new_segment(1'b0, 2'd0);
      page    = new_page(segment, 1'b0);
      cfg_read(REG_STATUS, data, resp);
      bench.check(data == 32'h0, $sformatf("STATUS reads %08h when idle", data));
      bench.l2_hold_r = 1'b1;
      void'(send(page.request));
      ticks(30);
      cfg_read(REG_STATUS, data, resp);
      bench.check(data[2] == 1'b1, "STATUS.BUSY is 0 while a walk waits for memory");
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, "busy");
      ticks(8);
      cfg_read(REG_STATUS, data, resp);
      bench.check(data == 32'h0, $sformatf("STATUS reads %08h when idle again", data));
    endtask

    task config_guest_partition();
      segment_t segment;
      page_t    page;
      request_t request;
      int       id;

      program_settings(standard);
      segment = new_segment(1'b1, 2'd0);
      page    = new_page(segment, 1'b0, -1, 1'b1, 8'hC4);
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "guest page");
      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID ^ 12'h001});
      send_alone(page.request, id);
      expect_fault(id, FAULT_PARTITION, "old guest partition after a change");
      request = page.request;
      request.partition = GUEST_ID ^ 12'h001;
      send_alone(request, id);
      expect_fault(id, FAULT_SEGMENT, "new guest partition without segments");
      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID});
      send_alone(page.request, id);
      expect_fault(id, FAULT_NONE, "guest page after the partition is back");

      // A guest waiting on memory when its partition stops being the guest
      page = new_page(segment, 1'b0, -1, 1'b1, 8'hC5);
      bench.l2_hold_r = 1'b1;
      id = send(page.request);
      ticks(30);
      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID ^ 12'h002});
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, "guest waiting through a partition change");
      expect_fault(id, FAULT_PARTITION, "guest waiting through a partition change");
      cfg_write(REG_GUEST_PARTITION, {20'h0, GUEST_ID});
    endtask

    // Memory changes under a page, made visible by a flush
    function bit [47:0] change_pte(page_t page);
      bit [47:0] address;
      address = page.secondary ? page.secondary_address : page.primary_address;
      for (int slot = 0; slot < 8; slot++) begin
        bit [127:0] word;
        word = bench.memory.read_word(address + 48'(16 * slot));
        if (word[0] && word[1] == page.secondary && word[3:2] == page.segment.page_size &&
            ((word[59:4] ^ vpn_of(page.segment.vsid, page.request.ea)) & compare_mask(page.segment.page_size)) == 0) begin
          word[99:64]  = ~word[99:64];
          word[111:100] = ~word[111:100];
          bench.memory.overwrite_word(address + 48'(16 * slot), word);
          return address + 48'(16 * slot);
        end
      end
      bench.fail("testbench fault: the page's entry was not found");
      return '0;
    endfunction

    function void drop_ste(page_t page);
      bit [47:0] address;
      address = bench.model.segment_address(page.request, bench.settings_now);
      for (int slot = 0; slot < 8; slot++) begin
        bit [127:0] word;
        word = bench.memory.read_word(address + 48'(16 * slot));
        if (word[0] && word[14:3] == page.request.partition && word[34:15] == page.request.process &&
            word[70:35] == page.request.ea[63:28]) begin
          word[0] = 1'b0;
          bench.memory.overwrite_word(address + 48'(16 * slot), word);
        end
      end
    endfunction

    function void move_host_page(bit [35:0] gpn);
      bit [47:0]  address;
      bit [127:0] line;
      address = bench.model.host_entry_address(gpn, bench.settings_now);
      line    = bench.memory.read_word(address);
      if (address[3]) begin
        line[111:76] = ~line[111:76];
      end else begin
        line[47:12] = ~line[47:12];
      end
      bench.memory.overwrite_word(address, line);
    endfunction

    // A flush while a read is outstanding: the stale data never comes back
    task config_stale_fill(int kind);
      segment_t  segment;
      page_t     page;
      page_t     sibling;
      bit [47:0] address;
      int        reads;
      int        waited;
      int        id;
      string     names[4];

      names = '{"group", "guest group", "segment", "host entry"};
      flush();
      segment = new_segment(kind == 1 || kind == 3, 2'(kind % 2));
      page    = new_page(segment, 1'b0, -1, 1'b1, (kind == 1 || kind == 3) ? 8'hB0 + kind : -1);
      case (kind)
        0, 1: begin
          // A neighbour in the same guest page fills the SLB and the host cache
          sibling = new_page(segment, 1'b0, -1, 1'b1, kind == 1 ? 8'hB8 : -1, 1'b1,
                             longint'(page.primary_group ^ 28'h1));
          address = page.primary_address;
        end
        2: begin
          sibling = page;
          address = bench.model.segment_address(page.request, bench.settings_now);
        end
        default: begin
          sibling = new_page(segment, 1'b0, -1, 1'b1, 8'hB9, 1'b1, longint'(page.primary_group));
          address = bench.model.host_entry_address(page.guest_frame, bench.settings_now);
        end
      endcase
      if (kind != 2) begin
        send_alone(sibling.request, id);
      end

      // The read is taken and held
      bench.l2_hold_r = 1'b1;
      reads = reads_of(address);
      bench.keep_legacy(page.request);
      void'(send(page.request));
      void'(send(page.request));
      waited = 0;
      while (reads_of(address) == reads && waited < 3000) begin
        tick();
        waited++;
      end
      bench.check(reads_of(address) == reads + 1, $sformatf("stale %s fill: the read never started", names[kind]));
      case (kind)
        0, 1:    void'(change_pte(page));
        2:       drop_ste(page);
        default: move_host_page(page.guest_frame);
      endcase
      flush();
      bench.legacy_until = bench.invalidated_cycle;
      ticks(20);
      void'(send(page.request));
      ticks(20);
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, $sformatf("stale %s fill", names[kind]));
      send_alone(page.request, id);
      bench.check(result_of(id) == expected(page.request),
                  $sformatf("stale %s fill: the page did not take the changed entry", names[kind]));
      bench.legacy.delete();
    endtask

    // A stale read that fails, led by a chosen walk queue entry, where the
    // port hands out the lowest free entry: requests that wait on another
    // group take that many entries first. The check holds whichever entry
    // leads. A flush comes while the leader's read is held, and the read
    // then fails. The request restarts and ends with no bus fault.
    task config_stale_error(int leader);
      segment_t  segment;
      page_t     warm;
      page_t     waiting;
      page_t     page;
      bit [47:0] address;
      int        reads;
      int        waited;
      int        id;
      string     what;

      what = $sformatf("stale failed read led by entry %0d", leader);
      flush();
      segment = new_segment(1'b0, 2'd0);
      warm    = new_page(segment, 1'b0, 8'hC3);
      waiting = new_page(segment, 1'b0, 8'hC4);
      page    = new_page(segment, 1'b0, 8'hC5);
      address = page.primary_address;
      send_alone(warm.request, id);

      bench.l2_hold_r = 1'b1;
      for (int count = 0; count < leader; count++) begin
        void'(send(waiting.request));
      end
      waited = 0;
      while ((bench.pending.size() > 0 || bench.lsu_offering || bench.in_flight() < leader) && waited < 2000) begin
        tick();
        waited++;
      end
      ticks(8);
      bench.memory.inject_error(address, 1, 2'd2);
      reads = reads_of(address);
      id    = send(page.request);
      waited = 0;
      while (reads_of(address) == reads && waited < 2000) begin
        tick();
        waited++;
      end
      bench.check(reads_of(address) == reads + 1, $sformatf("%s: the read never started", what));
      bench.memory.clear_error(address);
      flush();
      ticks(10);
      bench.l2_hold_r = 1'b0;
      wait_idle(5000, what);
      bench.check(result_of(id) == expected(page.request),
                  $sformatf("%s: the request did not translate (fault %0d)", what, result_of(id).fault));
    endtask

    // Hits in flight across a flush that makes a changed entry visible
    task config_hits_across_flush();
      segment_t segment;
      page_t    page;
      int       id;

      flush();
      segment = new_segment(1'b0, 2'd0);
      page    = new_page(segment, 1'b0, 8'hBA);
      send_alone(page.request, id);
      for (int count = 0; count < 300; count++) begin
        void'(send(page.request));
      end
      ticks(40);
      bench.keep_legacy(page.request);
      void'(change_pte(page));
      flush();
      bench.legacy_until = bench.invalidated_cycle;
      wait_idle(5000, "hits across a flush");
      send_alone(page.request, id);
      bench.check(result_of(id) == expected(page.request), "hits across a flush: the changed entry was not read");
      bench.legacy.delete();
    endtask

    // Walks read and queued on the set
    task restart_queue_wait(ref page_t pages[$], ref int reads_before[$], input int count, input int outstanding,
                            input string what);
      int waited;
      bit ready;
      waited = 0;
      ready  = 1'b0;
      while (!ready && waited < 1500) begin
        tick();
        waited++;
        ready = bench.l2_outstanding <= outstanding;
        for (int index = 0; index < count; index++) begin
          ready &= reads_of(pages[index].primary_address) == reads_before[index] + 1;
        end
      end
      ticks(40);
      bench.check(ready, $sformatf("restart order: %s", what));
    endtask

    // Order of restarts from stage 1. Four pages, each with its entry in its
    // secondary group, read their primary groups and then wait with no read
    // outstanding, since their secondary groups share a set with a long read.
    // A request on a new segment, accepted between them at the position given,
    // makes the last stage-1 replay, alone, once the four wait. A flush that
    // also clears ENABLE then restarts the four together, and each ends with
    // the disabled fault in its stage-1 pass. Their responses must follow the
    // entries round robin from the one after the marker's.
    task config_restart_order(int marker_position);
      segment_t  segment;
      segment_t  other;
      page_t     warm;
      page_t     blocker;
      page_t     marker;
      page_t     pages[$];
      page_t     page;
      bit [47:0] marker_segment;
      bit [7:0]  set;
      int        blocker_reads;
      int        marker_reads;
      int        reads_before[$];
      int        ids[$];
      int        entries[$];
      int        expected_order[$];
      int        seen_order[$];
      int        marker_id;
      int        marker_entry;
      int        first;
      int        id;
      int        waited;
      bit        ready;

      flush();
      l2_profile(8, 8, 100, 0);
      set     = 8'h3C + 8'(4 * marker_position);
      segment = new_segment(1'b0, 2'd0);
      warm    = new_page(segment, 1'b0, 8'h66);
      send_alone(warm.request, id);

      // Long read on the set
      blocker = new_page(segment, 1'b0, set);
      blocker_reads = reads_of(blocker.primary_address);
      l2_profile(1000, 1000, 100, 0);
      void'(send(blocker.request));
      waited = 0;
      while (reads_of(blocker.primary_address) == blocker_reads && waited < 200) begin
        tick();
        waited++;
      end
      bench.check(reads_of(blocker.primary_address) == blocker_reads + 1, "restart order: the long read never issued");
      l2_profile(8, 8, 100, 0);

      // Secondary groups on the same set
      while (pages.size() < 4) begin
        page = new_page(segment, 1'b1, 8'(~set));
        if (page.secondary_group[7:0] != set) begin
          page = new_page(segment, 1'b1, set);
        end
        ready = page.secondary_group[7:0] == set && page.secondary_group != blocker.primary_group &&
                page.primary_group[7:0] != set;
        foreach (pages[i]) begin
          ready &= page.primary_group != pages[i].primary_group && page.secondary_group != pages[i].secondary_group;
        end
        if (ready) begin
          pages.push_back(page);
          reads_before.push_back(reads_of(page.primary_address));
        end
      end
      other          = new_segment(1'b0, 2'd0);
      marker         = new_page(other, 1'b0, 8'h5A);
      marker_segment = bench.model.segment_address(marker.request, bench.settings_now);
      marker_reads   = reads_of(marker_segment);

      // Pages ahead of the marker
      for (int index = 0; index < marker_position; index++) begin
        ids.push_back(send(pages[index].request));
      end
      restart_queue_wait(pages, reads_before, marker_position, 1, "the first walks did not queue behind the long read");

      // Marker, its segment data held until the rest wait
      l2_profile(150, 150, 100, 0);
      marker_id = send(marker.request);
      waited    = 0;
      while (reads_of(marker_segment) == marker_reads && waited < 200) begin
        tick();
        waited++;
      end
      l2_profile(8, 8, 100, 0);
      for (int index = marker_position; index < 4; index++) begin
        ids.push_back(send(pages[index].request));
      end
      restart_queue_wait(pages, reads_before, 4, 2, "the last walks did not queue behind the long read");
      waited = 0;
      while (!(bench.done.exists(marker_id) && bench.l2_outstanding == 1) && waited < 400) begin
        tick();
        waited++;
      end
      ticks(40);
      bench.check(bench.done.exists(marker_id) && bench.l2_outstanding == 1,
                  "restart order: the marker did not answer while the four waited");
      marker_entry = bench.l2_read_id[marker.primary_address];
      foreach (pages[i]) begin
        entries.push_back(bench.l2_read_id[pages[i].primary_address]);
      end

      // Flush with ENABLE cleared
      cfg_write(REG_CTRL, {29'h0, 1'b1, bench.settings_now.guest, 1'b0});
      waited = 0;
      ready  = 1'b0;
      while (!ready && waited < 400) begin
        tick();
        waited++;
        ready = 1'b1;
        foreach (ids[i]) begin
          ready &= bench.done.exists(ids[i]);
        end
      end
      bench.check(ready, "restart order: the four requests did not answer before the long read ended");

      // Round robin from the entry after the marker
      expected_order = entries;
      expected_order.sort();
      first = 0;
      for (int index = expected_order.size() - 1; index >= 0; index--) begin
        if (expected_order[index] > marker_entry) begin
          first = index;
        end
      end
      for (int count = 0; count < first; count++) begin
        expected_order.push_back(expected_order.pop_front());
      end
      for (int count = 0; count < 4 && ready; count++) begin
        int earliest;
        earliest = -1;
        foreach (ids[i]) begin
          if (!(entries[i] inside {seen_order}) &&
              (earliest < 0 || bench.done[ids[i]].response_cycle < bench.done[ids[earliest]].response_cycle)) begin
            earliest = i;
          end
        end
        if (earliest < 0) begin
          break;
        end
        seen_order.push_back(entries[earliest]);
        expect_fault(ids[earliest], FAULT_DISABLED, "restart order");
      end
      $display("INFO restart order: last stage-1 replay entry %0d, entries %s restarted as %s", marker_entry,
               entry_text(entries), entry_text(seen_order));
      bench.check(seen_order == expected_order,
                  $sformatf("restart order: entries restarted from stage 1 answered as %s, round robin after entry %0d gives %s",
                            entry_text(seen_order), marker_entry, entry_text(expected_order)));

      wait_idle(5000, "restart order");
      set_ctrl(1'b1, bench.settings_now.guest);
      l2_profile(4, 24);
    endtask

    // An invalidation while secondary reads wait behind fill beats. Eight
    // pages with their entries in their secondary groups lead walks whose
    // data returns in runs of beats, so each replay's secondary read waits
    // for the next idle slot. Their segments then lose their entries and a
    // flush follows, one cycle later each trial. Every request accepted
    // before it is looked up again, and a response after the window is a
    // segment fault.
    task config_flush_while_steering(int run_length, int delay);
      segment_t segments[$];
      page_t    pages[$];
      bit       used[256];
      int       id;
      int       issued;
      int       waited;

      flush();
      l2_profile(1, 1, 100, 0);
      for (int number = 0; number < 2; number++) begin
        segments.push_back(new_segment(1'b0, 2'd0));
        send_alone(new_page_free(segments[number], 1'b0, used).request, id, 2);
      end
      for (int number = 0; number < 8; number++) begin
        pages.push_back(new_page_free(segments[number % 2], 1'b1, used));
      end

      // Walks out, data held
      bench.l2_hold_r = 1'b1;
      issued = bench.l2_reads_total;
      foreach (pages[i]) begin
        bench.keep_legacy(pages[i].request);
        void'(send(pages[i].request));
      end
      waited = 0;
      while (bench.l2_reads_total < issued + pages.size() && waited < 2000) begin
        tick();
        waited++;
      end

      // Data in runs, then the segments go and a flush follows
      bench.l2_out_of_order = 1'b0;
      for (int run = 0; run < 32; run++) begin
        bench.l2_beat_runs.push_back(run_length);
      end
      bench.l2_hold_r = 1'b0;
      ticks(delay);
      drop_ste(pages[0]);
      drop_ste(pages[1]);
      flush();
      bench.legacy_until = bench.invalidated_cycle;
      wait_idle(5000, $sformatf("flush %0d cycles into data in runs of %0d beats", delay, run_length));
      bench.l2_beat_runs.delete();
      bench.l2_out_of_order = 1'b1;
      bench.legacy.delete();
      l2_profile(4, 24);
    endtask

    task run_config();
      int walk_leaders[$];

      // Entries 10 and 15 of 18, scaled to the queue
      walk_leaders = '{10 * bench.walk_entries / 18, 15 * bench.walk_entries / 18};
      setup(standard);
      power_on();
      config_registers();
      program_settings(standard);
      l2_profile(4, 24);
      config_status_busy();
      config_base_in_mid_walk(1);
      config_base_in_mid_walk(2);
      config_size_while_waiting();
      config_flush_in_traffic();
      config_guest_partition();
      for (int kind = 0; kind < 4; kind++) begin
        config_stale_fill(kind);
      end
      config_hits_across_flush();
      for (int position = 1; position < 4; position++) begin
        config_restart_order(position);
      end
      foreach (walk_leaders[i]) begin
        config_stale_error(walk_leaders[i]);
      end
      for (int delay = 0; delay < 40; delay++) begin
        config_flush_while_steering(3, delay);
      end
    endtask

    // ==========================================================================
    // bist: by pin and by register
    // ==========================================================================

    // Pulse on the pin, one cycle or held
    task bist_pulse(int cycles);
      bench.bist_window      = 1'b1;
      bench.drive_bist_start = 1'b1;
      apply_pins();
      ticks(cycles);
      bench.drive_bist_start = 1'b0;
      apply_pins();
    endtask

    // From a start: drain, run, end; returns the cycles from the drain to bist_done
    task bist_follow(string what, output int length, input bit cut_by_config = 1'b0,
                     input bit second_start = 1'b0, input bit flush_during = 1'b0);
      int        waited;
      int        accepted;
      int        reads;
      bit [31:0] data;
      bit [1:0]  resp;
      longint    drained;
      longint    started;

      // The port closes at once and the status shows the run
      started = bench.cycle;
      ticks(4);
      bench.check(bench.pin_lsu_req_ready == 1'b0, $sformatf("%s: lsu_req_ready is 1 after the start", what));
      bench.check(bench.pin_bist_done == 1'b0, $sformatf("%s: bist_done is 1 after the start", what));
      accepted = bench.accepted;
      cfg_read(REG_STATUS, data, resp);
      bench.check(data[0] == 1'b1 && data[1] == 1'b0,
                  $sformatf("%s: STATUS reads %08h after the start", what, data));

      // Requests in flight are answered first
      waited = 0;
      while (bench.in_flight() > 0 && waited < 8000) begin
        tick();
        waited++;
      end
      drained = bench.cycle;
      reads   = bench.l2_reads_total;
      ticks(300);
      if (second_start) begin
        bist_pulse(2);
      end
      if (flush_during) begin
        flush();
      end
      if (cut_by_config) begin
        bench.drive_cfg_rst_n = 1'b0;
        configuration_reset_starts();
        apply_pins();
        ticks(9);
        bench.close_window(bench.cycle);
        ticks(8);
        bench.drive_cfg_rst_n = 1'b1;
        apply_pins();
      end
      waited = 0;
      while (bench.pin_bist_done !== 1'b1 && waited < 40000) begin
        tick();
        waited++;
        if (bench.pin_lsu_req_ready) begin
          bench.fail($sformatf("%s: lsu_req_ready is 1 while BIST runs", what));
        end
      end
      length = int'(bench.cycle - drained);
      bench.check(bench.pin_bist_done === 1'b1, $sformatf("%s: bist_done never rose", what));
      bench.check(bench.pin_bist_fail == 10'h0, $sformatf("%s: bist_fail is %03h", what, bench.pin_bist_fail));
      bench.check(bench.cycle - started >= 10 * CACHE_SETS,
                  $sformatf("%s: March C- over %0d words ended %0d cycles after the start", what, CACHE_SETS,
                            bench.cycle - started));
      bench.check(bench.l2_reads_total == reads, $sformatf("%s: memory was read during BIST", what));
      bench.check(bench.accepted == accepted,
                  $sformatf("%s: %0d requests accepted during BIST", what, bench.accepted - accepted));
      $display("INFO %s: bist_done %0d cycles after the walk queue emptied", what, length);
      ticks(2);
      bench.bist_window = 1'b0;
      ticks(4);
      cfg_read(REG_STATUS, data, resp);
      bench.check(data[1:0] == 2'b10 && data[25:16] == 10'h0,
                  $sformatf("%s: STATUS reads %08h after BIST", what, data));
    endtask

    // A flush written in capture. cfg_clk follows every core edge there, so
    // the write is taken in one core cycle, and its invalidation must act
    // all the same: the page's changed entry is read afterwards.
    task bist_capture_flush(page_t page);
      logic phase_seen;
      int   toggles;
      int   id;

      toggles    = 0;
      phase_seen = bench.pin_cfg_phase;
      for (int count = 0; count < 8; count++) begin
        tick();
        if (bench.pin_cfg_phase !== phase_seen) begin
          toggles++;
        end
        phase_seen = bench.pin_cfg_phase;
      end
      bench.check(toggles == 8, $sformatf("cfg_phase toggled %0d times in 8 capture edges", toggles));
      send_alone(page.request, id, 4);
      void'(change_pte(page));
      bench.cfg_full_rate = 1'b1;
      ticks(2);
      flush();
      ticks(8);
      bench.cfg_full_rate = 1'b0;
      send_alone(page.request, id, 4);
      bench.check(result_of(id) == expected(page.request),
                  "flush written in capture: the changed entry was not read after it");
    endtask

    task run_bist();
      page_t     cold[$];
      segment_t  segments[$];
      page_t     pages[$];
      int        id;
      int        reads;
      int        segment_reads;
      int        length;
      int        first_length;
      int        edges;
      bit [31:0] data;
      bit [1:0]  resp;

      bench.bist_expected = 1'b1;
      setup(standard);
      power_on();
      bench.check(bench.pin_bist_done == 1'b0, "bist_done is 1 after reset");
      program_settings(standard);
      l2_profile(20, 40);
      for (int number = 0; number < 4; number++) begin
        segments.push_back(new_segment(number == 3, 2'(number % 3)));
        for (int count = 0; count < 5; count++) begin
          pages.push_back(new_page(segments[number], count == 4, -1, 1'b1, number == 3 ? 8'h50 + count : -1));
        end
      end
      for (int i = 0; i < 10; i++) begin
        cold.push_back(new_page(segments[i % 3], 1'b0));
      end
      traffic(pages, 40);
      wait_idle(5000, "BIST warm-up");

      // By pin, with walks in flight; the SLB keeps its entries
      traffic(pages, 10);
      foreach (cold[i]) begin
        void'(send(cold[i].request));
      end
      ticks(12);
      bist_pulse(1);
      bist_follow("BIST by pin", first_length);
      wait_idle(5000, "requests held back by BIST");
      ticks(20);
      reads         = reads_of(pages[0].primary_address);
      segment_reads = bench.l2_segment_reads;
      send_alone(pages[0].request, id);
      bench.check(reads_of(pages[0].primary_address) == reads + 1, "a group stayed cached through BIST");
      bench.check(bench.l2_segment_reads == segment_reads, "BIST cleared the SLB");
      ticks(200);
      bench.check(bench.pin_bist_done == 1'b1, "bist_done fell before the next start");

      // By register; a second start and a flush during the run
      void'(send(pages[1].request));
      bench.bist_window = 1'b1;
      cfg_write(REG_CTRL, 32'h0000_000B);
      tick();
      bench.check(bench.pin_lsu_req_ready == 1'b0 && bench.pin_bist_done == 1'b0,
                  "a BIST start by register had not taken effect by its cfg_bvalid edge");
      cfg_expect(REG_CTRL, 32'h3);
      bist_follow("BIST by register", length, 1'b0, 1'b1, 1'b1);
      bench.check(length <= first_length + 40,
                  $sformatf("a start during BIST restarted it (%0d cycles against %0d)", length, first_length));
      wait_idle(5000, "request held back by BIST");
      segment_reads = bench.l2_segment_reads;
      send_alone(pages[2].request, id);
      bench.check(bench.l2_segment_reads == segment_reads + 1, "a flush during BIST left the SLB full");

      // A configuration reset does not stop a run
      bist_pulse(1);
      bist_follow("BIST through a configuration reset", length, 1'b1);
      bench.check(length <= first_length + 40, "a configuration reset changed the BIST run");
      while (bench.cfg_busy) begin
        tick();
      end
      program_settings(standard);

      // A core reset abandons a run, and a start in reset is ignored
      bist_pulse(1);
      ticks(600);
      bench.drive_rst_n = 1'b0;
      apply_pins();
      ticks(6);
      bist_pulse(2);
      ticks(6);
      bench.check(bench.pin_bist_done == 1'b0, "bist_done is 1 in core reset");
      bench.drive_rst_n = 1'b1;
      void'(send(pages[3].request));
      count_to_lsu_accept(edges);
      bench.check(edges <= 4, $sformatf("lsu_req_ready rose %0d edges after a core reset ended a BIST run", edges));
      cfg_read(REG_STATUS, data, resp);
      bench.check(data[2:0] == 3'b000 || data[2:0] == 3'b100,
                  $sformatf("STATUS reads %08h after a core reset ended a BIST run", data));
      bench.bist_window = 1'b0;
      ticks(3000);
      bench.check(bench.pin_bist_done == 1'b0, "BIST ran again after a core reset");
      wait_idle(5000, "after an abandoned BIST run");

      // A start held high runs once
      bench.bist_window      = 1'b1;
      bench.drive_bist_start = 1'b1;
      apply_pins();
      bist_follow("BIST with bist_start held", length);
      ticks(400);
      bench.check(bench.pin_bist_done == 1'b1, "bist_done fell while bist_start stayed high");
      bench.drive_bist_start = 1'b0;
      apply_pins();
      traffic(pages, 40);
      wait_idle(5000, "traffic after BIST");

      // Capture in test mode clocks every group, so translation goes on
      bench.test_window     = 1'b1;
      bench.drive_test_mode = 1'b1;
      apply_pins();
      ticks(4);
      traffic(pages, 60);
      foreach (cold[i]) begin
        void'(send(cold[i].request));
      end
      wait_idle(8000, "translation with test_mode at 1 and scan_en at 0");
      bist_capture_flush(pages[0]);
      bench.drive_test_mode = 1'b0;
      apply_pins();
      ticks(8);
      bench.test_window = 1'b0;
      wait_locked();
      flush();
      traffic(pages, 20);
      wait_idle(5000, "traffic after test mode");
    endtask

    // ==========================================================================
    // random: mixed traffic over random tables
    // ==========================================================================

    task run_random();
      settings_t s;
      segment_t  segments[$];
      segment_t  segment;
      page_t     pages[$];
      page_t     page;
      request_t  request;
      int        choice;

      // Odd seeds crowd small tables; even seeds spread pages over the largest
      if (bench.seed % 2 == 1) begin
        s = make_settings($urandom_range(4, 8), $urandom_range(8, 10), $urandom_range(8, 9), $urandom_range(20, 24));
      end else begin
        s = make_settings(28, 28, $urandom_range(20, 28), 36);
      end
      $display("INFO random settings: segment %0d, page table %0d, guest table %0d, host %0d",
               s.seg_size, s.hpt_size, s.guest_hpt_size, s.host_size);
      standard_start(s);
      l2_profile(2, 60, 70, 20);
      bench.lsu_gap_pct = $urandom_range(0, 30);

      for (int number = 0; number < 28; number++) begin
        segment = new_segment(number >= 20, 2'($urandom_range(2)), number % 9 != 8);
        if (number % 7 == 3) begin
          add_segment_decoys(segment);
        end
        segments.push_back(segment);
        for (int count = 0; count < 8; count++) begin
          page = new_page(segment, $urandom_range(3) == 0, -1, $urandom_range(9) != 0, -1,
                          $urandom_range(19) != 0);
          if ($urandom_range(5) == 0) begin
            add_decoys(page);
          end
          pages.push_back(page);
        end
      end

      // Reads that always fail: two segment groups and some final host entries
      for (int number = 0; number < 2; number++) begin
        bench.memory.inject_error(bench.model.segment_address(segment_request(segments[3 + 7 * number],
                                                                              {segments[3 + 7 * number].esid, 28'h0}),
                                                              s),
                                  $urandom_range(3), 2'($urandom_range(3, 2)));
      end
      foreach (pages[i]) begin
        if (pages[i].segment.guest && $urandom_range(9) == 0) begin
          bench.memory.inject_error(bench.model.host_entry_address(pages[i].guest_frame, s), 0,
                                    2'($urandom_range(3, 2)));
        end
      end

      for (int count = 0; count < 2500; count++) begin
        choice  = $urandom_range(99);
        request = pages[$urandom_range(pages.size() - 1)].request;
        if (choice < 3) begin
          request.partition = 12'($urandom);
        end else if (choice < 8) begin
          request.ea[27:0] = 28'($urandom);
        end
        void'(send(request));
      end
      for (int count = 0; count < 4; count++) begin
        ticks($urandom_range(300, 900));
        flush();
      end
      wait_idle(60000, "random traffic");
    endtask

    // Run selection
    task run(string name);
      standard = make_settings(8, 12, 10, 24);
      #(bench.period_ns * 0.75);
      case (name)
        "workload": run_workload();
        "latency":  run_latency();
        "walks":    run_walks();
        "faults":   run_faults();
        "guest":    run_guest();
        "queue":    run_queue();
        "resets":   run_resets();
        "config":   run_config();
        "bist":     run_bist();
        "random":   run_random();
        default:    bench.fail($sformatf("no run named %s", name));
      endcase
      finish();
    endtask
  endclass

endpackage

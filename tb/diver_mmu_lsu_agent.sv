// ============================================================================
// diver_mmu_lsu_agent.sv : load-store request driver and response checker
// ============================================================================

`timescale 1ns/1ps

module diver_mmu_lsu_agent
  import diver_mmu_model_pkg::*;
  import diver_mmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic        lsu_req_valid,
  input  logic        lsu_req_ready,
  output logic [63:0] lsu_req_ea,
  output logic [11:0] lsu_req_partition,
  output logic [19:0] lsu_req_process,
  output logic [5:0]  lsu_req_tag,
  input  logic        lsu_rsp_valid,
  input  logic [5:0]  lsu_rsp_tag,
  input  logic [35:0] lsu_rsp_rpn,
  input  logic [1:0]  lsu_rsp_page_size,
  input  logic [11:0] lsu_rsp_attr,
  input  logic [2:0]  lsu_rsp_fault
);

  bench_context bench;

  // Driven at the falling edge
  logic        valid_q     = 1'b0;
  item_t       offered;
  logic        rst_seen_q  = 1'b1;
  int          next_tag    = 0;
  int          idle_edges  = 0;

  // Fields carry noise while valid is 0
  always @(negedge clk) begin
    lsu_req_valid <= valid_q | (bench != null && bench.drive_lsu_valid);
    if (valid_q) begin
      lsu_req_ea        <= offered.request.ea;
      lsu_req_partition <= offered.request.partition;
      lsu_req_process   <= offered.request.process;
      lsu_req_tag       <= 6'(offered.tag);
    end else begin
      lsu_req_ea        <= {$urandom, $urandom};
      lsu_req_partition <= 12'($urandom);
      lsu_req_process   <= 20'($urandom);
      lsu_req_tag       <= 6'($urandom);
    end
  end

  initial begin
    offered.id                = 0;
    offered.request.ea        = '0;
    offered.request.partition = '0;
    offered.request.process   = '0;
    offered.tag               = 0;
    offered.has_wanted        = 1'b0;
  end

  function automatic int free_tag(int wanted);
    if (wanted >= 0) begin
      return bench.flight[wanted].busy ? -1 : wanted;
    end
    for (int step = 0; step < 64; step++) begin
      automatic int tag = (next_tag + step) % 64;
      if (tag < bench.lsu_tag_limit && !bench.flight[tag].busy) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void accept();
    int tag;
    tag = offered.tag;
    bench.flight[tag].busy         = 1'b1;
    bench.flight[tag].item         = offered;
    bench.flight[tag].accept_cycle = cycle;
    bench.flight[tag].alternates.delete();
    if (bench.control_open) begin
      bench.add_alternate(tag, bench.model.translate(offered.request, bench.settings_now));
      bench.add_alternate(tag, bench.model.translate(offered.request, bench.settings_next));
    end
    bench.progress_accept(tag);
    bench.accepted++;
    bench.note($sformatf("accept tag %0d request %0d %s", tag, offered.id, request_text(offered.request)));
  endfunction

  function automatic void respond();
    response_t got;
    response_t choices[$];
    bit        match;
    string     listed;
    int        tag;
    tag           = int'(lsu_rsp_tag);
    got.rpn       = lsu_rsp_rpn;
    got.page_size = lsu_rsp_page_size;
    got.attr      = lsu_rsp_attr;
    got.fault     = lsu_rsp_fault;
    if (!bench.flight[tag].busy) begin
      bench.fail($sformatf("response for tag %0d, which is not in flight (%s)", tag, response_text(got)));
      return;
    end
    bench.expected_set(tag, choices);
    match  = 1'b0;
    listed = "";
    foreach (choices[i]) begin
      if (choices[i] == got) begin
        match = 1'b1;
      end
      listed = {listed, (i > 0) ? " or " : "", response_text(choices[i])};
    end
    bench.check(match, $sformatf("tag %0d request %0d (%s) accepted at cycle %0d: expected %s, got %s",
                                 tag, bench.flight[tag].item.id,
                                 request_text(bench.flight[tag].item.request),
                                 bench.flight[tag].accept_cycle, listed, response_text(got)));
    bench.note($sformatf("respond tag %0d request %0d %s", tag, bench.flight[tag].item.id, response_text(got)));
    bench.done[bench.flight[tag].item.id] = '{tag, bench.flight[tag].accept_cycle, cycle, got};
    bench.progress_respond(tag);
    bench.flight[tag].busy = 1'b0;
    bench.responded++;
  endfunction

  always @(posedge clk) begin
    automatic logic offer_next = valid_q;
    if (bench != null) begin

      // Reset drops every request in flight
      if (!rst_n) begin
        if (rst_seen_q) begin
          bench.reset_cycle = cycle;
          bench.memory.caches_emptied();
          foreach (bench.flight[tag]) begin
            if (bench.flight[tag].busy) begin
              bench.lost_ids.push_back(bench.flight[tag].item.id);
              bench.flight[tag].busy = 1'b0;
            end
          end
        end
        if (bench.lsu_checking && cycle > bench.reset_cycle + CORE_RESET_MARGIN) begin
          bench.check(!lsu_req_ready, "lsu_req_ready is 1 while rst_n is asserted");
          bench.check(!lsu_rsp_valid, "lsu_rsp_valid is 1 while rst_n is asserted");
        end
      end
      rst_seen_q <= rst_n;

      if (bench.lsu_checking) begin
        if (lsu_req_valid && lsu_req_ready) begin
          if (rst_n && cycle > bench.reset_cycle + CORE_RESET_MARGIN) begin
            accept();
          end
          offer_next = 1'b0;
        end
        if (lsu_rsp_valid && (rst_n || cycle <= bench.reset_cycle + CORE_RESET_MARGIN)) begin
          if (cycle > bench.reset_cycle + CORE_RESET_MARGIN) begin
            respond();
          end
        end
        if (lsu_req_ready) begin
          bench.lsu_ready_low_run = 0;
        end else begin
          bench.lsu_ready_low_run++;
        end

        // With nothing in flight no reason holds ready low
        if (bench.in_flight() == 0 && rst_n && !bench.bist_window && !bench.test_window &&
            cycle > bench.reset_cycle + 2 * CORE_RESET_MARGIN) begin
          idle_edges++;
        end else begin
          idle_edges = 0;
        end
        if (idle_edges > 3) begin
          bench.check(lsu_req_ready, "lsu_req_ready is 0 with nothing in flight, no BIST and no reset");
        end
      end

      // Next offer, held until it is taken
      if (bench.lsu_enabled && (!lsu_req_valid || lsu_req_ready) && bench.pending.size() > 0 &&
          int'($urandom_range(99)) >= bench.lsu_gap_pct) begin
        automatic int tag = free_tag(bench.pending[0].tag);
        if (tag >= 0) begin
          offered     =  bench.pending.pop_front();
          offered.tag =  tag;
          next_tag    =  (tag + 1) % 64;
          offer_next  =  1'b1;
        end
      end
      valid_q            <= offer_next;
      bench.lsu_offering =  offer_next;
    end
  end

endmodule

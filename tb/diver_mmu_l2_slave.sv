// ============================================================================
// diver_mmu_l2_slave.sv : AXI4 read slave over the sparse memory
// ============================================================================

`timescale 1ns/1ps

module diver_mmu_l2_slave
  import diver_mmu_model_pkg::*;
  import diver_mmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         l2_arvalid,
  output logic         l2_arready,
  input  logic [4:0]   l2_arid,
  input  logic [47:0]  l2_araddr,
  input  logic [7:0]   l2_arlen,
  input  logic [2:0]   l2_arsize,
  input  logic [1:0]   l2_arburst,
  output logic         l2_rvalid,
  input  logic         l2_rready,
  output logic [4:0]   l2_rid,
  output logic [255:0] l2_rdata,
  output logic [1:0]   l2_rresp,
  output logic         l2_rlast
);

  // One read in flight
  typedef struct {
    bit         busy;
    bit [47:0]  address;
    int         beats;
    int         sent;
    longint     issue_cycle;
    longint     ready_cycle;
    read_kind_t kind;
    bit         indexed;
    bit [8:0]   table_index;
    int         error_beat;
    bit [1:0]   error_resp;
    bit [255:0] data [4];
  } read_state_t;

  bench_context bench;

  longint      reset_cycle = 0;
  longint      ar_first_cycle = 0;
  logic        rst_seen_q  = 1'b1;

  read_state_t reads [32];

  // Driven at the falling edge
  logic         arready_q  = 1'b0;
  logic         rvalid_q   = 1'b0;
  logic [4:0]   rid_q      = '0;
  logic [255:0] rdata_q    = '0;
  logic [1:0]   rresp_q    = '0;
  logic         rlast_q    = 1'b0;

  // AR stability
  logic         ar_waiting = 1'b0;
  logic [4:0]   ar_id_held = '0;
  logic [47:0]  ar_addr_held = '0;
  logic [7:0]   ar_len_held  = '0;

  int           current    = -1;
  bit           in_reset   = 1'b1;
  int           planned_beats = 0;
  bit           planned_gap   = 1'b0;

  initial begin
    foreach (reads[id]) begin
      reads[id].busy = 1'b0;
    end
  end

  always @(negedge clk) begin
    l2_arready <= arready_q;
    l2_rvalid  <= rvalid_q;
    l2_rid     <= rid_q;
    l2_rdata   <= rdata_q;
    l2_rresp   <= rresp_q;
    l2_rlast   <= rlast_q;
  end

  function automatic void drop_all();
    foreach (reads[id]) begin
      reads[id].busy = 1'b0;
    end
    bench.l2_outstanding = 0;
    current     = -1;
  endfunction

  function automatic void accept_read();
    read_kind_t kind;
    string      reason;
    bit         allowed;
    bit         allowed_next;
    read_kind_t kind_next;
    string      reason_next;
    int         id;
    int         latency;

    id = int'(l2_arid);
    bench.l2_reads_total++;
    bench.check(int'(l2_arid) < bench.walk_entries,
                  $sformatf("AR ID %0d beyond the walk queue of %0d entries", l2_arid, bench.walk_entries));
    bench.check(l2_arburst == 2'd1, $sformatf("AR burst %0d is not INCR", l2_arburst));
    bench.check(!reads[id].busy,
                  $sformatf("AR ID %0d issued again while its read of %012h is outstanding",
                            l2_arid, reads[id].address));
    allowed = bench.model.read_allowed(l2_araddr, int'(l2_arlen), int'(l2_arsize),
                                         bench.settings_now, kind, reason);
    if (!allowed && ar_first_cycle <= bench.invalidated_cycle) begin
      allowed = bench.model.read_allowed(l2_araddr, int'(l2_arlen), int'(l2_arsize),
                                         bench.settings_before, kind_next, reason_next);
      kind    = kind_next;
    end
    if (!allowed && bench.window_open) begin
      allowed_next = bench.model.read_allowed(l2_araddr, int'(l2_arlen), int'(l2_arsize),
                                                bench.settings_next, kind_next, reason_next);
      if (allowed_next) begin
        allowed = 1'b1;
        kind    = kind_next;
      end
    end
    bench.check(allowed, $sformatf("AR %012h len %0d size %0d: %s", l2_araddr, l2_arlen,
                                     l2_arsize, reason));

    if (bench.l2_read_count.exists(l2_araddr)) begin
      bench.l2_read_count[l2_araddr]++;
    end else begin
      bench.l2_read_count[l2_araddr] = 1;
    end
    bench.l2_read_id[l2_araddr] = id;
    case (kind)
      READ_SEGMENT: bench.l2_segment_reads++;
      READ_GROUP:   bench.l2_group_reads++;
      default:      bench.l2_host_reads++;
    endcase

    latency = bench.l2_latency_min + ((bench.l2_latency_max > bench.l2_latency_min) ?
                             int'($urandom_range(bench.l2_latency_max - bench.l2_latency_min)) : 0);
    reads[id].busy        = 1'b1;
    reads[id].address     = l2_araddr;
    reads[id].beats       = int'(l2_arlen) + 1;
    reads[id].sent        = 0;
    reads[id].issue_cycle = cycle;
    reads[id].ready_cycle = cycle + longint'(latency);
    reads[id].kind        = kind;
    reads[id].error_beat  = -1;
    reads[id].error_resp  = 2'd0;
    if (bench.memory.error_resp.exists(l2_araddr)) begin
      reads[id].error_beat = bench.memory.error_beat[l2_araddr];
      reads[id].error_resp = bench.memory.error_resp[l2_araddr];
    end
    // Memory is read when the address is taken
    for (int beat = 0; beat < 4; beat++) begin
      reads[id].data[beat] = bench.memory.read_beat(l2_araddr + 48'(32 * beat));
    end
    if (l2_arlen == 8'd0) begin
      reads[id].data[0] = bench.memory.read_beat(l2_araddr);
    end
    reads[id].indexed = 1'b0;
    if (kind == READ_GROUP && !bench.window_open) begin
      reads[id].indexed = bench.model.group_of_read(l2_araddr, bench.settings_now,
                                                      reads[id].table_index);
    end
    if (kind == READ_HOST && !bench.window_open) begin
      automatic bit [47:0] offset = l2_araddr - bench.settings_now.host_base;
      reads[id].indexed     = 1'b1;
      reads[id].table_index = {1'b0, offset[10:3]};
    end
    bench.l2_outstanding++;
    bench.progress_read_start(l2_araddr);
    if (kind != READ_SEGMENT) begin
      bench.memory.mark_fetched(l2_araddr, l2_arlen == 8'd0 ? 8 : 128);
    end
    bench.note($sformatf("AR id %0d address %012h length %0d kind %s error beat %0d",
                         id, l2_araddr, l2_arlen, kind.name(), reads[id].error_beat));

    // One fill per cache set, in the group and the host cache
    if (bench.l2_check_sets && reads[id].indexed) begin
      foreach (reads[other]) begin
        if (other != id && reads[other].busy && reads[other].indexed &&
            reads[other].issue_cycle > bench.invalidated_cycle &&
            reads[other].kind == kind && reads[other].table_index[7:0] == reads[id].table_index[7:0]) begin
          bench.fail($sformatf("%s read %012h (ID %0d) issued on cache set %02h while read %012h (ID %0d) is in flight",
                               kind == READ_HOST ? "host" : "group", l2_araddr, id, reads[id].table_index[7:0],
                               reads[other].address, other));
        end
      end
    end
  endfunction

  function automatic int pick_read();
    int choices[$];
    foreach (reads[id]) begin
      if (reads[id].busy && reads[id].sent < reads[id].beats && reads[id].ready_cycle <= cycle) begin
        choices.push_back(id);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (!bench.l2_out_of_order) begin
      return choices[0];
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  always @(posedge clk) begin
    if (bench != null) begin
      if (!rst_n) begin
        if (rst_seen_q) begin
          reset_cycle = cycle;
        end
        if (cycle > reset_cycle + CORE_RESET_MARGIN) begin
          bench.check(l2_arvalid !== 1'b1 && l2_rready !== 1'b1,
                      "l2_arvalid or l2_rready is 1 while rst_n is asserted");
        end
        drop_all();
        arready_q  <= 1'b0;
        rvalid_q   <= 1'b0;
        rlast_q    <= 1'b0;
        ar_waiting <= 1'b0;
        in_reset   =  1'b1;
      end else begin

        // Address channel; a shift leaves the registers out of step, or
        // with chains full of scan data, until reset
        if (ar_waiting && !in_reset && !bench.shift_window) begin
          bench.check(l2_arvalid === 1'b1 && l2_arid == ar_id_held && l2_araddr == ar_addr_held &&
                        l2_arlen == ar_len_held,
                        "l2_arvalid or its address changed before l2_arready");
        end
        if (l2_arvalid === 1'b1 && l2_arready) begin
          accept_read();
        end
        ar_waiting   <= (l2_arvalid === 1'b1) && !l2_arready;
        ar_id_held   <= l2_arid;
        ar_addr_held <= l2_araddr;
        ar_len_held  <= l2_arlen;

        // Data channel
        if (l2_rvalid) begin
          if (!l2_rready) begin
            bench.fail("l2_rready is 0 outside reset while a beat is offered");
          end else if (current < 0) begin
            bench.fail("testbench fault: a beat was taken with no read chosen");
          end else begin
            reads[current].sent++;
            if (reads[current].sent == reads[current].beats) begin
              bench.note($sformatf("R last id %0d address %012h", current, reads[current].address));
              reads[current].busy = 1'b0;
              bench.l2_outstanding--;
              bench.l2_last_beat[reads[current].address] = cycle;
              bench.progress_read_end(reads[current].address);
            end
            current = -1;

            // Beat plan: one idle cycle after each run of beats
            if (bench.l2_beat_runs.size() > 0) begin
              planned_beats++;
              if (planned_beats >= bench.l2_beat_runs[0]) begin
                void'(bench.l2_beat_runs.pop_front());
                planned_beats = 0;
                planned_gap   = 1'b1;
              end
            end
          end
        end
        if (planned_gap) begin
          planned_gap = 1'b0;
        end else if (current < 0 && !bench.l2_hold_r && int'($urandom_range(99)) >= bench.l2_gap_pct) begin
          current = pick_read();
        end
        if (current >= 0) begin
          automatic int         beat = reads[current].sent;
          automatic bit [255:0] data = reads[current].data[beat];
          rvalid_q <= 1'b1;
          rid_q    <= 5'(current);
          rlast_q  <= (beat == reads[current].beats - 1);
          if (beat == reads[current].error_beat && reads[current].error_resp[1]) begin
            rresp_q <= reads[current].error_resp;
            rdata_q <= {8{$urandom}};
          end else if (beat == reads[current].error_beat) begin
            rresp_q <= reads[current].error_resp;
            rdata_q <= data;
          end else begin
            rresp_q <= 2'd0;
            rdata_q <= data;
          end
        end else begin
          rvalid_q <= 1'b0;
          rlast_q  <= 1'b0;
          rdata_q  <= {8{$urandom}};
          rid_q    <= 5'($urandom);
        end

        arready_q <= !bench.l2_hold_ar && int'($urandom_range(99)) < bench.l2_arready_pct;
        if (!(l2_arvalid === 1'b1 && !l2_arready)) begin
          ar_first_cycle <= cycle + 1;
        end
        in_reset  =  1'b0;
      end
      rst_seen_q <= rst_n;
    end
  end

endmodule

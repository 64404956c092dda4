// ============================================================================
// diver_mmu_cfg_master.sv : AXI4-Lite master on the divided clock
// ============================================================================

`timescale 1ns/1ps

module diver_mmu_cfg_master
  import diver_mmu_model_pkg::*;
  import diver_mmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  longint      cycle,

  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [7:0]  cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [7:0]  cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp,
  input  logic        cfg_phase
);

  typedef enum int {
    IDLE,
    ADDRESS,
    RESPONSE
  } state_t;

  bench_context bench;


  // Divided clock, rebuilt from cfg_phase
  logic        phase_q        = 1'b0;
  logic        next_is_edge   = 1'b0;
  logic        locked         = 1'b0;
  logic        edge_now;
  logic        edge_seen      = 1'b1;
  int          probe_state    = 0;
  longint      probe_cycle    = -1;
  logic        toggled;
  longint      quiet_since    = 0;
  logic        cfg_in_reset   = 1'b1;
  longint      cfg_reset_cycle = 0;
  longint      both_reset_cycle = 0;
  logic        full_rate      = 1'b0;

  // Driven at the falling edge
  logic        awvalid_q      = 1'b0;
  logic [7:0]  awaddr_q       = '0;
  logic        wvalid_q       = 1'b0;
  logic [31:0] wdata_q        = '0;
  logic [3:0]  wstrb_q        = '0;
  logic        arvalid_q      = 1'b0;
  logic [7:0]  araddr_q       = '0;

  state_t      state          = IDLE;
  command_t    active;
  bit          aw_done        = 1'b0;
  bit          w_done         = 1'b0;
  int          w_wait         = 0;
  int          cfg_edges      = 0;

  // In test-mode capture cfg_clk follows every core edge
  assign toggled  = (cfg_phase !== phase_q);
  assign edge_now = full_rate || (locked && !toggled && next_is_edge);

  // Address and data carry noise while their valid is 0; they change only
  // after a cfg_clk edge, so they hold for the whole cfg_clk cycle
  always @(negedge clk) begin
    if (edge_seen || !locked) begin
      cfg_awvalid <= awvalid_q;
      cfg_awaddr  <= awvalid_q ? awaddr_q : 8'($urandom);
      cfg_wvalid  <= wvalid_q;
      cfg_wdata   <= wvalid_q ? wdata_q : $urandom;
      cfg_wstrb   <= wvalid_q ? wstrb_q : 4'($urandom);
      cfg_arvalid <= arvalid_q;
      cfg_araddr  <= arvalid_q ? araddr_q : 8'($urandom);
    end
    cfg_bready <= 1'b1;
    cfg_rready <= 1'b1;
    full_rate  <= bench != null && bench.cfg_full_rate;
  end

  // Phase tracking
  always @(posedge clk) begin
    phase_q <= cfg_phase;
    if (toggled) begin
      if (locked && next_is_edge && rst_n && cfg_rst_n && cycle > both_reset_cycle + 16 &&
          bench != null) begin
        bench.fail("cfg_phase toggled out of step with a divide by two");
      end
      locked       <= 1'b1;
      next_is_edge <= 1'b1;
      if (bench != null) begin
        bench.cfg_locked = 1'b1;
      end
    end else begin
      next_is_edge <= !next_is_edge;
    end

    // Both resets restart the divider, so its phase is found again, and in
    // test mode the divider may pass every edge
    if ((!rst_n && !cfg_rst_n) || (bench != null && bench.drive_test_mode)) begin
      both_reset_cycle <= cycle;
      locked           <= 1'b0;
      if (bench != null) begin
        bench.cfg_locked = 1'b0;
      end
    end
  end

  function automatic void start(command_t command);
    active      = command;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    probe_state = 0;
    w_wait  = command.data_delay;
    if (command.tracked && command.control) begin
      bench.open_control(command.after);
    end
    if (command.write) begin
      awvalid_q <= 1'b1;
      awaddr_q  <= command.address;
      wvalid_q  <= (command.data_delay == 0);
      wdata_q   <= command.data;
      wstrb_q   <= command.strobe;
    end else begin
      arvalid_q <= 1'b1;
      araddr_q  <= command.address;
    end
    state = ADDRESS;
  endfunction

  // Transfers, acting on edges of the divided clock
  always @(posedge clk) begin
    if (bench != null) begin
      if (!cfg_rst_n) begin
        // A transfer cut by the reset is offered again
        if (cfg_in_reset == 1'b0) begin
          cfg_reset_cycle = cycle;
          if (state != IDLE) begin
            state = IDLE;
            bench.cfg_commands.push_front(active);
            awvalid_q <= 1'b0;
            wvalid_q  <= 1'b0;
            arvalid_q <= 1'b0;
          end
        end
        cfg_in_reset = 1'b1;
      end else begin
        cfg_in_reset = 1'b0;
      end

      edge_seen = edge_now;
      if (edge_now) begin
        cfg_edges++;

        // Ports closed in reset
        if (!cfg_rst_n && cycle > cfg_reset_cycle + CFG_RESET_MARGIN) begin
          bench.check(!cfg_awready && !cfg_wready && !cfg_arready,
                        "a cfg ready is 1 while cfg_rst_n is asserted");
        end

        case (state)
          IDLE: begin
            if (bench.cfg_commands.size() > 0) begin
              start(bench.cfg_commands.pop_front());
            end
          end

          ADDRESS: begin
            if (active.write) begin
              if (cfg_awvalid && cfg_awready) begin
                aw_done = 1'b1;
                awvalid_q <= 1'b0;
              end
              if (cfg_wvalid && cfg_wready) begin
                w_done = 1'b1;
                wvalid_q <= 1'b0;
              end
              // A probe reads while the data waits
              if (active.probe && aw_done && !w_done) begin
                if (probe_state == 0 && !cfg_awvalid) begin
                  arvalid_q   <= 1'b1;
                  araddr_q    <= active.probe_address;
                  probe_state =  1;
                end else if (probe_state == 1 && cfg_arvalid && cfg_arready) begin
                  arvalid_q   <= 1'b0;
                  probe_state =  2;
                end else if (probe_state == 2 && cfg_rvalid) begin
                  bench.cfg_probe_rdata = cfg_rdata;
                  bench.cfg_probe_resp  = cfg_rresp;
                  bench.cfg_probes++;
                  probe_cycle           = cycle;
                  probe_state           = 3;
                end
              end
              if (!w_done && !cfg_wvalid && (!active.probe || probe_state == 3)) begin
                if (w_wait > 0) begin
                  w_wait--;
                end
                if (w_wait == 0) begin
                  wvalid_q <= 1'b1;
                end
              end
              if (aw_done && w_done) begin
                state = RESPONSE;
                if (active.tracked && active.invalidates) begin
                  bench.open_window(active.after);
                end
              end
            end else begin
              if (cfg_arvalid && cfg_arready) begin
                arvalid_q <= 1'b0;
                state = RESPONSE;
              end
            end
          end

          RESPONSE: begin
            if (active.write && cfg_bvalid) begin
              bench.cfg_last_resp = cfg_bresp;
              bench.cfg_last_done = cycle;
              bench.cfg_completed++;
              if (active.tracked) begin
                bench.close_window(cycle, active.invalidates);
              end
              state = IDLE;
            end
            if (!active.write && cfg_rvalid) begin
              bench.cfg_last_resp  = cfg_rresp;
              bench.cfg_last_rdata = cfg_rdata;
              bench.cfg_last_done  = cycle;
              bench.cfg_completed++;
              state = IDLE;
            end
          end

          default: state = IDLE;
        endcase
        bench.cfg_busy         = (state != IDLE) || (bench.cfg_commands.size() > 0);
        bench.cfg_write_active = (state != IDLE) && active.write;

        // No response without a request
        if (cfg_rst_n && cycle > cfg_reset_cycle + CFG_RESET_MARGIN) begin
          bench.check(!(cfg_bvalid && !(state == IDLE && active.write && bench.cfg_last_done == cycle)),
                        "cfg_bvalid without a write waiting for it");
          bench.check(!(cfg_rvalid && !(state == IDLE && !active.write && bench.cfg_last_done == cycle) &&
                        probe_cycle != cycle),
                      "cfg_rvalid without a read waiting for it");
        end
      end
    end
  end

endmodule

// ============================================================================
// diver_mmu_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// WALK_ENTRIES is the design's own default. The bench passes no parameter
// to the design, so a build at another size changes both defaults.
module diver_mmu_tb #(
  parameter int WALK_ENTRIES = 18
);

  import diver_mmu_model_pkg::*;
  import diver_mmu_tb_pkg::*;
  import diver_mmu_tb_runs_pkg::*;

  // ==========================================================================
  // Clock, resets and ports
  // ==========================================================================

  real          period_ns      = 1.25;
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  longint       cycle          = 0;
  string        test           = "workload";
  int           seed           = 1;

  logic         lsu_req_valid;
  logic         lsu_req_ready;
  logic [63:0]  lsu_req_ea;
  logic [11:0]  lsu_req_partition;
  logic [19:0]  lsu_req_process;
  logic [5:0]   lsu_req_tag;
  logic         lsu_rsp_valid;
  logic [5:0]   lsu_rsp_tag;
  logic [35:0]  lsu_rsp_rpn;
  logic [1:0]   lsu_rsp_page_size;
  logic [11:0]  lsu_rsp_attr;
  logic [2:0]   lsu_rsp_fault;

  logic         l2_arvalid;
  logic         l2_arready;
  logic [4:0]   l2_arid;
  logic [47:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [4:0]   l2_rid;
  logic [255:0] l2_rdata;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_phase;

  logic         bist_start     = 1'b0;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [15:0]  scan_in        = 16'h0;
  logic [15:0]  scan_out;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;

  bench_context bench;
  bench_runs    runs;

  // ==========================================================================
  // Design and agents
  // ==========================================================================

  diver_mmu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .lsu_req_valid     (lsu_req_valid),
    .lsu_req_ready     (lsu_req_ready),
    .lsu_req_ea        (lsu_req_ea),
    .lsu_req_partition (lsu_req_partition),
    .lsu_req_process   (lsu_req_process),
    .lsu_req_tag       (lsu_req_tag),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_tag       (lsu_rsp_tag),
    .lsu_rsp_rpn       (lsu_rsp_rpn),
    .lsu_rsp_page_size (lsu_rsp_page_size),
    .lsu_rsp_attr      (lsu_rsp_attr),
    .lsu_rsp_fault     (lsu_rsp_fault),
    .l2_arvalid        (l2_arvalid),
    .l2_arready        (l2_arready),
    .l2_arid           (l2_arid),
    .l2_araddr         (l2_araddr),
    .l2_arlen          (l2_arlen),
    .l2_arsize         (l2_arsize),
    .l2_arburst        (l2_arburst),
    .l2_rvalid         (l2_rvalid),
    .l2_rready         (l2_rready),
    .l2_rid            (l2_rid),
    .l2_rdata          (l2_rdata),
    .l2_rresp          (l2_rresp),
    .l2_rlast          (l2_rlast),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_phase         (cfg_phase),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  diver_mmu_lsu_agent u_lsu (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .lsu_req_valid     (lsu_req_valid),
    .lsu_req_ready     (lsu_req_ready),
    .lsu_req_ea        (lsu_req_ea),
    .lsu_req_partition (lsu_req_partition),
    .lsu_req_process   (lsu_req_process),
    .lsu_req_tag       (lsu_req_tag),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_tag       (lsu_rsp_tag),
    .lsu_rsp_rpn       (lsu_rsp_rpn),
    .lsu_rsp_page_size (lsu_rsp_page_size),
    .lsu_rsp_attr      (lsu_rsp_attr),
    .lsu_rsp_fault     (lsu_rsp_fault)
  );

  diver_mmu_l2_slave u_l2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .l2_arvalid        (l2_arvalid),
    .l2_arready        (l2_arready),
    .l2_arid           (l2_arid),
    .l2_araddr         (l2_araddr),
    .l2_arlen          (l2_arlen),
    .l2_arsize         (l2_arsize),
    .l2_arburst        (l2_arburst),
    .l2_rvalid         (l2_rvalid),
    .l2_rready         (l2_rready),
    .l2_rid            (l2_rid),
    .l2_rdata          (l2_rdata),
    .l2_rresp          (l2_rresp),
    .l2_rlast          (l2_rlast)
  );

  diver_mmu_cfg_master u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .cycle             (cycle),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_phase         (cfg_phase)
  );

  // ==========================================================================
  // Clock, pins seen by the runs, and watchdog
  // ==========================================================================

  // The period is taken in whole picoseconds, the time precision. The low
  // phase is half of it rounded up and the high phase the rest, so that the
  // clock's period equals the runs' step of period_ns even where half the
  // period is not a whole picosecond (1.111 ns: 556 ps low, 555 ps high).
  initial begin
    longint period_ps, low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    low_ps    = (period_ps + 1) / 2;
    forever begin
      #((clk ? period_ps - low_ps : low_ps) / 1000.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bench != null) begin
      bench.cycle             = cycle;
      bench.pin_lsu_req_valid = lsu_req_valid;
      bench.pin_lsu_req_ready = lsu_req_ready;
      bench.pin_lsu_rsp_valid = lsu_rsp_valid;
      bench.pin_l2_arvalid    = l2_arvalid;
      bench.pin_l2_rready     = l2_rready;
      bench.pin_cfg_awvalid   = cfg_awvalid;
      bench.pin_cfg_awready   = cfg_awready;
      bench.pin_cfg_wready    = cfg_wready;
      bench.pin_cfg_arready   = cfg_arready;
      bench.pin_cfg_phase     = cfg_phase;
      bench.pin_bist_done     = bist_done;
      bench.pin_bist_fail     = bist_fail;
      bench.progress_tick();
    end
  end

  always @(negedge clk) begin
    if (bench != null) begin
      rst_n      <= bench.drive_rst_n;
      cfg_rst_n  <= bench.drive_cfg_rst_n;
      bist_start <= bench.drive_bist_start;
      test_mode  <= bench.drive_test_mode;
      scan_en    <= bench.drive_scan_en;
      scan_in    <= bench.drive_scan_in;
      bench.low_lsu_req_ready = lsu_req_ready;
      bench.low_cfg_phase     = cfg_phase;
      bench.low_scan_out      = scan_out;
    end
  end

  // Ports that hold still outside their use
  always @(posedge clk) begin
    if (bench != null && bench.started && rst_n && cycle > bench.reset_cycle + 8) begin
      if (!test_mode) begin
        bench.check(scan_out == 16'h0, $sformatf("scan_out is %04h while test_mode is 0", scan_out));
      end
      if (!bench.bist_expected && !bench.shift_window) begin
        bench.check(bist_done == 1'b0, "bist_done is 1 with no BIST run since reset");
      end
    end
  end

  localparam longint WATCHDOG_CYCLES = 400000;

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      bench.fail($sformatf("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES));
      runs.finish();
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    bench         = new();
    runs          = new(bench);
    u_lsu.bench   = bench;
    u_l2.bench    = bench;
    u_cfg.bench   = bench;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench.test_name = test;
    bench.period_ns = period_ns;
    bench.seed      = seed;
    bench.verbose   = $test$plusargs("verbose");
    bench.walk_entries   = WALK_ENTRIES;
    bench.progress_bound = 48 * WALK_ENTRIES;

    // A lower bound shows the progress check failing
    void'($value$plusargs("progress_bound=%d", bench.progress_bound));
    $display("RUN %s seed %0d period %0.3f ns, %0d walk queue entries", test, seed, period_ns, WALK_ENTRIES);
    runs.run(test);
  end

endmodule

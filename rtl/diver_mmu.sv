// ============================================================================
// diver_mmu.sv : Diver-MMU segment and page translation block
// ============================================================================

module diver_mmu
    import diver_mmu_pkg::*;
#(
    parameter int WALK_ENTRIES = 18
) (
    // load-store port
    input  logic         lsu_req_valid,
    output logic         lsu_req_ready,
    input  logic [63:0]  lsu_req_ea,
    input  logic [11:0]  lsu_req_partition,
    input  logic [19:0]  lsu_req_process,
    input  logic [5:0]   lsu_req_tag,
    output logic         lsu_rsp_valid,
    output logic [5:0]   lsu_rsp_tag,
    output logic [35:0]  lsu_rsp_rpn,
    output logic [1:0]   lsu_rsp_page_size,
    output logic [11:0]  lsu_rsp_attr,
    output logic [2:0]   lsu_rsp_fault,

    // AXI4 read port
    output logic         l2_arvalid,
    input  logic         l2_arready,
    output logic [4:0]   l2_arid,
    output logic [47:0]  l2_araddr,
    output logic [7:0]   l2_arlen,
    output logic [2:0]   l2_arsize,
    output logic [1:0]   l2_arburst,
    input  logic         l2_rvalid,
    output logic         l2_rready,
    input  logic [4:0]   l2_rid,
    input  logic [255:0] l2_rdata,
    input  logic [1:0]   l2_rresp,
    input  logic         l2_rlast,

    // AXI4-Lite port
    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    input  logic [7:0]   cfg_awaddr,
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    output logic [1:0]   cfg_bresp,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    input  logic [7:0]   cfg_araddr,
    output logic         cfg_rvalid,
    input  logic         cfg_rready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,
    output logic         cfg_phase,

    // test and memory test
    input  logic         bist_start,
    output logic         bist_done,
    output logic [9:0]   bist_fail,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out,
    input  logic         scan_en,
    input  logic         test_mode,

    // clock and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic [3:0] group_clock;
    logic       cfg_clock;
    logic       core_reset_n;
    logic       cfg_reset_n;
    logic       macro_clock;
    logic       port_open;

    diver_mmu_clock_control u_clock_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .group_clock  (group_clock),
        .cfg_clock    (cfg_clock),
        .core_reset_n (core_reset_n),
        .cfg_reset_n  (cfg_reset_n),
        .macro_clock  (macro_clock)
    );

    // The pin term closes the ports during the two synchroniser cycles
    // in which the core does not yet see the reset.
    assign port_open = core_reset_n & rst_n;

    // The chains are stitched and gated by the flow.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic        enable;
    logic        guest_enable;
    logic [11:0] guest_partition;
    logic [47:7] seg_base;
    logic [4:0]  seg_size;
    logic [47:7] hpt_base;
    logic [4:0]  hpt_size;
    logic [47:7] guest_hpt_base;
    logic [4:0]  guest_hpt_size;
    logic [47:3] host_base;
    logic [5:0]  host_size;
    logic        invalidate;
    logic        bist_request;
    logic        busy;
    logic        bist_running;

    diver_mmu_config u_config (
        .cfg_clock       (cfg_clock),
        .core_clock      (group_clock[2]),
        .cfg_reset_n     (cfg_reset_n),
        .core_reset_n    (core_reset_n),
        .cfg_awvalid     (cfg_awvalid),
        .cfg_awready     (cfg_awready),
        .cfg_awaddr      (cfg_awaddr),
        .cfg_wvalid      (cfg_wvalid),
        .cfg_wready      (cfg_wready),
        .cfg_wdata       (cfg_wdata),
        .cfg_wstrb       (cfg_wstrb),
        .cfg_bvalid      (cfg_bvalid),
        .cfg_bready      (cfg_bready),
        .cfg_bresp       (cfg_bresp),
        .cfg_arvalid     (cfg_arvalid),
        .cfg_arready     (cfg_arready),
        .cfg_araddr      (cfg_araddr),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rready      (cfg_rready),
        .cfg_rdata       (cfg_rdata),
        .cfg_rresp       (cfg_rresp),
        .cfg_phase       (cfg_phase),
        .enable          (enable),
        .guest_enable    (guest_enable),
        .guest_partition (guest_partition),
        .seg_base        (seg_base),
        .seg_size        (seg_size),
        .hpt_base        (hpt_base),
        .hpt_size        (hpt_size),
        .guest_hpt_base  (guest_hpt_base),
        .guest_hpt_size  (guest_hpt_size),
        .host_base       (host_base),
        .host_size       (host_size),
        .invalidate      (invalidate),
        .bist_request    (bist_request),
        .busy            (busy),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Memory test
    // ------------------------------------------------------------------------

    logic       bist_pending;
    logic       drained;
    logic       bist_active;
    logic       macro_bist_select;
    logic       macro_bist_chip_enable;
    logic       bist_finished;
    logic       bist_chip_enable;
    logic       bist_write_enable;
    logic [7:0] bist_address;
    logic       bist_write_value;
    logic       bist_compare;
    logic       bist_expect_value;
    logic       bist_clear;
    logic [9:0] macro_fail;
    logic       accept_block;
    logic       clear_valid;

    diver_mmu_bist u_bist (
        .core_clock        (group_clock[2]),
        .core_reset_n      (core_reset_n),
        .bist_start        (bist_start),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_request      (bist_request),
        .bist_running      (bist_running),
        .bist_pending      (bist_pending),
        .drained           (drained),
        .bist_active       (bist_active),
        .bist_finished     (bist_finished),
        .bist_chip_enable  (bist_chip_enable),
        .bist_write_enable (bist_write_enable),
        .bist_address      (bist_address),
        .bist_write_value  (bist_write_value),
        .bist_compare      (bist_compare),
        .bist_expect_value (bist_expect_value),
        .bist_clear        (bist_clear),
        .macro_fail        (macro_fail)
    );

    assign accept_block = bist_pending | bist_active | bist_finished;

    // Macros idle during scan shift
    // The BIST side of every macro multiplexer is selected with its chip
    // enable low while scan_en is high, so random scan data never reads or
    // writes a macro and shift power stays at the idle macros' figure.
    assign macro_bist_select      = bist_active | scan_en;
    assign macro_bist_chip_enable = bist_chip_enable & ~scan_en;
    assign clear_valid  = invalidate | bist_finished;

    // Every consumer registers the invalidation pulse beside its own logic,
    // so an invalidation takes effect one edge after the configuration
    // register changes, the edge at which cfg_bvalid is first seen high.

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    front_t                  front;
    logic                    accepted_valid;
    logic [4:0]              accepted_entry;
    logic                    port_empty;
    logic [WALK_ENTRIES-1:0] entry_free;
    logic                    hold;
    logic                    inject_replay;

    diver_mmu_port #(
        .WALK_ENTRIES (WALK_ENTRIES)
    ) u_port (
        .clock              (group_clock[0]),
        .reset_n            (core_reset_n),
        .port_open          (port_open),
        .accept_block       (accept_block),
        .invalidate_request (invalidate),
        .lsu_req_valid      (lsu_req_valid),
        .lsu_req_ready      (lsu_req_ready),
        .lsu_req_ea         (lsu_req_ea),
        .lsu_req_partition  (lsu_req_partition),
        .lsu_req_process    (lsu_req_process),
        .lsu_req_tag        (lsu_req_tag),
        .entry_free         (entry_free),
        .hold               (hold),
        .inject_replay      (inject_replay),
        .front              (front),
        .accepted_valid     (accepted_valid),
        .accepted_entry     (accepted_entry),
        .empty              (port_empty)
    );

    // ------------------------------------------------------------------------
    // Segment lookaside buffer
    // ------------------------------------------------------------------------

    logic [11:0] lookup_partition;
    logic [19:0] lookup_process;
    logic [35:0] lookup_esid;
    logic        lookup_hit;
    logic [39:0] lookup_vsid;
    logic [1:0]  lookup_page_size;
    logic        install_valid;
    logic [11:0] install_partition;
    logic [19:0] install_process;
    logic [35:0] install_esid;
    logic [39:0] install_vsid;
    logic [1:0]  install_page_size;

    diver_mmu_slb u_slb (
        .clock              (group_clock[0]),
        .reset_n            (core_reset_n),
        .invalidate_request (invalidate),
        .lookup_partition   (lookup_partition),
        .lookup_process     (lookup_process),
        .lookup_esid        (lookup_esid),
        .lookup_hit         (lookup_hit),
        .lookup_vsid        (lookup_vsid),
        .lookup_page_size   (lookup_page_size),
        .install_valid      (install_valid),
        .install_partition  (install_partition),
        .install_process    (install_process),
        .install_esid       (install_esid),
        .install_vsid       (install_vsid),
        .install_page_size  (install_page_size)
    );

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    logic         replay_available;
    logic         replay_is_stage1;
    logic         replay_read;
    logic [7:0]   replay_index;
    logic         replay_grant;
    token_t       replay;
    logic         fill_group;
    logic         fill_host;
    logic [7:0]   fill_set;
    logic [7:0]   fill_write;
    logic         fill_tag_write;
    logic [20:0]  fill_tag_data;
    logic [35:0]  host_fill_page;
    logic [35:0]  host_fill_rpn;
    logic [7:0]   group_next_address;
    logic         group_next_read;
    logic [7:0]   group_next_write;
    logic         group_next_tag_write;
    logic [20:0]  group_next_tag_data;
    logic         group_next_valid_clear;
    logic         group_next_valid_set;
    logic [20:0]  expected_tag;
    logic [55:0]  expected_avpn;
    logic [1:0]   compare_page_size;
    logic         compare_pass;
    logic         tag_hit;
    logic         group_hit;
    logic [35:0]  group_rpn;
    logic [11:0]  group_attr;
    logic [7:0]   host_next_address;
    logic         host_next_read;
    logic         host_next_write;
    logic [63:0]  host_next_write_data;
    logic [27:0]  host_expected_tag;
    logic         host_hit;
    logic [35:0]  host_rpn;
    logic         exit_valid;
    logic [4:0]   exit_entry;
    logic [1:0]   exit_action;
    token_t       exit_token;
    logic         exit_replay_pass;
    logic         exit_final_page;
    logic [1:0]   exit_kind;
    logic [35:0]  exit_key;
    logic [44:0]  exit_address;
    logic [28:0]  merge_group_key;
    logic [35:0]  merge_host_key;
    logic         pipeline_empty;

    diver_mmu_pipeline u_pipeline (
        .clock                  (group_clock[1]),
        .reset_n                (core_reset_n),
        .invalidate_request     (invalidate),
        .enable                 (enable),
        .guest_enable           (guest_enable),
        .guest_partition        (guest_partition),
        .seg_base               (seg_base),
        .seg_size               (seg_size),
        .hpt_base               (hpt_base),
        .hpt_size               (hpt_size),
        .guest_hpt_base         (guest_hpt_base),
        .guest_hpt_size         (guest_hpt_size),
        .host_base              (host_base),
        .host_size              (host_size),
        .front                  (front),
        .hold                   (hold),
        .inject_replay          (inject_replay),
        .lookup_partition       (lookup_partition),
        .lookup_process         (lookup_process),
        .lookup_esid            (lookup_esid),
        .lookup_hit             (lookup_hit),
        .lookup_vsid            (lookup_vsid),
        .lookup_page_size       (lookup_page_size),
        .replay_available       (replay_available),
        .replay_is_stage1       (replay_is_stage1),
        .replay_read            (replay_read),
        .replay_index           (replay_index),
        .replay_grant           (replay_grant),
        .replay                 (replay),
        .fill_group             (fill_group),
        .fill_host              (fill_host),
        .fill_set               (fill_set),
        .fill_write             (fill_write),
        .fill_tag_write         (fill_tag_write),
        .fill_tag_data          (fill_tag_data),
        .host_fill_page         (host_fill_page),
        .host_fill_rpn          (host_fill_rpn),
        .group_next_address     (group_next_address),
        .group_next_read        (group_next_read),
        .group_next_write       (group_next_write),
        .group_next_tag_write   (group_next_tag_write),
        .group_next_tag_data    (group_next_tag_data),
        .group_next_valid_clear (group_next_valid_clear),
        .group_next_valid_set   (group_next_valid_set),
        .expected_tag           (expected_tag),
        .expected_avpn          (expected_avpn),
        .compare_page_size      (compare_page_size),
        .compare_pass           (compare_pass),
        .tag_hit                (tag_hit),
        .group_hit              (group_hit),
        .group_rpn              (group_rpn),
        .group_attr             (group_attr),
        .host_next_address      (host_next_address),
        .host_next_read         (host_next_read),
        .host_next_write        (host_next_write),
        .host_next_write_data   (host_next_write_data),
        .host_expected_tag      (host_expected_tag),
        .host_hit               (host_hit),
        .host_rpn               (host_rpn),
        .exit_valid             (exit_valid),
        .exit_entry             (exit_entry),
        .exit_action            (exit_action),
        .exit_token             (exit_token),
        .exit_replay_pass       (exit_replay_pass),
        .exit_final_page        (exit_final_page),
        .exit_kind              (exit_kind),
        .exit_key               (exit_key),
        .exit_address           (exit_address),
        .merge_group_key        (merge_group_key),
        .merge_host_key         (merge_host_key),
        .lsu_rsp_valid          (lsu_rsp_valid),
        .lsu_rsp_tag            (lsu_rsp_tag),
        .lsu_rsp_rpn            (lsu_rsp_rpn),
        .lsu_rsp_page_size      (lsu_rsp_page_size),
        .lsu_rsp_attr           (lsu_rsp_attr),
        .lsu_rsp_fault          (lsu_rsp_fault),
        .empty                  (pipeline_empty)
    );

    // ------------------------------------------------------------------------
    // Group cache and host cache
    // ------------------------------------------------------------------------

    logic [255:0] beat_data;

    diver_mmu_group_cache u_group_cache (
        .clock             (group_clock[1]),
        .macro_clock       (macro_clock),
        .reset_n           (core_reset_n),
        .clear_request     (clear_valid),
        .next_address      (group_next_address),
        .next_read         (group_next_read),
        .next_write        (group_next_write),
        .next_tag_write    (group_next_tag_write),
        .next_tag_data     (group_next_tag_data),
        .next_valid_clear  (group_next_valid_clear),
        .next_valid_set    (group_next_valid_set),
        .next_beat         (beat_data),
        .expected_tag      (expected_tag),
        .expected_avpn     (expected_avpn),
        .page_size         (compare_page_size),
        .pass              (compare_pass),
        .tag_hit           (tag_hit),
        .hit               (group_hit),
        .rpn               (group_rpn),
        .attr              (group_attr),
        .bist_active       (macro_bist_select),
        .bist_chip_enable  (macro_bist_chip_enable),
        .bist_write_enable (bist_write_enable),
        .bist_address      (bist_address),
        .bist_write_value  (bist_write_value),
        .bist_compare      (bist_compare),
        .bist_expect_value (bist_expect_value),
        .bist_clear        (bist_clear),
        .bist_fail         (macro_fail[8:0])
    );

    diver_mmu_host_cache u_host_cache (
        .clock             (group_clock[1]),
        .macro_clock       (macro_clock),
        .reset_n           (core_reset_n),
        .clear_request     (clear_valid),
        .next_address      (host_next_address),
        .next_read         (host_next_read),
        .next_write        (host_next_write),
        .next_write_data   (host_next_write_data),
        .expected_tag      (host_expected_tag),
        .hit               (host_hit),
        .host_rpn          (host_rpn),
        .bist_active       (macro_bist_select),
        .bist_chip_enable  (macro_bist_chip_enable),
        .bist_write_enable (bist_write_enable),
        .bist_address      (bist_address),
        .bist_write_value  (bist_write_value),
        .bist_compare      (bist_compare),
        .bist_expect_value (bist_expect_value),
        .bist_clear        (bist_clear),
        .bist_fail         (macro_fail[9])
    );

    // ------------------------------------------------------------------------
    // Walk queue and read master
    // ------------------------------------------------------------------------

    logic         queue_idle;
    logic         issue;
    logic [4:0]   issue_id;
    logic [44:0]  issue_address;
    logic         issue_host;
    logic         address_busy;
    logic         beat_valid;
    logic [4:0]   beat_id;
    logic         beat_error;
    logic         beat_last;

    diver_mmu_walk_queue #(
        .WALK_ENTRIES (WALK_ENTRIES)
    ) u_walk_queue (
        .clock              (group_clock[3]),
        .reset_n            (core_reset_n),
        .invalidate_request (invalidate),
        .accepted_valid     (accepted_valid),
        .accepted_entry     (accepted_entry),
        .entry_free         (entry_free),
        .busy               (busy),
        .idle               (queue_idle),
        .exit_valid         (exit_valid),
        .exit_entry         (exit_entry),
        .exit_action        (exit_action),
        .exit_token         (exit_token),
        .exit_replay_pass   (exit_replay_pass),
        .exit_final_page    (exit_final_page),
        .exit_kind          (exit_kind),
        .exit_key           (exit_key),
        .exit_address       (exit_address),
        .merge_group_key    (merge_group_key),
        .merge_host_key     (merge_host_key),
        .replay_available   (replay_available),
        .replay_is_stage1   (replay_is_stage1),
        .replay_read        (replay_read),
        .replay_index       (replay_index),
        .replay_grant       (replay_grant),
        .replay             (replay),
        .fill_group         (fill_group),
        .fill_host          (fill_host),
        .fill_set           (fill_set),
        .fill_write         (fill_write),
        .fill_tag_write     (fill_tag_write),
        .fill_tag_data      (fill_tag_data),
        .host_fill_page     (host_fill_page),
        .host_fill_rpn      (host_fill_rpn),
        .install_valid      (install_valid),
        .install_partition  (install_partition),
        .install_process    (install_process),
        .install_esid       (install_esid),
        .install_vsid       (install_vsid),
        .install_page_size  (install_page_size),
        .issue              (issue),
        .issue_id           (issue_id),
        .issue_address      (issue_address),
        .issue_host         (issue_host),
        .address_busy       (address_busy),
        .beat_valid         (beat_valid),
        .beat_id            (beat_id),
        .beat_data          (beat_data),
        .beat_error         (beat_error),
        .beat_last          (beat_last)
    );

    diver_mmu_axi_read u_axi_read (
        .clock         (group_clock[3]),
        .reset_n       (core_reset_n),
        .port_open     (port_open),
        .issue         (issue),
        .issue_id      (issue_id),
        .issue_address (issue_address),
        .issue_host    (issue_host),
        .address_busy  (address_busy),
        .beat_valid    (beat_valid),
        .beat_id       (beat_id),
        .beat_data     (beat_data),
        .beat_error    (beat_error),
        .beat_last     (beat_last),
        .l2_arvalid    (l2_arvalid),
        .l2_arready    (l2_arready),
        .l2_arid       (l2_arid),
        .l2_araddr     (l2_araddr),
        .l2_arlen      (l2_arlen),
        .l2_arsize     (l2_arsize),
        .l2_arburst    (l2_arburst),
        .l2_rvalid     (l2_rvalid),
        .l2_rready     (l2_rready),
        .l2_rid        (l2_rid),
        .l2_rdata      (l2_rdata),
        .l2_rresp      (l2_rresp),
        .l2_rlast      (l2_rlast)
    );

    // ------------------------------------------------------------------------
    // Drain report to the memory test
    // ------------------------------------------------------------------------

    always_ff @(posedge group_clock[2]) begin
        if (!core_reset_n) begin
            drained <= 1'b0;
        end else begin
            drained <= queue_idle & pipeline_empty & port_empty;
        end
    end

endmodule

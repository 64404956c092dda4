// ============================================================================
// diver_mmu_pipeline.sv : lookup pipeline stages 1 to 6 and slot control
// ============================================================================

module diver_mmu_pipeline
    import diver_mmu_pkg::*;
(
    input  logic         clock,
    input  logic         reset_n,
    input  logic         invalidate_request,

    // configuration
    input  logic         enable,
    input  logic         guest_enable,
    input  logic [11:0]  guest_partition,
    input  logic [47:7]  seg_base,
    input  logic [4:0]   seg_size,
    input  logic [47:7]  hpt_base,
    input  logic [4:0]   hpt_size,
    input  logic [47:7]  guest_hpt_base,
    input  logic [4:0]   guest_hpt_size,
    input  logic [47:3]  host_base,
    input  logic [5:0]   host_size,

    // stage 0
    input  front_t       front,
    output logic         hold,
    output logic         inject_replay,

    // segment lookaside buffer
    output logic [11:0]  lookup_partition,
    output logic [19:0]  lookup_process,
    output logic [35:0]  lookup_esid,
    input  logic         lookup_hit,
    input  logic [39:0]  lookup_vsid,
    input  logic [1:0]   lookup_page_size,

    // replays
    input  logic         replay_available,
    input  logic         replay_is_stage1,
    input  logic         replay_read,
    input  logic [7:0]   replay_index,
    output logic         replay_grant,
    input  token_t       replay,

    // fills
    input  logic         fill_group,
    input  logic         fill_host,
    input  logic [7:0]   fill_set,
    input  logic [7:0]   fill_write,
    input  logic         fill_tag_write,
    input  logic [20:0]  fill_tag_data,
    input  logic [35:0]  host_fill_page,
    input  logic [35:0]  host_fill_rpn,

    // group cache
    output logic [7:0]   group_next_address,
    output logic         group_next_read,
    output logic [7:0]   group_next_write,
    output logic         group_next_tag_write,
    output logic [20:0]  group_next_tag_data,
    output logic         group_next_valid_clear,
    output logic         group_next_valid_set,
    output logic [20:0]  expected_tag,
    output logic [55:0]  expected_avpn,
    output logic [1:0]   compare_page_size,
    output logic         compare_pass,
    input  logic         tag_hit,
    input  logic         group_hit,
    input  logic [35:0]  group_rpn,
    input  logic [11:0]  group_attr,

    // host cache
    output logic [7:0]   host_next_address,
    output logic         host_next_read,
    output logic         host_next_write,
    output logic [63:0]  host_next_write_data,
    output logic [27:0]  host_expected_tag,
    input  logic         host_hit,
    input  logic [35:0]  host_rpn,

    // exit to the walk queue
    output logic         exit_valid,
    output logic [4:0]   exit_entry,
    output logic [1:0]   exit_action,
    output token_t       exit_token,
    output logic         exit_replay_pass,
    output logic         exit_final_page,
    output logic [1:0]   exit_kind,
    output logic [35:0]  exit_key,
    output logic [44:0]  exit_address,
    output logic [28:0]  merge_group_key,
    output logic [35:0]  merge_host_key,

    // response
    output logic         lsu_rsp_valid,
    output logic [5:0]   lsu_rsp_tag,
    output logic [35:0]  lsu_rsp_rpn,
    output logic [1:0]   lsu_rsp_page_size,
    output logic [11:0]  lsu_rsp_attr,
    output logic [2:0]   lsu_rsp_fault,

    output logic         empty
);

    // ------------------------------------------------------------------------
    // Invalidation and table masks
    // ------------------------------------------------------------------------

    logic        invalidate;
    logic [1:0]  enable_delay;
    logic [1:0]  guest_enable_delay;
    logic        enable_seen;
    logic        guest_enable_seen;
    logic [27:0] hpt_mask;
    logic [27:0] guest_hpt_mask;
    logic [27:0] seg_mask;
    logic [35:0] host_beyond;

    // The masks lag the size registers by one edge. That is safe because
    // the invalidation itself is registered here too: every token that
    // used an old mask is still in flight when it takes effect.
    always_ff @(posedge clock) begin
        invalidate <= invalidate_request;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            hpt_mask[bit_index]       <= 5'(bit_index) < hpt_size;
            guest_hpt_mask[bit_index] <= 5'(bit_index) < guest_hpt_size;
            seg_mask[bit_index]       <= 5'(bit_index) < seg_size;
        end
        for (int bit_index = 0; bit_index < 36; bit_index++) begin
            host_beyond[bit_index] <= 6'(bit_index) >= host_size;
        end
    end

    // A configuration reset drops the enables at once, but its invalidation
    // reaches this module two edges later. The enables are delayed to match,
    // so a request in flight restarts rather than ending with the disabled
    // fault under its old partition class. They follow the registers through
    // a core reset, as the registers keep their values.
    always_ff @(posedge clock) begin
        enable_delay       <= {enable_delay[0], enable};
        guest_enable_delay <= {guest_enable_delay[0], guest_enable};
    end

    assign enable_seen       = enable_delay[1];
    assign guest_enable_seen = guest_enable_delay[1];

    // ------------------------------------------------------------------------
    // Stage 1, segment lookup
    // ------------------------------------------------------------------------

    token_t   stage1;
    token_t   stage1_next;
    request_t lookup_request;
    logic     lookup_valid;
    logic     lookup_stale;
    logic [4:0] lookup_entry;
    logic     native;
    logic     guest;

    assign lookup_request   = inject_replay ? replay.request : front.request;
    assign lookup_valid     = inject_replay ? replay.valid   : front.valid;
    assign lookup_stale     = inject_replay ? replay.stale   : front.stale;
    assign lookup_entry     = inject_replay ? replay.entry   : front.entry;
    assign lookup_partition = lookup_request.partition;
    assign lookup_process   = lookup_request.process;
    assign lookup_esid      = lookup_request.page[51:16];

    assign native = lookup_request.partition == 12'd0;
    assign guest  = (lookup_request.partition == guest_partition) & (guest_partition != 12'd0) & guest_enable_seen;

    always_comb begin
        stage1_next                    = '0;
        stage1_next.valid              = lookup_valid;
        stage1_next.stale              = lookup_stale | invalidate;
        stage1_next.entry              = lookup_entry;
        stage1_next.request            = lookup_request;
        stage1_next.guest              = guest;
        stage1_next.fault              = (native | guest) ? FAULT_NONE : FAULT_PARTITION;
        stage1_next.segment_hit        = lookup_hit;
        stage1_next.vsid               = lookup_vsid;
        stage1_next.page_size          = lookup_page_size;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage1.valid <= 1'b0;
        end else if (!hold) begin
            stage1 <= stage1_next;
        end else begin
            stage1.stale <= stage1.stale | invalidate;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2, hash
    // ------------------------------------------------------------------------

    token_t      stage2;
    token_t      stage1_hashed;
    logic [27:0] hashed_group;
    logic        primary_read;
    logic [7:0]  primary_index;

    diver_mmu_hash u_hash (
        .vsid          (stage1.vsid[27:0]),
        .page_size     (stage1.page_size),
        .segment_page  (stage1.request.page[15:0]),
        .table_mask    (stage1.guest ? guest_hpt_mask : hpt_mask),
        .group_primary (hashed_group)
    );

    always_comb begin
        stage1_hashed               = stage1;
        stage1_hashed.stale         = stage1.stale | invalidate;
        stage1_hashed.group_primary = hashed_group;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage2.valid <= 1'b0;
        end else if (!hold) begin
            stage2 <= stage1_hashed;
        end else begin
            stage2.stale <= stage2.stale | invalidate;
        end
    end

    // read of the token that holds stage 2 in the next cycle
    assign primary_read  = hold ? stage2.valid & stage2.segment_hit & (stage2.fault == FAULT_NONE)
                                : stage1.valid & stage1.segment_hit & (stage1.fault == FAULT_NONE);
    assign primary_index = hold ? stage2.group_primary[7:0] : hashed_group[7:0];

    // ------------------------------------------------------------------------
    // Slot of the next cycle
    // ------------------------------------------------------------------------

    logic steer_request;
    logic fill_any;
    logic hold_next;
    logic slot_replay_next;
    logic inject_next;
    logic slot_fill_host;
    logic slot_steer;
    logic slot_replay;
    logic steer_wait;
    logic queue_wait;
    logic steer_any;

    // Fill beats are never held, so they take the slot first. A secondary
    // read that loses its slot to a fill waits in the steer register and
    // takes the first slot without a fill, ahead of replays and new
    // requests, so it never leaves the pipeline to go round again. Stages
    // 0 to 3 hold while it waits. The token that reaches stage 3 in the
    // next cycle can steer too and waits behind it in the steer queue;
    // after that cycle only fills and secondary reads reach stage 3.
    assign fill_any         = fill_group | fill_host;
    assign steer_any        = steer_request | steer_wait | queue_wait;
    assign slot_replay_next = ~fill_any & ~steer_any & replay_available & ~replay_is_stage1;
    assign hold_next        = fill_any | steer_any | (replay_available & ~replay_is_stage1);
    assign inject_next      = ~hold_next & replay_available & replay_is_stage1;
    assign replay_grant     = slot_replay_next | inject_next;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hold           <= 1'b0;
            inject_replay  <= 1'b0;
            slot_fill_host <= 1'b0;
            slot_steer     <= 1'b0;
            slot_replay    <= 1'b0;
            steer_wait     <= 1'b0;
            queue_wait     <= 1'b0;
        end else begin
            hold           <= hold_next;
            inject_replay  <= inject_next;
            slot_fill_host <= fill_host;
            slot_steer     <= ~fill_any & steer_any;
            slot_replay    <= slot_replay_next;
            steer_wait     <= fill_any & steer_any;
            queue_wait     <= steer_wait & (queue_wait | steer_request);
        end
    end

    // ------------------------------------------------------------------------
    // Group cache access of the next cycle
    // ------------------------------------------------------------------------

    token_t stage3;

    always_comb begin
        if (fill_group) begin
            group_next_address = fill_set;
            group_next_read    = 1'b0;
        end else if (fill_host) begin
            group_next_address = fill_set;
            group_next_read    = 1'b0;
        end else if (steer_wait) begin
            group_next_address = ~steer.group_primary[7:0];
            group_next_read    = 1'b1;
        end else if (queue_wait) begin
            group_next_address = ~steer_queue.group_primary[7:0];
            group_next_read    = 1'b1;
        end else if (steer_request) begin
            group_next_address = ~stage3.group_primary[7:0];
            group_next_read    = 1'b1;
        end else if (replay_available & ~replay_is_stage1) begin
            group_next_address = replay_index;
            group_next_read    = replay_read;
        end else begin
            group_next_address = primary_index;
            group_next_read    = primary_read;
        end
    end

    assign group_next_write       = fill_write;
    assign group_next_tag_write   = fill_tag_write;
    assign group_next_tag_data    = fill_tag_data;
    assign group_next_valid_set   = fill_tag_write & ~invalidate;
    assign group_next_valid_clear = fill_group & ~fill_tag_write;

    // ------------------------------------------------------------------------
    // Stage 3, group cache read
    // ------------------------------------------------------------------------

    token_t      steer;
    token_t      steer_queue;
    token_t      steer_new;
    token_t      stage3_next;
    logic        stage3_host_fill;
    logic [35:0] stage3_host_page;
    logic [35:0] stage3_host_rpn;
    logic [27:0] stage3_next_mask;
    logic [27:8] stage3_group_tag;
    logic [27:0] stage3_group_fetch;

    always_comb begin
        stage3_next = '0;
        if (slot_fill_host) begin
            stage3_next.valid = 1'b1;
        end else if (slot_steer) begin
            stage3_next = steer;
        end else if (slot_replay) begin
            stage3_next = replay;
        end else if (!hold) begin
            stage3_next = stage2;
        end
        stage3_next.stale = stage3_next.stale | invalidate;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage3.valid     <= 1'b0;
            stage3_host_fill <= 1'b0;
        end else begin
            stage3           <= stage3_next;
            stage3_host_fill <= slot_fill_host;
        end
    end

    // The tag and the group to fetch on a miss are masked here, a cycle
    // ahead, so stage 4 keeps only the base add beside the compare. A
    // secondary pass fetches the secondary group once the primary has been
    // searched, and the primary otherwise.
    assign stage3_next_mask = stage3_next.guest ? guest_hpt_mask : hpt_mask;

    always_ff @(posedge clock) begin
        stage3_host_page   <= host_fill_page;
        stage3_host_rpn    <= host_fill_rpn;
        stage3_group_tag   <= stage3_next.pass ? stage3_next.group_primary[27:8] ^ stage3_next_mask[27:8]
                                               : stage3_next.group_primary[27:8];
        stage3_group_fetch <= (stage3_next.pass & stage3_next.searched_primary) ? stage3_next.group_primary ^ stage3_next_mask
                                                                                : stage3_next.group_primary;
    end

    assign expected_tag      = {stage3.guest, stage3_group_tag};
    assign expected_avpn     = {stage3.vsid, stage3.request.page[15:0]};
    assign compare_page_size = stage3.page_size;
    assign compare_pass      = stage3.pass;

    // ------------------------------------------------------------------------
    // Stage 4, compare and steering
    // ------------------------------------------------------------------------

    logic        lookup3;
    logic        pte_hit;
    logic        no_match;
    logic        searched_primary_new;
    logic        searched_secondary_new;
    logic        page_fault;
    logic        fetch_secondary;
    logic        group_miss;
    logic [27:0] group_fetch;
    logic [40:0] group_address;
    logic [35:0] frame_rpn;
    logic [35:0] key_host;

    token_t      stage4;
    logic        stage4_pte_hit;
    logic        stage4_page_fault;
    logic        stage4_fetch_secondary;
    logic [35:0] stage4_frame_rpn;
    logic [11:0] stage4_attr;
    logic [35:0] stage4_key_host;
    logic [27:0] stage4_group_fetch;
    logic [40:0] stage4_group_address;
    logic [27:0] segment_group;
    logic [28:0] segment_low;
    logic [28:0] stage4_segment_low;

    assign lookup3                = stage3.valid & ~stage3_host_fill & (stage3.fault == FAULT_NONE) & stage3.segment_hit;
    assign pte_hit                = lookup3 & group_hit;
    assign no_match               = lookup3 & tag_hit & ~group_hit;
    assign searched_primary_new   = stage3.searched_primary | (no_match & ~stage3.pass);
    assign searched_secondary_new = stage3.searched_secondary | (no_match & stage3.pass);
    assign steer_request          = lookup3 & ~stage3.stale & ~stage3.pass & ~group_hit & ~stage3.searched_secondary;
    assign page_fault             = lookup3 & ~group_hit & ~steer_request & searched_primary_new & searched_secondary_new;
    assign fetch_secondary        = stage3.pass & stage3.searched_primary;
    assign group_miss             = lookup3 & ~group_hit & ~steer_request & ~page_fault;

    assign group_fetch   = stage3_group_fetch;
    assign group_address = (stage3.guest ? guest_hpt_base : hpt_base) + {13'd0, group_fetch};
    assign segment_group = (stage3.request.page[43:16] ^ {stage3.request.process, stage3.request.partition[7:0]}) & seg_mask;

    // The segment address add is split over the stage 4 and 5 registers,
    // so the base register reaches a 28-bit carry chain only. A base write
    // is an invalidation, so a token that mixes two bases is stale.
    assign segment_low = {1'b0, seg_base[34:7]} + {1'b0, segment_group};

    always_comb begin
        case (stage3.page_size)
            2'd1:    frame_rpn = {group_rpn[35:4], stage3.request.page[3:0]};
            2'd2:    frame_rpn = {group_rpn[35:12], stage3.request.page[11:0]};
            default: frame_rpn = group_rpn;
        endcase
    end

    assign key_host = pte_hit ? frame_rpn : group_address[40:5];

    // Steered token, read again at the secondary set in the first cycle
    // without a fill. A waiting token keeps its register, and one that
    // steers behind it waits in the queue; only stale bits move there.
    always_comb begin
        steer_new                    = stage3;
        steer_new.stale              = stage3.stale | invalidate;
        steer_new.pass               = 1'b1;
        steer_new.searched_primary   = searched_primary_new;
        steer_new.searched_secondary = searched_secondary_new;
    end

    always_ff @(posedge clock) begin
        if (steer_wait) begin
            steer.stale <= steer.stale | invalidate;
        end else if (queue_wait) begin
            steer       <= steer_queue;
            steer.stale <= steer_queue.stale | invalidate;
        end else begin
            steer       <= steer_new;
        end
    end

    always_ff @(posedge clock) begin
        if (steer_wait & steer_request) begin
            steer_queue <= steer_new;
        end else begin
            steer_queue.stale <= steer_queue.stale | invalidate;
        end
    end

    // Only the token behind a waiting one can steer before the queue drains
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(steer_request & queue_wait))
                else $error("secondary read steered with the steer queue full");
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage4.valid <= 1'b0;
        end else begin
            stage4                    <= stage3;
            stage4.valid              <= stage3.valid & ~stage3_host_fill & ~steer_request;
            stage4.stale              <= stage3.stale | invalidate;
            stage4.searched_primary   <= searched_primary_new;
            stage4.searched_secondary <= searched_secondary_new;
        end
    end

    always_ff @(posedge clock) begin
        stage4_pte_hit         <= pte_hit;
        stage4_page_fault      <= page_fault;
        stage4_fetch_secondary <= fetch_secondary;
        stage4_frame_rpn       <= frame_rpn;
        stage4_attr            <= group_attr;
        stage4_key_host        <= key_host;
        stage4_group_fetch     <= group_fetch;
        stage4_group_address   <= group_address;
        stage4_segment_low     <= segment_low;
    end

    // Host cache access of stage 5. A guest that needs a group walk uses
    // this read for the page of the group's own address, so the walk queue
    // reads the host cache only through the pipeline.
    assign host_next_address    = stage3_host_fill ? stage3_host_page[7:0] : key_host[7:0];
    assign host_next_read       = lookup3 & stage3.guest & (pte_hit | group_miss);
    assign host_next_write      = stage3.valid & stage3_host_fill & ~stage3.stale & ~invalidate;
    assign host_next_write_data = {stage3_host_page[35:8], stage3_host_rpn};

    // ------------------------------------------------------------------------
    // Stage 5, host read and walk addresses
    // ------------------------------------------------------------------------

    token_t      stage5;
    logic        stage5_pte_hit;
    logic        stage5_page_fault;
    logic        stage5_fetch_secondary;
    logic [35:0] stage5_frame_rpn;
    logic [11:0] stage5_attr;
    logic [35:0] stage5_key_host;
    logic [27:0] stage5_group_fetch;
    logic [40:0] stage5_group_address;
    logic        stage5_beyond;
    logic [44:0] stage5_host_address;
    logic [40:0] stage5_segment_address;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage5.valid <= 1'b0;
        end else begin
            stage5       <= stage4;
            stage5.stale <= stage4.stale | invalidate;
        end
    end

    always_ff @(posedge clock) begin
        stage5_pte_hit         <= stage4_pte_hit;
        stage5_page_fault      <= stage4_page_fault;
        stage5_fetch_secondary <= stage4_fetch_secondary;
        stage5_frame_rpn       <= stage4_frame_rpn;
        stage5_attr            <= stage4_attr;
        stage5_key_host        <= stage4_key_host;
        stage5_group_fetch     <= stage4_group_fetch;
        stage5_group_address   <= stage4_group_address;
        stage5_beyond          <= |(stage4_key_host & host_beyond);
        stage5_host_address    <= host_base + {9'd0, stage4_key_host};
        stage5_segment_address <= {seg_base[47:35] + {12'd0, stage4_segment_low[28]}, stage4_segment_low[27:0]};
    end

    assign host_expected_tag = stage5_key_host[35:8];

    // ------------------------------------------------------------------------
    // Stage 6, response or walk
    // ------------------------------------------------------------------------

    logic        respond;
    logic [2:0]  fault;
    logic [35:0] response_rpn;
    logic [1:0]  response_page_size;
    logic [11:0] response_attr;
    logic        walk;

    always_comb begin
        respond            = 1'b0;
        fault              = FAULT_NONE;
        response_rpn       = '0;
        response_page_size = '0;
        response_attr      = '0;
        walk               = 1'b0;
        exit_action        = EXIT_RELEASE;
        exit_kind          = KIND_SEGMENT;
        exit_key           = '0;
        exit_address       = {stage5_segment_address, 4'd0};
        exit_replay_pass   = 1'b0;

        if (stage5.stale | invalidate) begin
            exit_action = EXIT_RESTART;
        end else if (stage5.fault != FAULT_NONE) begin
            respond = 1'b1;
            fault   = stage5.fault;
        end else if (!stage5.segment_hit) begin
            walk = 1'b1;
        end else if (stage5_pte_hit & ~stage5.guest) begin
            respond            = 1'b1;
            response_rpn       = stage5_frame_rpn;
            response_page_size = stage5.page_size;
            response_attr      = stage5_attr;
        end else if (stage5_pte_hit) begin
            if (stage5_beyond) begin
                respond = 1'b1;
                fault   = FAULT_HOST;
            end else if (host_hit) begin
                respond       = 1'b1;
                response_rpn  = host_rpn;
                response_attr = stage5_attr;
            end else begin
                walk             = 1'b1;
                exit_kind        = KIND_HOST;
                exit_key         = stage5_key_host;
                exit_address     = stage5_host_address;
                exit_replay_pass = stage5.pass;
            end
        end else if (stage5_page_fault) begin
            respond = 1'b1;
            fault   = FAULT_PAGE;
        end else if (!stage5.guest) begin
            walk             = 1'b1;
            exit_kind        = KIND_GROUP;
            exit_key         = {8'd0, stage5_group_fetch};
            exit_address     = {stage5_group_address, 4'd0};
            exit_replay_pass = stage5_fetch_secondary;
        end else if (stage5_beyond) begin
            respond = 1'b1;
            fault   = FAULT_HOST;
        end else if (host_hit) begin
            walk             = 1'b1;
            exit_kind        = KIND_GROUP;
            exit_key         = {7'd0, 1'b1, stage5_group_fetch};
            exit_address     = {host_rpn, stage5_group_address[4:0], 4'd0};
            exit_replay_pass = stage5_fetch_secondary;
        end else begin
            walk             = 1'b1;
            exit_kind        = KIND_HOST;
            exit_key         = stage5_key_host;
            exit_address     = stage5_host_address;
            exit_replay_pass = stage5_fetch_secondary;
        end

        if (walk & ~enable_seen) begin
            walk    = 1'b0;
            respond = 1'b1;
            fault   = FAULT_DISABLED;
        end
        if (walk) begin
            exit_action = EXIT_WALK;
        end
    end

    assign exit_valid      = stage5.valid;
    assign exit_final_page = stage5_pte_hit;
    assign exit_entry      = stage5.entry;
    assign exit_token      = stage5;
    assign merge_group_key = {stage5.guest, stage5_group_fetch};
    assign merge_host_key  = stage5_key_host;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            lsu_rsp_valid     <= 1'b0;
            lsu_rsp_tag       <= '0;
            lsu_rsp_rpn       <= '0;
            lsu_rsp_page_size <= '0;
            lsu_rsp_attr      <= '0;
            lsu_rsp_fault     <= '0;
        end else begin
            lsu_rsp_valid     <= stage5.valid & respond;
            lsu_rsp_tag       <= stage5.request.tag;
            lsu_rsp_rpn       <= response_rpn;
            lsu_rsp_page_size <= response_page_size;
            lsu_rsp_attr      <= response_attr;
            lsu_rsp_fault     <= fault;
        end
    end

    assign empty = ~(stage1.valid | stage2.valid | slot_steer | steer_wait | queue_wait | stage3.valid | stage3_host_fill | stage4.valid | stage5.valid);

endmodule

// ============================================================================
// diver_mmu_walk_queue.sv : walk queue, merge check, wake and read issue
// ============================================================================

module diver_mmu_walk_queue
    import diver_mmu_pkg::*;
#(
    parameter int WALK_ENTRIES = 16
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    invalidate_request,

    // acceptance
    input  logic                    accepted_valid,
    input  logic [4:0]              accepted_entry,
    output logic [WALK_ENTRIES-1:0] entry_free,
    output logic                    busy,
    output logic                    idle,

    // stage 6 exit
    input  logic                    exit_valid,
    input  logic [4:0]              exit_entry,
    input  logic [1:0]              exit_action,
    input  token_t                  exit_token,
    input  logic                    exit_replay_pass,
    input  logic                    exit_final_page,
    input  logic [1:0]              exit_kind,
    input  logic [35:0]             exit_key,
    input  logic [44:0]             exit_address,
    input  logic [28:0]             merge_group_key,
    input  logic [35:0]             merge_host_key,

    // replays
    output logic                    replay_available,
    output logic                    replay_is_stage1,
    output logic                    replay_read,
    output logic [7:0]              replay_index,
    input  logic                    replay_grant,
    output token_t                  replay,

    // fills of the next slot
    output logic                    fill_group,
    output logic                    fill_host,
    output logic [7:0]              fill_set,
    output logic [7:0]              fill_write,
    output logic                    fill_tag_write,
    output logic [20:0]             fill_tag_data,
    output logic [35:0]             host_fill_page,
    output logic [35:0]             host_fill_rpn,

    // segment install
    output logic                    install_valid,
    output logic [11:0]             install_partition,
    output logic [19:0]             install_process,
    output logic [35:0]             install_esid,
    output logic [39:0]             install_vsid,
    output logic [1:0]              install_page_size,

    // read master
    output logic                    issue,
    output logic [4:0]              issue_id,
    output logic [44:0]             issue_address,
    output logic                    issue_host,
    input  logic                    address_busy,
    input  logic                    beat_valid,
    input  logic [4:0]              beat_id,
    input  logic [255:0]            beat_data,
    input  logic                    beat_error,
    input  logic                    beat_last
);

    localparam int N = WALK_ENTRIES;

    logic invalidate;

    always_ff @(posedge clock) begin
        invalidate <= invalidate_request;
    end

    // ------------------------------------------------------------------------
    // Entry array
    // ------------------------------------------------------------------------

    logic [2:0]  state              [N];
    logic        stale              [N];
    request_t    request            [N];
    logic        guest              [N];
    logic [39:0] vsid               [N];
    logic [1:0]  page_size          [N];
    logic [27:0] group_primary      [N];
    logic        searched_primary   [N];
    logic        searched_secondary [N];
    logic        replay_pass        [N];
    logic        replay_stage1      [N];
    logic [2:0]  replay_fault       [N];
    logic        replay_group       [N];
    logic        replay_host        [N];
    logic        group_pin          [N];
    logic        ended_visible      [N];
    logic [1:0]  walk_kind          [N];
    logic [35:0] walk_key           [N];
    logic [44:0] walk_address       [N];
    logic [1:0]  beat_count         [N];
    logic        bus_error          [N];
    logic        segment_found      [N];
    logic [2:0]  ended_fault        [N];

    logic [N-1:0] accept_here;
    logic [N-1:0] exit_here;
    logic [2:0]   match_leader [N];
    logic [2:0]   match_ended  [N];
    logic [N-1:0] beat_here;
    logic [N-1:0] issue_here;
    logic [N-1:0] grant_here;

    logic [1:0]   exit_merge;
    logic [4:0]   exit_leader;
    logic [2:0]   exit_outcome;
    logic [67:0]  merge_segment_key;

    logic         beat_segment_match;
    logic [39:0]  beat_vsid;
    logic [1:0]   beat_page_size;

    logic         end_valid;
    logic [4:0]   end_entry;
    logic [2:0]   end_outcome;
    logic [1:0]   end_kind;

    assign merge_segment_key = {exit_token.request.partition,
                                exit_token.request.process,
                                exit_token.request.page[51:16]};

    for (genvar index = 0; index < N; index++) begin : g_entry
        diver_mmu_walk_entry #(
            .INDEX (index)
        ) u_entry (
            .clock              (clock),
            .reset_n            (reset_n),
            .invalidate         (invalidate),
            .accept_here        (accept_here[index]),
            .exit_here          (exit_here[index]),
            .exit_action        (exit_action),
            .exit_token         (exit_token),
            .exit_replay_pass   (exit_replay_pass),
            .exit_final_page    (exit_final_page),
            .exit_kind          (exit_kind),
            .exit_key           (exit_key),
            .exit_address       (exit_address),
            .exit_merge         (exit_merge),
            .exit_leader        (exit_leader),
            .exit_outcome       (exit_outcome),
            .merge_segment_key  (merge_segment_key),
            .merge_group_key    (merge_group_key),
            .merge_host_key     (merge_host_key),
            .match_leader       (match_leader[index]),
            .match_ended        (match_ended[index]),
            .beat_here          (beat_here[index]),
            .beat_error         (beat_error),
            .beat_segment_match (beat_segment_match),
            .beat_vsid          (beat_vsid),
            .beat_page_size     (beat_page_size),
            .end_valid          (end_valid),
            .end_entry          (end_entry),
            .end_outcome        (end_outcome),
            .issue_here         (issue_here[index]),
            .grant_here         (grant_here[index]),
            .state              (state[index]),
            .stale              (stale[index]),
            .request            (request[index]),
            .guest              (guest[index]),
            .vsid               (vsid[index]),
            .page_size          (page_size[index]),
            .group_primary      (group_primary[index]),
            .searched_primary   (searched_primary[index]),
            .searched_secondary (searched_secondary[index]),
            .replay_pass        (replay_pass[index]),
            .replay_stage1      (replay_stage1[index]),
            .replay_fault       (replay_fault[index]),
            .replay_group       (replay_group[index]),
            .replay_host        (replay_host[index]),
            .group_pin          (group_pin[index]),
            .ended_visible      (ended_visible[index]),
            .walk_kind          (walk_kind[index]),
            .walk_key           (walk_key[index]),
            .walk_address       (walk_address[index]),
            .beat_count         (beat_count[index]),
            .bus_error          (bus_error[index]),
            .segment_found      (segment_found[index]),
            .ended_fault        (ended_fault[index])
        );
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    always_comb begin
        for (int index = 0; index < N; index++) begin
            entry_free[index]  = state[index] == STATE_FREE;
            accept_here[index] = accepted_valid & (accepted_entry == 5'(index));
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ~&entry_free;
        end
    end

    // ------------------------------------------------------------------------
    // Merge check of the exiting token
    // ------------------------------------------------------------------------

    logic [N-1:0] leader_vector [3];
    logic [N-1:0] ended_vector  [3];
    logic [1:0]   kind_merge    [3];
    logic [4:0]   kind_leader   [3];
    logic [2:0]   kind_outcome  [3];

    always_comb begin
        for (int index = 0; index < N; index++) begin
            exit_here[index] = exit_valid & (exit_entry == 5'(index));
        end
    end

    // One leader and one ended walk at most hold a key, so a plain encode
    // is enough. A leader whose walk ends at this very edge wakes the new
    // follower too.
    always_comb begin
        for (int kind = 0; kind < 3; kind++) begin
            kind_leader[kind]  = '0;
            kind_outcome[kind] = FAULT_NONE;
            for (int index = 0; index < N; index++) begin
                leader_vector[kind][index] = match_leader[index][kind] & ~exit_here[index];
                ended_vector[kind][index]  = match_ended[index][kind] & ~exit_here[index];
                kind_leader[kind]          = kind_leader[kind] | ({5{leader_vector[kind][index]}} & 5'(index));
                kind_outcome[kind]         = kind_outcome[kind] | ({3{ended_vector[kind][index]}} & ended_fault[index]);
            end
            if ((leader_vector[kind] != '0) & ~(end_valid & (end_entry == kind_leader[kind]))) begin
                kind_merge[kind] = MERGE_FOLLOW;
            end else if (leader_vector[kind] != '0) begin
                kind_merge[kind]   = MERGE_WOKEN;
                kind_outcome[kind] = end_outcome;
            end else if (ended_vector[kind] != '0) begin
                kind_merge[kind] = MERGE_WOKEN;
            end else begin
                kind_merge[kind] = MERGE_LEAD;
            end
        end
    end

    always_comb begin
        case (exit_kind)
            KIND_SEGMENT: begin
                exit_merge   = kind_merge[KIND_SEGMENT];
                exit_leader  = kind_leader[KIND_SEGMENT];
                exit_outcome = kind_outcome[KIND_SEGMENT];
            end
            KIND_GROUP: begin
                exit_merge   = kind_merge[KIND_GROUP];
                exit_leader  = kind_leader[KIND_GROUP];
                exit_outcome = kind_outcome[KIND_GROUP];
            end
            default: begin
                exit_merge   = kind_merge[KIND_HOST];
                exit_leader  = kind_leader[KIND_HOST];
                exit_outcome = kind_outcome[KIND_HOST];
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Read data decode
    // ------------------------------------------------------------------------

    logic         beat_match;
    logic [1:0]   beat_kind;
    logic         beat_stale;
    logic [1:0]   beat_number;
    logic         beat_bus_error;
    logic         beat_found;
    logic [35:0]  beat_key;
    logic [1:0]   beat_word;
    logic [67:0]  beat_segment_key;
    logic         error_total;
    logic [127:0] ste          [2];
    logic [1:0]   ste_match;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]  host_word;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
        for (int index = 0; index < N; index++) begin
            beat_here[index] = beat_valid & (beat_id == 5'(index)) & (state[index] == STATE_READ);
        end
    end

    always_comb begin
        beat_kind        = '0;
        beat_stale       = 1'b0;
        beat_number      = '0;
        beat_bus_error   = 1'b0;
        beat_found       = 1'b0;
        beat_key         = '0;
        beat_word        = '0;
        beat_segment_key = '0;
        for (int index = 0; index < N; index++) begin
            beat_kind        = beat_kind        | ({2{beat_here[index]}}  & walk_kind[index]);
            beat_stale       = beat_stale       | (beat_here[index]       & stale[index]);
            beat_number      = beat_number      | ({2{beat_here[index]}}  & beat_count[index]);
            beat_bus_error   = beat_bus_error   | (beat_here[index]       & bus_error[index]);
            beat_found       = beat_found       | (beat_here[index]       & segment_found[index]);
            beat_key         = beat_key         | ({36{beat_here[index]}} & walk_key[index]);
            beat_word        = beat_word        | ({2{beat_here[index]}}  & walk_address[index][1:0]);
            beat_segment_key = beat_segment_key | ({68{beat_here[index]}}
                                                 & {request[index].partition,
                                                    request[index].process,
                                                    request[index].page[51:16]});
        end
    end

    assign beat_match  = |beat_here;
    assign error_total = beat_bus_error | beat_error;

    // segment-table entries of this beat
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            ste[half]       = beat_data[128*half +: 128];
            ste_match[half] = ste[half][0]
                            & (ste[half][2:1] != 2'd3)
                            & ({ste[half][14:3], ste[half][34:15], ste[half][70:35]} == beat_segment_key);
        end
    end

    assign beat_segment_match = (beat_kind == KIND_SEGMENT) & (|ste_match);
    assign beat_vsid          = ste_match[0] ? ste[0][110:71] : ste[1][110:71];
    assign beat_page_size     = ste_match[0] ? ste[0][2:1]    : ste[1][2:1];

    // host-table entry of this beat
    assign host_word = beat_data[64*beat_word +: 64];

    // ------------------------------------------------------------------------
    // Fill slot requests
    // ------------------------------------------------------------------------

    assign fill_group     = beat_match & (beat_kind == KIND_GROUP) & ~beat_stale;
    assign fill_host      = beat_match & (beat_kind == KIND_HOST) & ~beat_stale & ~error_total & host_word[0];
    assign fill_set       = beat_key[7:0];
    assign fill_tag_write = fill_group & beat_last & ~error_total;
    assign fill_tag_data  = beat_key[28:8];

    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            fill_write[macro] = fill_group & (beat_number == 2'(macro / 2));
        end
    end

    always_ff @(posedge clock) begin
        host_fill_page <= beat_key;
        host_fill_rpn  <= host_word[47:12];
    end

    // ------------------------------------------------------------------------
    // Walk end
    // ------------------------------------------------------------------------

    logic [2:0] beat_outcome;

    always_comb begin
        if (error_total) begin
            beat_outcome = FAULT_BUS;
        end else if ((beat_kind == KIND_SEGMENT) & ~beat_found & ~(|ste_match)) begin
            beat_outcome = FAULT_SEGMENT;
        end else if ((beat_kind == KIND_HOST) & ~host_word[0]) begin
            beat_outcome = FAULT_HOST;
        end else begin
            beat_outcome = FAULT_NONE;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            end_valid <= 1'b0;
        end else begin
            end_valid <= beat_match & beat_last;
        end
    end

    always_ff @(posedge clock) begin
        end_entry   <= beat_id;
        end_outcome <= beat_outcome;
        end_kind    <= beat_kind;
    end

    // ------------------------------------------------------------------------
    // Segment install
    // ------------------------------------------------------------------------

    logic        end_stale;
    logic [11:0] end_partition;
    logic [19:0] end_process;
    logic [35:0] end_esid;
    logic [39:0] end_vsid;
    logic [1:0]  end_page_size;

    always_comb begin
        end_stale     = 1'b0;
        end_partition = '0;
        end_process   = '0;
        end_esid      = '0;
        end_vsid      = '0;
        end_page_size = '0;
        for (int index = 0; index < N; index++) begin
            if (end_entry == 5'(index)) begin
                end_stale     = stale[index];
                end_partition = request[index].partition;
                end_process   = request[index].process;
                end_esid      = request[index].page[51:16];
                end_vsid      = vsid[index];
                end_page_size = page_size[index];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            install_valid <= 1'b0;
        end else begin
            install_valid <= end_valid & (end_kind == KIND_SEGMENT) & (end_outcome == FAULT_NONE)
                           & ~end_stale & ~invalidate;
        end
    end

    always_ff @(posedge clock) begin
        install_partition <= end_partition;
        install_process   <= end_process;
        install_esid      <= end_esid;
        install_vsid      <= end_vsid;
        install_page_size <= end_page_size;
    end

    // ------------------------------------------------------------------------
    // Replay choice
    // ------------------------------------------------------------------------

    logic [N-1:0] replay3_request;
    logic [N-1:0] replay1_request;
    logic [N-1:0] replay3_pick;
    logic [N-1:0] replay1_pick;
    logic [N-1:0] replay_pick;
    logic         replay3_any;
    logic         replay_any;
    logic         replay_load;
    logic [N-1:0] replay_mask;
    // verilator lint_off UNUSEDSIGNAL
    token_t       replay_next;
    token_t       replay_candidate;
    // verilator lint_on UNUSEDSIGNAL
    logic         replay_candidate_stage1;

    always_comb begin
        for (int index = 0; index < N; index++) begin
            replay3_request[index] = (state[index] == STATE_REPLAY) & ~replay_stage1[index] & ~replay_mask[index];
            replay1_request[index] = (state[index] == STATE_REPLAY) & replay_stage1[index] & ~replay_mask[index];
        end
    end

    diver_mmu_round_robin #(
        .WIDTH (N)
    ) u_replay3_turn (
        .clock   (clock),
        .reset_n (reset_n),
        .request (replay3_request),
        .advance (replay_load & replay3_any),
        .grant   (replay3_pick)
    );

    diver_mmu_round_robin #(
        .WIDTH (N)
    ) u_replay1_turn (
        .clock   (clock),
        .reset_n (reset_n),
        .request (replay1_request),
        .advance (replay_load & ~replay3_any),
        .grant   (replay1_pick)
    );

    // Replays that read the group cache go before those that restart at the
    // segment stage.
    assign replay3_any = replay3_request != '0;
    assign replay_any  = replay3_any | (replay1_request != '0);
    assign replay_pick = replay3_any ? replay3_pick : replay1_pick;

    always_comb begin
        replay_next = '0;
        for (int index = 0; index < N; index++) begin
            if (replay_pick[index]) begin
                replay_next.entry              = 5'(index);
                replay_next.request            = request[index];
                replay_next.guest              = guest[index];
                replay_next.fault              = replay_fault[index];
                replay_next.segment_hit        = ~replay_stage1[index];
                replay_next.vsid               = vsid[index];
                replay_next.page_size          = page_size[index];
                replay_next.pass               = replay_pass[index];
                replay_next.searched_primary   = searched_primary[index];
                replay_next.searched_secondary = searched_secondary[index];
                replay_next.group_primary      = group_primary[index];
            end
        end
        replay_next.valid = replay_any & ~invalidate;
    end

    // The next replay is chosen a cycle ahead, so the slot choice and the
    // injection start from registers. A replay entry changes state only by
    // its grant or by an invalidation, which drops the choice.
    assign replay_load = ~replay_candidate.valid | replay_grant | invalidate;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            replay_candidate.valid <= 1'b0;
            replay_mask            <= '0;
        end else if (replay_load) begin
            replay_candidate.valid <= replay_next.valid;
            replay_mask            <= replay_next.valid ? replay_pick : '0;
        end
    end

    always_ff @(posedge clock) begin
        if (replay_load) begin
            replay_candidate.entry              <= replay_next.entry;
            replay_candidate.request            <= replay_next.request;
            replay_candidate.guest              <= replay_next.guest;
            replay_candidate.fault              <= replay_next.fault;
            replay_candidate.segment_hit        <= replay_next.segment_hit;
            replay_candidate.vsid               <= replay_next.vsid;
            replay_candidate.page_size          <= replay_next.page_size;
            replay_candidate.pass               <= replay_next.pass;
            replay_candidate.searched_primary   <= replay_next.searched_primary;
            replay_candidate.searched_secondary <= replay_next.searched_secondary;
            replay_candidate.group_primary      <= replay_next.group_primary;
            replay_candidate_stage1             <= ~replay3_any;
            replay_index                        <= replay_next.pass ? ~replay_next.group_primary[7:0]
                                                                    : replay_next.group_primary[7:0];
            replay_read                         <= replay3_any & (replay_next.fault == FAULT_NONE);
        end
    end

    assign replay_available = replay_candidate.valid;
    assign replay_is_stage1 = replay_candidate_stage1;
    assign grant_here       = {N{replay_grant}} & replay_mask;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            replay.valid <= 1'b0;
        end else begin
            replay.valid <= replay_grant;
        end
    end

    always_ff @(posedge clock) begin
        replay.stale              <= invalidate;
        replay.entry              <= replay_candidate.entry;
        replay.request            <= replay_candidate.request;
        replay.guest              <= replay_candidate.guest;
        replay.fault              <= replay_candidate.fault;
        replay.segment_hit        <= replay_candidate.segment_hit;
        replay.vsid               <= replay_candidate.vsid;
        replay.page_size          <= replay_candidate.page_size;
        replay.pass               <= replay_candidate.pass;
        replay.searched_primary   <= replay_candidate.searched_primary;
        replay.searched_secondary <= replay_candidate.searched_secondary;
        replay.group_primary      <= replay_candidate.group_primary;
    end

    // ------------------------------------------------------------------------
    // Read address issue
    // ------------------------------------------------------------------------

    logic [N-1:0] queued;
    logic [N-1:0] pickable;
    logic [N-1:0] pick;
    logic [4:0]   pick_index;
    logic [1:0]   pick_kind;
    logic [7:0]   pick_set;
    logic [44:0]  pick_address;
    logic         candidate_valid;
    logic [N-1:0] candidate_mask;
    logic [4:0]   candidate;
    logic [1:0]   candidate_kind;
    logic [7:0]   candidate_set;
    logic [44:0]  candidate_address;
    logic         candidate_queued;
    logic         candidate_host;
    logic [N-1:0] set_reading;
    logic [N-1:0] set_waking;
    logic [N-1:0] set_ended;
    logic [N-1:0] set_pinned;
    logic [N-1:0] set_busy;
    logic [7:0]   pin_set [N];
    logic         conflict;

    always_comb begin
        for (int index = 0; index < N; index++) begin
            queued[index]   = state[index] == STATE_QUEUED;
            pickable[index] = queued[index] & ~candidate_mask[index];
        end
    end

    diver_mmu_round_robin #(
        .WIDTH (N)
    ) u_issue_turn (
        .clock   (clock),
        .reset_n (reset_n),
        .request (pickable),
        .advance (1'b1),
        .grant   (pick)
    );

    always_comb begin
        pick_index   = '0;
        pick_kind    = '0;
        pick_set     = '0;
        pick_address = '0;
        for (int index = 0; index < N; index++) begin
            pick_index   = pick_index   | ({5{pick[index]}}  & 5'(index));
            pick_kind    = pick_kind    | ({2{pick[index]}}  & walk_kind[index]);
            pick_set     = pick_set     | ({8{pick[index]}}  & walk_key[index][7:0]);
            pick_address = pick_address | ({45{pick[index]}} & walk_address[index]);
        end
    end

    // The walk fields of a queued entry hold still, so they are taken at the
    // pick and the check next cycle starts from registers.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            candidate_valid <= 1'b0;
            candidate_mask  <= '0;
        end else begin
            candidate_valid <= pickable != '0;
            candidate_mask  <= pick;
        end
    end

    always_ff @(posedge clock) begin
        candidate         <= pick_index;
        candidate_kind    <= pick_kind;
        candidate_set     <= pick_set;
        candidate_address <= pick_address;
    end

    assign candidate_queued = (candidate_mask & queued) != '0;

    // A group or host read waits while another walk of its kind and cache
    // set is in flight, while requests woken by the last fill of that set
    // have not yet left the pipeline from their replay, and while an ended
    // walk of that set is still in the merge check, whose late joiners are
    // woken at stage 6. So two fills never mix in a set and no replay is
    // evicted unseen, however long its secondary read waits. A group read
    // also waits while a guest that found its PTE in that set walks the
    // host entry of its final page, so that its replay finds the group.
    always_comb begin
        for (int index = 0; index < N; index++) begin
            pin_set[index]     = replay_pass[index] ? ~group_primary[index][7:0] : group_primary[index][7:0];
            set_reading[index] = (state[index] == STATE_READ) & (walk_kind[index] == candidate_kind) & ~stale[index];
            set_waking[index]  = ((state[index] == STATE_REPLAY) | (state[index] == STATE_PIPE))
                               & (candidate_host ? replay_host[index] : replay_group[index]);
            set_ended[index]   = ended_visible[index] & (walk_kind[index] == candidate_kind);
            set_pinned[index]  = ~candidate_host & group_pin[index] & (pin_set[index] == candidate_set);
            set_busy[index]    = ~candidate_mask[index]
                               & (((walk_key[index][7:0] == candidate_set)
                                   & (set_reading[index] | set_waking[index] | set_ended[index]))
                                  | set_pinned[index]);
        end
    end

    assign candidate_host = candidate_kind == KIND_HOST;
    assign conflict       = (candidate_kind != KIND_SEGMENT) & (set_busy != '0);
    assign issue          = candidate_valid & candidate_queued & ~conflict & ~address_busy;
    assign issue_here     = {N{issue}} & candidate_mask;
    assign issue_id       = candidate;
    assign issue_address  = candidate_address;
    assign issue_host     = candidate_host;

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    assign idle = ~busy & ~beat_valid & ~end_valid & ~address_busy & ~install_valid & ~replay.valid;

endmodule

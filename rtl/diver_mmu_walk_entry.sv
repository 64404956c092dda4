// ============================================================================
// diver_mmu_walk_entry.sv : one walk queue entry and its walk state
// ============================================================================

module diver_mmu_walk_entry
    import diver_mmu_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        invalidate,

    // acceptance at the port
    input  logic        accept_here,

    // exit of this entry's token at stage 6
    input  logic        exit_here,
    input  logic [1:0]  exit_action,
    // verilator lint_off UNUSEDSIGNAL
    input  token_t      exit_token,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        exit_replay_pass,
    input  logic        exit_final_page,
    input  logic [1:0]  exit_kind,
    input  logic [35:0] exit_key,
    input  logic [44:0] exit_address,
    input  logic [1:0]  exit_merge,
    input  logic [4:0]  exit_leader,
    input  logic [2:0]  exit_outcome,

    // merge check of the exiting token
    input  logic [67:0] merge_segment_key,
    input  logic [28:0] merge_group_key,
    input  logic [35:0] merge_host_key,
    output logic [2:0]  match_leader,
    output logic [2:0]  match_ended,

    // read data
    input  logic        beat_here,
    input  logic        beat_error,
    input  logic        beat_segment_match,
    input  logic [39:0] beat_vsid,
    input  logic [1:0]  beat_page_size,

    // end of a walk
    input  logic        end_valid,
    input  logic [4:0]  end_entry,
    input  logic [2:0]  end_outcome,

    // read address issue and replay grant
    input  logic        issue_here,
    input  logic        grant_here,

    // state
    output logic [2:0]  state,
    output logic        stale,
    output request_t    request,
    output logic        guest,
    output logic [39:0] vsid,
    output logic [1:0]  page_size,
    output logic [27:0] group_primary,
    output logic        searched_primary,
    output logic        searched_secondary,
    output logic        replay_pass,
    output logic        replay_stage1,
    output logic [2:0]  replay_fault,
    output logic        replay_group,
    output logic        replay_host,
    output logic        group_pin,
    output logic        ended_visible,
    output logic [1:0]  walk_kind,
    output logic [35:0] walk_key,
    output logic [44:0] walk_address,
    output logic [1:0]  beat_count,
    output logic        bus_error,
    output logic        segment_found,
    output logic [2:0]  ended_fault
);

    logic [4:0]  leader;

    logic        woken;
    logic        restart;
    logic        segment_equal;
    logic        group_equal;
    logic        host_equal;
    logic [2:0]  key_equal;

    logic [2:0]  state_next;
    logic        stale_next;
    logic        ended_visible_next;
    logic [2:0]  ended_fault_next;
    logic        replay_stage1_next;
    logic [2:0]  replay_fault_next;
    logic        replay_group_next;
    logic        replay_host_next;
    logic        group_pin_next;
    logic        replay_pass_next;
    logic        searched_primary_next;
    logic        searched_secondary_next;
    logic        take_exit;
    logic        take_walk;

    // ------------------------------------------------------------------------
    // Merge compare
    // ------------------------------------------------------------------------

    assign segment_equal = {request.partition, request.process, request.page[51:16]} == merge_segment_key;
    assign group_equal   = walk_key[28:0] == merge_group_key;
    assign host_equal    = walk_key == merge_host_key;

    // One match per kind, so the kind of the exiting walk, which can depend
    // on the host cache read of the same cycle, selects only at the end.
    assign key_equal[KIND_SEGMENT] = segment_equal & (walk_kind == KIND_SEGMENT);
    assign key_equal[KIND_GROUP]   = group_equal & (walk_kind == KIND_GROUP);
    assign key_equal[KIND_HOST]    = host_equal & (walk_kind == KIND_HOST);

    assign match_leader = key_equal & {3{(state == STATE_QUEUED) | ((state == STATE_READ) & ~stale)}};
    assign match_ended  = key_equal & {3{ended_visible}};

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    assign woken = end_valid & (((state == STATE_READ) & (end_entry == 5'(INDEX)))
                              | ((state == STATE_FOLLOW) & (end_entry == leader)));

    // A restart looks the request up again from stage 1 with its records
    // cleared. Entries waiting in the queue restart at the invalidation;
    // a stale leader restarts with its followers once its read has ended.
    assign restart = ((state == STATE_FOLLOW) & invalidate)
                   | ((state == STATE_QUEUED) & invalidate & ~issue_here)
                   | ((state == STATE_REPLAY) & invalidate & ~grant_here)
                   | ((state == STATE_READ) & woken & (stale | invalidate));

    always_comb begin
        state_next              = state;
        stale_next              = stale;
        ended_visible_next      = ended_visible & ~invalidate;
        ended_fault_next        = ended_fault;
        replay_stage1_next      = replay_stage1;
        replay_fault_next       = replay_fault;
        replay_group_next       = replay_group;
        replay_host_next        = replay_host;
        group_pin_next          = group_pin;
        replay_pass_next        = replay_pass;
        searched_primary_next   = searched_primary;
        searched_secondary_next = searched_secondary;
        take_exit               = 1'b0;
        take_walk               = 1'b0;

        case (state)
            STATE_FREE: begin
                if (accept_here) begin
                    state_next        = STATE_PIPE;
                    replay_group_next = 1'b0;
                    replay_host_next  = 1'b0;
                end
            end

            STATE_PIPE: begin
                // An ended walk stays in the merge check until this entry's
                // own replay leaves stage 6. Every request that looked before
                // the end is ahead of that replay, whatever the holds were.
                if (exit_here) begin
                    take_exit               = 1'b1;
                    ended_visible_next      = 1'b0;
                    searched_primary_next   = exit_token.searched_primary;
                    searched_secondary_next = exit_token.searched_secondary;
                    replay_pass_next        = exit_replay_pass;
                    replay_stage1_next      = 1'b0;
                    replay_fault_next       = FAULT_NONE;
                    replay_group_next       = 1'b0;
                    replay_host_next        = 1'b0;
                    group_pin_next          = 1'b0;
                    case (exit_action)
                        EXIT_RELEASE: begin
                            state_next = STATE_FREE;
                        end
                        EXIT_RESTART: begin
                            state_next              = STATE_REPLAY;
                            replay_stage1_next      = 1'b1;
                            replay_pass_next        = 1'b0;
                            searched_primary_next   = 1'b0;
                            searched_secondary_next = 1'b0;
                        end
                        // A guest that walks the host entry of its final
                        // page pins the group set where its PTE hit.
                        default: begin
                            take_walk      = 1'b1;
                            group_pin_next = (exit_kind == KIND_HOST) & exit_final_page;
                            case (exit_merge)
                                MERGE_LEAD: begin
                                    state_next = STATE_QUEUED;
                                end
                                MERGE_FOLLOW: begin
                                    state_next = STATE_FOLLOW;
                                end
                                default: begin
                                    state_next         = STATE_REPLAY;
                                    replay_stage1_next = (exit_outcome == FAULT_NONE) & (exit_kind == KIND_SEGMENT);
                                    replay_fault_next  = exit_outcome;
                                    replay_group_next  = (exit_outcome == FAULT_NONE) & (exit_kind == KIND_GROUP);
                                    replay_host_next   = (exit_outcome == FAULT_NONE) & (exit_kind == KIND_HOST);
                                end
                            endcase
                        end
                    endcase
                end
            end

            STATE_FOLLOW,
            STATE_READ: begin
                if (woken) begin
                    state_next         = STATE_REPLAY;
                    replay_stage1_next = (end_outcome == FAULT_NONE) & (walk_kind == KIND_SEGMENT);
                    replay_fault_next  = end_outcome;
                    replay_group_next  = (end_outcome == FAULT_NONE) & (walk_kind == KIND_GROUP);
                    replay_host_next   = (end_outcome == FAULT_NONE) & (walk_kind == KIND_HOST);
                end
                if ((state == STATE_READ) & woken) begin
                    ended_visible_next = ~stale & ~invalidate;
                    ended_fault_next   = end_outcome;
                end
                if ((state == STATE_READ) & ~woken & invalidate) begin
                    stale_next = 1'b1;
                end
            end

            STATE_QUEUED: begin
                if (issue_here) begin
                    state_next = STATE_READ;
                    stale_next = invalidate;
                end
            end

            STATE_REPLAY: begin
                if (grant_here) begin
                    state_next = STATE_PIPE;
                end
            end

            default: begin
                state_next = STATE_FREE;
            end
        endcase

        if (restart) begin
            state_next              = STATE_REPLAY;
            stale_next              = 1'b0;
            replay_stage1_next      = 1'b1;
            replay_fault_next       = FAULT_NONE;
            replay_group_next       = 1'b0;
            replay_host_next        = 1'b0;
            group_pin_next          = 1'b0;
            replay_pass_next        = 1'b0;
            searched_primary_next   = 1'b0;
            searched_secondary_next = 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            state         <= STATE_FREE;
            stale         <= 1'b0;
            ended_visible <= 1'b0;
            group_pin     <= 1'b0;
        end else begin
            state         <= state_next;
            stale         <= stale_next;
            ended_visible <= ended_visible_next;
            group_pin     <= group_pin_next;
        end
    end

    always_ff @(posedge clock) begin
        ended_fault        <= ended_fault_next;
        replay_stage1      <= replay_stage1_next;
        replay_fault       <= replay_fault_next;
        replay_group       <= replay_group_next;
        replay_host        <= replay_host_next;
        replay_pass        <= replay_pass_next;
        searched_primary   <= searched_primary_next;
        searched_secondary <= searched_secondary_next;
    end

    // ------------------------------------------------------------------------
    // Request and walk fields
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (take_exit) begin
            request       <= exit_token.request;
            guest         <= exit_token.guest;
            group_primary <= exit_token.group_primary;
        end
        if (take_walk) begin
            walk_kind    <= exit_kind;
            walk_key     <= exit_key;
            walk_address <= exit_address;
            leader       <= exit_leader;
        end
    end

    // The VSID field doubles as the result of this entry's segment walk.
    always_ff @(posedge clock) begin
        if (take_exit) begin
            vsid      <= exit_token.vsid;
            page_size <= exit_token.page_size;
        end else if (beat_here & beat_segment_match & ~segment_found) begin
            vsid      <= beat_vsid;
            page_size <= beat_page_size;
        end
    end

    always_ff @(posedge clock) begin
        if (issue_here) begin
            beat_count    <= '0;
            bus_error     <= 1'b0;
            segment_found <= 1'b0;
        end else if (beat_here) begin
            beat_count    <= beat_count + 2'd1;
            bus_error     <= bus_error | beat_error;
            segment_found <= segment_found | beat_segment_match;
        end
    end

endmodule

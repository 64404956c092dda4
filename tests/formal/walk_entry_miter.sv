// ============================================================================
// walk_entry_miter.sv : a walk queue entry against its mutated copy
// ============================================================================

module walk_entry_miter
    import diver_mmu_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  logic        clock,
    input  logic        invalidate,
    input  logic        accept_here,
    input  logic        exit_here,
    input  logic [1:0]  exit_action,
    input  token_t      exit_token,
    input  logic        exit_replay_pass,
    input  logic        exit_final_page,
    input  logic [1:0]  exit_kind,
    input  logic [35:0] exit_key,
    input  logic [44:0] exit_address,
    input  logic [1:0]  exit_merge,
    input  logic [4:0]  exit_leader,
    input  logic [2:0]  exit_outcome,
    input  logic [67:0] merge_segment_key,
    input  logic [28:0] merge_group_key,
    input  logic [35:0] merge_host_key,
    input  logic        beat_here,
    input  logic        beat_error,
    input  logic        beat_segment_match,
    input  logic [39:0] beat_vsid,
    input  logic [1:0]  beat_page_size,
    input  logic        end_valid,
    input  logic [4:0]  end_entry,
    input  logic [2:0]  end_outcome,
    input  logic        issue_here,
    input  logic        grant_here
);

    // Reset in the first cycle, from a start of zeros
    logic reset_n = 1'b0;

    always_ff @(posedge clock) begin
        reset_n <= 1'b1;
    end

    // Outputs of both copies
    logic [2:0]  match_leader_original;
    logic [2:0]  match_leader_mutant;
    logic [2:0]  match_ended_original;
    logic [2:0]  match_ended_mutant;
    logic [2:0]  state_original;
    logic [2:0]  state_mutant;
    logic        stale_original;
    logic        stale_mutant;
    request_t    request_original;
    request_t    request_mutant;
    logic        guest_original;
    logic        guest_mutant;
    logic [39:0] vsid_original;
    logic [39:0] vsid_mutant;
    logic [1:0]  page_size_original;
    logic [1:0]  page_size_mutant;
    logic [27:0] group_primary_original;
    logic [27:0] group_primary_mutant;
    logic        searched_primary_original;
    logic        searched_primary_mutant;
    logic        searched_secondary_original;
    logic        searched_secondary_mutant;
    logic        replay_pass_original;
    logic        replay_pass_mutant;
    logic        replay_stage1_original;
    logic        replay_stage1_mutant;
    logic [2:0]  replay_fault_original;
    logic [2:0]  replay_fault_mutant;
    logic        replay_group_original;
    logic        replay_group_mutant;
    logic        replay_host_original;
    logic        replay_host_mutant;
    logic        group_pin_original;
    logic        group_pin_mutant;
    logic        ended_visible_original;
    logic        ended_visible_mutant;
    logic [1:0]  walk_kind_original;
    logic [1:0]  walk_kind_mutant;
    logic [35:0] walk_key_original;
    logic [35:0] walk_key_mutant;
    logic [44:0] walk_address_original;
    logic [44:0] walk_address_mutant;
    logic [1:0]  beat_count_original;
    logic [1:0]  beat_count_mutant;
    logic        bus_error_original;
    logic        bus_error_mutant;
    logic        segment_found_original;
    logic        segment_found_mutant;
    logic [2:0]  ended_fault_original;
    logic [2:0]  ended_fault_mutant;

    diver_mmu_walk_entry #(.INDEX(INDEX)) u_original (
        .clock (clock),
        .reset_n (reset_n),
        .invalidate (invalidate),
        .accept_here (accept_here),
        .exit_here (exit_here),
        .exit_action (exit_action),
        .exit_token (exit_token),
        .exit_replay_pass (exit_replay_pass),
        .exit_final_page (exit_final_page),
        .exit_kind (exit_kind),
        .exit_key (exit_key),
        .exit_address (exit_address),
        .exit_merge (exit_merge),
        .exit_leader (exit_leader),
        .exit_outcome (exit_outcome),
        .merge_segment_key (merge_segment_key),
        .merge_group_key (merge_group_key),
        .merge_host_key (merge_host_key),
        .beat_here (beat_here),
        .beat_error (beat_error),
        .beat_segment_match (beat_segment_match),
        .beat_vsid (beat_vsid),
        .beat_page_size (beat_page_size),
        .end_valid (end_valid),
        .end_entry (end_entry),
        .end_outcome (end_outcome),
        .issue_here (issue_here),
        .grant_here (grant_here),
        .match_leader (match_leader_original),
        .match_ended (match_ended_original),
        .state (state_original),
        .stale (stale_original),
        .request (request_original),
        .guest (guest_original),
        .vsid (vsid_original),
        .page_size (page_size_original),
        .group_primary (group_primary_original),
        .searched_primary (searched_primary_original),
        .searched_secondary (searched_secondary_original),
        .replay_pass (replay_pass_original),
        .replay_stage1 (replay_stage1_original),
        .replay_fault (replay_fault_original),
        .replay_group (replay_group_original),
        .replay_host (replay_host_original),
        .group_pin (group_pin_original),
        .ended_visible (ended_visible_original),
        .walk_kind (walk_kind_original),
        .walk_key (walk_key_original),
        .walk_address (walk_address_original),
        .beat_count (beat_count_original),
        .bus_error (bus_error_original),
        .segment_found (segment_found_original),
        .ended_fault (ended_fault_original)
    );

    diver_mmu_walk_entry_mutant #(.INDEX(INDEX)) u_mutant (
        .clock (clock),
        .reset_n (reset_n),
        .invalidate (invalidate),
        .accept_here (accept_here),
        .exit_here (exit_here),
        .exit_action (exit_action),
        .exit_token (exit_token),
        .exit_replay_pass (exit_replay_pass),
        .exit_final_page (exit_final_page),
        .exit_kind (exit_kind),
        .exit_key (exit_key),
        .exit_address (exit_address),
        .exit_merge (exit_merge),
        .exit_leader (exit_leader),
        .exit_outcome (exit_outcome),
        .merge_segment_key (merge_segment_key),
        .merge_group_key (merge_group_key),
        .merge_host_key (merge_host_key),
        .beat_here (beat_here),
        .beat_error (beat_error),
        .beat_segment_match (beat_segment_match),
        .beat_vsid (beat_vsid),
        .beat_page_size (beat_page_size),
        .end_valid (end_valid),
        .end_entry (end_entry),
        .end_outcome (end_outcome),
        .issue_here (issue_here),
        .grant_here (grant_here),
        .match_leader (match_leader_mutant),
        .match_ended (match_ended_mutant),
        .state (state_mutant),
        .stale (stale_mutant),
        .request (request_mutant),
        .guest (guest_mutant),
        .vsid (vsid_mutant),
        .page_size (page_size_mutant),
        .group_primary (group_primary_mutant),
        .searched_primary (searched_primary_mutant),
        .searched_secondary (searched_secondary_mutant),
        .replay_pass (replay_pass_mutant),
        .replay_stage1 (replay_stage1_mutant),
        .replay_fault (replay_fault_mutant),
        .replay_group (replay_group_mutant),
        .replay_host (replay_host_mutant),
        .group_pin (group_pin_mutant),
        .ended_visible (ended_visible_mutant),
        .walk_kind (walk_kind_mutant),
        .walk_key (walk_key_mutant),
        .walk_address (walk_address_mutant),
        .beat_count (beat_count_mutant),
        .bus_error (bus_error_mutant),
        .segment_found (segment_found_mutant),
        .ended_fault (ended_fault_mutant)
    );

    // Every output in every cycle after reset, and ended_fault wherever
    // match_ended is set, since the walk queue reads it only there
    always_comb begin
        if (reset_n) begin
            assert (match_leader_original == match_leader_mutant);
            assert (match_ended_original == match_ended_mutant);
            assert (state_original == state_mutant);
            assert (stale_original == stale_mutant);
            assert (request_original == request_mutant);
            assert (guest_original == guest_mutant);
            assert (vsid_original == vsid_mutant);
            assert (page_size_original == page_size_mutant);
            assert (group_primary_original == group_primary_mutant);
            assert (searched_primary_original == searched_primary_mutant);
            assert (searched_secondary_original == searched_secondary_mutant);
            assert (replay_pass_original == replay_pass_mutant);
            assert (replay_stage1_original == replay_stage1_mutant);
            assert (replay_fault_original == replay_fault_mutant);
            assert (replay_group_original == replay_group_mutant);
            assert (replay_host_original == replay_host_mutant);
            assert (group_pin_original == group_pin_mutant);
            assert (ended_visible_original == ended_visible_mutant);
            assert (walk_kind_original == walk_kind_mutant);
            assert (walk_key_original == walk_key_mutant);
            assert (walk_address_original == walk_address_mutant);
            assert (beat_count_original == beat_count_mutant);
            assert (bus_error_original == bus_error_mutant);
            assert (segment_found_original == segment_found_mutant);
            assert ((match_ended_original == 3'b000) || (ended_fault_original == ended_fault_mutant));
        end
    end

endmodule

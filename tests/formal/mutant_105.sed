# ============================================================================
# mutant_105.sed : 'state == STATE_READ' stuck at 1 in the restart term
# ============================================================================

s/^module diver_mmu_walk_entry$/module diver_mmu_walk_entry_mutant/
s/| ((state == STATE_READ) & woken & (stale | invalidate));/| (1'b1 \& woken \& (stale | invalidate));/

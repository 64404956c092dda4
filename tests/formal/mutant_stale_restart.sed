# ============================================================================
# mutant_stale_restart.sed : a stale leader's restart lost, a bad input
# ============================================================================

s/^module diver_mmu_walk_entry$/module diver_mmu_walk_entry_mutant/
s/| ((state == STATE_READ) & woken & (stale | invalidate));/| (1'b0 \& (stale | invalidate));/

# ============================================================================
# mutant_107.sed : 'state == STATE_READ' stuck at 1 where ended_fault is written
# ============================================================================

# The mutant changes the condition only in the logic of ended_fault_next, so
# ended_visible_next keeps the original one.
s/^module diver_mmu_walk_entry$/module diver_mmu_walk_entry_mutant/
/^                    ended_visible_next = ~stale & ~invalidate;$/a\
                end\
                if (1'b1 & woken) begin

.. ============================================================================
.. mutants.rst : mutant survivors of the sign-off runs signoff-r5 and r6
.. ============================================================================

=================================================
signoff-r5 and r6 mutants: Survivors and Answers
=================================================

1. Run
======

The mutant check of sign-off run signoff-r5 (commit 978b3b0, runs/signoff-r5.rst)
drew 30 mutants over all modules and 20 in control logic, with the command's own
draw (no seed). It caught 29 of 30 and 18 of 20, against bars of 26 and 14, and
left three survivors::

    PASS  mutants      2 of 2 items passed, 1730 s
        note: survivor 7 (all): rtl/diver_mmu_round_robin.sv:38:
        u_walk_queue.u_replay1_turn.advance inverted in 'advance & (request != '0)',
        in the logic of u_walk_queue.u_replay1_turn.turn
        note: survivor 105 (control): rtl/diver_mmu_walk_entry.sv:135:
        'state == STATE_READ' stuck at 1, in the logic of
        u_walk_queue.g_entry[15].u_entry.restart
        note: survivor 107 (control): rtl/diver_mmu_walk_entry.sv:222:
        'state == STATE_READ' stuck at 1 in '(state == STATE_READ) & woken', in the
        logic of u_walk_queue.g_entry[9].u_entry.ended_fault_next

Sign-off run signoff-r6 (commit 93c190c, runs/signoff-r6.rst) drew the same
mutants with the replay-order test of section 2.2 added to the bench. It caught
30 of 30 and 18 of 20, and left mutants 105 and 107::

    PASS  mutants      2 of 2 items passed, 1704 s
        note: survivor 105 (control): rtl/diver_mmu_walk_entry.sv:135: ...
        note: survivor 107 (control): rtl/diver_mmu_walk_entry.sv:222: ...

The list below also answers the survivors of earlier full draws (run full-r4, on
the RTL of the freeze, and a draw on the RTL of commit 4eab5c1), which the bench
now catches. The draw follows each expression's own text, so the numbers move
between RTL versions.

2. Survivors
============

=========  ===========  ===================================  ====================================
full-r4    signoff-r5   Line and change                      Answer, and signoff-r6
=========  ===========  ===================================  ====================================
4          5, caught    diver_mmu_config.sv:335,             test, bist run (section 2.1)
                        invalidate_seen inverted
6          7, survives  diver_mmu_round_robin.sv:38,         test, config run (section 2.2),
                                                             caught in signoff-r6
                        u_replay1_turn advance inverted
105        105,         diver_mmu_walk_entry.sv:135,         argument and proof (section 2.3)
           survives     'state == STATE_READ' stuck at 1
                        in restart
107        107,         diver_mmu_walk_entry.sv:222,         argument and proof (section 2.3)
           survives     'state == STATE_READ' stuck at 1
                        in ended_fault_next
none       3, caught    diver_mmu_pipeline.sv:452,           test, config run (section 2.4)
                        'steer.stale | invalidate' inverted
=========  ===========  ===================================  ====================================

2.1 Invalidation one core cycle late
------------------------------------

With invalidate_seen inverted, the invalidation pulse comes from the second core
cycle of the one cfg_clk cycle in which a write is taken, not the first. At the
divided clock the invalidation then takes effect at the first cfg_clk edge that
samples cfg_bvalid, one core cycle late, and every response still falls inside the
windows of the specification's section 9, so no run of full-r4 failed. In test-mode
capture cfg_clk follows every core edge, the write is taken in one core cycle, and
the mutant gives no invalidation at all. The bist run now writes a flush in capture
after changing a cached page's entry, and reads the page again
(``bist_capture_flush``). With the mutant written into a copy of the RTL::

    ERROR 20115.94 ns cycle 16092 [bist] flush written in capture: the changed entry
    was not read after it

In signoff-r5 it is mutant 5, caught by the bist run.

2.2 Order of stage-1 replays
----------------------------

The arbiter picks one of the requests that wait to replay from stage 1 (woken by a
segment walk, or restarted by an invalidation). With advance inverted, its turn
moves in the cycles in which no pick is taken, rather than after each pick. Each
pick still takes one waiting request, which then leaves the set, so the mutant
changes which of several waiting requests goes first. It gives up the bound of one
turn of the entries on a request's wait only while new requests keep arriving, and
the forward-progress check, which would show a long wait, held in every run with
the mutant. Section 5.2 lets responses return in any order, so the order shows
only in which of the woken requests responds first. Section 8.2 now states round
robin among the replays of one kind, from the entry after the last one granted,
and that a restart after an invalidation is a stage-1 replay. The config run now
checks that order (``config_restart_order``, commit 93c190c): four requests wait
with no read outstanding, a marker request's stage-1 replay runs alone, and one
CTRL write flushes and disables, so the four restart together and answer with
the disabled fault in grant order. Their entries come from l2_arid, and the
order must be round robin from the entry after the marker's. With the mutant
written into a copy of the RTL, the config run fails at seeds 1 to 4::

    ERROR 10939.69 ns cycle 8751 [config] restart order: entries restarted from
    stage 1 answered as 1 3 4 5, round robin after entry 2 gives 3 4 5 1

The test separates the two orders only where the marker's entry falls between
the four; the present allocation gives that in all three trials, and each trial
prints its entries.

2.3 Terms that the entry's states make constant
-----------------------------------------------

Mutant 105 adds to the restart condition the term ``woken & (stale | invalidate)``
for an entry in STATE_FOLLOW. A follower with invalidate at 1 already restarts
through the first term of the condition. The stale bit is set only in STATE_READ,
or on the way to it from STATE_QUEUED, and an entry leaves STATE_READ with it at 1
only through a restart, which clears it. A follower's stale bit is therefore always
0, and the restart condition is unchanged.

Mutant 107 also writes ended_fault when a follower is woken. The walk queue reads
ended_fault only where match_ended is 1, that is while ended_visible is 1.
ended_visible is set in the cycle in which the entry leaves STATE_READ woken, the
same cycle in which both designs write ended_fault, and cleared when the entry's
token leaves stage 6. STATE_FOLLOW is entered only at such an exit, so the extra writes
fall while ended_visible is 0 and are overwritten before it is set again.

Both arguments were also proved. A miter of the entry and its mutated copy
(tests/formal/walk_entry_miter.sv) compares every output of the entry in every
cycle, ended_fault only where match_ended is set, as the walk queue reads it, from
a start of zeros with reset in the first cycle and every input free. Each mutated
copy is written from rtl/diver_mmu_walk_entry.sv by a sed script in tests/formal,
and mutant 107's copy changes the condition only where ended_fault_next is
written, as the sign-off command's mutant does. ``make mutant-miters``
(scripts/mutant_miters.sh, outside CI) runs property-directed reachability
(SymbiYosys with ABC's pdr) on each, and also on a copy with the term
'(state == STATE_READ) & woken' stuck at 0 in restart, as mutant 0 of full-r4
was, which must fail. Its lines on the RTL of release 1.1 (run miters-01)::

    ok   mutant_105: proved, DONE (PASS, rc=0)
    ok   mutant_107: proved, DONE (PASS, rc=0)
    ok   mutant_stale_restart: bad input caught, failed assertion
         walk_entry_miter._witness_.check_479 at walk_entry_miter.sv:217.13-217.53 step 5
    PASS mutant_miters survivors 105 and 107 change no read output; the bad input fails

The entry's RTL is the same in releases 1.0, 1.1 and the 900 MHz grade. The
sign-off command proved neither equivalent.

2.4 Stale bit of a waiting secondary read
-----------------------------------------

Mutant 3 inverts the stale bit of a secondary read that waits in the steer register,
so an invalidation that lands while it waits is lost, and the read goes on with the
old segment. It survived an earlier draw on the RTL of commit 4eab5c1. The config run now drops the segment-table entries
of eight requests whose secondary reads wait behind fill beats in runs of three, and
writes a flush one cycle later in each of 40 trials
(``config_flush_while_steering``). In that earlier draw the config run then caught it::

    ERROR 15370.62 ns cycle 12296 [config] tag 55 request 1144 (ea 8fde601ec2f4a516
    partition 000 process 72a32) accepted at cycle 12223: expected rpn 000000000 size 0
    attr 000 fault 1 or rpn 000000000 size 0 attr 000 fault 1, got rpn a0431d43d size 0

3. Open points
==============

Mutants 105 and 107 stay survivors of the sign-off command, which proves neither,
although the arguments and the miters of ``make mutant-miters`` above show that
they change no output that the walk queue reads.

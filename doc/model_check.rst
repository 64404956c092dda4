.. ============================================================================
.. model_check.rst : Murphi checks of the walk queue protocol
.. ============================================================================

==========================================
Diver-MMU Walk Queue Protocol Model Check
==========================================

1. Design
=========

The merge, install, wake and replay rules of the walk queue, in the specification's
sections 8 and 9, are checked by two Murphi models before the walk queue RTL is
written. Both run under Rumur 2025.02.02 (Debian package ``rumur``), whose generated
C is compiled with ``cc -O2 -mcx16``. The models and the runner are in ``model/``.

============================  ====================================================================
Model                         Scope
============================  ====================================================================
``walk_messages.m``           The messages between requests, walk queue entries, the group
                              cache, the SLB, the L2 and the configuration, in any order and
                              with any delay. Each entry takes every message through one
                              table, and a message that its state does not expect is an error.
``walk_pipeline.m``           The lookup pipeline cycle by cycle. Stages 0 to 6, the skid
                              register, the hold of stages 0 to 3, the macro read slot, the
                              secondary steering with the steer register and steer queue,
                              the merge check at stage 4, the merge window, replays at
                              stages 1 and 3, the read rule of each set, fills over four
                              beats through the beat register, the SLB, the group-cache
                              sets and the walk entries.
============================  ====================================================================

The message model covers messages for a miss, merge, read, beat, install, wake,
replay, flush, configuration write, configuration reset, core reset and read error.
It takes the merge window as exact, so that every request that looked before an
install and reaches the merge check after it is caught. The pipeline model checks
the window in cycles. The message model has no read slot, so a secondary read there
always follows its primary read in the same pass.

The pipeline model follows the slot rule of the RTL of commit 4eab5c1. A secondary
read that loses its slot to a fill beat waits in the steer register and takes the
first cycle without a fill, ahead of replays and new requests, while stages 0 to 3
hold. The one request that reaches the compare in the next cycle can steer too, and
waits behind it in the steer queue. The earlier rule, in which the lost secondary
read sent its request back to the walk queue, stays in the model as a bad input
(``STEER_WAIT=0``).

2. Sizes
========

Each model uses the smallest tables at which requests collide on a group and on a
set. Groups 0 and 2 share set 0, and groups 1 and 3 share set 1. Page A has primary
group 0 and secondary group 3, page B primary group 2 and secondary group 1. Data is
carried as its origin, the group and the table version that each beat came from.

===============================  ==================  ==================
Item                             Message model       Pipeline model
===============================  ==================  ==================
walk queue entries               2                   2
pages, segments                  2, 1                2, 2
groups, sets                     4, 2                4, 2
beats per read                   2                   4
SLB entries                      2                   2
invalidations a run              1                   1
read errors                      any beat            any beat
core and configuration resets    1 and 1             none
L2 idle cycles with a read out   any                 at most 2
steer register, steer queue      none                1 and 1
===============================  ==================  ==================

Runs at three entries, listed in section 4, each leave something out so that they
finish within five minutes. The steer queue is used only at three entries, since two
requests steer while the walk of a third entry sends the fill beat that holds them.

Table versions change at an invalidation. Before it, page A has its PTE in beat 0 of
its primary group and page B in the last beat of its secondary group. After it, page
A has no PTE and page B sits in beat 0 of its primary group.

3. Checks
=========

The checks below are in both models unless the table says otherwise. Each was seen
to fail on the bad input in the last column, which removes one rule of the design.

============================================  ============================================================
Check                                         Bad input that makes it fail (runs)
============================================  ============================================================
a valid set holds one group of the current    invalidation leaves the cache valid (``messages_cache_clear``,
tables                                        ``pipeline_cache_clear``)
a set receives the beats of two walks at      no read rule of a set (``messages_set_rule``,
once                                          ``pipeline_set_rule``)
the SLB holds one entry a segment, from the   no stale bit (``messages_stale_bit``, ``pipeline_stale_bit``),
current table                                 no merge window (``messages_merge_window``)
translation from an old table                 no stale check at stage 6 (``messages_stale_at_response``,
                                              ``pipeline_stale_at_response``)
page fault on a page that is present          searched records kept over a restart
                                              (``pipeline_record_clear``), a replay that trusts its set
                                              (``messages_window_page_fault``)
an entry receives a message that its state    L2 not reset with the core (``messages_l2_reset``), stale
does not expect                               leader restarted before its beats (``pipeline_drain_rule``)
a replay woken by a fill finds its group      no replay condition in the read rule
                                              (``messages_replay_rule``)
a follower is woken by the walk it joined     no wake of a follower that joins in the end cycle
(pipeline model)                              (``pipeline_join_wake``)
a request passes the pipeline more often      replays evicted before they read
than its walks allow                          (``messages_replay_livelock``, ``pipeline_window_livelock``),
                                              a lost secondary read returns its request to the
                                              walk queue (``pipeline_steer_return``)
a secondary read steers with the steer        no steer queue register (``pipeline_steer_queue``)
queue full (pipeline model)
deadlock                                      waiting walks counted by the read rule
                                              (``messages_set_rule_waiting``), a read error wakes nobody
                                              (``pipeline_fault_wake``)
every request can respond (liveness)          the same two with deadlock detection off
                                              (``messages_set_rule_liveness``, ``pipeline_fault_liveness``)
============================================  ============================================================

A request passes the pipeline once when it is accepted and once after each wake, by
the end of a walk or by a merge window. It needs at most a segment walk and walks of
its two groups, so the pass bound is four in both models. That is the count of the
specification's section 8.3 without host walks, which the models leave out. A
secondary read, with any wait for its slot, belongs to the pass of its primary read.
The pipeline model therefore counts a pass when a request is accepted or enters
stage 1 or stage 3 from the walk queue, and a return to the walk queue for a lost
slot counts as a pass. Runs ``messages_pass_bound`` and ``pipeline_pass_bound`` set
the bound to three and fail, so four passes are reached at these sizes. The count is
reset when an invalidation restarts a request.

The steer queue check is the one that the RTL asserts. A request that steers while a
secondary read waits in the steer queue is an error.

Liveness is Rumur's, so the state with every entry free must be reachable from every
state. Invalidations and resets are bounded, so the property holds its meaning in the
states where they are spent.

4. Results
==========

The figures below come from one run of ``model/check.sh`` over the whole of
``model/runs.txt`` on 2026-12-20, with the models of the working tree of that date
and the slot rule of commit 4eab5c1. Times are wall-clock seconds of the verifier on
four threads, without the 10 s or so that each run takes to generate and compile.

=========================  =======  ==========  ==========  =======  ================================
Run                        Entries  State bits  States      Seconds  Leaves out
=========================  =======  ==========  ==========  =======  ================================
messages                   2        184         1,001,160   13
messages_3                 3        230         2,130,227   42       invalidations, resets
messages_3_invalidation    3        247         20,319,495  100      read errors, resets, liveness
pipeline                   2        256         850,243     44
pipeline_3                 3        317         248,799     15       invalidations, read errors
pipeline_3_errors          3        317         5,632,224   64       invalidations, liveness
pipeline_3_invalidation    3        338         5,374,089   50       read errors, liveness
=========================  =======  ==========  ==========  =======  ================================

All seven report no error. Both pass-bound runs and all 26 bad inputs fail on the
check that names them. Bad inputs ``pipeline_steer_return`` and
``pipeline_steer_queue`` fail within 2 s, and the longest bad input is
``pipeline_window_livelock`` at 119 s on one thread. The whole table, with
generation and compilation, took 15 min 51 s.

State counts on four threads can vary from run to run. Run ``pipeline_3_errors``
gave 5,638,600 states in an earlier run of the same models, and every other run
repeated its count exactly.

The last three runs have the liveness check turned off (``CHECK_LIVENESS=0``). They
were not run with it for this table. With the models of the previous slot rule on
eight threads, each searched its states within 90 s but gave no result within 300 s,
because Rumur's final liveness pass over 5 to 20 million states is slow.

5. Findings
===========

Two rules of the specification fail as written, and it leaves open a third case in
which the model goes wrong. The earlier slot rule for a lost secondary read breaks
the bound on passes, and the slot rule that replaced it needs its second register.
Each trace is the shortest that Rumur finds, and each becomes a bench test. Edges
are counted from reset.

5.1 Merge window counted in cycles
----------------------------------

Section 8.2 keeps an ended walk in the merge check "for as many cycles as the
pipeline takes from the SLB to the merge check". Stages 0 to 3 hold for every fill
beat, secondary read and replay, so a request can take longer than three cycles from
stage 1 to stage 4. Run ``pipeline_window_cycles`` (three entries) shows it.

#. Requests A (segment 0) and B (segment 1) miss the SLB and lead two segment walks.
#. Request C (segment 1) compares the SLB at stage 1 at edge 16, the edge at which
   B's walk installs segment 1, and misses. B's window covers edges 17 to 19.
#. A's secondary read takes the read slot at edge 18, so stages 0 to 3 hold.
#. C reaches the merge check at edge 20, after the window. It starts a second walk
   of segment 1, which at edge 26 installs over segment 0.

The fix is to count only cycles in which stages 1 to 3 advance, three such cycles.
The bench test misses the SLB in the install cycle, holds stages 0 to 3 on the way to
stage 4, and asserts that the SLB never holds two entries of one segment.

5.2 Read rule and the merge window
----------------------------------

Section 8.2 lets a group walk issue its read once no walk of the same cache index is
in flight and the replays woken by the previous fill of that set have read, and
states that a replay always reads its group. A request that the merge window wakes
is woken after the fill, so the read rule does not wait for it. Run
``messages_window_read_rule`` (two entries) shows it with message delays.

#. A1 leads the segment walk. A2 then misses both sets and leads the walk of group 0.
#. A1 replays and misses group 0 and its secondary group before the fill, and is on
   its way to the merge check.
#. Group 0 is installed in set 0. A2 hits and leaves, and its entry takes request B,
   which leads group 2 of the same set and issues its read.
#. A1 reaches the merge check within group 0's window and is woken. B's first beat
   clears set 0, and A1's replay finds group 0 gone.

With the literal three-cycle window the pipeline model finds no such trace at three
entries. With the window of section 5.1 it does (``pipeline_window_read_rule``).
Group 2's window stays open at edge 34 because the fill beats of group 0 held the
pipeline. A request that missed set 0 during that fill is woken into it and reads
part of group 0 at edge 35. A replay that then trusts the set ends in a page fault on
a present page (``messages_window_page_fault``), and one that treats the miss as new
passes the bound on pipeline passes (``pipeline_window_livelock``). At three entries
that takes a read error as well, and without one the request stays within four
passes.

The fix is for the read rule also to wait while a walk that ended on the same cache
index is in its merge window. The bench test runs three requests on one set with the
L2 returning a first beat at its shortest latency after the second read.

5.3 Merge in the cycle a walk ends
----------------------------------

The specification does not say whether a miss that reaches the merge check in the
cycle in which its walk ends is a follower or is woken at once. Run
``pipeline_join_wake`` (two entries) wakes only the followers that were recorded
before that cycle.

#. A1 and A2 of one segment miss the SLB, and A1 leads the segment walk.
#. At edge 12 the last beat installs the segment and wakes A1. In the same edge A2
   reaches the merge check, finds the walk not yet ended, and becomes its follower.
#. A2 stays a follower of entry 0. A1 replays and leads a walk of group 0, whose end
   at edge 25 wakes A2 with a group replay that it never asked for.

The fix is for the wake to include a follower that joins in the end cycle. The bench
test times a second miss to one segment, and one to one group, so that it reaches
stage 4 at the edge of the last beat.

5.4 Secondary read lost to a fill
---------------------------------

Under the earlier rule, a secondary read that lost its slot to a fill beat went on to
stage 6 and returned its request to the walk queue. The replay read the primary group
again unless it had been searched with no match. Run ``pipeline_steer_return`` (two
entries) restores that rule, and request A2 loses its secondary read twice to the
fill of one group.

#. A1 and A2 of page A miss the SLB. A1's segment walk installs at edge 12, and A2
   is woken by its merge window and replays from stage 1 at edge 16.
#. A1 misses both sets and leads the walk of group 0. Its first beat reaches the
   beat register at edge 21.
#. A2 finds set 0 empty and steers at edge 21. The beat takes its slot, and A2 is
   back in the walk queue at edge 23, after its second pass.
#. A2 replays at stage 3 at edge 24, finds set 0 filling, steers, and loses the slot
   to the third beat. Its fourth pass starts at edge 28.
#. A2 misses both sets at edge 31 and is woken by the merge window of group 0. Its
   replay would be a fifth pass, one beyond the bound.

Fill beats of other walks could land in the slot on every round, so the earlier rule
has no bound. With the rule of section 1, A2 waits in the steer register for the
first cycle without a beat, and no request passes more than four times in any full
run. The bench test for this case has to land fill beats in the secondary read slots
of replays while every walk queue entry leads a walk, and check the bound of the
specification's section 8.3 on every wake.

5.5 Two secondary reads held by one fill
----------------------------------------

The request one cycle behind a waiting secondary read can steer before stages 0 to 3
hold. Run ``pipeline_steer_queue`` (three entries) removes the steer queue register
and shows it.

#. A1 leads the walk of group 0 and issues its read at edge 20.
#. A2 finds set 0 empty and steers at edge 21, as the first beat of group 0 reaches
   the beat register.
#. The beat takes the slot at edge 22, so A2 waits in the steer register. A3, one
   cycle behind A2, finds set 0 filling and steers in the same edge.

With the queue register, A3 waits behind A2 and reads after it. No third request
steers in any full run at three entries. The bench test for this case has to send
three misses to one set in consecutive cycles while a walk of that set returns its
first beat, and check that the assertion of the RTL stays silent.

6. Decisions
============

The models take the following rules where the specification is silent. Each is
proposed for the specification.

#. The merge check is at stage 4 for segment and group misses. A segment miss goes
   through stages 2 and 3 without a read.
#. The read slot goes to a fill beat first, then a waiting secondary read, then a
   replay at stage 3 (lowest entry first), then the request at stage 3. Any of the
   first three holds stages 0 to 3 for the cycle.
#. A secondary read waits in the steer register while fill beats take the slot, and
   a second one waits behind it in the steer queue. The register reads first. The
   read follows the primary compare at once when the slot is free. A waiting read
   belongs to the pass of its primary read.
#. A replay or restart from stage 1 enters in a cycle without a hold, holding stage
   0 only, ahead of new requests.
#. A beat is captured in a beat register and written one cycle later, so the hold
   comes from a register. A beat of a stale walk takes no slot.
#. When both sets miss their tags, the primary group is walked first. A request hits
   in whichever looked-at group matches, the primary first.
#. Requests of a walk that ended in a read error re-enter at stage 3 and leave at
   stage 6 with the bus fault.
#. The merge window opens only when a walk installs. A miss that matches a walk that
   ended in a fault starts a new walk.
#. An invalidation closes every merge window. In the cycle an invalidation takes
   effect it wins over a set's last beat and an SLB install.
#. Stale requests restart at stage 4 or stage 6, and a stale secondary read keeps
   its place in the steer register or queue until it has read. Stale entries outside
   the pipeline restart at once, except a leader with its read outstanding, which
   restarts after its last beat. A request accepted at the edge at which an
   invalidation takes effect is not stale.
#. The read rule ignores stale walks, since they write nothing. Segment walks have
   no read rule.
#. A segment walk installs at its last beat, and only when no beat returned an
   error.
#. ENABLE is looked at only when a new walk would start. A follower or a window match
   goes ahead.
#. A replay whose group is not in its set is treated as a tag miss, not as a search.

Section 9 says both that a response leaving after an invalidation is computed from
the new settings and that a request accepted before may reflect either. With the
stale check at stage 6, only a response loaded at the edge at which the invalidation
takes effect can reflect the old settings. The wording should say so.

7. Not covered
==============

The models leave out host walks and the host cache, so guest requests and their
three and five dependent reads are unchecked. Segment and partition faults, a write
of CTRL.ENABLE to 0 without an invalidation, BIST, AR back-pressure and the cfg_clk
crossing are left out, and an invalidation takes effect in one step. No group is the
primary of one page and the secondary of another, so a merge across hash roles is
not exercised. The pipeline model has no core or configuration reset. Host-cache
fills, which also hold back a secondary read in the RTL, are left out with the host
walks. The steer queue is checked at three entries only. A trial run that let
replays go ahead of waiting secondary reads found no overflow at two or three
entries, so the model does not show that order to be necessary, and it is not among
the bad inputs. The cycle bound of the specification's section 8.3 is left to the
testbench, as the model counts passes and not cycles. Without the replay condition
of the read rule the pipeline model at three entries finds no error, so that
condition is shown failing in the message model only. Latency and throughput figures
are left to the testbench.

8. Running
==========

``make model`` runs every line of ``model/runs.txt`` through ``model/check.sh``,
which writes the generated C, binaries and logs to ``build/model/``. Full runs and
the two liveness bad inputs use four threads. The other bad inputs and the two
pass-bound runs use one, which gives the shortest trace. Each bad input must fail on
the check named in its line, and a run past 300 s fails. ``make model-run RUN=NAME``
runs named lines only. The target is not part of CI.

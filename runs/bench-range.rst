.. ============================================================================
.. bench-range.rst : testbench runs at 8, 18 and 24 walk queue entries
.. ============================================================================

=============================================
make bench-range at d1fe025: Walk Queue Range
=============================================

1. Run
======

``make bench-range BENCH_RANGE_SIZES="8 18 24"`` ran every run of design.json at
each size on commit d1fe025, with no file of rtl/ or tb/ changed. That commit holds
both changes after the RTL freeze: a secondary read that loses its slot to a fill
waits in the steer register (commit 4eab5c1), and the set rule holds a set until its
woken replays have left the pipeline and while an ended walk of the set is in the
merge check, with the group pin of a guest walking its final page. The target's own
sizes are 8 and 24, the ends of the range that the specification's section 11
accepts. Size 18, the design's, was added as a control.

The sign-off bench sets no parameter. For each size, scripts/bench_range.sh writes a
copy of rtl/diver_mmu.sv with that WALK_ENTRIES default to build/bench-range/entries_N
and builds the testbench with its own WALK_ENTRIES parameter at the same value,
through the simulator's build hook in tools/. The bench takes its forward-progress
bound (48 x WALK_ENTRIES), the AR ID check and the queue-full check from that
parameter. Runs go four at a time. The three builds and 33 runs took under 10 s.

2. Results
==========

Every run passes at every size. The table gives, for each run and size, the last
cycle and the worst forward-progress wait measured (section 4), against the bound of
384, 864 or 1,152 cycles.

==================  ==================  ==================  ==================
Run                 8 entries           18 entries          24 entries
==================  ==================  ==================  ==================
workload            10,104, 31          8,945, 90           8,903, 105
latency             2,132, 15           2,132, 15           2,132, 15
walks               24,744, 85          24,646, 141         24,632, 189
faults              3,108, 16           3,108, 16           3,108, 16
guest               6,385, 40           6,299, 61           6,299, 72
queue               4,115, 47           4,680, 144          5,116, 214
resets              3,766, 106          3,183, 78           3,154, 97
config              17,974, 37          17,904, 43          17,970, 59
bist                16,724, 34          16,496, 74          16,560, 68
random, seed 1      14,837, 59          9,489, 91           9,149, 116
random, seed 2      21,463, 75          13,506, 138         12,905, 110
==================  ==================  ==================  ==================

In the queue run the walk queue took exactly WALK_ENTRIES requests in each of its
three passes, with lsu_req_ready held low for 64 cycles and the other tags waiting::

    INFO queue pass 0: 8 requests accepted with ready held low, 55 still queued
    INFO queue pass 0: 24 requests accepted with ready held low, 39 still queued

3. Failures before the set-rule change
======================================

At commit 6e4b320 (the directed tests on the RTL of commit 4eab5c1) two runs failed
at every size, and the sign-off bench gave the same two failures at 18 entries::

    FAIL  bench        12 of 14 items passed, 69 s
        fail run/test=walks: ... walk end met 4 cycles after its leader, C first,
        beats back to back, latency 0: group G read 2 times and G' 1 times, where
        each is read once
        fail run/test=guest: ... LW-02 2 guests on host-cache set d0 and one
        group-cache set, 0 cycles apart: requests still open after 3000 cycles

Commit d1fe025 changed the set rule for both (Diver-MMU Design Review, section 6).
The causes found are kept below.

3.1 walks: a woken request's set refilled before it reads
---------------------------------------------------------

The sweep of design review row LW-06 sends C, the leader of group G' on the set of
group G, just ahead of B and four more requests of G, while A's walk of G is in
flight. With the L2 model at its shortest latency, three trials read G twice. Two of
the requests behind C read their primary set just before A's fill and steered. Their
secondary reads waited in the steer register behind A's four beats, then took the
first free slots ahead of A's replay, so they reached the merge check after A's walk
ended and were woken by its merge window. C's read was issued as soon as the replays
of A and B had been granted, while these two were still in stages 4 to 6 and not yet
waiting replays in the walk queue, which is all that the RTL's read rule counts. C's
beats then took the slots ahead of the second one's replay, which found G' in the set
and walked G again.

The specification's section 8.2 says that a group walk waits until the replays woken
by the previous fill of its set have read the cache, and that a replay always reads
its group once after the fill. The model check's fix for LW-06 (Diver-MMU Walk Queue
Protocol Model Check, section 5.2) also holds a read while a walk of the same cache
index is in its merge window, which the RTL does not do. The same testbench passes
on the RTL of commit e56a1b9, in which a lost secondary read went back to the walk
queue, so the failure follows from the slot rule of commit 4eab5c1.

3.2 guest: two guests evict each other for ever
-----------------------------------------------

The LW-02 sweep passes while the two guests' groups sit on group-cache sets of their
own, each host entry being read once. Its last trials put both groups on one
group-cache set as well as both final pages on one host-cache set, and the first of
them never ends. The L2 port shows the cycle, which repeats every 35 cycles::

    NOTE 6338.12 ns cycle 5070 [guest] AR id 0 address 078903a42e80 length 0 kind READ_HOST
    NOTE 6341.88 ns cycle 5073 [guest] AR id 1 address 0abc0000d800 length 3 kind READ_GROUP
    NOTE 6361.88 ns cycle 5089 [guest] AR id 0 address 0abc00003800 length 3 kind READ_GROUP
    NOTE 6365.62 ns cycle 5092 [guest] AR id 1 address 078900648680 length 0 kind READ_HOST
    NOTE 6381.88 ns cycle 5105 [guest] AR id 0 address 078903a42e80 length 0 kind READ_HOST

Request A (ID 0) hits its group and reads the host entry of its final page. B's
group fill then evicts A's group, A's group fill evicts B's, B's host fill evicts
A's entry, and A starts again. A request woken by its host fill replays from stage 3 and reads the group cache
first. When the other request's group fill has evicted its group, it misses there
and never reads the host cache, yet the host read rule counts it as read once its
replay is granted, so the other request's host walk goes ahead and evicts its entry.
Section 8.2 asks that those replays have read the host cache, which would end the
cycle. The RTL of commit e56a1b9 hangs in the same trial, so this is not a result of
the slot rule change. The models leave host walks out (Walk Queue Protocol Model
Check, section 7).

An earlier form of the sweep chose the groups at random. With 4 of 40 seeds two of
them shared a set: one seed read each host entry three and four times, and three
hung.

4. Forward-progress check
=========================

Every run checks that each request in flight when a read ends, and that needs that
read by the reference model (its segment-table group, page-table group or host
entry), either responds or has the read of its next walk taken within
48 x WALK_ENTRIES core cycles. The count starts again at each later end of a read
that the request needs. Requests that a configuration write, either reset, a BIST
start or a test-mode window overtook are left out, and the count stops while the L2
model holds its address or data channel. Each run prints its worst wait::

    INFO replay bound worst 143 of 864 cycles over 380 waits

The check was seen to fail on a lowered bound. The queue run at 18 entries with
``+progress_bound=100`` (build/bench-range/entries_18/obj/bench +test=queue
+progress_bound=100 +period_ns=1.25, at commit 50d9996) ended with 9 errors and BENCH FAIL::

    ERROR 3865.62 ns cycle 3092 [queue] tag 52 request 245 (ea ddaa5c4d5de95e54
    partition 000 process 52d1b): no response and no read of its next walk 101 cycles
    after the end of a walk it needs, beyond the bound of 100 cycles

The check measures each wake, so it did not see the cycle of section 3.2, in which
every wake led to a new read within 35 cycles. That hang was caught by the run's
wait limit.

5. Not run
==========

Synthesis, the gate-level runs and the mutant draw were not run at 8 or 24 entries.
The times come from the simulator of tools/bench_build.sh, not from the sign-off
command's, and the random runs draw other values there, so their cycle counts differ
from the sign-off bench's at 18 entries.

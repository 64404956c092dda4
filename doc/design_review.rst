.. ============================================================================
.. design_review.rst : Diver-MMU design review findings and their coverage
.. ============================================================================

=======================
Diver-MMU Design Review
=======================

1. Review
=========

The plan of Diver-MMU was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets,
clock and power plans, and the design's own hazards. A second review covered
the plan as the first had changed it. Every fault found has been fixed in the
plan and the specification, Diver-MMU Segment and Page Translation.

A fault is high when it gives a wrong translation, a hang, or a sign-off
failure, medium when it costs reads, area or margin, and low for the lesser
points. The fifth column names the test or run that covers each row: a bench
run (+test=NAME), a Murphi model, or a flow or sign-off run. The last column
gives the run in which it last passed (records in runs/), where CI means the
checks of make ci, and "with its checks" the project's checks that make
signoff ran on the same build. A section cited without a document title is one
of the specification.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 28 24 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - high
     - An SLB miss is hashed at stage 2 with no VSID. Replayed at stage 3
       after its segment walk, it reads the set of VSID 0 and returns another
       address space's page or a false page fault.
     - Requests woken by a segment walk replay from stage 1 (specification,
       section 8.2).
     - +test=walks, SLB miss then group-cache hit. Murphi pipeline model.
     - passed, signoff-r9
   * - DR-02
     - high
     - Two groups share a set and their beats interleave on the R channel,
       so one group's entries land under the other's tag.
     - A group read is issued only when no read of the same cache index is
       in flight and the replays of the previous fill have read the set.
       R beats are never held (section 8.2).
     - +test=walks, with the L2 model interleaving IDs. Murphi pipeline
       model.
     - passed, signoff-r9
   * - DR-03
     - high
     - A PTE in a cached secondary group, behind a primary set holding
       another group, is fetched from memory, far past 11 cycles. The
       secondary latency was also understated.
     - A primary miss steers the next read slot to the secondary set. A
       primary hit takes 7 cycles and a secondary hit 9 (section 8.1).
     - +test=latency, primary and secondary hits, native and guest.
     - passed, signoff-r9
   * - DR-04
     - high
     - A walk that ends in a segment, host or bus fault wakes no follower,
       and a beat with SLVERR is installed.
     - Every end of a walk wakes its leader and followers. A read with an
       error installs nothing, and its requests end with the bus fault
       (section 8.2).
     - +test=faults, faults with followers, SLVERR and DECERR on each beat.
     - passed, signoff-r9
   * - DR-05
     - medium
     - Requests that miss the SLB just before an install reach the merge
       check after it, start new walks and install the segment twice.
     - An ended walk stays in the merge check for the pipeline's depth, and
       a match there is woken at once (section 8.2).
     - +test=walks, burst to one missing segment, with an assertion that the
       SLB never holds one segment twice.
     - passed, signoff-r9
   * - DR-06
     - high
     - Seventeen misses to uncached groups fill 16 entries, and the
       seventeenth has nowhere to wait.
     - An entry is reserved at acceptance, and lsu_req_ready falls when none
       is free (sections 8.1 and 8.2).
     - +test=queue, all 64 tags in flight. The same run at 8 and 24
       entries in builds of their own (make bench-range), because the bench
       sets no parameter.
     - passed at 18 entries, signoff-r9; at 8 and 24, runs/bench-range.rst
   * - DR-07
     - high
     - Valid bits kept in the tag macro cannot be cleared in one cycle. The
       first request after reset reads an unwritten tag, and old groups hit
       during a 256-cycle flush.
     - The valid bits are registers, cleared in one cycle (sections 4.1
       and 4.2).
     - +test=resets, access in the first cycle after each reset.
       +test=config, flush in mid-traffic. Four-state reset simulation.
     - passed, signoff-r9 with its reset check
   * - DR-08
     - high
     - A table base rewritten during a walk lets the old group install under
       a tag valid for the new table. A configuration reset alone
       invalidated nothing.
     - Flush, table writes and a configuration reset are invalidations. A
       walk in flight then installs nothing and its requests restart
       (sections 9 and 10.1). DR-14 replaces the first fix, a one-bit
       generation.
     - +test=config and +test=resets, each in mid-walk. Murphi message
       model.
     - passed, signoff-r9
   * - DR-09
     - high
     - A core reset alone drops l2_arvalid before its handshake and frees IDs
       with reads outstanding, so a reused ID installs an old read's data.
     - rst_n is the reset of the l2\_ interface at both ends, as ARESETn
       (sections 5.3 and 10.1, and Diver-MMU Integration Notes, section 3).
     - +test=resets, core reset with reads outstanding and the L2 model
       reset with it, then an access in the first cycle after.
     - passed, signoff-r9
   * - DR-10
     - medium
     - The macros cover 12,313 um2, not 11,060, and the scan swap adds about
       700 um2, so the outline starts at 57%. The 1,222 macro inputs need
       hold buffers that were not budgeted.
     - Core area = (cell area with scan flops + 12,313 um2) / 0.53. About
       2,400 hold buffers in the pin channels (Diver-MMU Physical Design,
       sections 5 and 9.3).
     - Floorplan check in CI, utilization at the first floorplan within
       53% plus or minus 1.
     - passed, 53.2%, signoff-r9 and CI
   * - DR-11
     - high
     - With the divider gate outside the group gates, the configuration
       registers shift on every test edge and a chain through them loses
       bits.
     - The divider gate sits behind its region's group gate, and its
       registers stay in that group. Two gate levels are budgeted, 306 and
       352 ps against 350 and 420 (Physical Design, sections 3 and 4.1).
     - Shift simulation through all 16 chains on the final netlist.
       Insertion figures from sign-off timing.
     - passed, signoff-r9 with its checks
   * - DR-12
     - high
     - About 50 mW at 1.25 times lies under the macro row, 2.8 W/mm2, and a
       mesh of stock density drops about 5% there. The bumps were also read
       as 50 um apart on each rail.
     - Bumps on a 50 um checkerboard, each a pad on M9. M8 three times
       denser over the row from the first grid (Physical Design, section 8).
     - Drop analysis at 1.25 times both workloads. Sign-off drop check with
       the bumps as sources.
     - passed, signoff-r9 with its checks
   * - DR-13
     - high
     - With scan_en held by case analysis in both modes, its transition and
       the capture paths are timed in no mode. With test_mode held at 0 in
       the flow, the gated registers go unrepaired.
     - Shift mode sets only test_mode, and scan_en is timed against
       test_clk (Physical Design, section 2).
     - Sign-off early check. Sign-off timing in func and shift, at SS
       and FF.
     - passed, signoff-r9

3. Second review
================

The findings of the second review are listed below. Each was settled by a
change to the specification or to the physical design.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 28 24 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-14
     - high
     - Two configuration writes during one walk bring its one-bit generation
       back to the current value, so the old walk installs stale
       translations and new misses merge into it.
     - Each walk queue entry has a stale mark, set by every invalidation and
       kept until the entry is free (section 9).
     - +test=config, two writes during one walk. Murphi message model.
     - passed, signoff-r9
   * - DR-15
     - high
     - Two unmapped pages whose groups share sets evict each other's groups
       for ever, and neither request ends.
     - Each entry records the groups it has searched. A searched group is not
       fetched again for that request, and once both are searched it ends
       with a page fault (section 8.2).
     - +test=walks, two unmapped pages on crossed sets. Murphi pipeline
       model.
     - passed, signoff-r9
   * - DR-16
     - high
     - Requests of two segments whose entries share a segment-table group
       merge on one walk. The walk finds one segment and not the other, and
       no single fault code is right for all its requests.
     - The merge key is the whole segment identity, so only requests of one
       segment merge (sections 8.2 and 8.4).
     - +test=walks, two segments in one group, one mapped and one not.
     - passed, signoff-r9
   * - DR-17
     - high
     - Sign-off case analysis holds the clock-gate enables at 1. An ASAP7
       clock gate with a constant enable passes no edge in the timer, so the
       registers behind it go untimed.
     - The enables and test enables of the group and divider gates are
       driven from test-control registers, so no case analysis makes them
       constant (Physical Design, section 2).
     - Sign-off timing in func and shift, at SS and FF. Sign-off early
       check. Shift simulation through all 16 chains.
     - passed, signoff-r9
   * - DR-18
     - high
     - Requests restarted after a table change keep the VSID and group
       number formed under the old settings, and read or walk the wrong
       group.
     - Every request accepted before the invalidation is looked up again
       from stage 1, with its walk records cleared (section 9).
     - +test=config, invalidation with requests at every stage. Murphi
       pipeline model.
     - passed, signoff-r9

4. Lesser points
================

The lesser points of the first review are listed below. All are low.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 20 8

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - L-01
     - BIST started in mid-traffic sees fills land during March C-.
     - A start drops lsu_req_ready and waits for an empty pipeline and walk
       queue (section 10.2).
     - +test=bist
     - passed, signoff-r9
   * - L-02
     - A core reset alone stops cfg_clk through the divider's register.
     - That register is reset only while both resets are asserted
       (section 10.1).
     - +test=resets, AXI4-Lite accesses during and after a core reset.
     - passed, signoff-r9
   * - L-03
     - The AXI4 read ID width follows WALK_ENTRIES and moves the east pin
       count.
     - The ID is 5 bits at any setting (section 11).
     - Floorplan check in CI, pin sides.
     - passed, CI
   * - L-04
     - The bist\_ pins leave about 200 ps inside the block.
     - Their registers stand at the pins (Physical Design, section 9.2).
     - Sign-off timing, func mode port budgets.
     - passed, signoff-r9
   * - L-05
     - A guest group address is walked in the host table without looking in
       the host cache.
     - The walker looks the address up in the host cache first
       (section 8.2).
     - +test=guest
     - passed, signoff-r9
   * - L-06
     - A guest whose PTE is in the secondary group needs five dependent
       reads, not three.
     - The entry count is set with five reads in view (section 8.2).
     - +test=guest
     - passed, signoff-r9
   * - L-07
     - Insertion and drop figures mean nothing until the clock wire estimate
       and the M8 and M9 resistance are set.
     - The flow sets both before clock tree synthesis and drop analysis
       (Physical Design, sections 3 and 8.1).
     - Flow settings check in CI. Drop analysis.
     - passed, CI

5. Findings of later work
=========================

The model checks, the testbench and the first layouts found the faults below
after the plan was fixed. Each changed the specification or the RTL and was
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 28 24 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - LW-01
     - high
     - An ended walk kept in the merge check for a fixed number of cycles
       misses a request that holds stretched, which then walks the segment
       again and installs a second SLB entry for it.
     - An ended walk stays in the merge check until its leader's replay has
       left stage 6 (section 8.2).
     - Murphi pipeline model, run pipeline_window_cycles. +test=walks,
       burst to one missing segment.
     - passed, signoff-r9
   * - LW-02
     - high
     - Two guests whose final pages share a host-cache set can evict each
       other's entries between fill and replay for ever.
     - Host walks follow the set rule of group walks (section 8.2). The
       directed test showed the rule short: a replay woken by a host fill
       that found its group evicted never read the host cache, and the
       rule had counted it at its grant. Now a woken replay holds its set
       until it leaves the pipeline (section 6), and a
       guest that walks the host entry of its final page pins the group
       set where its PTE hit until its replay has left.
     - +test=guest, two guests whose groups share a group-cache set and
       whose final pages share a host-cache set. The L2 model's check, in
       every run, that no two fills of one set are outstanding.
     - passed, signoff-r9 (section 6)
   * - LW-03
     - high
     - A request whose secondary slot went to the last beat of a fill came
       back with its primary marked as read and walked that group a second
       time after the first walk had left the merge check.
     - First, the replay read both groups again unless the primary was
       searched with no match. Since LW-08, a secondary read that loses its
       slot waits in the pipeline, so the request never comes back with a
       part-read record (section 8.2).
     - +test=walks, merges at 24 read latencies, seeds 1 to 200.
     - passed, signoff-r9
   * - LW-04
     - high
     - The divider's toggle waited for a cfg_clk edge that only the toggle
       could make, so the gate-level netlist stayed unknown after reset.
     - While both resets are asserted the divider passes every core pulse
       (section 10.1).
     - Four-state reset check on the final netlist. Sign-off gate
       simulation from random and all-ones starts.
     - passed, signoff-r9 with its reset check
   * - LW-05
     - medium
     - Random scan data read and wrote the macros during shift, which put
       the shift workload's drop at 3.0% on an early layout.
     - The macros are idle while scan_en is 1 (section 12).
     - Drop check at 1.25 times the shift workload.
     - passed, signoff-r9 with its checks
   * - LW-06
     - high
     - A request woken by an ended walk's merge window finds its set being
       refilled by a later walk, and either faults on a present page or
       fetches again past the bound on passes.
     - The set rule waits for the replays woken by the previous fill of
       that set, which the RTL counts from the woken entries, and while an
       ended walk of that set is in the merge check (section 8.2). The
       directed test found the second part missing from the RTL once
       secondary reads could wait in the pipeline (LW-08).
     - Murphi runs messages_window_read_rule and pipeline_window_read_rule.
       +test=walks, sweep of a later walk C on the same set against the
       merge window at L2 latencies 0 to 3 and beat gaps 0 to 2.
     - passed, signoff-r9 (section 6)
   * - LW-07
     - medium
     - A miss that joins a walk in the cycle the walk ends is not woken, and
       waits for the entry's next walk.
     - The wake of a walk includes a follower that joins in its end cycle.
     - Murphi run pipeline_join_wake. +test=walks, group and segment
       sweeps of a miss accepted from 20 cycles before to 9 after the last
       beat of the walk.
     - passed, signoff-r9 (section 6)
   * - LW-08
     - high
     - A secondary read that lost its slot to a fill beat sent the request
       back to the walk queue, and its replay could lose the slot again. Fill
       beats of other walks landing in that cycle of every round could keep
       the request from responding, with no bound.
     - The secondary read waits in the pipeline for the first cycle without
       a fill, and the request behind it waits in a second register
       (sections 8.1 to 8.3). This is the reason of record for the one RTL
       change after the freeze.
     - Bound of section 8.3 asserted in every bench run. Directed test of
       fill beats on every secondary slot at 18 walks in flight. Murphi
       pipeline model, pass count with the old rule as a bad input
       (pipeline_steer_return) and the steer queue check
       (pipeline_steer_queue).
     - passed, signoff-r9 (section 6)

6. Changes after the RTL freeze
===============================

The RTL was frozen at commit d1f7c54. Two changes followed, each with its reason
of record below, and the rows above name them. Their status is that of the last
run that passed them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 25 15

   * - Row
     - Change and reason
     - Test or run
     - Status
   * - LW-08
     - Commit 4eab5c1. A secondary read that loses its slot to a fill waits
       in the pipeline, so no request goes round for a lost slot. Reason: no
       bound on the cycles from a walk's end to the response of a woken
       request.
     - Bound of 48 x WALK_ENTRIES cycles in every bench run; Murphi
       pipeline_steer_return and pipeline_steer_queue.
     - passed, signoff-r9
   * - LW-02, LW-06
     - Set rule of the walk queue. A woken replay holds its set until it
       leaves the pipeline, an ended walk in the merge check holds its set,
       and a guest walking the host entry of its final page pins the group
       set where its PTE hit. Reason: the directed tests of LW-06 (a group
       read twice after a merge window, with secondary reads waiting) and
       LW-02 (two guests evicting each other for ever, already in the
       frozen RTL) failed.
     - +test=walks and +test=guest, the sweeps named in the rows above.
     - passed, signoff-r9
   * - LW-07
     - No change. The directed test passed on the RTL of commit 4eab5c1
       and after the set-rule change.
     - +test=walks, join sweeps.
     - passed, signoff-r9

7. Release 1.1, ECO 1
=====================

The bus error record of release 1.1 (specification, section 6.1) was reviewed
as a change to the signed-off block, by working cases through it against the
design of release 1.0. The findings are listed below. The record is built as ECO 1 on
the final layout of release 1.0, so each row names the ECO's runs.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - ECO-01
     - high
     - A beat lasts one core_clk cycle. A record clocked on cfg_clk samples
       every second core edge, so a DECERR beat between two cfg_clk edges is
       overwritten by the next beat and never recorded. The read unit
       registered only RRESP bit 1, so DECERR would read as SLVERR.
     - The record is clocked on core_clk behind its group gate and loaded
       from the registered beat with both RRESP bits. It is cleared only by
       the configuration reset through its core-side synchroniser. The clear
       is taken at the core edge of the other write pulses.
     - +test=errors: an error beat at each core edge of a cfg_clk period,
       SLVERR and DECERR, on segment, group and host reads.
     - passed, signoff-r9
   * - ECO-02
     - medium
     - Read A fails and is recorded. Software clears BUS_ERROR while read B
       fails in the same cycle. Set wins, but the bit never went from 0 to
       1, so the record keeps A and B is never seen.
     - The record is also taken from an error in the cycle of a clearing
       write. The interface notes give the outcome among the requests that
       meet (Diver-MMU Ports, Registers and Timing, section 8).
     - +test=errors: clear and error in the same cycle, and one cycle
       apart either way.
     - passed, signoff-r9

The lesser points are listed below. All are low.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - ID
     - Point and fix
     - Covered by
     - Status
   * - ECO-L1
     - The repair stage of 1.0 reads its routed database by name and lets
       resized cells move. The ECO runs its own repair stage on its own
       database, with every base cell locked.
     - [frozen] placement, cells_moved goal of 0.
     - passed, signoff-r9 (0 moved)
   * - ECO-L2
     - The new registers take one group's chains to about 705 against 693,
       within 2%.
     - Floorplan and scan check on the ECO's final layout; scan shift
       simulation.
     - passed, signoff-r9 with its checks (693 to 706)
   * - ECO-L3
     - A host-table read is 8-byte aligned, so ERROR_ADDR_LO holds address
       bits 31:3.
     - +test=errors, host-entry reads.
     - passed, signoff-r9
   * - ECO-L4
     - The ECO's configuration lists its own unread inputs. l2_rresp[0] is
       read after the change.
     - Sign-off structure check of diver_mmu_eco1.
     - passed, signoff-r9
   * - ECO-L5
     - The router moves neighbouring wires, so the goal on rerouted nets is a
       ceiling on the measured count, not the count of changed nets.
     - nets_rerouted goal of diver_mmu_eco1.
     - passed, signoff-r9 (2,889 of at most 5,548)

8. Release 1.2, the 900 MHz grade
=================================

The 900 MHz grade of release 1.2 (specification, section 13) was reviewed against
the requirements, its limits and the design of release 1.1, with its budgets
recomputed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - G900-01
     - high
     - The setup budget left out the divider class, cfg_clk to core_clk in
       one core period, which falls from +72.4 ps to -66.5 ps and becomes the
       worst (u_config.guest_hpt_base[8] to u_pipeline.stage4_key_host[32]).
       It also named lsu\_ and l2\_ as the worst ports, where bist_start and
       bist_fail[6] are.
     - Each class is listed. Release 1.1's final database is timed with the
       grade's constraints before synthesis, and the failing endpoints of
       each class are counted.
     - make f900-budget (runs/f900-01.rst); worst path by class of the grade
       beside 1.1's (runs/signoff-r10.rst).
     - passed, f900-budget-01 and signoff-r10
   * - G900-02
     - high
     - The grade's constraints, grid and feed points would be edits of files
       that 1.0 and 1.1 rebuild from, and a grade patch on the ECO's copy
       would change 1.1's netlist. 1.1's final DEF had no recorded sum.
     - The grade has its own constraints, grid script, feed-point file,
       design file, RTL copy and build folder. The sums of 1.0's netlist and
       final DEF and of 1.1's netlist, final DEF and GDS are recorded, and
       make signoff compares them.
     - make check-sums in make signoff (runs/release_sums.txt), seen to fail
       on a changed DEF (selftest-sums).
     - passed, signoff-r10 and signoff-r11 (5 of 5 sums equal)
   * - G900-03
     - medium
     - Scaled from total power, the drop on 1.0's grid is 3.02 to 3.07% in
       hit-and-fill and 3.13 to 3.18% in the every-cycle variant, over the
       limit.
     - M9, bumps and feed points stay as in 1.1. M8 below the macro row is
       as dense as over it, where 1.1's grid let the drop build up along the
       east edge; M8 carries no signals, and global routing shows no loss of
       track. Aim 2.9%.
     - IR at 1.25 times both workloads and the every-cycle variant, with 4.5
       and 0.45 mW a macro and the workload at 1.111 ns (runs/f900-02.rst).
     - passed, signoff-r10 (2.46%, 2.68%, 2.71%) and signoff-r11 (2.52%,
       2.68%, 2.75% from the whole workload run)
   * - G900-04
     - medium
     - The fixed outline cannot hold 53% at the first floorplan, and the
       floorplan check of 1.0 allows 53% plus or minus 1%.
     - The outline is the grade's target. Its utilization at the first
       floorplan is reported and is the figure that the grade's floorplan
       check holds, and global routing is read for overflow.
     - Floorplan check of the grade; global-route overflow (runs/f900-02.rst).
     - passed, signoff-r10 (53.44%; no edge short of tracks)
   * - G900-05
     - medium
     - Scaling every port budget by the period took 70 ps from the L2 side,
       whose extra 120 ps is wire that does not get shorter in the same slot.
     - l2\_ keeps its 120 ps over lsu\_: 500 and 620 ps. The owners'
       acceptance of the grade's budgets is an exit item.
     - Port budgets in the grade's constraints; integration notes, section
       10.
     - budgets in place; acceptance open
   * - G900-06
     - high
     - The testbench toggled its clock every half period rounded to 1 ps and
       stepped its runs by the whole period. At 1.111 ns the clock ran at
       1.112 ns, the runs' actions crossed the clock edge within a few
       hundred cycles, and the workload, queue and errors runs failed on RTL
       that passes at 1.110 and 1.112 ns.
     - The clock's low phase is half the period in whole picoseconds rounded
       up, and its high phase the rest, so its period equals the runs' step.
       Nothing else in tb/diver_mmu_tb.sv changed.
     - Every run at 1.25 ns gives the same output before and after the
       change, and every run passes at 1.111 and 1.113 ns
       (runs/f900-bench.rst, section 5); bench and gatesim of the grade.
     - passed, f900-bench section 5 and signoff-r11 (bench 15 of 15,
       gatesim 24 of 24)

The lesser points are listed below. All are low.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - ID
     - Point and fix
     - Covered by
     - Status
   * - G900-L1
     - The macro read class cannot take a stage, since latency stays cycle
       for cycle. Synthesis at the grade's period, SLVT on the compare and
       select, and the macros' early clock arrival close it.
     - Worst macro read path of the grade at SS (runs/signoff-r10.rst).
     - passed, signoff-r10 (+81.5 ps at SS)
   * - G900-L2
     - The drop check's macro figures and workload period are 800 MHz
       values. The grade passes its own as settings of the check, not as
       edits of 1.0's.
     - IR_OPTIONS, EVERY_CYCLE_MW and WORKLOAD_OPTIONS of f900/stages.mk.
     - passed, signoff-r10
   * - G900-L3
     - make signoff with three configurations takes longer. The grade has
       its own make targets for its flow and its sign-off.
     - make f900-views, f900-signoff, f900-release.
     - done; make signoff took 101 min 42 s in signoff-r10

9. Release 1.3, power recovery of the grade
===========================================

The power recovery of release 1.3 (specification, section 14) was reviewed
against the requirements, the grade's RTL, scan and clock-tree stages, clock
check and power records, by working cases through them. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - LP-01
     - high
     - Gated registers get one more gate level, about 40 ps, and ungated
       pipeline registers and the macros do not. The grade already uses
       62.6 ps of the 80 ps skew with the macros early, so the spread would
       reach about 100 ps, and paths from a gated launch register to an
       ungated capture register lose the gate's delay against +19.9 ps of
       setup slack.
     - Equal gate depth. Every scan flop sits behind its group gate and
       exactly one second-level gate, functional or always enabled
       (dont_touch). Each macro's gate is the last cell of the macro
       branch, at its clock pin, with the branch retuned to its lead. The
       clock-tree stage reports insertion and skew by kind of sink and stops
       before routing above 70 ps.
     - Clock check on the final database; the tree stage's report by kind
       of sink (4_cts_sinks.rpt), seen to stop on a lowered bound
       (selftest-cts-skew-stop); setup by path class against the grade.
     - passed, signoff-r12 (skew 74.2 ps at SS on the final layout, 65.9 ps at the tree stage; setup +6.4 ps at SS, by class in runs/signoff-r12.rst)
   * - LP-02
     - high
     - Synthesis feeds each inferred gate from its module's group clock, and
       placement then assigns registers to groups by region. If only gates
       whose registers span groups were copied, a bank that lands in
       another region would shift on the wrong group's edge, and the
       grade's per-flop reconnection would tie such flops straight to their
       region's group gate, bypassing the functional gate.
     - The scan stage feeds every second-level gate, copied or not, from the
       gate of its registers' group, copies a gate whose registers span
       groups (one copy a group, placed among them), and never reconnects a
       flop behind a second-level gate.
     - Shift simulation of all 16 chains on the final netlist; the scan
       check's rotation and capture; the locked testbench on both netlists.
     - passed, signoff-r12 (16 chains, rotation 0-1-2-3, capture in all groups; bench and gatesim)
   * - LP-03
     - high
     - A configuration register bank behind a functional gate under the
       divider gate is not seen as divided, since its clock net is no longer
       the divider gate's output. Grouped by position and fed from a core_clk
       group gate, AXI4-Lite write data would be captured on a core edge.
     - A register is divided if its clock comes from the divider gate
       through any gate. Every divided register stays in group 2, and a gate
       fed from the divider gate is never copied or fed from a core_clk gate.
     - The crossings and constrained checks of sign-off; the cfg runs of the
       locked testbench on both netlists; the count of divided registers
       against the grade's in the placement log.
     - passed, signoff-r12 (295 divided registers, as in the grade)
   * - LP-04
     - medium
     - With the macro gates in the RTL no macro clock pin is left on the
       clock port net, so the macro branch of the grade's tree stage finds no
       channel and its root placement divides by zero. Its gate placement
       would also put each macro gate at its macro's centre, and a gate with
       one sink may get no tree.
     - The release's tree stage takes the macro gates' clock pins off the
       port net and builds the branch to them, places each gate beside its
       macro's clock pin, and buffers every gated net of ten sinks or fewer.
     - The clocks check of sign-off; the clock check's macro arrivals
       against the grade's.
     - passed, signoff-r12 (macros 48.2 to 59.9 ps ahead of the registers' mean at SS, the grade's 41.5 to 54.5 ps)
   * - LP-05
     - medium
     - The plan's first power split counted the macros' 1.29 mW of leakage
       twice and overstated their other pins, so its rows summed to 53.1 mW,
       not 51.65 mW, and its leakage row read as cell leakage.
     - The split takes the macros, tree and leakage from sign-off's power and
       the rest from the drop check's instance power, with the macros'
       leakage listed as fixed.
     - Power by part before (runs/lp-01.rst) and after (runs/lp-02.rst),
       each summing to its sign-off figure.
     - passed, lp-01 and signoff-r12 (51.65 and 38.31 mW)

The lesser points are listed below. All are low.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - ID
     - Point and fix
     - Covered by
     - Status
   * - LP-L1
     - tools/synth.tcl bars every clock gate cell, and 1.0, 1.1 and 1.2 read
       it. Synthesis with gates is a script of its own in tools/.
     - tools/synth_lp.tcl; the recorded sums of 1.0, 1.1 and 1.2.
     - passed, signoff-r12 (8 of 8 sums equal)
   * - LP-L2
     - Guest requests are 29% of the workload's hot pages, so the
       host-cache macro saves less than its whole clock-pin power. Its gate
       opens at 15.8% of edges in the whole workload run.
     - Macro duties of runs/lp-01.rst.
     - measured, lp-01

10. Release 1.4, spare cells and ECO 2
======================================

The spare cells of the base and ECO 2 (specification, section 15) were reviewed
against the requirements, release 1.3's RTL patch, placement and clock-tree
scripts, the ECO 1 patch, the project's proof set-up and the sign-off command's
notes, by working cases through them. The status names the run: spare-01
and eco2-01 built the base and ECO 2 first, and the clean sign-off run
signoff-r13 built the same final databases and passed every check again.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - LR-01
     - high
     - With every spare dont_touch and the spare stage before stitching, the
       placement script's clock reconnection, the tree builder and hold repair
       stop on a dont_touch spare flop, as would ECO 2's reconnection.
     - Spare gates dont_touch, spare flops not. A check after routing finds
       every spare flop with D on its tie cell and in its chain. The ECO stage
       takes dont_touch off each spare gate it uses.
     - The base's stages through routing; scripts/check_spares.py on the final
       database and its self-test; the ECO stage's log.
     - passed, spare-01 (748 spares, 110 flops in chains) and eco2-01;
       again in signoff-r13
   * - LR-02
     - high
     - Moving spare pins onto existing nets alone leaves bits 17:16 of
       ERROR_ADDR_HI at 0, since the read-data register's D cones of bits 16
       and 17 hold no 0x54 term; and generated net names can't be queried.
     - The stage moves those two D pins onto spare AO22 outputs that add the
       new term to the old cone, and finds its nets through named register and
       clock-gate pins.
     - The patched bench's READ_KIND reads on the final netlist (gatesim of
       the sign-off command); the proof against the patched RTL.
     - passed, eco2-01 and signoff-r13 (gatesim 24 of 24)
   * - LR-03
     - medium
     - The mix named a 2-input multiplexer, which the kit lacks, and the
       budget of 4 to 8 gates ignored the QN-only scan flop: 15 to 20 gates
       with four AO22 are needed where a cluster held one.
     - AO22 and a second inverter in place of the multiplexer; clusters of 24
       beside the record, the read-data register and the walk queue.
     - The spare report by kind and place; the ECO stage's list of spares
       used.
     - passed, spare-01 and eco2-01 (17 gates and 2 flops used); the
       same in signoff-r13
   * - LR-04
     - medium
     - The proof pairs registers one to one, but the base has spare flops that
       synthesis lacks, and ECO 2's two READ_KIND flops keep spare names.
     - A proof on a copy of the layout netlist with the unused spares deleted
       and the used spare flops renamed; the database keeps the spare names.
     - Both proofs, each seen to fail on a copy with one spare left in or one
       rename missing.
     - passed with both self-tests, spare-01 and eco2-01; both proofs and
       both self-tests again on signoff-r13's build

The lesser points are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - ID
     - Point and fix
     - Covered by
     - Status
   * - LR-L1
     - ECO 2's patches stand in eco/eco2/.
     - eco/eco2/rtl.patch and tb.patch, applied by make eco2-sources.
     - done
   * - LR-L2
     - [frozen] keeps M8, V8 and M9 and a ceiling on nets_rerouted; skew and
       insertion are measured again after ECO 2.
     - [frozen] and goals of signoff/diver_mmu_eco2.toml; the clock check on
       ECO 2's final database.
     - passed, eco2-01 and signoff-r13 (50 nets rerouted against 102;
       skew 66.2 ps, every sink within 0.3 ps of the base's)
   * - LR-L3
     - Thin setup margin and the tree stage's stop; the shift drop rises with
       the spare flops.
     - The base's setup slack, tree stage and drop check.
     - measured, spare-01 and signoff-r13: setup +16.4 ps; shift drop
       2.686% against release 1.3's 2.685%, within 3% and listed in
       signoff/pending
   * - LR-L4
     - The base needs its own placement script with the spare stage before
       stitching; release 1.3's netlist, DEF and GDS join the recorded sums.
     - spare/flow/place.tcl; runs/release_sums.txt.
     - done; sums compared by make check-sums
   * - LR-L5
     - Tests of an error on a later beat and on a stale walk; mutants on the
       READ_KIND logic.
     - eco/eco2/tb.patch; scripts/read_kind_mutants.sh.
     - passed, eco2-01 (16 of 16 mutants caught); ECO 2's bench again in
       signoff-r13

11. Release 1.4.1, ECO 3
========================

The fault below was found in release 1.4's RTL after its release, by a
case of the AXI4-Lite port through a configuration reset. The status names
the run: eco3-01 built ECO 3 first, and the clean sign-off run signoff-r14
built the same final database and passed every check again.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E3-01
     - high
     - cfg_rst_n falls with a write response and read data waiting: cfg_bvalid
       and cfg_rvalid are sampled at 1 at the first three cfg_clk edges after
       the fall; with the port idle, the three readies at the first two. The
       port's registers see the reset only after its synchroniser, and the
       bench's ready check skipped eight cycles after the fall.
     - ECO 3: the five outputs ANDed with the cfg_rst_n pin, as the rst_n
       ports are, from five spare gates in the metal and via layers; the
       path from the pin bounded by one cfg_clk period.
     - The resets run of ECO 3's bench, checking every edge from the fall
       with no margin (fails on release 1.4); 20 mutants of the pin terms;
       the proof against the patched RTL.
     - passed, eco3-01 and signoff-r14

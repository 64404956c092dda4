.. ============================================================================
.. f900-02.rst : layout attempts of the 900 MHz grade
.. ============================================================================

================================================
f900-02: Layout of the 900 MHz Grade
================================================

1. Runs
=======

Each attempt ran ``make f900-views`` with THREADS=8 on the files of commit
a778bb9 as they were being written (the first with release 1.1's grid), and
then ``make f900-checks`` and ``signoff run signoff/diver_mmu_f900.toml``.
Each stage saved its database in build/f900/flow, and the second attempt
restarted from the grid stage.

2. f900-r1: release 1.1's grid
==============================

Synthesis at 1.111 ns gave 48,271 cells (48,281 by synthesis's own count),
fewer than release 1.1's 48,405, and 53.42% at the first floorplan. Its own
estimate missed the clock by 74 ps, on the walk queue's replay_host and vsid
registers. The layout then closed at every stage:

================================  ==========  ==========  ==========================
Stage                             Setup, SS   Hold        Note
================================  ==========  ==========  ==========================
placement, ideal clocks           +46.7 ps                 scan flops, OCV, uncertainty
clock tree and repair             +6.5 ps     +15.0 ps    SLVT 3.3%
global route, before repair       -8.96 ps    +10.4 ps    17 gcell edges over the
                                                          adjusted capacity, none over
                                                          the real one
global route, after repair        +13.3 ps    +15.0 ps
detailed route                                            0 violations
================================  ==========  ==========  ==========================

Placement was within 5% of the period and global routing had no edge short of
real tracks, so detailed routing was started. The sign-off command's slack
check passed all 36 items on this layout. The project's drop check failed::

    hit_fill  VDD      83.80    84    21.67    3.096
    hit_fill  VSS      83.80   112    18.21    2.602
    shift     VDD      62.90    84    17.18    2.454
    shift     VSS      62.90   112    18.98    2.712
    FAIL ir 3.096% worst (hit_fill VDD), hit-and-fill 83.8 mW, shift 62.9 mW at 1.25x

The drop map of the hit-and-fill VDD rail, as the worst drop of each cell of a
12 by 8 grid over the die, put the worst point at the east edge below the macro
row (x 240 um, y 64 um), among the AXI4 read port's input buffers, 19 um east
of the last bump column. The region below the row read 10 to 22 mV, the row
itself 6 to 17 mV. Below the row release 1.1's grid has an M8 pair only every
16.2 um, against 5.4 um over the row.

3. Supply grid
==============

Three grids were compared on the final database of f900-r1, each written by
the grid script onto a copy of it and analysed with the same instance power
of both workloads, at 1.25 times, with the bump feed points of release 1.1:

=====================================  ========  ========  =========  =========
Grid                                   hit VDD   hit VSS   shift VDD  shift VSS
=====================================  ========  ========  =========  =========
release 1.1's                          3.10%     2.60%     2.45%      2.71%
M8 every 5.4 um below the row too      2.42%     2.24%     2.44%      2.68%
as above, with M7 every 10.8 um        2.11%     2.03%     1.85%      2.28%
=====================================  ========  ========  =========  =========

The second grid meets the 2.9% aim on both workloads and costs no signal
track, since M8 carries none. The third would take a further 5% of M7's
tracks for a margin that the aim does not need, so the grade keeps the second
(f900/flow/pdn.tcl). M9, the bumps and the feed points are unchanged: the
grade's feed-point file (signoff/diver_mmu_f900_power.toml) equals release
1.1's point for point.

The workload's power shows where logic power goes (instance power of the
final netlist, before the 1.25 scale): flip-flops 13.4 mW of 26.1 mW, the
clock tree 6.3 mW, logic 5.2 mW, buffers 1.2 mW. Most of the flip-flops'
power is their clock pin, clocked in every cycle whether or not the register
loads. Cutting it needs clock gates on the register enables, which would
change the tree's structure of four group gates and the divider that the
grade keeps, and the netlist beyond release 1.1's, so no logic power was cut:
the metal alone meets the aim.

4. f900-r2: the grade's grid
============================

Only the grid stage changed. Placement and the clock tree came out the same
as in f900-r1, report for report, and global routing read the grid's cost in
tracks:

================================  ============  ============
Global route                      f900-r1       f900-r2
================================  ============  ============
resources, M2 to M7               4,526,973     4,526,975
demand                            1,028,754     1,028,912
edges over adjusted capacity      17            9
M7 wire                           33,792 um     33,546 um
setup after repair, SS            +13.3 ps      +14.8 ps
================================  ============  ============

Detailed routing ended with no violation. Every project check passed on the
final database of f900-r2 (``make f900-checks``), the drop among them::

    hit_fill  VDD      83.90    84    17.24    2.464
    hit_fill  VSS      83.90   112    15.72    2.246
    shift     VDD      62.90    84    17.05    2.435
    shift     VSS      62.90   112    18.79    2.684
    PASS ir 2.684% worst (shift VSS), hit-and-fill 83.9 mW, shift 62.9 mW at 1.25x
    PASS ir 2.714% worst (hit_fill VSS), hit-and-fill 98.2 mW, shift 62.9 mW at 1.25x    (every-cycle variant)
    PASS clock_tree insertion 230.6 ps (divided 232.8 ps), skew 62.6 ps
    PASS vt_share 3.2% SLVT (1787 of 56424 logic cells; tap 6227 fill 499878 decap 0 apart)
    PASS scan_shift 16 chains, 2820 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins

The sign-off command passed 23 checks on it, slack, electrical, power, ir
(1.75%), drc and lvs among them, with func setup +19.9 ps at SS and hold
+13.2 ps at FF. It failed bench, coverage, mutants and gatesim on the three
runs of runs/f900-bench.rst, goals for the throughput figure that the failing
workload run does not give, and record, which had no row yet for the grade.
These are the figures of the layout that make signoff rebuilds.

5. Not done
===========

No macro moved: the worst macro read path kept positive slack at every stage,
so none called for it. The M7 grid of the third row above was not built past
global routing, and no grid was tried that changes M9.

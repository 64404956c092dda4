.. ============================================================================
.. signoff-r14.rst : release 1.4.1 signed off with 1.0 to 1.4
.. ============================================================================

==================================================
signoff-r14: Release 1.4.1 Signed Off
==================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit 61e7d8b with build/ linked to an empty folder and an empty HOME,
started 09:30 on 2026-12-23. It laid out the seven configurations one after
the other, compared the recorded sums and ran the seven sign-off runs two at
a time, each followed by the project's checks, the checks of the views and
the proof of the final netlist. make exited 0
(runs/excerpts/signoff-r14_summary.txt)::

    PASS release_sums 17 of 17 equal to the recorded sums
    SIGNOFF PASS diver_mmu: 28 passed
    SIGNOFF PASS diver_mmu_eco1: 29 passed
    SIGNOFF PASS diver_mmu_f900: 28 passed
    SIGNOFF PASS diver_mmu_lp: 28 passed
    SIGNOFF PASS diver_mmu_spare: 28 passed
    SIGNOFF PASS diver_mmu_eco2: 29 passed
    SIGNOFF PASS diver_mmu_eco3: 29 passed

Every proof of a final netlist passed, and every project check passed on all
seven final databases (no FAIL line in the log). The sums of releases 1.0 to
1.4 were equal, so their databases are those released. --record added
ECO 3's row to runs/signoff.csv; the rows of the other six were unchanged.

2. Release 1.4.1 against release 1.4
====================================

The figures of ECO 3 and ECO 2 from the same run are listed below.

=====================================  ======================  ======================
Figure                                 ECO 3 (1.4.1)           ECO 2 (1.4)
=====================================  ======================  ======================
setup, func, SS / TT / FF              +15.7 / +70.1 / +98.0   +15.7 / +70.1 / +98.0
setup, shift, SS                       +606.2 ps               +605.9 ps
hold, both modes, SS / TT / FF         +31.5 / +16.7 / +8.5    +31.3 / +16.7 / +8.5
power at TT, hit-and-fill              38.496 mW               38.496 mW
cells at synthesis (reference)         38,466                  38,875
nets rerouted against the start        15 (at most 30)         50 (at most 102)
mutants, all and control               100%, 90%               100%, 90%
=====================================  ======================  ======================

The project's checks on ECO 3's final database: utilization 51.60% at the
first floorplan, insertion 291.4 ps (287.6 ps divided), skew 66.2 ps, SLVT
4.2%, drop 2.686% (shift) and 2.730% (every cycle) at 1.25 times, scan shift
of 16 chains with rotation 0-1-2-3, BIST 10 of 10 by pin and register, 12
control outputs known in the four-state reset check, the views' checks, and
the proof with no guessed pairs. Line coverage 99.24% (report.json).
Excerpt: runs/excerpts/signoff-r14_eco3.txt.

3. Not run
==========

The release bars of 1.0 to 1.4 were not run again. ECO 3's ran after the
sign-off run on the same build, alone (``make eco3-release``): SIGNOFF PASS,
30 passed (runs/runs.csv, release-r14). eco3-clock,
eco3-port-figures and eco3-path-classes were not run; ECO 3 reroutes no
clock net and no untouched neighbour, and its register figures above equal
ECO 2's within 0.3 ps. CI (.ci/run) ran on a clean clone of 61e7d8b: 15 of
15 steps passed.

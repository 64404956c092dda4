.. ============================================================================
.. lp-02.rst : layout of release 1.3, trials and the drop in shift
.. ============================================================================

====================================================
lp-02: Layout of Release 1.3 and the Drop in Shift
====================================================

1. Runs
=======

Every layout below ran ``make lp-views`` and ``make lp-ir`` (the drop
check alone) from synthesis, each in a scratch folder of its own under
/var/cache/diver_mmu/exp with LP_FLOW, LP_VIEWS and LP_CHECK_DIR pointed
there and the settings of lp/stages.mk given on the command line, at
THREADS=3 to 6. The sources were those of commits bca2072 to 8a08a02 as
they were being written. The layout of the settings that 8a08a02 commits
(m8_16) came out byte for byte the same in build/lp, where ``make
lp-signoff`` then ran (section 7).

2. Width of the gated banks
===========================

Synthesis (tools/synth_lp.tcl) was run at several least bank widths on the
release's sources, with nothing excepted. The table lists the gate counts
of the clock-gate summary in the synthesis log and the cell count of the
synthesis summary.

=========  =======  ===========  =================  ==========
Least      Gates    Gated bits   Bits left in       Cells
width                            small sets
=========  =======  ===========  =================  ==========
2          658      6,964        11                 38,167
4          621      6,853        122                38,606
8          603      6,781        194                38,369
16         452      6,773        202                38,198
32         244      6,773        202                38,009
64         113      6,017        958                38,572
128        6        531          6,444              47,574
=========  =======  ===========  =================  ==========

From 16 bits up the gates cover the same bits with fewer, larger banks, and
from 64 the walk queue's fields fall out. Both 8 and 32 were laid out in
full with the same scripts (release commit bca2072), and each passed every
sign-off check but record:

==================================  ==========  ==========
Figure                              8 bits      32 bits
==================================  ==========  ==========
power at TT, sign-off               39.97 mW    39.72 mW
functional gates after copying      711         439
skew at the tree stage              55.6 ps     63.5 ps
==================================  ==========  ==========

The 32-bit banks save 0.25 mW but leave 6.5 ps of the tree stage's 70 ps
bound, against 14.4 ps, and the drop in every trial below was no better
with them. The release keeps 8 bits (LP_GATE_MIN_BITS).

3. Banks that load in most cycles
=================================

The enable duty of every gate in the whole workload run (runs/lp-01.rst,
section 4) put 31 gates at or above 90%: 15 on u_pipeline.steer (95.6%) and
16 on the walk queue's replay candidate, its stage flag, index and read
(90.2%). These 357 bits load in nearly every cycle, so a gate there pulses
almost as often as the clock and draws more than it saves. They are listed
in lp/gating_except.txt and keep their multiplexers: synthesis then builds
572 gates for 6,424 bits, and 38,473 cells.

4. Trial layouts
================

Each trial below changed one setting of the tree or of placement against
the one before it, for a cause read off the drop check's instance power and
the layout. All trials have 8-bit banks and the exception list, but e32_*
and s32_* with 32-bit banks. The table gives the hold buffers of the final
layout, the skew of the tree stage's report, the flow's own worst setup
slack after the repair stage (sign-off's reads about 17 ps better, section
7) and the drop check's worst rail at 1.25 times each workload. The grade
reads 2.52%, 2.684% and 2.75% (signoff-r11; its shift figure is 2.684% to
three places).

.. list-table::
   :header-rows: 1
   :widths: 8 6 8 7 18 8 7 7 8 8 8

   * - Trial
     - Bank width
     - Registers an always-enabled gate
     - Root buffer
     - Sink buffer and other
     - Hold buffers
     - Skew, ps
     - Setup, ps
     - Hit and fill, %
     - Shift, %
     - Every cycle, %
   * - e32_16
     - 32
     - 16
     - x16f
     - x12f
     - 4,889
     - 57.5
     - -5.7
     - 2.448
     - 2.693
     - 2.744
   * - e32_32
     - 32
     - 32
     - x16f
     - x12f
     - 4,856
     - 49.9
     - +11.3
     - 2.270
     - 2.691
     - 2.719
   * - e8_32
     - 8
     - 32
     - x16f
     - x12f
     - 4,437
     - 38.7
     - -10.0
     - 2.250
     - 2.687
     - 2.724
   * - s8_16
     - 8
     - 16
     - x16f
     - x6f
     - 5,080
     - 55.9
     - +11.6
     - 3.910
     - 2.688
     - 4.221
   * - s8_32
     - 8
     - 32
     - x16f
     - x6f
     - 4,380
     - 53.6
     - -16.2
     - 2.182
     - 2.687
     - 2.721
   * - s32_32
     - 32
     - 32
     - x16f
     - x6f
     - 5,140
     - 48.7
     - +7.9
     - 2.128
     - 2.691
     - 2.719
   * - r8_16
     - 8
     - 16
     - x6f
     - x12f
     - 4,040
     - 38.9
     - +11.1
     - 2.229
     - 2.686
     - 2.733
   * - r8_32
     - 8
     - 32
     - x6f
     - x12f
     - 4,159
     - 51.3
     - -0.7
     - 2.140
     - 2.686
     - 2.731
   * - q8_16
     - 8
     - 16
     - x4f
     - x6f
     - 4,636
     - 44.5
     - +5.6
     - 2.159
     - 2.686
     - 2.726
   * - c8_16
     - 8
     - 16
     - x6f
     - x12f, chains by gate
     - 1,996
     - 47.1
     - +12.6
     - 2.179
     - 2.685
     - 2.731
   * - c8_32
     - 8
     - 32
     - x6f
     - x12f, chains by gate
     - 2,081
     - 56.5
     - +4.1
     - 3.836
     - 2.685
     - 4.147
   * - m8_16
     - 8
     - 16
     - x6f
     - x12f, chains by gate, macro gates down the channel
     - 1,996
     - 44.5
     - +12.8
     - 2.399
     - 2.685
     - 2.730
   * - m8_32
     - 8
     - 32
     - x6f
     - as m8_16
     - 2,031
     - 53.9
     - +3.2
     - 2.492
     - 2.686
     - 2.786
   * - lead30
     - 8
     - 16
     - x6f
     - as m8_16, macro branch 30 ps ahead
     - 1,932
     - 59.3
     - +4.4
     - 2.615
     - 2.685
     - 2.909
   * - low20
     - 8
     - 16
     - x6f
     - as m8_16, macro gate buffers and branch leaves lower
     - 1,991
     - 51.2
     - +15.5
     - 2.152
     - 2.686
     - 2.735
   * - low30
     - 8
     - 16
     - x6f
     - as low20, macro branch 30 ps ahead
     - 1,898
     - 65.9
     - +5.9
     - 2.143
     - 2.685
     - 2.733

5. Causes and fixes
===================

The first layouts had 4,040 to 5,140 hold buffers against the grade's
1,774. Traced from the final netlist, 2,581 of r8_16's 4,040 sat on the scan
inputs (2,481 flops), where the grade has 545 on 467. The grade's chain
order runs up the west half of each column and down the east half by
height alone, so a flop's chain neighbours usually hang on other
second-level gates, and the skew between two leaf trees became a hold
repair on the shift path. Those buffers toggle with the shift data, and
with the flop before them in the workload. lp/flow/place.tcl now orders
each half column by gate (gates by their flops' mean height, then the flops
of each gate by height), so chain neighbours share a gate and its leaf tree.
The next layout had 1,996 hold buffers, 479 of them on 430 scan inputs.

The tree builder puts its root buffer at the root of every clock net, and
with some 950 gated nets that was 586 BUFx16f cells, which drew 0.93 mW in
shift alone. The release's tree stage gives the roots BUFx6f
(LP_ROOT_BUFFER). The drop check's workload power at 1.25 times fell from
78.6 to 76.4 mW, and shift from 64.1 to 63.5 mW.

Two layouts (s8_16, c8_32) read 3.8 to 3.9% in hit-and-fill, at the top row
of the channel between data macros 4 and 5. The macros' clock pins stand at
the top of the core, and the gate of each macro had been placed west of its
pin, which for a mirrored macro lies inside the macro, so the legaliser put
the gate and its buffer in the top row above the macros, on rails that
reach the grid only at their ends. The tree stage now puts each macro gate
on the channel side of its pin, 4 um below it, and its buffer 2 um lower.
m8_16 reads 2.40% there.

The sign-off of m8_16 (section 7) showed the macros 28 to 38 ps ahead of
the registers' mean at SS on the routed layout, against the grade's 41.5 to
54.5 ps, and 3 to 14 ps at FF against 18.7 to 31.6 ps. The tree stage
aimed the macro branch at 20 ps ahead, as in the grade, but the second gate
level adds more to the registers after routing than the stage's estimate
shows. At 30 ps (LP_MACRO_LEAD) the lead is 48.2 to 59.9 ps at SS and 16.5
to 29.4 ps at FF (low30), within the grade's range, and the clock check's
skew is 74.2 ps at SS. At 40 ps the tree stage stopped at 74.0 ps of skew,
over its 70 ps bound. The first layout at 30 ps (lead30) read 2.615% in
hit-and-fill and 2.909% in the every-cycle variant, again at the top of the
channel between data macros 4 and 5, where the macro gates' buffers, the
branch leaf and the trees of four always-enabled gates stood within 10 um.
The tree stage now puts each macro gate's buffer 10 um below the gate and
the branch leaves 8 um below the gates they drive, and that spot no longer
leads (low30: 2.14%).

6. Drop in scan shift
=====================

Every trial reads 2.685% to 2.693% in shift, against the grade's 2.684%,
within the 3% limit. The worst point in shift is the centre of the
host-cache macro in every layout, the grade's included, where the check
puts the macro's 4.5 mW of shift power (5.625 mW at 1.25 times), and the
cells add the rest. The release's cells draw 5.62 mW in shift before the
1.25 times, against the grade's 5.35 mW, by the drop check's instance
power:

========================  ==============  ==============
Cells, shift              Grade           m8_16
========================  ==============  ==============
flip-flops                2.66 mW         2.70 mW
clock buffers             0.84 mW (349)   1.13 mW (1,220)
clock gates               0.00 mW (5)     0.22 mW (957)
hold buffers              0.04 mW         0.04 mW
other logic               1.82 mW         1.53 mW
========================  ==============  ==============

The changes of section 5 took the shift power from 64.2 to 63.3 mW and the
drop from 2.693% to 2.685%. What is left is the second gate level itself,
whose gates and leaf buffers toggle in shift as the grade's registers do,
and which equal gate depth (LP-01) needs in front of every register. The
figure stays open (signoff/pending), 0.001 points over the grade's.

7. Sign-off of the build
========================

``make lp-signoff THREADS=8`` ran on build/lp with the files of commit
8a08a02 (the layout of m8_16), as run lp-r2. The sign-off command gave 28
passed, and failed only record, since runs/signoff.csv had no row for
diver_mmu_lp yet. An earlier run, lp-r1, on the first layout of commit
bca2072 (603 gates, BUFx16f roots, chains by height) also failed only
record, at 39.97 mW. The figures of lp-r2 are listed below.

==================================  ==================  ==================
Figure                              Grade, signoff-r11  Release 1.3, lp-r2
==================================  ==================  ==================
power at TT, hit-and-fill           51.65 mW            38.26 mW
setup, func, SS / TT / FF           +19.9 / +71.0 /     +14.4 / +67.4 /
                                    +97.2 ps            +94.3 ps
setup, shift, SS                    +606.5 ps           +587.6 ps
hold, func, SS / TT / FF            +32.2 / +20.3 /     +38.2 / +21.6 /
                                    +13.2 ps            +13.5 ps
cells at synthesis                  48,271              38,463
utilization, first floorplan        53.44%              51.60%
insertion, SS (clock check)         230.6 ps            275.7 ps
                                    (232.8 divided)     (270.3 divided)
skew, SS (clock check)              62.6 ps             53.3 ps
drop, hit-and-fill / shift /        2.52 / 2.684 /      2.40 / 2.685 /
every cycle                         2.75%               2.73%
scan chains                         696 to 697          696 to 697
coverage, lines / branches          99.2 / 98.3%        99.2 / 98.3%
mutants                             30 of 30,           30 of 30,
                                    18 of 20            18 of 20
==================================  ==================  ==================

The project's checks of lp-signoff passed: floorplan, clock tree, threshold
share, both drop checks, the shift simulation of all 16 chains with the
rotation and capture, BIST on the final netlist by pin and by register, the
four-state reset, the four checks of the views (the abstract against 1.1's)
and the proof of the final netlist against the release's RTL with scan_en at
0 and synthesis's gate hints.

8. Final layout
===============

The release's settings are those of low30 (commit 6ffa82f): 8-bit banks, 16
registers an always-enabled gate, BUFx6f roots, chains by gate, the macro
gates' buffers and the branch leaves low in the channel, and the macro
branch 30 ps ahead at the tree stage. Sign-off run signoff-r12 signed it off
on a clean checkout, with its power by part, its path classes and its
project checks (runs/signoff-r12.rst). Its power at TT is 38.31 mW, against
lp-r2's 38.26 mW.

9. Not run or left open
=======================

The trials ran the drop check alone, not sign-off, and only lead30 and low30
had sign-off's slack checked (both passed, low30 also electrical). The drop in shift stays
open (section 6). Synthesis gives no reason for 1,876 registers with an
enable that it left ungated (tools/gating_report.py). runs/lp-03.rst sorts
them by cause.

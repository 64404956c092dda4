.. ============================================================================
.. signoff-r11.rst : release 1.2 signed off in one run
.. ============================================================================

==============================================
signoff-r11: Release 1.2 Signed Off
==============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit 79aed15, with build/ linked to an empty folder and an empty HOME, and
took 101 min 38 s. It rebuilt release 1.0 and signed it off, applied ECO 1 to
its final database and signed that off, compared the five recorded sums, and
then synthesized and laid out the 900 MHz grade and signed it off, with the
project's checks, the checks of the views and the proof of the final netlist
on each of the three. make exited 0. The closing lines of the three reports
were::

    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_f900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sums of releases 1.0 and 1.1 were equal to runs/release_sums.txt::

    PASS release_sums 5 of 5 equal to the recorded sums

The record check wrote the figures of the three configurations to
runs/signoff.csv. The rows of 1.0 and 1.1 came out unchanged, so their
figures equal signoff-r10's. Of the grade's rows, the throughput figure was
added (100) and the power changed from 51.6955 to 51.6503 mW, since the
workload now runs at 1.111 ns. Every project check of 1.0 and 1.1 printed
the same verdict line as in signoff-r10. Of the grade's, only the workload
line (now the whole run) and the two drop lines changed.

``make release`` then ran the release bars of the three configurations on the
same build, in 48 min 56 s, and make exited 0. Each record check compared its
configuration's figures with runs/signoff.csv (17 of 17 items each)::

    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_f900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (.ci/run) ran on a clean clone of 79aed15 while make release ran, and
passed 9 of 9 steps in 407 s.

2. The grade
============

The grade's five checks that signoff-r10 left open now pass. The table
compares its two runs.

========================================  ==========================  ==========================
Figure                                    signoff-r10                 signoff-r11
========================================  ==========================  ==========================
verdict                                   SIGNOFF OPEN, 23 passed     SIGNOFF PASS, 28 passed
bench                                     12 of 15 items              15 of 15 items
gatesim                                   18 of 24 items              24 of 24 items
coverage, lines and branches              not judged                  99.2% and 98.3%
mutants, all and control                  not judged                  30 of 30, 18 of 20
hit throughput, primary hits              no figure                   100%
hit latency                               9 cycles                    9 cycles
power at TT, hit-and-fill                 51.70 mW at 1.110 ns        51.65 mW at 1.111 ns
sign-off drop, 1.0 times                  1.75%                       1.75%
setup, func, SS / TT / FF                 +19.9 / +71.0 / +97.2 ps    +19.9 / +71.0 / +97.2 ps
setup, shift, SS                          +606.5 ps                   +606.5 ps
hold, func, SS / TT / FF                  +32.2 / +20.3 / +13.2 ps    +32.2 / +20.3 / +13.2 ps
cells at synthesis                        48,271                      48,271
========================================  ==========================  ==========================

The power at TT of 51.65 mW splits into 25.74 mW in the macros, 6.19 mW in
the clock tree and 1.33 mW of leakage. The mutants that survive are 105 and
107, as in every configuration (runs/mutants.rst).

The project's drop check takes the grade's hit-and-fill activity from the
whole workload run at 1.111 ns (9,964 ns, from reset to its last check),
where signoff-r10 took a 2,000 ns window from 2,000 ns. The whole run
enables the group-cache macros 76.8% of the time, so the every-cycle
variant counts 4.5 / 0.768 = 5.86 mW a macro, where signoff-r10 counted
5.77 mW from 78%. The idle macro counts 0.45 mW and each macro in shift
4.5 mW, as before. The drops at 1.25 times were:

=========================  ==============  ==============  ==============  ==============
Workload                   VDD, r10        VSS, r10        VDD, r11        VSS, r11
=========================  ==============  ==============  ==============  ==============
hit and fill               2.464%          2.246%          2.522%          2.249%
scan shift                 2.435%          2.684%          2.435%          2.684%
hit and fill, every cycle  2.600%          2.714%          2.620%          2.754%
=========================  ==============  ==============  ==============  ==============

The whole run draws 84.2 mW at 1.25 times against the window's 83.9 mW, and
99.5 mW in the every-cycle variant against 98.2 mW. VDD in hit-and-fill rises
by 0.058 points for 0.4% more power, so the whole run's activity lies
elsewhere in the block than the window's. Where it lies was not analysed.
Every drop stays within the limit of 3%.

The project's checks on the grade's final database all passed::

    PASS floorplan 17 items, utilisation 53.44% (7816 um2 cells, 12313 um2 macros, core 237.7 x 158.4 um)
    PASS clock_tree insertion 230.6 ps (divided 232.8 ps), skew 62.6 ps
    PASS vt_share 3.2% SLVT (1787 of 56424 logic cells; tap 6227 fill 499878 decap 0 apart)
    PASS workload_vcd 9964.3 ns from 0.0 ns in build/checks/f900/workload/activity.vcd, the whole run
    PASS ir 2.684% worst (shift VSS), hit-and-fill 84.2 mW, shift 62.9 mW at 1.25x
    PASS ir 2.754% worst (hit_fill VSS), hit-and-fill 99.5 mW, shift 62.9 mW at 1.25x    (every cycle)
    PASS scan_shift 16 chains, 2820 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within 2.5 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11140 registers, as simulated
    PASS netlist_equiv build/f900/views/diver_mmu.v equal to the RTL with scan_en held at 0

3. Not run or left open
=======================

The worst path by class of signoff-r10, section 3, was not repeated, since
the grade's netlist, final database and slack are unchanged. Releases 1.0
and 1.1 keep the 2,000 ns window and their every-cycle figure of 5.13 mW,
which is 4 / 0.78 from the duty of an earlier workload. Their window enables
the group-cache macros 77.1% of the time, which gives 5.19 mW. A run of
release 1.1's every-cycle variant at 5.22 mW on the same final database
(run eco1-duty, outside make signoff) read 2.765% on VDD, against 2.757% at
5.13 mW, within the limit.

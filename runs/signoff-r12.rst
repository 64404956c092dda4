.. ============================================================================
.. signoff-r12.rst : release 1.3 signed off with 1.0, 1.1 and 1.2
.. ============================================================================

==================================================
signoff-r12: Release 1.3 Signed Off
==================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit a9e96e8, with build/ linked to an empty folder and an empty HOME, and
took 71 min 16 s. It laid out release 1.0, ECO 1 on 1.0's final database, the
900 MHz grade and release 1.3 one after the other, compared the eight
recorded sums, and then ran the four sign-off runs two at a time, each
followed by the project's checks, the checks of the views and the proof of
the final netlist. make exited 0. The closing lines of the four reports
were::

    PASS release_sums 8 of 8 equal to the recorded sums
    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_f900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt on commit 6ffa82f ran the four sign-off runs together. The
machine's out-of-memory killer stopped release 1.0's run after three minutes,
so the attempt was stopped and make signoff now runs two at a time
(commit a9e96e8, which changes nothing else).

The record check wrote release 1.3's rows to runs/signoff.csv. The rows of
1.0, 1.1 and the grade came out unchanged, so their figures equal
signoff-r11's. release 1.3's final DEF is the one that runs/lp-02.rst calls
low30, byte for byte. Every project check of the four passed (57 lines, none
failing). The every-cycle drop variant of 1.0 and 1.1 now counts 5.19 mW a
macro and reads 2.762% (VDD), against 2.757% at 5.13 mW.

2. Release 1.3
==============

The release against the grade, both from this run:

========================================  ==========================  ==========================
Figure                                    Grade                       Release 1.3
========================================  ==========================  ==========================
power at TT, hit-and-fill, 1.111 ns       51.65 mW                    38.31 mW (-25.8%)
macros / clock tree / leakage             25.74 / 6.19 / 1.33 mW      18.80 / 5.45 / 1.34 mW
setup, func, SS / TT / FF                 +19.9 / +71.0 / +97.2 ps    +6.4 / +65.8 / +95.2 ps
setup, shift, SS                          +606.5 ps                   +502.4 ps
hold, func, SS / TT / FF                  +32.2 / +20.3 / +13.2 ps    +45.2 / +25.5 / +14.0 ps
hold, shift, FF                           +13.2 ps                    +13.7 ps
cells at synthesis                        48,271                      38,463
utilization, first floorplan              53.44%                      51.60%
insertion, SS                             230.6 ps (232.8 divided)    275.3 ps (270.7 divided)
skew, SS                                  62.6 ps                     74.2 ps
macros ahead of the registers' mean, SS   41.5 to 54.5 ps             48.2 to 59.9 ps
same, FF                                  18.7 to 31.6 ps             16.5 to 29.4 ps
SLVT share                                3.2% (1,787 cells)          3.9% (1,801 cells)
sign-off drop, 1.0 times                  1.75%                       1.30%
hit throughput, hit latency               100%, 9 cycles              100%, 9 cycles
coverage, lines and branches              99.2% and 98.3%             99.2% and 98.3%
mutants, all and control                  30 of 30, 18 of 20          30 of 30, 18 of 20
========================================  ==========================  ==========================

The project's drop check at 1.25 times, each workload's worst rail:

=========================  ==============  ==============  ==============  ==============
Workload                   VDD, grade      VSS, grade      VDD, 1.3        VSS, 1.3
=========================  ==============  ==============  ==============  ==============
hit and fill               2.522%          2.249%          2.021%          2.143%
scan shift                 2.435%          2.684%          2.435%          2.685%
hit and fill, every cycle  2.620%          2.754%          2.446%          2.733%
=========================  ==============  ==============  ==============  ==============

Both workloads stay within 3%, and hit-and-fill and the every-cycle variant
lie below the grade's. Scan shift reads 0.001 points over the grade's and
stays open (signoff/pending, runs/lp-02.rst, section 6). The every-cycle
variant counts 5.86 mW a group-cache macro, from the run's 76.8% duty, which
the release's macro gates do not change.

The project's checks on release 1.3's final database::

    PASS floorplan 17 items, utilisation 51.60% (7123 um2 cells, 12313 um2 macros, core 237.7 x 158.4 um)
    PASS clock_tree insertion 275.3 ps (divided 270.7 ps), skew 74.2 ps
    PASS vt_share 3.9% SLVT (1801 of 46651 logic cells; tap 6227 fill 520113 decap 0 apart)
    PASS workload_vcd 9964.3 ns from 0.0 ns in build/checks/lp/workload/activity.vcd, the whole run
    PASS ir 2.685% worst (shift VSS), hit-and-fill 76.0 mW, shift 63.3 mW at 1.25x
    PASS ir 2.733% worst (hit_fill VSS), hit-and-fill 91.3 mW, shift 63.3 mW at 1.25x    (every cycle)
    PASS scan_shift 16 chains, 2820 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within 4.6 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11140 registers, as simulated
    PASS netlist_equiv build/lp/views/diver_mmu.v equal to the RTL with scan_en held at 0

The power by part, from scripts/power_split.py on this run with each macro's
clock pin counted at its gate's duty:

==============================  ==========  ============  ==========
Part, mW at TT                  Grade       Release 1.3   Change
==============================  ==========  ============  ==========
macros, clock pins              24.21       17.12         -7.09
macros, leakage and other pins  1.52        1.68          +0.16
flip-flops                      13.17       7.40          -5.77
clock tree and gates            6.18        5.41          -0.77
logic and buffers               6.52        6.64          +0.12
cell leakage                    0.04        0.06          +0.01
**total**                       51.65       38.31         -13.35
==============================  ==========  ============  ==========

The grade's column is runs/lp-01.rst's. Of release 1.3's tree row, the gates
draw 0.76 mW in the drop check's instance power: 0.24 mW the 645 functional
gates, 0.50 mW the 297 always-enabled gates and 0.03 mW the group, divider
and macro gates. The functional gates open at 1.7% of the core edges in the
bit-weighted mean of the whole workload run (scripts/gate_duty.py on the
release's synthesized netlist, with the same 572 gates), and 6,424 of the
11,143 registers (57.7%) sit behind them. The nine group-cache macros are
enabled at 76.8% of the edges and the host-cache macro at 15.8%.

3. Worst path by class
======================

make f900-path-classes and make lp-path-classes read each final database
with sign-off's parasitics of each corner, one mode and corner a session.
The table gives the worst slack of each class in ps, the grade's first and
release 1.3's second. The gating class is every clock gate's enable and test
enable.

=========  ==========  ===================  ===================  ===================  ==================  ==================  ==================
Mode       Class       Setup SS             Setup TT             Setup FF             Hold SS             Hold TT             Hold FF
=========  ==========  ===================  ===================  ===================  ==================  ==================  ==================
func       register    +71.3 / +41.9        +375.4 / +347.4      +538.9 / +510.6      +39.7 / +45.2       +24.4 / +27.4       +15.1 / +15.0
func       macro_out   +81.5 / +101.0       +292.3 / +315.6      +405.3 / +424.5      +180.4 / +158.8     +182.5 / +169.3     +182.8 / +177.1
func       macro_in    +211.8 / +200.8      +476.1 / +461.8      +620.9 / +608.7      +112.4 / +123.9     +58.1 / +62.3       +25.5 / +26.0
func       input       +18.8 / +6.9         +68.7 / +64.5        +100.1 / +94.3       +31.4 / +47.6       +22.1 / +26.1       +11.1 / +15.6
func       output      +28.3 / +25.9        +77.0 / +66.8        +96.7 / +97.4        +52.8 / +79.3       +32.9 / +43.0       +33.3 / +28.7
func       gating      +497.6 / +85.6       +680.1 / +335.6      +778.2 / +446.5      +186.6 / +191.3     +129.4 / +128.5     +96.1 / +88.0
func       divider     +57.7 / +49.8        +352.3 / +351.5      +507.1 / +513.5      +52.8 / +52.6       +31.1 / +28.1       +15.5 / +15.4
shift      register    +1446.7 / +1375.5    +1741.3 / +1736.4    +1896.1 / +1899.6    +39.7 / +45.2       +24.4 / +27.4       +15.1 / +15.0
shift      macro_in    +607.0 / +531.4      +864.6 / +803.8      +997.8 / +957.8      +112.4 / +123.9     +58.1 / +62.3       +25.5 / +26.0
shift      scan_en     +607.0 / +499.8      +864.6 / +803.8      +997.8 / +957.8      +65.6 / +64.2       +48.7 / +46.4       +31.9 / +35.2
shift      gating      +854.1 / +499.8      +1036.3 / +810.6     +1141.7 / +982.8     +186.6 / +149.8     +129.4 / +103.3     +96.1 / +74.0
=========  ==========  ===================  ===================  ===================  ==================  ==================  ==================

The release's worst setup path at SS is an input (+6.9 ps, +6.4 ps by the
sign-off command): the registers' clocks arrive about 38 ps later than the
grade's, and the port budgets count from the mean arrival, so the internal
register paths lose that much less than the gate level adds. The register
class loses 29.4 ps at SS, and the new functional gates' enables keep 85.6 ps
at SS. Shift mode's macro_out and output classes and func's scan_en class are
left out of the table (shift macro_out: +1470.5 / +1490.1 ps at SS; func
scan_en has no constrained path in either).

4. Release bars
===============

``make release`` then ran the release bars of the four configurations on the
same build, two at a time, in 52 min 6 s, and make exited 0::

    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_f900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (.ci/run) passed on a clean clone of a9e96e8, 10 of 10 steps in 372 s
(run ci-r14), with release 1.3's lock, design and bench checks added.

5. Not run or left open
=======================

The drop in scan shift (2.685% against the grade's 2.684%) stays open, as
runs/lp-02.rst gives. The release's port figures (make lp-port-figures) were
not run.

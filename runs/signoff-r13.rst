.. ============================================================================
.. signoff-r13.rst : release 1.4 signed off with 1.0 to 1.3
.. ============================================================================

==================================================
signoff-r13: Release 1.4 Signed Off
==================================================

1. Runs
=======

Two clean runs of ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` were
made, each on a fresh clone with build/ linked to an empty folder and an
empty HOME.

The first, on commit 5ac014a (started 19:45), laid out all six
configurations, found the eleven recorded sums equal and gave SIGNOFF PASS
for release 1.0, ECO 1, the grade, release 1.3 and release 1.4's base, but
SIGNOFF FAIL for ECO 2: the design file names the patched RTL copy and its
reference netlist, which the layout stages of ECO 2 did not build, so the
design, rtl, equiv and bench checks and those that need the bench's
workload failed for want of them (17 passed, 12 failed). make exited 2. The
layout of ECO 2 was right: its final DEF and netlist equal those of the
second run byte for byte. Commit 6a1f924 makes ECO 2's sign-off target build
the patched copy and its reference netlist first, and changes nothing else.

The second, on commit 6a1f924 (started 21:18), is signoff-r13. It laid
out the six configurations one after the other, compared the recorded sums
and ran the six sign-off runs two at a time, each followed by the project's
checks, the checks of the views and the proof of the final netlist::

    PASS release_sums 11 of 11 equal to the recorded sums
    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_f900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3's sign-off run in it was stopped by the machine's out-of-memory
killer after its equiv check, because release 1.0's release bar had been
started beside make signoff's two runs, three sign-off runs at once. make
signoff therefore exited non-zero. ``make lp-signoff SIGNOFF_FLAGS=--record``
then ran on the same build, with nothing rebuilt, alone beside one release
bar::

    SIGNOFF PASS diver_mmu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

followed by release 1.3's project checks and proof, all passing (section 3).

On the same build, ``make spare-selftest eco2-equiv-selftest`` then ran the
self-tests of the spare check and of both proofs: the spare check fails on
a spare flop's D moved off its tie cell and on a spare gate's output put on
a net, the base's proof does not pass with one spare left in (undecided,
which the self-test takes as the failure it expects), and ECO 2's proof
fails on the copy with the rename of READ_KIND[1] left out; the proof of
ECO 2's stripped netlist passed in the same run.

The sums of the base's and ECO 2's final netlists, final DEFs and GDS (the
GDS with its dates cleared) were the same in both clean builds and were
then added to runs/release_sums.txt; scripts/check_sums.py on either build
gives 17 of 17 equal.

The record check left runs/signoff.csv unchanged: every figure of the six
configurations equals its recorded row, those of diver_mmu_spare and
diver_mmu_eco2 from runs spare-01 and eco2-01 among them. Every project
check passed on all six final databases (section 3). The final DEFs of
release 1.3, the base and ECO 2 equal those of the first run.

2. Release 1.4 against Release 1.3
==================================

All from signoff-r13 (the sign-off command's reports and the project's
checks):

===================================  =====================  =====================  =====================
Figure                               Release 1.3            Base                   ECO 2 (release 1.4)
===================================  =====================  =====================  =====================
power at TT, hit-and-fill, 1.111 ns  38.305 mW              38.495 mW              38.496 mW
setup, func, SS / TT / FF            +6.4 / +65.8 / +95.2   +16.4 / +69.6 / +97.9  +15.7 / +70.1 / +98.0
setup, shift, SS                     +502.4 ps              +604.8 ps              +605.9 ps
hold, func, SS / TT / FF             +45.2 / +25.5 / +14.0  +32.3 / +16.4 / +8.6   +31.6 / +17.0 / +8.7
hold, shift, FF                      +13.7 ps               +8.6 ps                +8.5 ps
cells placed (fill and taps apart)   46,651                 47,533                 47,533
cells of the synthesized netlist     38,463                 38,463                 38,875 (reference)
utilization, first floorplan         51.60%                 51.60%                 51.60% (base's)
insertion, SS                        275.3 ps (270.7)       291.4 ps (287.4)       291.4 ps (287.5)
skew, SS                             74.2 ps                66.2 ps                66.2 ps
SLVT share                           3.9% (1,801 cells)     4.2% (1,995 cells)     4.2% (1,995 cells)
sign-off drop, 1.0 times             1.30%                  1.32%                  1.32%
wire length                          532,846 um             540,030 um             540,469 um
hit throughput, hit latency          100%, 9 cycles         100%, 9 cycles         100%, 9 cycles
coverage, lines and branches         99.24% and 98.33%      99.24% and 98.33%      99.24% and 98.33%
mutants, all and control             30 of 30, 18 of 20     30 of 30, 18 of 20     30 of 30, 18 of 20
===================================  =====================  =====================  =====================

Setup and hold in ps; insertion with the divided clock's in brackets. ECO 2
adds no cell to the base's layout: its placed cells are the base's, and its
synthesized count is that of the reference netlist of the patched RTL,
which the proof compares with. ECO 2's [frozen] check: ports, pins,
outline, base_layers, clock_tree and layers M8, V8 and M9 with 0 changes;
goals cells_added, cells_removed, cells_moved and cells_resized 0 (at most
0) and nets_rerouted 50 (at most 102).

The project's drop check at 1.25 times, each workload's worst rail:

=========================  ==============  ==============  ==============
Workload                   Release 1.3     Base            ECO 2
=========================  ==============  ==============  ==============
hit and fill               2.143% (VSS)    2.140% (VSS)     2.140% (VSS)
scan shift                 2.685% (VSS)    2.686% (VSS)    2.686% (VSS)
hit and fill, every cycle  2.733% (VSS)    2.730% (VSS)    2.730% (VSS)
=========================  ==============  ==============  ==============

Each stays within the 3% limit. The base and ECO 2 read 0.001 points more
than release 1.3 in scan shift: the 110 spare flops are clocked in shift as
every register is, and the unused spares draw 0.149 mW at TT
(scripts/spare_report.tcl, 0.116 mW of it the spare flops' clock pins).

3. Project Checks
=================

The project's checks on ECO 2's final database in signoff-r13::

    PASS floorplan 17 items, utilisation 51.60% (7123 um2 cells, 12313 um2 macros, core 237.7 x 158.4 um); scan_swapped 11140 scan flops at the first floorplan
    PASS netlist_equiv build/eco2/flow/diver_mmu_stripped.v equal to the RTL with scan_en held at 0
    PASS vt_share 4.2% SLVT (1995 of 47533 logic cells; tap 6227 fill 516091 decap 0 apart)
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS clock_tree insertion 291.4 ps (divided 287.5 ps), skew 66.2 ps
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within 3.3 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11250 registers, as simulated
    PASS workload_vcd 9964.3 ns from 0.0 ns in build/checks/eco2/workload/activity.vcd, the whole run
    PASS ir 2.686% worst (shift VSS), hit-and-fill 76.3 mW, shift 63.3 mW at 1.25x, feed points of power_sources.toml, shift activity simulated
    PASS scan_shift 16 chains, 2848 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS ir 2.730% worst (hit_fill VSS), hit-and-fill 91.6 mW, shift 63.3 mW at 1.25x, feed points of power_sources.toml, shift activity simulated

and on the base's::

    PASS netlist_equiv build/spare/flow/diver_mmu_stripped.v equal to the RTL with scan_en held at 0
    PASS workload_vcd 9964.3 ns from 0.0 ns in build/checks/spare/workload/activity.vcd, the whole run
    PASS floorplan 17 items, utilisation 51.60% (7123 um2 cells, 12313 um2 macros, core 237.7 x 158.4 um); scan_swapped 11140 scan flops at the first floorplan
    PASS clock_tree insertion 291.4 ps (divided 287.4 ps), skew 66.2 ps
    PASS vt_share 4.2% SLVT (1995 of 47533 logic cells; tap 6227 fill 516091 decap 0 apart)
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within 3.3 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11250 registers, as simulated
    PASS ir 2.686% worst (shift VSS), hit-and-fill 76.2 mW, shift 63.3 mW at 1.25x, feed points of power_sources.toml, shift activity simulated
    PASS ir 2.730% worst (hit_fill VSS), hit-and-fill 91.5 mW, shift 63.3 mW at 1.25x, feed points of power_sources.toml, shift activity simulated
    PASS scan_shift 16 chains, 2848 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS spare_cells 748 spares, 110 flops in chains, 55 clusters

Across the six configurations the run printed 56 distinct project check
lines and none failing; release 1.3's lines equal those of signoff-r12's
record (runs/signoff-r12.rst, section 2) but for the text that record cut
short.

4. Worst Path by Class
======================

``make lp-path-classes``, ``make spare-path-classes`` and ``make
eco2-path-classes`` read each final database with signoff-r13's parasitics
of each corner, one mode and corner a session (the project's own timing,
which reads within a few ps of the sign-off command's). Each cell gives
release 1.3 / the base / ECO 2, slack in ps; the table is printed by
scripts/class_table.py from the three path_classes.tsv files.

=====  =========  ===========================  ===========================  ===========================  ========================  ========================  ========================
Mode   Class      Setup SS                     Setup TT                     Setup FF                     Hold SS                   Hold TT                   Hold FF
=====  =========  ===========================  ===========================  ===========================  ========================  ========================  ========================
func   register   +41.9 / +56.0 / +56.0        +347.4 / +351.2 / +351.2     +510.6 / +508.2 / +508.2     +45.2 / +41.4 / +41.4     +27.4 / +24.7 / +24.7     +15.0 / +15.0 / +15.0
func   macro_out  +101.0 / +109.0 / +109.0     +315.6 / +314.4 / +314.4     +424.5 / +423.9 / +423.9     +158.8 / +152.5 / +152.5  +169.3 / +164.5 / +164.5  +177.1 / +172.6 / +172.6
func   macro_in   +200.8 / +208.6 / +208.6     +461.8 / +470.3 / +470.3     +608.7 / +613.9 / +613.9     +123.9 / +127.3 / +127.3  +62.3 / +64.9 / +64.9     +26.0 / +27.8 / +27.8
func   input      +6.9 / +20.2 / +20.3         +64.5 / +67.1 / +67.2        +94.3 / +101.8 / +101.8      +47.6 / +26.9 / +26.9     +26.1 / +19.7 / +19.7     +15.6 / +4.4 / +4.4
func   output     +25.9 / +43.5 / +43.5        +66.8 / +92.2 / +92.1        +97.4 / +113.8 / +113.8      +79.3 / +43.1 / +43.1     +43.0 / +22.5 / +22.5     +28.7 / +26.7 / +26.7
func   gating     +85.6 / +103.9 / +103.9      +335.6 / +346.1 / +346.1     +446.5 / +455.6 / +455.5     +191.3 / +187.3 / +187.3  +128.5 / +120.7 / +120.7  +88.0 / +83.7 / +83.7
func   divider    +49.8 / +74.6 / +74.6        +351.5 / +369.8 / +369.8     +513.5 / +527.0 / +527.0     +52.6 / +39.9 / +39.9     +28.1 / +25.3 / +25.3     +15.4 / +15.4 / +15.4
shift  register   +1375.5 / +1445.0 / +1445.0  +1736.4 / +1740.2 / +1740.2  +1899.6 / +1897.2 / +1897.2  +45.2 / +39.9 / +39.9     +27.4 / +24.7 / +24.7     +15.0 / +15.0 / +15.0
shift  macro_out  +1490.1 / +1498.0 / +1498.0  +1704.6 / +1703.4 / +1703.4  +1813.5 / +1812.9 / +1812.9  +158.8 / +152.5 / +152.5  +169.3 / +164.5 / +164.5  +177.1 / +172.6 / +172.6
shift  macro_in   +531.4 / +609.4 / +609.3     +803.8 / +854.3 / +854.3     +957.8 / +986.2 / +986.2     +123.9 / +127.3 / +127.3  +62.3 / +64.9 / +64.9     +26.0 / +27.8 / +27.8
shift  input      +1041.3 / +1021.8 / +1021.8  +1170.1 / +1157.9 / +1157.9  +1240.3 / +1230.7 / +1230.7  +48.6 / +32.3 / +32.3     +26.1 / +14.0 / +13.9     +15.6 / +5.1 / +5.1
shift  output     +1041.8 / +1044.5 / +1044.5  +1182.6 / +1181.5 / +1181.5  +1262.8 / +1257.1 / +1257.1  +63.1 / +37.6 / +37.6     +43.0 / +28.1 / +28.1     +28.7 / +26.3 / +26.3
shift  scan_en    +499.8 / +605.7 / +605.7     +803.8 / +854.3 / +854.3     +957.8 / +986.2 / +986.2     +64.2 / +52.3 / +52.4     +46.4 / +36.1 / +36.2     +35.2 / +27.2 / +27.2
shift  gating     +499.8 / +605.7 / +605.7     +810.6 / +882.2 / +882.2     +982.8 / +1034.9 / +1034.9   +149.8 / +148.0 / +148.1  +103.3 / +102.3 / +102.4  +74.0 / +76.5 / +76.5
=====  =========  ===========================  ===========================  ===========================  ========================  ========================  ========================

Cells: 1.3 / base / ECO 2, slack in ps.
No constrained path in any: func scan_en, shift divider.

The base gains setup at SS in every class, most in the input class (+6.9 to
+20.2 ps) since its port registers' clocks arrive 17 to 19 ps later than
release 1.3's and the port budgets count from the registers' mean arrival
(section 6). It loses hold at FF at the input class: bist_start to
u_bist.start_sampled reads +4.4 ps by the project's timing and +8.6 ps by
the sign-off command, against +15.6 ps in release 1.3. ECO 2's classes equal
the base's within 0.1 ps in every class, mode and corner.

The new paths of READ_KIND (eco/eco2/flow/eco2_paths.tcl, the same sessions):

=====  ======================  ===========================  =======================
Mode   Paths                   Setup SS / TT / FF           Hold SS / TT / FF
=====  ======================  ===========================  =======================
func   into READ_KIND          +274.7 / +530.3 / +670.2     +200.9 / +129.1 / +85.8
func   READ_KIND to read data  +709.5 / +841.3 / +911.4     +172.1 / +109.3 / +72.5
func   into read data 16, 17   +616.3 / +776.5 / +862.7     +112.9 / +72.1 / +49.7
shift  into READ_KIND          +1675.6 / +1933.2 / +2073.5  +200.6 / +128.8 / +85.8
shift  READ_KIND to read data  +2098.5 / +2230.3 / +2300.4  +172.1 / +109.3 / +72.5
shift  into read data 16, 17   +1724.0 / +1968.1 / +2105.0  +112.9 / +72.1 / +49.7
=====  ======================  ===========================  =======================

The worst paths at SS in func mode: into READ_KIND from the core reset
synchronizer u_clock_control.u_cfg_reset_core_sync to spare_record_flop_1
(READ_KIND[1]), +274.7 ps; from READ_KIND[1] (spare_record_flop_1) to
u_config.cfg_rdata[17], +709.5 ps; into the read-data register's bits 16 and
17 from u_error_record.error_address[17] to u_config.cfg_rdata[17],
+616.3 ps. The worst hold is +49.7 ps at FF (u_bist.bist_fail[1] to
u_config.cfg_rdata[17]). The change stage's own timing, with its
parasitics, gave +250.6 ps for the kind flops and +602.9 ps for the read
data at SS (runs/eco2-01.rst). No READ_KIND path is the worst of its class.

5. Power by Part
================

scripts/power_split.py on signoff-r13's power reports and drop check's
instance power, each macro's clock pin counted at its gate's duty:

==============================  ===========  ======  ======  ===========
Part, mW at TT                  Release 1.3  Base    ECO 2   ECO 2 - 1.3
==============================  ===========  ======  ======  ===========
macros, clock pins              17.118       17.118  17.118  +0.000
macros, leakage and other pins  1.683        1.682   1.682   -0.001
flip-flops                      7.401        7.559   7.559   +0.158
clock tree and gates            5.408        5.429   5.429   +0.021
logic and buffers               6.640        6.647   6.648   +0.008
cell leakage                    0.056        0.060   0.060   +0.004
**total**                       38.305       38.495  38.496  +0.191
==============================  ===========  ======  ======  ===========

Release 1.3's column equals signoff-r12's. The base
adds 0.190 mW: 0.158 mW in the flip-flops, where the 110 spare flops' clock
pins stand (0.116 mW by scripts/spare_report.tcl), 0.021 mW in the clock
tree, whose nets now reach the spare flops (0.033 mW booked to the spares),
and 0.004 mW of leakage; the spare gates, with their inputs tied, switch
nothing. ECO 2 adds 0.001 mW to the base: the READ_KIND register and its
gates toggle only on a bus error, which the power workload does not hold.
The macros' enable duties are those of release 1.3 (the group-cache macros
76.8% of the edges on the mean).

6. Port Registers and Clock Arrival
===================================

``make lp-port-figures``, ``make spare-port-figures`` and ``make
eco2-port-figures`` on signoff-r13's final layouts; each arrival midway
between the early and the late arrival, as the budgets count it, in ps:

=================================================  ==================  ==================  ==================
Figure                                             Release 1.3         Base                ECO 2
=================================================  ==================  ==================  ==================
lsu\_ port registers, mean arrival, SS             237.7 ps            256.2 ps            256.2 ps
lsu\_ port registers, earliest to latest, SS       232.2 to 245.8 ps   251.1 to 265.1 ps   251.1 to 265.1 ps
lsu\_ port registers, latest late arrival, SS      267.6 ps            288.1 ps            288.1 ps
l2\_ port registers, mean arrival, SS              240.5 ps            255.8 ps            255.8 ps
l2\_ port registers, earliest to latest, SS        231.7 to 245.7 ps   250.2 to 265.8 ps   250.3 to 265.8 ps
l2\_ port registers, latest late arrival, SS       267.5 ps            288.2 ps            288.2 ps
lsu\_ and l2\_ port registers, mean arrival, FF    138.8 and 140.6 ps  151.6 and 143.1 ps  151.6 and 143.1 ps
lsu\_ and l2\_ port registers, latest late, FF     153.9 and 154.1 ps  166.9 and 161.6 ps  166.9 and 161.6 ps
registers of core_clk, mean arrival, SS / FF       240.3 / 138.9 ps    258.7 / 148.7 ps    258.7 / 148.7 ps
clock tree, insertion and skew, SS                 275.3 and 74.2 ps   291.4 and 66.2 ps   291.4 and 66.2 ps
=================================================  ==================  ==================  ==================

Every late arrival is within its limit of 350 ps. The run counts 254 lsu\_
and 321 l2\_ port registers in func mode in all three, one fewer of each in
shift mode, which gives the same arrivals. ECO 2's arrivals equal the
base's within 0.1 ps at every port register set, and its insertion at every
sink within 0.3 ps (make eco2-clock, eco/eco2/flow/clock_against_base.py).
Against release 1.3 the base's registers are clocked 18.4 ps later at SS
and 9.8 ps later at FF on the mean: the chip's tree must reach the
load-store and L2 interfaces that much later for release 1.4 than for
release 1.3 to keep the budgets' reference. The figures of release 1.3
equal run lp-ports-01's.

7. Release Bars
===============

The release bars of the six configurations ran on signoff-r13's build from
its clone, each target of ``make release`` on its own (release-base,
release-eco1, f900-release, spare-release, eco2-release and lp-release),
one or two at a time beside the last runs of make signoff and release 1.3's
rerun, rather than as the one ``make release`` command. A first f900-release
was stopped to keep three sign-off runs from sharing the memory, and
ran again whole; a second spare-release refused to start while the first
held its folder. The closing lines::

    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_f900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check compared the run's figures with runs/signoff.csv (ECO 2:
17 of 17). runs/excerpts/signoff-r13_release_spare.txt and
signoff-r13_release_eco2.txt hold the check lines of the base's and ECO 2's
release bars.

8. Continuous Integration
=========================

.ci/run on a clean clone of 5ac014a with an empty HOME: 13 of 13 steps in
451 s, with spare-design, eco2-bench (15 of 15) and eco2-read-kind-mutants
among them (run ci-r15), and on a clean clone of 134ee84: 13 of 13 steps in
440 s (run ci-r16). The commits after 134ee84 change only documents and
records.

.. ============================================================================
.. signoff-r10.rst : releases 1.0, 1.1 and the 900 MHz grade in one run
.. ============================================================================

=================================================
signoff-r10: Release 1.2 with the 900 MHz Grade
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit de16f46, with build/ linked to an empty folder and an empty HOME, and
took 101 min 42 s. It rebuilt release 1.0 and signed it off, applied ECO 1 to
its final database and signed that off, compared the five recorded sums, and
then synthesized and laid out the 900 MHz grade and signed it off, with the
project's checks, the checks of the views and the proof of the final netlist
on each of the three. make exited 0. The closing lines of the three reports
were::

    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN diver_mmu_f900 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim,
        goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sums of releases 1.0 and 1.1 were equal to runs/release_sums.txt::

    ok   build/flow/1_synth.v: file eef08b0928cebf55 (recorded eef08b0928cebf55)
    ok   build/flow/6_final.def: file 822876fcc1df8f0c (recorded 822876fcc1df8f0c)
    ok   build/eco1/flow/1_synth.v: file 289076fe0247df77 (recorded 289076fe0247df77)
    ok   build/eco1/flow/6_final.def: file ce95cf140303c946 (recorded ce95cf140303c946)
    ok   build/eco1/views/diver_mmu.gds: gds-undated f9cd19cd24349723 (recorded f9cd19cd24349723)
    PASS release_sums 5 of 5 equal to the recorded sums

The record check wrote 14 figures of the grade to runs/signoff.csv, whose rows
of 1.0 and 1.1 came out unchanged. The figures of 1.0 and 1.1 equal those of
signoff-r9 (runs/signoff-r9.rst), and the grade's equal those of run f900-r2
(runs/f900-02.rst), with the same setup and hold slack, cell area and wire
length.

``make release`` then ran the release bars of the three configurations on the
same build (commit f3370cd, whose design files are de16f46's), in 60 min 37
s. Releases 1.0 and 1.1 passed, with their record checks comparing each
configuration's figures with runs/signoff.csv. The grade failed, since a
release allows no open item, on the five checks of signoff/pending and no
other, and make exited 2::

    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL diver_mmu_f900 (not signed off): 24 passed; failed: bench, coverage, mutants,
        gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults

2. The grade
============

The grade's five open checks are those of signoff/pending, each failing only
on the three runs of the locked testbench that fail at 1.111 ns
(runs/f900-bench.rst): bench 12 of 15 items, gatesim 18 of 24 (the same three
runs on both netlists), coverage and mutants, which need every run, and the
throughput goal, which the failing workload run does not measure. Every other
check passed. Its figures were:

========================================  ==================================
Figure                                    Grade, signoff-r10
========================================  ==================================
setup, func, SS / TT / FF                 +19.9 / +71.0 / +97.2 ps
setup, shift, SS                          +606.5 ps
hold, func, SS / TT / FF                  +32.2 / +20.3 / +13.2 ps
hold, shift, SS / TT / FF                 +32.5 / +20.2 / +13.2 ps
cells at synthesis                        48,271
cell area                                 8,633.3 um2
power at TT, workload at 1.110 ns         51.70 mW (leakage 1.33 mW)
sign-off drop, 1.0 times                  1.75%
hit latency                               9 cycles
========================================  ==================================

The project's checks on the grade's final database all passed::

    PASS floorplan 17 items, utilisation 53.44% (7816 um2 cells, 12313 um2 macros, core 237.7 x 158.4 um)
    PASS clock_tree insertion 230.6 ps (divided 232.8 ps), skew 62.6 ps
    PASS vt_share 3.2% SLVT (1787 of 56424 logic cells; tap 6227 fill 499878 decap 0 apart)
    PASS ir 2.684% worst (shift VSS), hit-and-fill 83.9 mW, shift 62.9 mW at 1.25x
    PASS ir 2.714% worst (hit_fill VSS), hit-and-fill 98.2 mW, shift 62.9 mW at 1.25x    (every cycle)
    PASS scan_shift 16 chains, 2820 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register (20 of 20 results pass)
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 8 items, 646 pins on their sides, 9 layers covered, 20 bumps on their rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within 2.5 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11140 registers, as simulated
    PASS netlist_equiv build/f900/views/diver_mmu.v equal to the RTL with scan_en held at 0

The drop of each workload and rail at 1.25 times, with 4.5 mW a macro read in
every cycle, 0.45 mW an idle macro and the workload at 1.111 ns, was:

=========================  ========  ========  ========  ========
Workload                   VDD       VSS       VDD mV    VSS mV
=========================  ========  ========  ========  ========
hit and fill               2.464%    2.246%    17.24     15.72
scan shift                 2.435%    2.684%    17.05     18.79
hit and fill, every cycle  2.600%    2.714%    18.20     19.00
=========================  ========  ========  ========  ========

The view check's reference item compared the grade's abstract with release
1.1's, and found the outline, the 648 pin names, their directions, layers and
places equal. The chains hold 696 to 697 registers, 11,140 in all.

The self-tests of the checks added for the grade ran on the same build, each
on its bad input (make -f tests/checks.mk)::

    SELFTEST sums ok: FAIL release_sums 1 of 5 differ: build/eco1/flow/6_final.def differs
    SELFTEST view_lef_reference ok: FAIL view_lef 1 of 8 items: reference: 1 differences from
        build/eco1/views/diver_mmu.lef, first clk moved (M5 100.008 0.000 100.032 0.400)
    SELFTEST floorplan_utilisation ok: FAIL floorplan 1 of 17 items utilisation: outside 56 +/- 1%

3. Worst path by class
======================

make f900-path-classes and make eco-path-classes ran on the build of
signoff-r10 with the sign-off command's parasitics of each corner. The table
gives the worst setup and hold slack of each class, in ps, for release 1.1 at
1.25 ns and for the grade at 1.111 ns. Each row of 1.1 equals that of
runs/signoff-r7.rst, section 3, which signoff-r9 repeated.

=====  ======  ===========  =========  =========  =========  =========
Mode   Corner  Class        Setup 1.1  Grade      Hold 1.1   Grade
=====  ======  ===========  =========  =========  =========  =========
func   SS      register     83.5       71.3       47.0       39.7
func   SS      macro read   120.5      81.5       159.5      180.4
func   SS      into macro   314.1      211.8      114.9      112.4
func   SS      port input   42.2       18.8       47.7       31.4
func   SS      port output  51.0       28.3       83.4       52.8
func   SS      divider      72.4       57.7       46.7       52.8
func   TT      register     433.2      375.4      27.1       24.4
func   TT      macro read   386.7      292.3      167.8      182.5
func   TT      into macro   594.2      476.1      59.2       58.1
func   TT      port input   98.8       68.7       27.8       22.1
func   TT      port output  92.7       77.0       44.6       32.9
func   TT      divider      404.1      352.3      26.1       31.1
func   FF      register     575.3      538.9      12.8       15.1
func   FF      macro read   521.3      405.3      171.9      182.8
func   FF      into macro   754.7      620.9      26.4       25.5
func   FF      port input   127.9      100.1      13.7       11.1
func   FF      port output  123.2      96.7       31.1       33.3
func   FF      divider      578.7      507.1      12.7       15.5
shift  SS      register     1322.4     1446.7     46.7       39.7
shift  SS      macro read   1370.5     1470.5     159.5      180.4
shift  SS      into macro   361.9      607.0      114.9      112.4
shift  SS      port input   966.6      1079.8     52.3       32.2
shift  SS      port output  993.4      1054.8     66.8       64.5
shift  SS      scan_en      361.9      607.0      77.2       65.6
shift  TT      register     1654.1     1741.3     26.1       24.4
shift  TT      macro read   1636.7     1681.3     167.8      182.5
shift  TT      into macro   699.3      864.6      59.2       58.1
shift  TT      port input   1135.1     1202.4     26.5       22.0
shift  TT      port output  1131.7     1171.6     55.5       32.7
shift  TT      scan_en      699.3      864.6      50.9       48.7
shift  FF      register     1825.3     1896.1     12.7       15.1
shift  FF      macro read   1771.3     1794.3     171.9      182.8
shift  FF      into macro   888.0      997.8      26.4       25.5
shift  FF      port input   1222.0     1271.4     13.7       11.8
shift  FF      port output  1221.9     1260.2     31.1       32.3
shift  FF      scan_en      888.0      997.8      36.1       31.9
=====  ======  ===========  =========  =========  =========  =========

The divider class has no path in shift mode, where test_clk clocks every
register. The grade's worst setup paths at SS in func mode were::

    register     u_pipeline.stage5[93]$_DFFE_PP_/QN to u_walk_queue.g_entry[15].u_entry.replay_host$_DFF_P_/D
    macro read   u_group_cache.g_data[1].u_data.u_macro/rd_out[17] to u_walk_queue.g_entry[6].u_entry.state[1]$_DFFE_PP_/D
    port input   bist_start to u_bist.start_sampled$_DFF_P_/D
    port output  u_bist.bist_fail[5]$_DFFE_PP_/QN to bist_fail[5]
    divider      u_config.hpt_base[7]$_DFFE_PP_/QN to u_pipeline.stage4_key_host[30]$_DFF_P_/D

Each class that 1.1's layout missed at 1.111 ns before synthesis
(runs/f900-01.rst) closes on the grade's layout: register -68.2 to +71.3 ps,
macro read -27.4 to +81.5 ps and divider -80.0 to +57.7 ps at SS. The grade's
narrowest setup margins are its bist\_ pins, whose budget of 890 ps leaves a
register and a wire, as in release 1.0.

4. Not run or not judged
========================

The grade's bench, coverage, mutants and gatesim were run and failed on the
three runs of the locked testbench; runs/f900-bench.rst records that every
run passes at 1.110 ns in a scratch copy. The bench at 8 and 24 walk queue
entries and the Murphi models were not run again.

.. ============================================================================
.. signoff-r7.rst : release 1.1, release 1.0 and ECO 1 in one sign-off run
.. ============================================================================

=========================================
signoff-r7: Release 1.1 in One Sign-off
=========================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit 764d9fc, with build/ linked to an empty folder, and took 112 min 37 s. It
rebuilt release 1.0 from rtl/ and signed it off with signoff/diver_mmu.toml,
then synthesized the patched RTL, ran ECO 1's stages on the final database of
1.0 and signed the result off with signoff/diver_mmu_eco1.toml. The project's
checks, the checks of the views and the proof of each final netlist ran on
both. The synthesized netlist and the final DEF of release 1.0 are those of
signoff-r6, byte for byte. The closing lines of the two reports were::

    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had no earlier row of diver_mmu_eco1 to compare, and wrote
the run's figures to runs/signoff.csv.

2. ECO 1 against release 1.0
============================

ECO 1's stages gave the figures below, each from its own stage's log. The
sign-off command's frozen check (keep ports, pins, outline, placement and
clock_tree) passed, with the 49 new registers excepted as new sinks of the
clock tree and the 186 removed gates as removed cells.

===============================  =============================================
Stage                            Result
===============================  =============================================
synthesis of the patched RTL     48,405 cells, 11,143 registers (1.0: 47,111
                                 and 11,094)
netlist patch                    34 changed and 49 new registers found by
                                 random simulation of both netlists; 1,137
                                 cells copied, 186 gates without a load removed
placement                        1,137 cells in free sites, 0.93 um from their
                                 targets on average and 7.42 um at most; no
                                 base cell moved; 4,585 fill cells taken out
clock                            49 registers on 6 leaf buffers, 12.9 um from
                                 them at most; no tree cell changed
scan                             chains of 693 to 694 registers before, 693 to
                                 706 after (1.88% apart)
routing                          2,533 nets with changed pins, 2,704 routed
                                 again, 0 DRC, 0 antenna, supply grid, M8 and
                                 M9 unchanged
repair                           34 slew misses of one copied inverter fixed by
                                 resizing it, and one hold buffer in front of
                                 u_axi_read.beat_response_low
===============================  =============================================

The table below compares the figures of the two final databases in this run.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
cells at synthesis                     47,111              48,405
placed cells, fill and taps apart      54,143              55,095
cells added, removed, resized, moved   -                   1,138, 186, 0, 0
signal nets routed again               -                   2,889 (goal 5,548)
wire length                            566,114 um          582,562 um
insertion delay, SS                    225.6 ps            226.4 ps
skew, SS                               59.3 ps             60.1 ps
SLVT share                             1.2%                1.3%
chains                                 693 to 694          693 to 706
own drop at 1.25x, hit and fill        2.651%              2.651%
own drop, every cycle                  2.757%              2.757%
own drop at 1.25x, shift               2.42%               2.42%
sign-off drop                          1.85%               1.85%
power, workload                        45.53 mW            45.63 mW
=====================================  ==================  ==================

3. Worst path of each class
===========================

``make path-classes`` timed the final database of ECO 1 in this build, with the
sign-off command's parasitics of each corner. The table below gives the worst
slack of each class in ps, with release 1.0's from signoff-r5
(runs/signoff-r5.rst), whose final DEF this run rebuilt byte for byte. The
largest change is at the bist_fail outputs. Their registers also feed the
configuration port's read multiplexer, which the ECO replaced by a copy placed
beside the new logic, and the func SS output class fell from 70.8 to 51.0 ps.
The setup figure of the sign-off command, over every path, went from 40.0 to
40.8 ps, and hold at FF from 14.2 to 12.6 ps.

=====  ======  ===========  =========  =========  =========  =========
Mode   Corner  Class        Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
=====  ======  ===========  =========  =========  =========  =========
func   SS      register     78.0       83.5       42.8       47.0
func   SS      macro read   120.6      120.5      159.7      159.5
func   SS      into macro   314.3      314.1      114.7      114.9
func   SS      port input   40.7       42.2       46.3       47.7
func   SS      port output  70.8       51.0       77.4       83.4
func   SS      divider      77.5       72.4       53.4       46.7
func   TT      register     413.7      433.2      26.6       27.1
func   TT      macro read   386.7      386.7      167.9      167.8
func   TT      into macro   594.4      594.2      59.0       59.2
func   TT      port input   101.4      98.8       25.6       27.8
func   TT      port output  113.3      92.7       53.9       44.6
func   TT      divider      406.7      404.1      30.0       26.1
func   FF      register     576.1      575.3      15.0       12.8
func   FF      macro read   521.2      521.3      172.1      171.9
func   FF      into macro   754.9      754.7      26.2       26.4
func   FF      port input   127.8      127.9      13.7       13.7
func   FF      port output  132.6      123.2      29.0       31.1
func   FF      divider      579.6      578.7      15.2       12.7
shift  SS      register     1327.5     1322.4     42.8       46.7
shift  SS      macro read   1370.6     1370.5     159.7      159.5
shift  SS      into macro   363.4      361.9      114.7      114.9
shift  SS      port input   967.9      966.6      46.8       52.3
shift  SS      port output  977.5      993.4      63.6       66.8
shift  SS      scan enable  363.4      361.9      74.5       77.2
shift  TT      register     1656.7     1654.1     26.6       26.1
shift  TT      macro read   1636.7     1636.7     167.9      167.8
shift  TT      into macro   698.8      699.3      59.0       59.2
shift  TT      port input   1134.5     1135.1     27.2       26.5
shift  TT      port output  1131.2     1131.7     42.6       55.5
shift  TT      scan enable  698.8      699.3      51.6       50.9
shift  FF      register     1826.1     1825.3     15.0       12.7
shift  FF      macro read   1771.2     1771.3     172.1      171.9
shift  FF      into macro   888.1      888.0      26.2       26.4
shift  FF      port input   1222.0     1222.0     13.7       13.7
shift  FF      port output  1219.6     1221.9     29.0       31.1
shift  FF      scan enable  888.1      888.0      36.1       36.1
=====  ======  ===========  =========  =========  =========  =========

4. Project's checks
===================

The project's checks on the final database of 1.1 gave::

    PASS floorplan 17 items, utilisation 53.23% (7737 um2 cells, 12313 um2 macros,
         core 237.7 x 158.4 um); scan_swapped 11091 scan flops at the first floorplan
    PASS clock_tree insertion 226.4 ps (divided 225.4 ps), skew 60.1 ps
    PASS vt_share 1.3% SLVT (728 of 55095 logic cells; tap 6227 fill 503034 decap 0 apart)
    PASS ir 2.651% worst (hit_fill VDD), hit-and-fill 74.1 mW, shift 56.6 mW at 1.25x
    PASS ir 2.757% worst (hit_fill VDD), hit-and-fill 86.8 mW, shift 56.6 mW at 1.25x
    PASS scan_shift 16 chains, 2856 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 7 items, 646 pins on their sides, 9 layers covered, 20 bumps on their
         rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    FAIL view_timing handed-off SDC within 5.18 ps of the own constraints, models within
         5.8 ps of the layout at the ports func TT setup: handed-off SDC 97.68 ps against
         92.50 ps; func FF setup: handed-off SDC 126.85 ps against 123.12 ps
    PASS view_chains 4 items, 16 chains, 11140 registers, as simulated
    PASS netlist_equiv build/eco1/views/diver_mmu.v equal to the RTL with scan_en held at 0

The second ir line is the drop check with each group-cache macro read in every
cycle. On release 1.0's final database the same checks passed, with the
figures of signoff-r5, and the every-cycle drop check read 2.757% there too.
The floorplan check reads its utilisation from the base's floorplan, which the
ECO keeps.

check-view-timing fails on the layout of 1.1 and passed on that of 1.0. At
TT the mode's own constraints count the port budgets from
``u_host_cache.clear_valid`` (behind group gate 2), and the handed-off
constraints, written at SS, from
``u_walk_queue.g_entry[16].u_entry.beat_count[0]`` (behind group gate 1). The
two registers' arrivals differ by 1.1 ps. On the worst port path, the output
bist_fail[6], whose register sits behind group gate 1 too, the handed-off
reference shares the gate's branch of the tree with the launching register
and earns 14.39 ps of clock reconvergence pessimism removal, against 4.88 ps
for the own reference. The handed-off constraints therefore read 100.93 ps
where the own read 92.50 ps. The check allows only the arrival difference
and fails. In release 1.0 the worst output path at TT stood 16 ps above the
worst path there, and the check read 1.32 ps. The finding and its reason
are in the README's open items.

5. Unchecked
============

The memory macros have a typical timing view only. The drop figures are
static. No interface owner's acceptance of the views of 1.1 is recorded.

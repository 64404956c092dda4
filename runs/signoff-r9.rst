.. ============================================================================
.. signoff-r9.rst : release 1.1 in one sign-off run, with each corner's constraints
.. ============================================================================

==============================================
signoff-r9: Release 1.1, Constraints by Corner
==============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit dd8f1aa, with build/ linked to an empty folder, and took 96 min 58 s
(5818 s). As in signoff-r7 it rebuilt release 1.0 from rtl/ and signed it
off with signoff/diver_mmu.toml, then synthesized the patched RTL, ran ECO
1's stages on the final database of 1.0 and signed the result off with
signoff/diver_mmu_eco1.toml, and ran the project's checks, the checks of the
views and the proof of each final netlist on both. make exited 0. The
closing lines of the two reports were::

    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS diver_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran the sign-off command's release bars of both
configurations on the same build, in 70 min 29 s, and exited 0. Its record
check compared each configuration's 17 figures with runs/signoff.csv and
passed. The closing lines were::

    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diver_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit dd8f1aa differs from signoff-r7's 764d9fc in the views of 1.1 and in
check-view-timing alone: eco-views also writes the constraints of each mode
at each corner, and the ECO's view check reads each corner's own file
(section 3). The record check wrote its 15 figures of each configuration to
runs/signoff.csv, which came out byte for byte as signoff-r7 had left it.
The SHA-256 sums of the synthesized netlists and the final DEF of release
1.0, to compare later runs with, begin with these digits:

=================================  ================
File                               SHA-256, first 16
=================================  ================
build/flow/1_synth.v               eef08b0928cebf55
build/flow/6_final.def             822876fcc1df8f0c
build/eco1/flow/1_synth.v          289076fe0247df77
=================================  ================

2. ECO 1 and the project's checks
=================================

The ECO's stages printed the figures of signoff-r7 (runs/signoff-r7.rst,
section 2): 1,137 cells copied and one repair cell, 1,138 in all, 186 gates
removed, none of the base moved, 49 registers on 6 leaf buffers, chains of
693 to 706 registers (1.88% apart), 2,704 nets routed again by the route
stage (2,889 by the sign-off command's count, against the goal of 5,548)
with 0 DRC and 0 antenna violations, and after repair setup +36.23 ps at SS and hold
+12.74 ps at FF in the flow's own timing. The sign-off command's figures
for 1.1 were setup +40.8 ps and hold +12.6 ps, 48,405 cells at synthesis,
45.63 mW, with the frozen check passing on 186 removed cells and 49 new
clock sinks, and mutants 30 of 30 and 18 of 20 (survivors 105 and 107,
both outside the ECO's logic).

The project's checks on the final database of 1.1 gave the lines below.
Here and below, each ir line is shortened by its closing words on the feed
points and the simulated shift activity, and the bist_netlist line by '(20
of 20 results pass)'::

    PASS floorplan 17 items, utilisation 53.23% (7737 um2 cells, 12313 um2 macros, core
         237.7 x 158.4 um); scan_swapped 11091 scan flops at the first floorplan
    PASS clock_tree insertion 226.4 ps (divided 225.4 ps), skew 60.1 ps
    PASS vt_share 1.3% SLVT (728 of 55095 logic cells; tap 6227 fill 503034 decap 0
         apart)
    PASS workload_vcd 2000.0 ns from 2000.0 ns in
         build/checks/eco1/workload/activity.vcd
    PASS ir 2.651% worst (hit_fill VDD), hit-and-fill 74.1 mW, shift 56.6 mW at 1.25x
    PASS ir 2.757% worst (hit_fill VDD), hit-and-fill 86.8 mW, shift 56.6 mW at 1.25x
    PASS scan_shift 16 chains, 2856 shifts a group, rotation 0 1 2 3, capture in all 4
         groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by
         register
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after
         release
    PASS view_lef 7 items, 646 pins on their sides, 9 layers covered, 20 bumps on their
         rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 0.00 ps of the own constraints, models within
         5.8 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11140 registers, as simulated
    PASS netlist_equiv build/eco1/views/diver_mmu.v equal to the RTL with scan_en held
         at 0

and on the final database of 1.0, where check-view-timing reads the SS
constraints as before::

    PASS floorplan 17 items, utilisation 53.23% (7737 um2 cells, 12313 um2 macros, core
         237.7 x 158.4 um); scan_swapped 11091 scan flops at the first floorplan
    PASS clock_tree insertion 225.6 ps (divided 224.4 ps), skew 59.3 ps
    PASS vt_share 1.2% SLVT (629 of 54143 logic cells; tap 6227 fill 506417 decap 0
         apart)
    PASS workload_vcd 2000.0 ns from 2000.0 ns in
         build/checks/final/workload/activity.vcd
    PASS ir 2.651% worst (hit_fill VDD), hit-and-fill 74.0 mW, shift 56.6 mW at 1.25x
    PASS ir 2.757% worst (hit_fill VDD), hit-and-fill 86.7 mW, shift 56.6 mW at 1.25x
    PASS scan_shift 16 chains, 2808 shifts a group, rotation 0 1 2 3, capture in all 4
         groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by
         register
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after
         release
    PASS view_lef 7 items, 646 pins on their sides, 9 layers covered, 20 bumps on their
         rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 1.32 ps of the own constraints, models within
         2.5 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11091 registers, as simulated
    PASS netlist_equiv build/views/diver_mmu.v equal to the RTL with scan_en held at 0

3. Constraints of each corner
=============================

In signoff-r7, check-view-timing failed on the layout of 1.1: the
constraints written at SS, read at TT, count the port budgets from the SS
reference register, which shares the branch of group gate 1 with the
register of output bist_fail[6] and so earns clock reconvergence
pessimism removal on that path. They read the worst TT path at 97.68 ps
where the mode's own constraints read 92.50 ps. eco-views now also writes
each mode's constraints at SS, TT and FF, each by flow/views.tcl in a
session of its own with that corner alone loaded, and check-view-timing, with
VIEW_SDC_PER_CORNER=1 from eco-checks, reads each corner's own file and
fails if its reference register differs from the one the mode's own
constraints find. The files name these registers:

======  ======  ==============================================================
Corner  Clock   Reference register
======  ======  ==============================================================
SS      core    u_walk_queue.g_entry[16].u_entry.beat_count[0]
SS      cfg     u_config.seg_size[2]
TT      core    u_host_cache.clear_valid
TT      cfg     u_config.guest_partition[3]
FF      core    u_pipeline.stage4[126]
FF      cfg     u_config.guest_hpt_base[45]
======  ======  ==============================================================

The shift mode's test_clk counts from u_pipeline.stage3_host_rpn[27] at SS,
u_slb.key[3][38] at TT and u_walk_queue.g_entry[17].u_entry.group_primary[27]
at FF. The check's table is in doc/integration.rst, section 9. Before this
run, the change was tried on a build of the same design (runs/runs.csv,
views-01): the check passed there with the same figures, and the new
self-test, make -f tests/checks.mk selftest-view-timing-corners with the
ECO's folders, which puts the SS file in place of the TT one, failed as it
should::

    SELFTEST view_timing_corners ok: FAIL view_timing handed-off SDC within 5.18 ps of
    the own constraints, models within 5.8 ps of the layout at the ports func TT: the
    handed-off SDC of TT counts core_clk from
    u_walk_queue.g_entry[16].u_entry.beat_count[0]$_DFFE_PP_/CLK, the own constraints
    from u_host_cache.clear_valid$_DFF_P_/CLK

4. Tables after the release run
===============================

After make release, on the same build, make path-classes timed both final
databases with the sign-off command's parasitics of each corner, and make
port-figures gave the clock arrival at the lsu\_ and l2\_ port registers.
All 36 rows of the worst-path table of runs/signoff-r7.rst, section 3 (setup
and hold, 1.0 and 1.1), came out the same to 0.1 ps, and the port figures
of 1.1 in doc/integration.rst, section 9 (l2\_ mean 203.3 ps, latest late
225.7 ps, lsu\_ mean 204.1 ps at SS) and of 1.0 (203.0, 223.1 and 203.8 ps)
the same. A first port-figures call for 1.1 was made without the ECO's
settings and rebuilt build/eco1/flow by 1.0's rules; make eco-views then
rebuilt the ECO's final database from its unchanged repair stage (the
patched netlist's checksum as in section 1) before the figures of 1.1 were
taken. All sign-off and release results above came before that call.

5. Unchecked
============

The memory macros have a typical timing view only. The drop figures are
static. No interface owner's acceptance of the views of 1.1 is recorded.

.. ============================================================================
.. signoff-r5.rst : one-command sign-off from a clean checkout
.. ============================================================================

========================================
signoff-r5: Clean-Checkout Sign-off Run
========================================

1. Run
======

Commit 978b3b0 was cloned into a new folder beside the project's lock, with build/
linked to an empty folder, and the whole sign-off ran as one command::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It built the layout from synthesis (the outline held at 242.082 x 162.810 um), wrote
the views, ran the sign-off command with ``--record``, then the project's checks, the
checks of the views and the proof of the final netlist. It exited 0 after 39 min 37 s
of wall time, with 10.2 GB of peak memory. The sign-off command took 1,730 s of it.
The commit holds both RTL changes after the freeze (commits 4eab5c1 and d1fe025,
Diver-MMU Design Review, section 6). ``--record`` rewrote runs/signoff.csv, which is
committed with this record. The release bars ran afterwards on the same build
(section 6).

2. Sign-off command
===================

Every check passed or had nothing to judge. The closing lines of the report::

    PASS  mutants      2 of 2 items passed, 1730 s
        note: survivor 7 (all): rtl/diver_mmu_round_robin.sv:38: ...
        note: survivor 105 (control): rtl/diver_mmu_walk_entry.sv:135: ...
        note: survivor 107 (control): rtl/diver_mmu_walk_entry.sv:222: ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The checks that passed were lock, size, structure, design, bench, grid, coverage,
equiv, rtl, parasitics, electrical, slack, corners, placement, lvs, crossings,
macros, power, gatesim (22 of 22 runs on both netlists), routing, exceptions,
clocks, constrained, sdc, ir, drc, mutants and goals. The survivors of the mutant
draw are answered in runs/mutants.rst.

The main figures of the report are listed below.

====================================  ==========================================
Figure                                signoff-r5
====================================  ==========================================
setup slack, func SS / TT / FF        40.0 / 98.8 / 127.5 ps
setup slack, shift SS / TT / FF       362.7 / 698.0 / 887.3 ps
hold slack, func SS / TT / FF         42.8 / 26.6 / 14.8 ps
hold slack, shift SS / TT / FF        42.8 / 26.6 / 14.2 ps
clock arrival, core_clk SS / FF       203.9 / 126.7 ps (mean over registers)
clock skew, port skew                 15.6 ps, 9.3 ps
cells at synthesis, logic cells       47,111, 47,054 (11,094 registers)
die, core                             39,413 um2 (242.082 x 162.810 um),
                                      37,683 um2
utilization after routing             55.5%
power, workload at TT                 45.5 mW (macros 23.0 mW, clock 5.1 mW)
drop, sign-off's own at 1.0 times     1.85% (12.9 mV)
wire length, vias                     566,114 um, 647,064
router and DRC violations             0, 0
lines, branches covered               99.2%, 98.3%
mutants caught, all and control       29 of 30, 18 of 20
hit latency, throughput               9 cycles worst, 100%
====================================  ==========================================

3. Worst path of each class
===========================

``make path-classes`` timed the final database of this build in each mode and
corner, one session each, with the sign-off command's parasitics of that corner
(build/signoff/diver_mmu/parasitics). Its worst slacks differ from the sign-off
command's by under 1 ps (40.7 against 40.0 ps setup, 13.7 against 14.2 ps hold),
since it reads the kit's libraries unchanged. The shift constraints define no
cfg_clk, and scan_en is held at 0 in func mode, so those classes read none there.

Setup:

=====  ======  ===========  =========  ============================================  =================================================
Mode   Corner  Class        Slack      End point                                     Start point
=====  ======  ===========  =========  ============================================  =================================================
func   SS      register     78.0 ps    u_pipeline.stage4_key_host[31]/D              u_pipeline.stage3[77]/QN
func   SS      macro read   120.6 ps   u_walk_queue.g_entry[4].u_entry.state[2]/D    u_group_cache.g_data[7].u_data.u_macro/rd_out[21]
func   SS      into macro   314.3 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  u_bist.bist_active/QN
func   SS      port input   40.7 ps    u_bist.start_sampled/D                        bist_start
func   SS      port output  70.8 ps    bist_fail[6]                                  u_bist.bist_fail[6]/QN
func   SS      scan enable  none       -                                             -
func   SS      divider      77.5 ps    u_pipeline.stage4_key_host[32]/D              u_config.guest_hpt_base[8]/QN
func   TT      register     413.7 ps   u_pipeline.stage4_key_host[31]/D              u_pipeline.stage3[77]/QN
func   TT      macro read   386.7 ps   u_walk_queue.g_entry[4].u_entry.state[1]/D    u_group_cache.g_data[4].u_data.u_macro/rd_out[2]
func   TT      into macro   594.4 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  u_bist.bist_active/QN
func   TT      port input   101.4 ps   u_bist.start_sampled/D                        bist_start
func   TT      port output  113.3 ps   bist_fail[4]                                  u_bist.bist_fail[4]/QN
func   TT      scan enable  none       -                                             -
func   TT      divider      406.7 ps   u_pipeline.stage4_key_host[32]/D              u_config.guest_hpt_base[8]/QN
func   FF      register     576.1 ps   u_pipeline.stage4_key_host[34]/D              u_pipeline.stage3[77]/QN
func   FF      macro read   521.2 ps   u_walk_queue.g_entry[6].u_entry.state[1]/D    u_group_cache.g_data[0].u_data.u_macro/rd_out[46]
func   FF      into macro   754.9 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  u_bist.bist_active/QN
func   FF      port input   127.8 ps   u_bist.start_sampled/D                        bist_start
func   FF      port output  132.6 ps   bist_fail[4]                                  u_bist.bist_fail[4]/QN
func   FF      scan enable  none       -                                             -
func   FF      divider      579.6 ps   u_pipeline.stage4_key_host[34]/D              u_config.guest_hpt_base[8]/QN
shift  SS      register     1327.5 ps  u_pipeline.stage4_key_host[32]/D              u_config.guest_hpt_base[8]/QN
shift  SS      macro read   1370.6 ps  u_walk_queue.g_entry[4].u_entry.state[2]/D    u_group_cache.g_data[7].u_data.u_macro/rd_out[21]
shift  SS      into macro   363.4 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  SS      port input   967.9 ps   u_port.allocated[3]/D                         lsu_req_valid
shift  SS      port output  977.5 ps   lsu_req_ready                                 u_bist.bist_pending/QN
shift  SS      scan enable  363.4 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  SS      divider      none       -                                             -
shift  TT      register     1656.7 ps  u_pipeline.stage4_key_host[32]/D              u_config.guest_hpt_base[8]/QN
shift  TT      macro read   1636.7 ps  u_walk_queue.g_entry[4].u_entry.state[1]/D    u_group_cache.g_data[4].u_data.u_macro/rd_out[2]
shift  TT      into macro   698.8 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  TT      port input   1134.5 ps  u_port.allocated[3]/D                         lsu_req_valid
shift  TT      port output  1131.2 ps  lsu_req_ready                                 u_bist.bist_pending/QN
shift  TT      scan enable  698.8 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  TT      divider      none       -                                             -
shift  FF      register     1826.1 ps  u_pipeline.stage4_key_host[34]/D              u_pipeline.stage3[77]/QN
shift  FF      macro read   1771.2 ps  u_walk_queue.g_entry[6].u_entry.state[1]/D    u_group_cache.g_data[0].u_data.u_macro/rd_out[46]
shift  FF      into macro   888.1 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  FF      port input   1222.0 ps  u_port.allocated[3]/D                         lsu_req_valid
shift  FF      port output  1219.6 ps  lsu_req_ready                                 u_bist.bist_pending/QN
shift  FF      scan enable  888.1 ps   u_group_cache.g_data[7].u_data.u_macro/we_in  scan_en
shift  FF      divider      none       -                                             -
=====  ======  ===========  =========  ============================================  =================================================

Hold:

=====  ======  ===========  ========  ====================================================  ============================================
Mode   Corner  Class        Slack     End point                                             Start point
=====  ======  ===========  ========  ====================================================  ============================================
func   SS      register     42.8 ps   u_walk_queue.g_entry[14].u_entry.state[1]/SI          u_walk_queue.g_entry[14].u_entry.state[0]/QN
func   SS      macro read   159.7 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
func   SS      into macro   114.7 ps  u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
func   SS      port input   46.3 ps   u_port.skid[69]/D                                     lsu_req_ea[43]
func   SS      port output  77.4 ps   bist_fail[8]                                          u_bist.bist_fail[8]/QN
func   SS      scan enable  none      -                                                     -
func   SS      divider      53.4 ps   u_config.read_pending/SI                              u_config.cfg_rdata[31]/QN
func   TT      register     26.6 ps   u_walk_queue.g_entry[14].u_entry.state[1]/SI          u_walk_queue.g_entry[14].u_entry.state[0]/QN
func   TT      macro read   167.9 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
func   TT      into macro   59.0 ps   u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
func   TT      port input   25.6 ps   u_bist.start_sampled/D                                bist_start
func   TT      port output  53.9 ps   bist_fail[8]                                          u_bist.bist_fail[8]/QN
func   TT      scan enable  none      -                                                     -
func   TT      divider      30.0 ps   u_config.read_address[1]/D                            cfg_araddr[3]
func   FF      register     15.0 ps   u_pipeline.steer[72]/SI                               u_pipeline.steer_queue[72]/QN
func   FF      macro read   172.1 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
func   FF      into macro   26.2 ps   u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
func   FF      port input   13.7 ps   u_axi_read.beat_data[146]/D                           l2_rdata[146]
func   FF      port output  29.0 ps   bist_fail[9]                                          u_bist.bist_fail[9]/QN
func   FF      scan enable  none      -                                                     -
func   FF      divider      15.2 ps   u_config.read_pending/SI                              u_config.cfg_rdata[31]/QN
shift  SS      register     42.8 ps   u_walk_queue.g_entry[14].u_entry.state[1]/SI          u_walk_queue.g_entry[14].u_entry.state[0]/QN
shift  SS      macro read   159.7 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
shift  SS      into macro   114.7 ps  u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
shift  SS      port input   46.8 ps   u_port.skid[69]/D                                     lsu_req_ea[43]
shift  SS      port output  63.6 ps   bist_fail[8]                                          u_bist.bist_fail[8]/QN
shift  SS      scan enable  74.5 ps   u_walk_queue.g_entry[15].u_entry.walk_address[12]/SE  scan_en
shift  SS      divider      none      -                                                     -
shift  TT      register     26.6 ps   u_walk_queue.g_entry[14].u_entry.state[1]/SI          u_walk_queue.g_entry[14].u_entry.state[0]/QN
shift  TT      macro read   167.9 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
shift  TT      into macro   59.0 ps   u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
shift  TT      port input   27.2 ps   u_bist.start_sampled/D                                bist_start
shift  TT      port output  42.6 ps   bist_fail[8]                                          u_bist.bist_fail[8]/QN
shift  TT      scan enable  51.6 ps   u_walk_queue.g_entry[15].u_entry.walk_address[12]/SE  scan_en
shift  TT      divider      none      -                                                     -
shift  FF      register     15.0 ps   u_pipeline.steer[72]/SI                               u_pipeline.steer_queue[72]/QN
shift  FF      macro read   172.1 ps  u_pipeline.lsu_rsp_rpn[7]/D                           u_host_cache.u_host.u_macro/rd_out[7]
shift  FF      into macro   26.2 ps   u_host_cache.u_host.u_macro/addr_in[3]                u_bist.bist_address[3]/QN
shift  FF      port input   13.7 ps   u_axi_read.beat_data[146]/D                           l2_rdata[146]
shift  FF      port output  29.0 ps   bist_fail[9]                                          u_bist.bist_fail[9]/QN
shift  FF      scan enable  36.1 ps   u_walk_queue.g_entry[15].u_entry.walk_address[12]/SE  scan_en
shift  FF      divider      none      -                                                     -
=====  ======  ===========  ========  ====================================================  ============================================

4. Project's checks
===================

The checks of ``make checks``, ``make views-check`` and the proof of the final
netlist ran on the same build in the same command, and all passed::

    PASS floorplan 17 items, utilisation 53.23% (7737 um2 cells, 12313 um2 macros,
         core 237.7 x 158.4 um); scan_swapped 11091 scan flops at the first floorplan
    PASS clock_tree insertion 225.6 ps (divided 224.4 ps), skew 59.3 ps
    PASS vt_share 1.2% SLVT (629 of 54143 logic cells; tap 6227 fill 506417 decap 0 apart)
    PASS ir 2.651% worst (hit_fill VDD), hit-and-fill 74.0 mW, shift 56.6 mW at 1.25x
    PASS scan_shift 16 chains, 2808 shifts a group, rotation 0 1 2 3, capture in all 4 groups
    PASS bist_netlist netlist, start x: 10 of 10 macros pass, started by pin and by register
    PASS reset_x netlist: 12 outputs known from cycle 24 of reset to 64 cycles after release
    PASS view_lef 7 items, 646 pins on their sides, 9 layers covered, 20 bumps on their
         rails' M9 pins
    PASS view_liberty 17 items, 6 models, every port with its direction and arcs
    PASS view_timing handed-off SDC within 1.32 ps of the own constraints, models within
         2.5 ps of the layout at the ports
    PASS view_chains 4 items, 16 chains, 11091 registers, as simulated
    PASS netlist_equiv build/views/diver_mmu.v equal to the RTL with scan_en held at 0

The last line is quoted under the label netlist_equiv, which the proof prints
from release 1.1 on. The run printed the same verdict under the checker's name.

The drop check gave, at 1.25 times each workload, with the bump feed points of
signoff/diver_mmu_power.toml:

========  ====  ========  =======  =======
Workload  Rail  Power     Drop     Drop
========  ====  ========  =======  =======
hit_fill  VDD   74.0 mW   18.6 mV  2.65%
hit_fill  VSS   74.0 mW   15.4 mV  2.20%
shift     VDD   56.6 mW   15.3 mV  2.19%
shift     VSS   56.6 mW   16.9 mV  2.42%
========  ====  ========  =======  =======

The clock tree check gave, at SS, FF and TT, the same figures in both modes:

=======  ========  =====  =================  =======
Corner   Set       Sinks  Arrival            Skew
=======  ========  =====  =================  =======
SS       direct    10809  166.3 to 225.6 ps  59.3 ps
SS       divided   295    220.9 to 224.4 ps  3.5 ps
TT       direct    10809  126.2 to 172.3 ps  46.0 ps
TT       divided   295    163.9 to 167.5 ps  3.6 ps
FF       direct    10809  105.0 to 143.0 ps  38.0 ps
FF       divided   295    131.8 to 135.6 ps  3.8 ps
=======  ========  =====  =================  =======

The drop check that takes every group-cache macro as accessed in every cycle
(runs/ir-01.rst) was not run on this layout.

5. Views
========

The views read as their users would read them (Diver-MMU Chip Integration,
section 8), with these lines from ``make views-check``::

    ok   side lsu_*: 164 pins on the west edge on M4, 6.25 to 72.59 um along it
    ok   side l2_*: 334 pins on the east edge on M4, 6.25 to 72.59 um along it
    ok   side the rest: 148 pins on the south edge on M5, 21.76 to 234.73 um along it
    ok   obstructions: layers used by the layout M1 M2 M3 M4 M5 M6 M7 M8 M9, each
         covered over the whole die
    ok   supply: VDD 22 and VSS 22 straps on M9; 20 bumps at 50 um (10 VDD, 10 VSS),
         each pad on a pin of its rail; 196 of 196 feed points on their rail's pins
    ok   func SS arcs: clock pin clk; setup and hold at 410 inputs, clock to output at
         173 outputs; none at 62 (...)
    ok   shift SS arcs: clock pin clk; setup and hold at 427 inputs, clock to output at
         188 outputs; none at 30 (...)
    ok   cfg_phase corners: late clock to output FF 202.3 ps, TT 262.1 ps, SS 368.8 ps
    ok   pins: 16 chains, chain_N from scan_in[N] to scan_out[N], 11091 registers,
         693 to 694 a chain
    ok   shift: lengths and groups as the shift simulation ran them

The timing check of the views gave, in ps:

=====  ======  =====  ===========  ==========  =========  =========
Mode   Corner  Check  Own          Handed-off  Model      Layout
                      constraints  SDC         at ports   at ports
=====  ======  =====  ===========  ==========  =========  =========
func   SS      setup  39.19        39.19       41.66      39.19
func   SS      hold   44.46        44.46       46.75      47.54
func   TT      setup  97.19        96.60       99.33      97.19
func   TT      hold   27.64        27.64       28.18      29.34
func   FF      setup  126.40       125.28      128.55     126.40
func   FF      hold   13.88        15.20       12.31      13.88
shift  SS      setup  346.67       346.67      348.88     346.67
shift  SS      hold   44.46        44.46       47.07      47.86
shift  TT      setup  687.01       687.58      688.92     687.01
shift  TT      hold   27.64        27.64       28.61      29.76
shift  FF      setup  879.93       880.64      881.90     879.93
shift  FF      hold   13.83        13.53       12.26      13.83
=====  ======  =====  ===========  ==========  =========  =========

These come from the flow's own extraction of the views (build/views/diver_mmu.spef),
so they differ from the sign-off command's by under 1 ps at SS. The models stand
within 2.5 ps of the layout at the ports: up to 2.5 ps optimistic for setup, and
up to 1.6 ps pessimistic for hold at FF. The handed-off SDC is written at SS and
counts its budgets from the SS reference register, which arrives up to 1.3 ps
away from each other corner's own choice.

6. Release bars
===============

``make release THREADS=8`` then ran the sign-off command with ``--release`` on the
same build, in a folder of its own, against the runs/signoff.csv that the first run
had written. It took 26 min 44 s and passed, with the same figures::

    PASS  mutants      2 of 2 items passed, 1592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Its report marks the run as a release, with no check left out. signoff/pending holds
no row.

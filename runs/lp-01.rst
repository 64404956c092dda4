.. ============================================================================
.. lp-01.rst : power by part of the grade, and gate duty of release 1.3
.. ============================================================================

==========================================================
lp-01: Power by Part and Clock Gate Duty for Release 1.3
==========================================================

1. Runs
=======

Four runs made the figures of this record, and two scratch syntheses add
to the gating report (section 5). The last three use the whole hit-and-fill
workload run at 1.111 ns.

- **lp-base-01.** ``make f900-views THREADS=8`` and ``make eco-views
  THREADS=4`` on an empty build folder, at commit 5706143, whose design files
  for 1.0, 1.1 and 1.2 are those of the release commit 79aed15. make
  check-sums then found 1.0's and 1.1's five recorded sums equal. The
  grade's synthesized netlist, final DEF and GDS (dates cleared) were added
  to runs/release_sums.txt from this build, before any file of release 1.3
  was in the tree, and make check-sums found 8 of 8 equal after the tools
  changes of commit a2eae12 (synthesis ran again and gave the same netlist,
  so no layout stage ran).

  ====================================  ================================================================
  File                                  SHA-256
  ====================================  ================================================================
  build/f900/flow/1_synth.v             1772f76d9bc31d71896b2196134f9ebeb1e3c7cb5caf1542834e2717fb91dcb6
  build/f900/flow/6_final.def           cf36403abcc0ee16e790ea1aa019d75039a41590e8ab8956c3a4b906b60ec3fb
  build/f900/views/diver_mmu.gds        9dac52489fc85a239827a8bc6cd13b09910051384f1f0fd9f36496aeb41904e8
  (dates cleared)
  ====================================  ================================================================

- **f900-power.** ``signoff run signoff/diver_mmu_f900.toml -j 4 --only power
  --out build/signoff/f900-power`` on the grade's build (build/f900), which was
  remade from the design files of commit 79aed15. No later commit changes
  them, and the remade synthesized netlist has the checksum that the
  floorplan stage's stamp records. The power check passed 3 of 3 items in
  321 s and gave 51.65 mW again (51.6503 mW, as in signoff-r11).
- **f900-checks.** ``make f900-checks THREADS=4`` on the same build, 12 min
  45 s. Every project check of the grade passed with the figures of
  signoff-r11. The drop check's power session wrote the instance power of the
  workload and one IR_MACRO line for each macro.
- **lp-duty.** ``scripts/workload_vcd.sh`` with DESIGN_JSON=lp/design.json on
  release 1.3's synthesized netlist (build/lp/flow/1_synth.v, synthesized
  from the sources of commit bca2072, sha256 3c8e2aa2), with
  ``+period_ns=1.111 +vcd_whole``. The run ended with BENCH PASS and the
  grade's own result lines (34,618 checks, 5,084 requests answered, cycle
  8,968), as expected for a function that is the grade's cycle for cycle.
  scripts/gate_duty.py read its VCD, and tools/gating_report.py read the
  register record and log of the same synthesis.

The project's scripts then ran as follows, with VCD the file that lp-duty
wrote::

    python3 scripts/power_split.py --signoff build/signoff/f900-power/report.json \
        --instances build/checks/f900/ir/hit_fill.power.tsv \
        --drop-log build/checks/f900/ir/hit_fill.power.log \
        --netlist build/f900/views/diver_mmu.v --period-ns 1.111
    python3 scripts/gate_duty.py --netlist build/lp/flow/1_synth.v --vcd VCD
    python3 tools/gating_report.py --record build/lp/flow/synth_registers.tsv \
        --log build/lp/flow/1_synth.log

Each script ends in a PASS or FAIL line, and each was seen to fail on a bad
input (a report whose power check had not passed, a log without IR_MACRO lines, a
scope without the gates' nets, a synthesis log without the gate summary).
The runs and the scripts printed::

    PASS  power        3 of 3 items passed, 321 s
    figures: power_mw=51.65
    PASS ir 2.684% worst (shift VSS), hit-and-fill 84.2 mW, shift 62.9 mW at 1.25x, ...
    PASS ir 2.754% worst (hit_fill VSS), hit-and-fill 99.5 mW, shift 62.9 mW at 1.25x, ...
    PASS workload_vcd 9964.3 ns from 0.0 ns in .../activity.vcd, the whole run
    PASS power_split 51.65 mW in 6 parts, flip-flops 13.17 mW
    PASS gate_duty 618 gates, 6781 of 11143 registers behind functional gates, mean duty 6.5%, 31 at or above 90%
    PASS gating_report 4362 of 11143 registers ungated: 2064 without an enable, 2298 with one
         (194 small sets and 585 late or untimed by the log, 1519 with no reason given)

2. Power of the Grade by Part
=============================

scripts/power_split.py gives the grade's power at TT in six parts, listed
below. The rows sum to the sign-off figure.

==============================  =========  ==================================================
Part                            mW at TT   Derivation
==============================  =========  ==================================================
macros, clock pins              24.212     1.345 pJ on each rising and each falling edge of
                                           clk in the kit's Liberty of all three macros,
                                           charged whether or not the macro is enabled:
                                           2.690 pJ / 1.111 ns = 2.421 mW a macro, times 10
macros, leakage and other pins  1.523      sign-off's macro group (25.736 mW) less the clock
                                           pins; 1.289 mW of it is Liberty leakage (128.9 uW
                                           a macro), 0.234 mW the other pins
flip-flops                      13.173     share of the 19.691 mW left over, by the drop
                                           check's dynamic power of SDFH* and DFF* cells
clock tree                      6.180      sign-off's clock group (6.194 mW) less the 0.014 mW
                                           leakage of the tree's cells
logic and buffers               6.518      the rest of the 19.691 mW, by the drop check's
                                           dynamic power of every other cell
cell leakage                    0.043      sign-off's leakage (1.332 mW) less the macros'
**total**                       51.650     sign-off figure of f900-power
==============================  =========  ==================================================

The 19.691 mW is the sign-off total less the macros, the tree and the cell
leakage. It is shared out by the drop check's instance power of f900-checks,
split by cell kind as below. The clock network is traced in the final netlist
from the clk port through buffers and clock gates, and holds 354 cells
(349 clock buffers, the four group gates and the divider gate).

====================================  ============  ============
Kind in the drop check                Dynamic, mW   Leakage, mW
====================================  ============  ============
flip-flops (SDFH*, DFF*)              13.370        0.0041
clock network (buffers, ICG)          6.351         0.0142
logic and buffers                     6.615         0.0248
====================================  ============  ============

The flops take 66.9% of the dynamic power of flops and logic. The drop check
counts 26.38 mW in cells against sign-off's 25.91 mW, since it has the flow's
parasitics and a run of its own (9,964 ns from reset, where sign-off's power
counts 9,764 ns), so only this share is taken from it. Its
cells leak 0.0431 mW against sign-off's 0.0432 mW. As a check, sign-off's own
groups give 13.271 mW to sequential cells and 6.450 mW to combinational
cells, leakage included, within 0.1 mW of the two derived rows.

The release plan's split (design review row LP-05) is compared with this run
below. Its first version summed to 53.1 mW because it counted the macros'
leakage twice and overstated their other pins.

==============================  ============  ============
Part                            Plan, mW      lp-01, mW
==============================  ============  ============
macros, clock pins              24.2          24.21
macros, leakage and other pins  1.5           1.52
flip-flops                      13.4          13.17
clock tree                      6.2           6.18
logic and buffers               6.4           6.52
cell leakage                    0.04          0.04
==============================  ============  ============

3. Macro Enable Duty
====================

The chip enable (ce_in) duty of each macro in the whole workload run is listed
below. The grade's figure is the share of time that ce_in is high (IR_MACRO
lines of f900-checks). Release 1.3's is the share of core clock edges at which
the macro's clock gate pulses (lp-duty).

=============================================  ========  =============  ================
Macro                                          Cell      Grade, ce_in   1.3, gate pulses
=============================================  ========  =============  ================
u_group_cache.g_data[0] to [7].u_data.u_macro  256x128   0.768 each     6,885 of 8,969
                                                                        (76.8%) each
u_group_cache.u_tag.u_macro                    256x34    0.768          6,885 (76.8%)
u_host_cache.u_host.u_macro                    256x64    0.159          1,421 (15.8%)
=============================================  ========  =============  ================

The host-cache macro is enabled in 15.8% of cycles, about half the 29% share
of guest hot pages. At the kit's clock-pin energy the macro gates would
remove 9 x 2.421 x 0.232 = 5.06 mW on the group cache and 2.421 x 0.842 =
2.04 mW on the host cache, before the gates' own power. This is an estimate
from the Liberty figure, not a measurement of release 1.3.

4. Register Clock Gates
=======================

Synthesis of release 1.3 keeps 11,143 registers. Three of them
(u_clock_control.rotation[1:0] and test_mode_sampled) are clocked by clk
itself, and the 11,140 others become the scan flops. By the register record,
9,079 hold under an enable and 6,781 of those sit behind the 603 functional
gates (clockgate$_1 to clockgate$_603, 8 to 12 bits each). That is 74.7% of
the registers with an enable and 60.9% of all registers (60.9% of the scan
flops). The other 4,362 stay behind their group gate or the divider gate,
or on clk itself (section 5).

The functional gates open at 6.5% of core clock edges in the bit-weighted
mean (6.4% unweighted), from 8,969 rising edges of clk in 9,964.3 ns. Each
gate's output pulses and its enable sampled before each edge agree exactly.
The gates fall into the duty ranges below.

================  ========  ==========
Duty              Gates     Registers
================  ========  ==========
below 1%          404       4,492
1% to 10%         168       1,932
10% to 90%        0         0
90% and above     31        357
================  ========  ==========

The gated registers of each unit and their mean duty are listed below.

==============  ==========  =============
Unit            Registers   Mean duty
==============  ==========  =============
u_walk_queue    4,665       5.9%
u_slb           1,760       0.01%
u_pipeline      348         47.8%
u_bist          8           0.01%
==============  ==========  =============

The four group gates pulse at every core edge (8,969 of 8,969) and the
divider gate at 4,498 (50.2%). The 31 gates at or above 90% hold two banks:

=========================  ======  ==========  ================================================
Gates                      Duty    Registers   Registers behind them
=========================  ======  ==========  ================================================
clockgate$_16 to $_30      95.6%   174         u_pipeline.steer[174:0] except steer[173],
                                               which has no enable
clockgate$_31 to $_45      90.2%   172         u_walk_queue.replay_candidate[171:0]
clockgate$_46              90.2%   11          u_walk_queue.replay_candidate[172],
                                               replay_candidate_stage1, replay_index[7:0],
                                               replay_read
=========================  ======  ==========  ================================================

These two banks load in nearly every cycle, so their gates save little of the
flops' clock power and add their own. They were empty of exceptions in this
synthesis, and from this record on lp/gating_except.txt lists them, so they
keep their multiplexers (runs/lp-02.rst).

5. Registers Left Ungated
=========================

tools/gating_report.py lists the 4,362 ungated registers by unit. It reads
synthesis's own register record and log, so it stands in tools/. The record
gives the cell form of each register, so it tells a register without an
enable from one whose enable kept its multiplexer.

================  ======  ======  ==========  ================
Unit              Kept    Gated   No enable   Enable, ungated
================  ======  ======  ==========  ================
(top)             1       0       1           0
u_axi_read        320     0       265         55
u_bist            43      8       17          18
u_clock_control   10      0       10          0
u_config          297     0       6           291
u_error_record    48      0       1           47
u_group_cache     572     0       307         265
u_host_cache      341     0       84          257
u_pipeline        1,938   348     746         844
u_port            208     0       14          194
u_slb             1,781   1,760   1           20
u_walk_queue      5,584   4,665   612         307
**all**           11,143  6,781   2,064       2,298
================  ======  ======  ==========  ================

The reasons are counted below. Only the synthesis log's summary of the clock
gates gives the small sets and the late or untimed enables, and for the whole
design alone: 603 gates for 6,781 bits, none of which keeps a multiplexer, no
gate for 194 bits in small sets and none for 585 with a late or untimed
enable.

==========================  ==========  ==========================================
Reason                      Registers   Source
==========================  ==========  ==========================================
no enable                   2,064       record, cell form without an enable
enable, small set           194         log, whole design
enable, late or untimed     585         log, whole design
enable, no reason given     1,519       record less the log's two counts
==========================  ==========  ==========================================

Two further syntheses of the same sources in a scratch folder, outside the
flow, place some of these. With the fewest bits per gate at 1 in place of 8,
synthesis built 658 gates for 6,964 bits and left 11 bits in small sets. The
183 bits that gained a gate are the small fields of each walk-queue entry
(beat_count, bus_error, ended_fault, replay_fault and segment_found, 10 bits
in each of 18 entries) and u_bist.element (3 bits). With the core clock at
2,222 ps, synthesis again built 603 gates for 6,781 bits and still left 585
bits with a late or untimed enable, so none of them is left out for lateness
at 1,111 ps. The other 2,115 ungated registers with an enable hold the last
11 bits in small sets, the 585 and the 1,519, and neither the record nor the
log says which is which. They include u_pipeline's stage registers (844),
u_config's registers on cfg_clk (291), u_port's front and skid buffers (194)
and the valid bits of both caches (256 each).

6. Not Run or Left Open
=======================

The duty of the gates was measured on the synthesized netlist, without
layout, clock tree or scan. The copies of the gates that placement makes by
group (clockgate$_N_groupG) are not in it, and gate_duty.py was not run on
release 1.3's final netlist. The power of release 1.3 was not measured in
this record, and its macro figure in section 3 is an estimate. The power
figures rest on the macros' Liberty, which sign-off marks as an estimate,
and on a run without cell delays, so glitch power is left out. The reason
for 1,519 ungated registers with an enable remains open.

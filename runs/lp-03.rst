.. ============================================================================
.. lp-03.rst : registers with an enable that release 1.3 leaves ungated
.. ============================================================================

=====================================================
lp-03: Ungated Registers with an Enable, by Cause
=====================================================

1. Runs
=======

Release 1.3's synthesis (build/lp/flow, netlist sha256 96caf56a, the one
recorded in runs/release_sums.txt) keeps 11,143 registers. 6,424 sit behind
572 register clock gates, 2,064 have no enable, and 2,655 have an enable and
no gate. The clock-gate summary of the synthesis log accounts for 194 of the
2,655 as bits in small sets and 585 as late or untimed enables, and gives no
reason for the other 1,876 (runs/lp-02.rst, section 9).

tools/gating_report.py now reads the stage netlist that synthesis writes
before mapping (build/lp/flow/stages/cells.v), in which every register still
has its enable net. It groups the registers by that net and clock into
banks, follows each enable's logic back to registers and ports, and sorts
every ungated register with an enable by cause. It read the build's files
as they are, and gave::

    ungated registers with an enable, by cause and width of the bank that shares the enable
      cause                                  8 bits or more    3 to 7 bits    1 or 2 bits    all
      listed as an exception                            358              0              0    358
      behind a gate with a generated clock              250             33              8    291
      enable reads an untimed input                    1217             58            537   1812
      no cause found                                      0            183             11    194
      no cause found, narrower than 8 bits: 194, equal to the log's small sets (194)
    PASS gating_report 4719 of 11143 registers ungated: ... 2461 of 2655 with an enable have a cause in the stage netlist

The causes were then tested by trial syntheses (section 3) and by a probe of
about 50 lines of SystemVerilog, each in a scratch folder. No design file
changed.

2. Causes
=========

Every register whose enable has a cause sits in one of the first five rows
below. The log's 194 small sets are the last row, and its 585 late or
untimed enables and 1,876 without a reason are together the other 2,461.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Cause
     - Registers
     - Banks
     - In the trials
   * - Enable reads test_mode, bank of 8 bits or more
     - 1,217
     - pipeline stages 1 to 5 (842), port front and skid (190), read
       address and ID (54), error record (47), replay mask and three turn
       pointers of the walk queue (72), BIST result (12)
     - t6: 1,170 gated; the error record's 47 stay ungated, and t6's log
       counts 48 bits as late or untimed
   * - Enable reads test_mode, bank of 3 to 7 bits
     - 58
     - walk entry state (54), SLB victim (4)
     - t6: small sets; t7: gated
   * - Enable reads test_mode, 1 or 2 bits
     - 537
     - group-cache and host-cache valid bits (512), SLB valid (16), 9 others
     - ungated in every trial
   * - Behind the divider gate (cfg_clk)
     - 291
     - configuration registers, AXI4-Lite address, data and response
       registers
     - ungated in every trial
   * - Listed in lp/gating_except.txt
     - 358
     - steering slot (174), replay candidate with its index and read (184)
     - t9: 357 gated, as in runs/lp-02.rst; the 358th shares the replay
       mask's enable, which reads test_mode (t8: all 358 gated)
   * - Bank narrower than LP_GATE_MIN_BITS, no other cause
     - 194
     - walk entry fault, beat count, bus error and segment flags (180), BIST
       element and sequence (4), macro fail flags (10)
     - t4 (least width 1): 183 gated
   * - **All**
     - **2,655**
     -
     -

The test_mode cause is the largest. Each of these registers is written in
an always block with a reset branch. It either holds while the reset is
asserted (the pipeline's fields) or is cleared by it (the valid bits), so
its enable contains the core reset or the configuration reset, and that
reset passes test_mode's bypass (core_reset_n is the synchronised reset or
test_mode). The synthesis constraints leave test_mode without an input
delay and under a false path, because the pin is static in both signed-off
modes. An enable that reads an input without timing keeps its multiplexer,
and synthesis then gives no gate to any bit of that bank. In pipeline
stages 3 to 5 (522 bits) the released reset is the whole enable, since the
fields load in every cycle outside reset. In stages 1 and 2 (320 bits) the
enable is the released reset with hold low.

The registers on cfg_clk sit behind the divider gate, on the clock that the
constraints generate at the gate's output. Synthesis takes no enable there:
the probe with one bank behind a gate with a generated clock at its output
got no gate, and the same bank behind the same gate without the generated
clock got one. No enable
of this row was gated in any trial.

A bank of one or two bits was never gated, not even at a least width of 1
(t4, t7). The valid bits of both caches and of the SLB are written one bit at
a time, at the index of the fill, so each bit has an enable of its own.

3. Trials
=========

Each trial ran tools/synth_lp.tcl, the release's synthesis, with the
settings of lp/stages.mk and one change in a scratch copy of the
constraints or the script. t0, with no change, wrote build/lp's netlist
byte for byte (96caf56a). The table gives the log's summary and cell count,
and synthesis's own estimate of the slack.

=====  ===================================  =====  ======  =====  =====  ======  ==============
Trial  Change from release 1.3              Gates  Gated   Small  Late   Cells   Clock
=====  ===================================  =====  ======  =====  =====  ======  ==============
t0     none                                 572    6,424   194    585    38,473  -62 ps
t1     test_mode false path removed         572    6,424   194    585    38,473  -62 ps
t2     test_mode held at 0 by case          572    6,424   194    585    38,449  -72 ps
       analysis, in place of the false
       path
t3     core clock at 2,000 ps               572    6,424   194    585    38,284  met
t4     least bank width 1                   627    6,607   11     585    38,531  -62 ps
t5     the reset inputs named to synthesis  572    6,424   194    585    38,418  -68 ps
t6     test_mode input delay 0 ps at the    675    7,622   789    48     37,516  -54 ps, cfg_clk
       core clock, in place of the false                                         -93 ps
       path
t7     t6 at least bank width 1             749    7,863   548    48     37,297  as t6
t8     t6 without lp/gating_except.txt      706    7,980   789    48     37,203  as t6
t9     without lp/gating_except.txt         603    6,781   194    585    38,369  -72 ps
=====  ===================================  =====  ======  =====  =====  ======  ==============

Neither the false path (t1, t2), the clock (t3) nor the way synthesis finds
the reset (t5) moved a bit. t1 wrote t0's netlist byte for byte, and so did
a trial with synthesis's check of unknown values turned off. Only an input
delay on test_mode (t6) gated the banks whose enables read it, and it took
957 cells off.
The log of t6 counts 28 gated bits more than its register record, because
synthesis removes 28 unused bits of stage 1 after gating, so
tools/gating_report.py fails t6 to t8 on its check of the gate count. The
same input delay made synthesis's estimate miss cfg_clk by 93 ps on paths
from test_mode, which t0 does not time.

The probe gave the same result on a bank of 16 bits whose enable reads a
reset with a test_mode bypass. It got no gate while test_mode had no input
delay, with or without the false path, and got one with an input delay or
with the bypass taken out. t9 repeats the synthesis of runs/lp-02.rst,
section 2, at 8 bits, and wrote the netlist of runs/lp-01.rst (3c8e2aa2).

4. What a later release could gate
==================================

The enable duty that decides whether a gate pays was measured for one bank
only. In the whole hit-and-fill workload run (lp-duty, runs/lp-01.rst), hold
was 1 at 3,450 of the 8,969 rising edges at its register (38.5%), so the
enable of pipeline stages 1 and 2 is on at 61.5% of edges, under the 90%
at which lp/gating_except.txt leaves a bank ungated. The power that each
change below would save was not estimated.

- Pipeline stages and the other banks of the test_mode rows. The fields can
  be written in an always block without the reset branch, so that the
  reset no longer enters their enable. Stages 3 to 5 then have no enable at
  all, and lose their 522 hold multiplexers without a gate, since a gate
  there would open in every cycle. Stages 1 and 2 (320 bits), the port's
  front and skid (190), the read address (54) and the walk queue's pointers
  (72) then have enables that synthesis can gate, as t6 shows for the same
  banks. Giving test_mode an input delay in the synthesis constraints alone
  (t6) gates these banks without an RTL change, but it also gates stages 3
  to 5, which would then have to join the exception list, and its paths
  into cfg_clk need their own constraint.
- Configuration registers (291). They load only on AXI4-Lite writes, at
  half the core clock. Since synthesis gives no gate behind the divider
  gate, each register bank would need a clock gate instance of the RTL's
  wrapper, as the macro gates of release 1.3 have, with the decoded write
  as its enable.
- Valid bits (528). A bank forms only if the bits are written by rows, for
  example a row of 16 bits under one row enable with the bit chosen in the
  data. That changes the caches' and the SLB's RTL. The reset clears these
  bits, so a row enable reads test_mode too and also needs the input delay
  of t6.
- The error record (47) stays ungated even in t6, and loads only on a bus
  error. ECO 2 adds to this record in the metal layers only, so it stays as
  it is in release 1.4.
- Banks narrower than 8 bits (252 in the test_mode and last rows) stay
  ungated. A least width below 8 gates most of them, but runs/lp-02.rst,
  section 2, shows that narrower banks cost clock-tree skew.
- The exception list stays as chosen in runs/lp-02.rst, section 3.

5. Commands
===========

The gating report ran on the build as below, and make lp-sources gave the
patched RTL that the trials read::

    python3 tools/gating_report.py --record build/lp/flow/synth_registers.tsv \
        --log build/lp/flow/1_synth.log --stage build/lp/flow/stages/cells.v \
        --except-list lp/gating_except.txt --min-bits 8 --untimed test_mode \
        --generated-gate u_clock_control.u_divider_gate --out ungated.tsv
    make lp-sources

Each trial ran the synthesis command of tools/tools.mk on
tools/synth_lp.tcl with THREADS=4, in a folder of its own (SYNTH_DIR), with
RTL_FILES from lp/design.json, SYNTH_SDC, CLOCK_GATE_MIN_BITS and
CLOCK_GATE_EXCEPT as lp/stages.mk sets them but for the trial's change, and
the other variables that the Makefile exports for synthesis. Hold's duty was
counted by a one-off scan of the QN and clock pins of its register in
build/checks/lp/workload/activity.vcd.

The new part of the report was seen to fail on a missing stage netlist, on
a cut one (a register of the record missing), on an assign with an operator
that it does not know, on a cell of no known function and on --stage
without --min-bits.

6. Not run or left open
=======================

No design file, constraint or setting of the release changed, and no trial
was laid out, so the trials' cell counts and slacks are synthesis's
estimates only. The causes of the 2,064 registers without an enable were
not sorted. Enable duty was measured for hold alone, and the power that a
change would save was not estimated.

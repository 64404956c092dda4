.. ============================================================================
.. eco3-01.rst : ECO 3 on release 1.4's final database
.. ============================================================================

==========================================================
eco3-01: ECO 3, the AXI4-Lite Port Closed on cfg_rst_n
==========================================================

1. Run
======

``make eco2-views``, ``make eco3-change``, ``make eco3-views``, ``make
eco3-synth``, ``make eco3-equiv-selftest`` and ``make eco3-checks`` on
2026-12-23 in one working build, 8 threads for the layout, from the files
committed as c1c5931 (the change stage's first run set the nets_rerouted
goal). ``signoff run signoff/diver_mmu_eco3.toml -j 4 --only
lock,structure,crossings,frozen,corners,slack,sdc,constrained,exceptions,electrical,clocks``
ran on the same build, and ``--only lock,design,bench`` on the patched copy
with the bench of ef845aa. Excerpts: runs/excerpts/eco3-01_change.txt (the
change stage's report) and runs/excerpts/eco3-01_signoff.txt (the sign-off
command's summary, the project's checks and the proof's self-test).

2. Cause and fix
================

In release 1.4 the AXI4-Lite readies were formed from the synchronised
configuration reset, and cfg_bvalid and cfg_rvalid were cleared by it, so
the port saw cfg_rst_n two to three cfg_clk edges late: the readies were
sampled at 1 at the first two cfg_clk edges after the fall and the valids
at the first three. The rst_n ports had a pin term for this (port_open);
the configuration port had none. ECO 3 ANDs the cfg_rst_n pin into the five
outputs, in front of their port buffers, from spares that ECO 2 left free.

3. Change
=========

- 5 spares used: spare_rdata_oa21_0 (cfg_awready), spare_rdata_ao22_1
  (cfg_wready), spare_rdata_ao22_2 (cfg_bvalid), spare_config_0_oa21_0
  (cfg_arready) and spare_config_0_ao22_0 (cfg_rvalid). The stage checked
  each gate's function, with its tie inputs, against the AND of its signal
  and the pin.
- 15 nets with changed pins, 15 rerouted, no untouched neighbour moved, of
  48,684 signal nets, routed in 3 s; 0 cells added, removed, moved or
  resized; 0 DRC, antenna or wiring faults; supply wiring as release 1.4's
  and no signal net on M8 or M9.
- Worst slack of the whole block before and after, at the same end
  (u_bist.start_sampled): slow setup 20.37 and 20.36 ps, fast hold 4.48 and
  4.49 ps (the stage's own timing with the flow constraints).

The new ends, by the same timing:

===========  ===============================  =========================  ===============
Output       worst register path, setup, SS   from cfg_rst_n, setup, SS  hold, FF
===========  ===============================  =========================  ===============
cfg_awready  +549.7 ps                        +918.2 ps                  +80.8 ps
cfg_wready   +546.6 ps                        +905.7 ps                  +81.7 ps
cfg_bvalid   +816.8 ps                        +907.3 ps                  +74.9 ps
cfg_arready  +526.1 ps                        +909.8 ps                  +83.2 ps
cfg_rvalid   +789.9 ps                        +889.5 ps                  +85.2 ps
===========  ===============================  =========================  ===============

The path from cfg_rst_n takes 184 to 213 ps at SS against 1,102 ps, one
cfg_clk period less the cfg\_ output budget. The gate takes about 43 ps of
each register path (spare_rdata_oa21_0 in cfg_awready's worst path).

4. Checks
=========

- Sign-off command, the eleven checks above: all PASS (structure,
  crossings, frozen with the goals' cells unchanged, slack in both modes at
  every corner, sdc, constrained, exceptions with the new bound, clocks,
  electrical). The remaining checks were not run on this build.
- Lock, design and bench on the patched copy: PASS; design 14 of 14 with
  twelve bench runs, bench 15 of 15. The resets run fails on release 1.4's
  RTL with the same bench (116 errors) and passes on ECO 3's.
- scripts/cfg_reset_mutants.sh: 20 of 20 mutants caught by the resets run;
  with the latency run it fails (4 of 20), and on release 1.4's sources it
  fails with "changed 0 lines", as selftest-cfg-reset-mutants expects.
- Proof of the final netlist, with the spares that neither ECO uses deleted
  (724) and ECO 2's two flops renamed, against the patched RTL with scan_en
  at 0 and no guessed pairs: PASS. ``make eco3-equiv-selftest``: the copy
  whose cfg_bvalid gate takes its signal on the reset input fails at the
  layout netlist, and names cfg_bvalid.
- Project checks on the final database (``make eco3-checks``), all PASS:
  utilization 51.60% at the first floorplan, insertion 291.4 ps (287.6 ps
  divided), skew 66.2 ps, SLVT 4.2%, drop 2.686% (shift) and 2.730% (every
  cycle) at 1.25 times, scan shift of 16 chains, BIST 10 of 10 by pin and
  register, the four-state reset check with 12 outputs known, and the views'
  checks.

5. Not run
==========

The whole sign-off run, the release bar, the clock and port figures against
ECO 2's and the path classes were not run on this build; the clean run
signoff-r14 runs them (runs/signoff-r14.rst).

.. ============================================================================
.. eco1-01.rst : first sign-off runs of ECO 1
.. ============================================================================

==================================
eco1-01: First Sign-off of ECO 1
==================================

1. Run
======

ECO 1 adds the bus error record of release 1.1 (specification, section 6.1) to
the final database of release 1.0, the one that signoff-r6 signed off, rebuilt
in build/flow. The first run of the ECO's stages took 1137 cells into the base
and routed 2704 nets again without a DRC violation. ``signoff run
signoff/diver_mmu_eco1.toml`` on that layout (run eco1-dev1, with the stages as
first written, before commit 85a0159, 39 min) gave SIGNOFF FAIL with 25 checks
passed, among them frozen, equiv, rtl, gatesim, bench, coverage, slack, drc and
lvs, and five failed::

    FAIL  electrical   slew/func/SS: 34 pins over; worst eco1_074687/B2 0.3885 ns (at most 0.32)
    FAIL  parasitics   SS: 129 of 56708 loaded nets have no or partial parasitics (unrouted or open?)
    ERROR power        the parasitics do not fit the layout (net u_error_record.error_address\[17\]$_DFFE_PP_ not found)
    ERROR ir           (the same)
    ERROR record       runs/signoff.csv has no row for diver_mmu_eco1

2. Cause and fix
================

The 129 nets were those with a pin on a new register. The patch stage named
its registers as the synthesized netlist writes them, with bare brackets
(``error_address[17]``), where every register of the base carries escaped
ones (``request\[5\]``). The DEF then named them as bits of a bus, and the
extraction and the power analysis could not match their pins. The patch
stage now escapes the brackets of the names it creates (commit 85a0159).

The 34 slew misses were the loads of one inverter of the copied cones, an
INVx1 that synthesis left with 33 loads, since it sizes without wires. The
repair stage of release 1.0 fixed such drivers in placement, which the ECO
does not rerun. The ECO's repair stage now counts slew, capacitance and
fanout misses as well as slack, and runs repair_design with the base held.
On the rebuilt layout it resized that inverter and found no other miss.

The record check needs a row of runs/signoff.csv for diver_mmu_eco1, which
the run with ``--record`` writes.

3. Results
==========

The stages ran again with both fixes and gave the same placement and routing.
``signoff run --only`` of the failed checks and their neighbours (run
eco1-dev2: parasitics, electrical, power, ir, frozen, equiv, rtl, slack) then
passed each of them, with a sign-off drop of 1.85% and 0 slew misses. The
record check was left to the run with ``--record``. signoff-r7 repeated all
of it from a clean checkout (runs/signoff-r7.rst).

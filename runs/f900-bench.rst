.. ============================================================================
.. f900-bench.rst : the locked testbench at the grade's 1.111 ns period
.. ============================================================================

==================================================
f900-bench: Testbench Runs at 1.111 ns
==================================================

1. Run
======

The first sign-off of the grade (run f900-r1, ``signoff run
signoff/diver_mmu_f900.toml``) ran the twelve runs of release 1.1's testbench
on the grade's RTL copy at the period of f900/design.json, 1.111 ns. Nine
passed and three failed::

    FAIL  bench        12 of 15 items passed, 109 s
        fail run/test=workload: BENCH FAIL, after: ERROR 9747.64 ns cycle 8765 [workload]
            primary hits ran at 1498 translations in 1500 cycles
        fail run/test=queue: BENCH FAIL, after: ERROR 4925.90 ns cycle 4429 [queue]
            cfg_phase    held at shift edge 6, where group 2 alone shifts
        fail run/test=errors: BENCH FAIL, after: RUN errors seed 1 period 1.111 ns, 18 walk queue entries

The RTL is release 1.1's, which passes every run at 1.25 ns, and it holds no
delay, so a run that fails at one period and passes at another shows a fault
of the testbench's timing rather than of the design.

2. Cause
========

The same bench binary was run with the three failing runs at four periods:

=========  ============  ==========  ==========
Period     workload      queue       errors
=========  ============  ==========  ==========
1.25 ns    BENCH PASS    BENCH PASS  BENCH PASS
1.112 ns   BENCH PASS    BENCH PASS  BENCH PASS
1.111 ns   BENCH FAIL    BENCH FAIL  BENCH FAIL
1.110 ns   BENCH PASS    BENCH PASS  BENCH PASS
=========  ============  ==========  ==========

At 1.111 ns the errors run reports the fault itself::

    ERROR 4330.40 ns cycle 3893 [errors] testbench fault, host-entry read failing at
    the edge at which rst_n falls: the beat did not meet the reset edge

The testbench toggles clk every ``period_ns / 2.0`` (diver_mmu_tb.sv) and its
runs act once every ``period_ns`` from a quarter period after an edge
(``tick()`` in diver_mmu_tb_runs.sv), both under a 1 ps time precision. Half
of 1.111 ns is not a whole picosecond, so the clock runs at 1.112 ns (9747.64
ns at cycle 8765) while the runs step by 1.111 ns. Their actions move 1 ps a
cycle against the clock edge and cross it within a few hundred cycles, after
which a run drives its inputs in another cycle than it counts. At 1.110 and
1.112 ns both delays are whole picoseconds and the three runs pass.

3. What follows
===============

The testbench is locked for release 1.2 and design.json holds the grade's
period, 1.111 ns, so the three runs stay in and fail. Every check that needs
all runs to pass fails with them: bench, coverage, mutants (whose runs with no
mutant must all pass) and gatesim. Each stands in signoff/pending with this
reason. The other nine runs pass on the grade's RTL, and every run passes at
1.110 ns, 0.09% faster than the grade's clock.

The sign-off's power workload runs at 1.110 ns (``[power] workload`` in
signoff/diver_mmu_f900.toml), since the check needs a passing workload run and
accepts a period within 1% of the constraints'. That is faster than the grade,
so the power figure errs on the high side. The project's own drop check takes
its activity from a 2,000 ns window of the workload at 1.111 ns, which ends
before the run's first error and holds no bench error.

Run f900-p1110 repeated the checks that the three runs hold back, ``signoff
run signoff/diver_mmu_f900.toml --only bench,coverage,mutants,gatesim``, on a
scratch copy of the project whose f900/design.json gave 1.110 ns, with the
grade's netlists of run f900-r2. Every run passed, and each check failed only
on its pending row, which has nothing to list there::

    PASS  bench        14 of 14 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 125 s
    FAIL  gatesim      24 of 27 items passed, 364 s
            fail pending/*/test=workload: nothing fails under the pending row ...: remove the row
    FAIL  mutants      2 of 3 items passed, 472 s
            fail pending/*: nothing fails under the pending row diver_mmu_f900:mutants: remove the row
            note: survivor 105 (control): ...
            note: survivor 107 (control): ...
    figures: bench_hit_throughput_pct=100 bench_hit_latency_cycles=9

Mutants were caught at 30 of 30 and 18 of 20 (mutants_percent 100,
control_mutants_percent 90), with the same survivors as release 1.1. The
scratch copy is not part of the project, and its figures are not the grade's
sign-off.

The testbench fix is a clock whose half period is the run's step divided by two
without rounding, for example a clock generated from the same ``tick()``
delay, or a finer time precision. It was left for the owner of the locked
testbench, and section 4 records it.

4. Clock Correction
===================

For release 1.2 tb/diver_mmu_tb.sv left the lock for this one change (review
row G900-06) and came back to it afterwards. Commit 04c245c changes its clock
generator and nothing else. The period is taken in whole picoseconds, the
time precision. The low phase is half of it rounded up and the high phase the
rest, so the two phases add up to the runs' step at any whole number of
picoseconds:

=========  ==========  ===========  ===========  ===========
Period     Old phases  Old period   New phases   New period
=========  ==========  ===========  ===========  ===========
1.25 ns    625 + 625   1.250 ns     625 + 625    1.250 ns
1.111 ns   556 + 556   1.112 ns     556 + 555    1.111 ns
1.113 ns   557 + 557   1.114 ns     557 + 556    1.113 ns
=========  ==========  ===========  ===========  ===========

The first rising edge comes at the same time as before at each of these
periods, and
eco/tb.patch still applies to the file unchanged (its two hunks at an offset
of 7 lines).

5. Runs Before and After
========================

scripts/bench_periods.sh runs every run that a design file lists, on RTL with
the simulator, from a folder that holds rtl/ and tb/, at one period. Four
copies were made: release 1.0's sources (rtl/, tb/) and release 1.1's (the
same with eco/rtl.patch and eco/tb.patch applied, as make eco-sources does),
each with tb/diver_mmu_tb.sv from d60c302 (old) and from 04c245c (new). The
grade's RTL copy is release 1.1's RTL, since the grade adds no patch. The runs
were::

    sh scripts/bench_periods.sh OUT/old10_1250 SRC/old10 design.json     1.25
    sh scripts/bench_periods.sh OUT/new10_1250 SRC/new10 design.json     1.25
    sh scripts/bench_periods.sh OUT/old11_1250 SRC/old11 eco/design.json 1.25
    sh scripts/bench_periods.sh OUT/new11_1250 SRC/new11 eco/design.json 1.25
    sh scripts/bench_periods.sh OUT/old11_1111 SRC/old11 f900/design.json 1.111
    sh scripts/bench_periods.sh OUT/new11_1111 SRC/new11 f900/design.json 1.111
    sh scripts/bench_periods.sh OUT/old11_1113 SRC/old11 f900/design.json 1.113
    sh scripts/bench_periods.sh OUT/new11_1113 SRC/new11 f900/design.json 1.113

Release 1.0's design file lists eleven runs (it has no errors run), and 1.1's
and the grade's list twelve. At 1.25 ns every run passed before and after the
change, and each pair of outputs was compared line for line, both as printed
and with the simulator's warnings left out (``RUN.out``)::

    for f in old10_1250/*.log; do
        diff <(sed 's#src/old10/#src/X/#' $f) <(sed 's#src/new10/#src/X/#' new10_1250/${f##*/})
    done                                  # the same for old11/new11

=================  ======  ====================  ==========================
Bench              Runs    Passed, old / new     Outputs identical
=================  ======  ====================  ==========================
Release 1.0        11      11 / 11               11 of 11
Release 1.1        12      12 / 12               12 of 12
=================  ======  ====================  ==========================

The simulator prints no banner or run time of its own, so the whole logs
compare equal once the source folder's name in its warnings is set aside.

At the grade's period and at 1.113 ns, whose half period is also not a whole
picosecond, the old clock fails and the new one passes:

=========  =================================  ==================
Period     Old clock                          New clock
=========  =================================  ==================
1.111 ns   10 of 12 (workload, errors fail)   12 of 12
1.113 ns   10 of 12 (workload, errors fail)   12 of 12
=========  =================================  ==================

The old clock's failures are those of section 1, less the queue run, which
passed in this simulation and failed in the sign-off command's own build of
the bench::

    FAIL workload: ERROR 9947.62 ns cycle 8945 [workload] primary hits ran at
         1499 translations in 1500 cycles
    FAIL errors: ERROR 4343.73 ns cycle 3905 [errors] testbench fault, host-entry
         read failing at the edge at which rst_n falls: the beat did not meet
         the reset edge

With the new clock the workload run at 1.111 ns ends at cycle 8,968 with
34,618 checks, no error and ``FIGURE hit_throughput_pct 100``, the same as
at 1.25 ns. The sign-off failures of section 1 stay as the record of the old
clock at the grade's period.

6. Sign-off at 1.111 ns
=======================

With the new clock the rows of section 3 left signoff/pending, and the
power workload went back to 1.111 ns. Sign-off run signoff-r11 then passed
every check of the grade on its RTL copy and both netlists::

    PASS  bench        15 of 15 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS diver_mmu_f900: 28 passed

The goal on bench_hit_throughput_pct read 100 from the grade's workload run,
and the hit latency 9 cycles (runs/signoff-r11.rst).

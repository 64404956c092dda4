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
delay, or a finer time precision. It is left for the owner of the locked
testbench.

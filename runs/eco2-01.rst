.. ============================================================================
.. eco2-01.rst : ECO 2 on the base's final database
.. ============================================================================

==========================================================
eco2-01: ECO 2, READ_KIND from Spare Cells
==========================================================

1. Run
======

``make eco2-synth``, ``make eco2-views``, ``make eco2-signoff`` and
``make eco2-read-kind-mutants`` on 2026-12-22, on the base of
runs/spare-01.rst, 4 threads for the layout and 6 sign-off jobs, from the
files committed as 75a5c86. Excerpts: runs/excerpts/eco2-01_change.txt (the
change stage's own report) and runs/excerpts/eco2-01_signoff.txt (the
sign-off command's summary). ``signoff run signoff/diver_mmu_eco2.toml
--only lock,design,bench,mutants,coverage`` ran the same day on the patched
copy.

2. Change
=========

- 19 spares used: 17 gates (NOR2, NAND2, INV and AO22 of the record and
  read-data clusters) and 2 spare flops, the kind register READ_KIND[1:0].
  38 nets with changed pins; 50 nets rerouted, 12 of them untouched
  neighbours, of 48,667 signal nets; 0 cells added, removed, moved or
  resized; 0 DRC, antenna or wiring faults; supply wiring as the base's and
  no signal net on M8 or M9.
- Slack before and after the change at the worst end (u_bist.start_sampled):
  slow setup 20.36 and 20.37 ps, fast hold 4.49 and 4.48 ps (the stage's
  own timing). The new ends: kind flops 250.6 ps of slow setup and 210.7 ps
  of slow hold; read-data bits 16 and 17 602.9 ps of slow setup and 118.8 ps
  of slow hold.

3. Sign-off
===========

- Sign-off command: 29 checks pass, [frozen] among them, with the goals
  (cells added, removed, moved and resized 0; nets_rerouted at most 102)
  passing; ``record`` fails, as for the base, for want of a row in
  runs/signoff.csv. antenna, rebuilt, levels and faults do not apply.
  ``signoff run signoff/diver_mmu_eco2.toml -j 6 --record`` on the same
  build then gave SIGNOFF PASS, 29 passed, and wrote the row of
  runs/signoff.csv. ``make eco2-port-figures``: the registers' arrivals at
  the ports equal the base's within 0.1 ps.
- Setup slack 15.7 ps, hold slack 8.5 ps, power 38.496 mW.
- Project checks on the final database: clock tree insertion 291.4 ps
  (divided 287.5 ps), skew 66.2 ps; drop 2.686% (shift) and 2.730% (every
  cycle) at 1.25 times; scan shift of 16 chains, BIST 10 of 10 and the
  four-state reset check PASS; the views' checks PASS.
- Proof: the final netlist with the unused spares deleted and the two used
  spare flops renamed to the synthesised names, against the patched RTL,
  with scan_en at 0 and no guessed register pairs: PASS. ``make
  eco2-equiv-selftest``: the copy with the rename of READ_KIND[1] left out
  fails the proof at the layout netlist, with the RTL against synthesis
  passing, as it should.
- Bench of the patched copy 15 of 15; coverage 99.24% of lines and 98.33%
  of branches (report.json of the function run); the sign-off command's
  mutants PASS with survivors 105 and 107, the open ones of release 1.0. READ_KIND mutants of scripts/read_kind_mutants.sh: 16 of 16
  caught by the errors run.

4. Not run
==========

``eco2-picture``, ``eco2-clock``,
``eco2-path-classes`` and ``eco2-release`` were not
run on this build. Timing by class against release 1.3 is therefore not given.

The clean sign-off run signoff-r13 later built the same final database and
ran the release bar, eco2-clock, the path classes with the READ_KIND paths
and the port figures (runs/signoff-r13.rst). The layout picture
doc/eco2_layout.png was drawn from this run's final DEF; this run's DEF was
not kept, so its bytes were not compared with signoff-r13's, whose sign-off
figures equal this run's recorded row.

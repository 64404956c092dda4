.. ============================================================================
.. spare-01.rst : release 1.4's base, release 1.3 with spare cells
.. ============================================================================

==========================================================
spare-01: Release 1.4's Base with Spare Cells
==========================================================

1. Run
======

``make spare-views``, ``make spare-signoff`` and ``make spare-checks
spare-selftest`` on 2026-12-22 in one build folder, 8 threads for the
layout, 8 sign-off jobs, from the files committed as 95bf705 (the build's
inputs are those of 301af75; the Makefile rule of ``spare-checks`` gained
the prerequisite ``eco-views`` afterwards, and its first try in this run
stopped for want of release 1.1's abstract, which ``make eco-views`` then
built). This is not the clean sign-off of all six configurations, which has
not run (section 4). Excerpts: runs/excerpts/spare-01_signoff.txt (the
sign-off command's summary) and runs/excerpts/spare-01_spare_report.txt
(scripts/spare_report.tcl).

2. Figures
==========

- Sign-off command: 28 checks pass; ``record`` fails, since
  runs/signoff.csv had no row for diver_mmu_spare (a run with ``--record``
  writes it). frozen, antenna, rebuilt, levels and faults do not apply.
  ``signoff run signoff/diver_mmu_spare.toml -j 6 --record`` on the same
  build then gave SIGNOFF PASS, 28 passed, and wrote the row of
  runs/signoff.csv.
- Port figures (``make spare-port-figures``): lsu\_ mean arrival at SS
  256.2 ps (release 1.3: 237.7), latest late 288.1 ps (267.6); l2\_ mean
  255.8 ps (240.5); FF means 151.6 and 143.1 ps (138.8 and 140.6).
- Setup slack 16.4 ps, hold slack 8.6 ps (the command's worst over modes
  and corners); power 38.495 mW at TT on the whole hit-and-fill workload at
  1.111 ns (limit 43.9; release 1.3: 38.31).
- 748 spares in 55 clusters, 1.94% of the 38,463 synthesised cells: inv
  116, buf 58, nand2 64, nor2 61, ao22 64, aoi22 55, oa21 55, xor2 55,
  flop 110, tiehi 55, tielo 55. The three large clusters of 24 (record,
  read data, walk queue) lie beside the bus-error record, the AXI4-Lite
  read-data register and the walk queue's control. Spare area 96.8 um2.
- Unused spares draw 0.149 mW at TT (the flops' clock pins 0.116 mW, their
  share of the clock nets 0.033 mW).
- Clock tree: insertion 291.4 ps (divided 287.4 ps), skew 66.2 ps (limits
  350, 420 and 80 ps; release 1.3: 74.2 ps of skew).
- Utilization at floorplan 51.60%; SLVT share 4.2%.
- Drop at 1.25 times: hit-and-fill 2.140%, shift 2.686%, every cycle
  2.730% (limit 3%; release 1.3 in shift: 2.685%, listed in
  signoff/pending).
- Spare check: 748 spares, 110 flops in chains, 55 clusters, PASS; its
  self-test on two bad DEFs fails as it should. Proof of the final netlist
  with the 748 unused spares deleted against release 1.3's RTL: PASS; with
  one spare kept, the proof ends undecided and the self-test counts that as
  the failure it expects.
- Scan shift of 16 chains, BIST 10 of 10 by pin and by register, and the
  four-state reset check on the final netlist: PASS.

3. Reading
==========

The cluster rows are 5.0 um wide. The tree stage's skew moved by about
7 ps with small placement changes (a first layout of the base read 70.9 ps
at the tree stage against its 70 ps stop), so the margin of the tree stage
is thin and a change of the spare plan may need the stage again.

4. Not run
==========

``spare-picture``, ``spare-early``, ``spare-bench`` (the sign-off bench ran
inside the sign-off command), ``spare-release`` and
``spare-path-classes`` were not run on this build. The clean sign-off of the
six configurations (signoff-r13) has not run.

The clean sign-off run signoff-r13 later built the same final database and
ran the release bar, the path classes and the port figures of the base
(runs/signoff-r13.rst).

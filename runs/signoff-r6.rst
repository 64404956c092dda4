.. ============================================================================
.. signoff-r6.rst : one-command sign-off of the release commit
.. ============================================================================

=====================================
signoff-r6: Release Commit Sign-off
=====================================

1. Run
======

Commit 93c190c, which adds the replay-order test of the config run
(runs/mutants.rst, section 2.2) and the sentence of the specification's section
8.2 that it rests on to commit 978b3b0 of signoff-r5, was cloned into a new folder
beside the project's lock, with build/ linked to an empty folder, and signed off
as one command::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It exited 0 after 37 min 48 s of wall time, with 10.6 GB of peak memory.
``make release THREADS=8`` then ran on the same build.

2. Results
==========

The flow rebuilt the same layout as signoff-r5: its synthesized netlist and final
DEF are byte for byte those of signoff-r5, and ``--record`` wrote the same 15
figures to runs/signoff.csv. Every figure of runs/signoff-r5.rst, the worst paths
of each class included, therefore holds for this run as well. The closing lines of
the report::

    PASS  mutants      2 of 2 items passed, 1704 s
        note: survivor 105 (control): rtl/diver_mmu_walk_entry.sv:135: ...
        note: survivor 107 (control): rtl/diver_mmu_walk_entry.sv:222: ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS diver_mmu: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The mutant check caught 30 of 30 and 18 of 20; mutant 7, a survivor of signoff-r5,
is now caught by the config run. Coverage stays at 99.2% of lines and 98.3% of
branches, and the bench runs in 1.9 s.

The project's checks, the checks of the views and the proof of the final netlist
passed on the same build, with the figures of signoff-r5::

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

3. Release bars
===============

``make release THREADS=8`` ran the sign-off command with ``--release`` on the same
build, in a folder of its own, against the runs/signoff.csv that the first run had
written. It took 32 min 27 s and passed as a release, with no check left out::

    PASS  mutants      2 of 2 items passed, 1933 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS diver_mmu: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

signoff/pending holds no row.

.. ============================================================================
.. bench-seed3.rst : random run seed 3 and the bench's set check
.. ============================================================================

============================================
bench-seed3: Set Check After an Invalidation
============================================

1. Run
======

Seeds 3 to 12 of ``+test=random`` ran on the RTL and bench of release 1.0,
built with the sign-off command's own Verilator command line (the signed-off
runs use seeds 1 and 2). Seed 3 failed, and seeds 4 to 12 passed::

    ERROR ... cycle 1359 group read 045678001600 (ID 7) issued on cache set 2c
    while read 045678001600 (ID 16) is in flight

The bench built by the simulator of tools/ runs another random stream and
passed seeds 1 to 12.

2. Cause
========

The RTL is right, and the bench's check and one sentence of the interface
notes were too strict. A flush was written at cycle 1268 and took effect at
the core edge before cycle 1276, the edge at which entry 16 issued its group
read. The walk was therefore stale from its first cycle, and its AR was first
valid at cycle 1276 but accepted only at 1278. The walk queue's set rule
(specification, section 8.2) lets a new read of the set go while a stale read
is out, because a stale read installs nothing. Entry 7's read of the same
group went at cycle 1359, and entry 16's stale beats wrote nothing.

The L2 slave model took a read as stale only when its address handshake came
no later than the invalidation, where the RTL decides at the cycle at which
the AR is first valid. Its address check already used that cycle.

3. Fix
======

The check now takes the cycle at which each read's AR was first valid. The
fix is part of ECO 1's testbench patch (eco/tb.patch), since the bench of
release 1.0 stays as it was. With it, seeds 1 to 12 pass, and a copy of the
walk queue without the set wait fails all twelve. The specification (section
8.2) and the interface notes (sections 4.2 and 8) now state the exception for
stale reads.

4. Unchecked
============

No directed test holds a group AR with l2_arready low across a flush and
then issues a new read of the same set. The bench of release 1.0, as tagged
v1.0, keeps the old check, which can fail on a correct design in this case.

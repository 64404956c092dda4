.. ============================================================================
.. physical.rst : Diver-MMU floorplan, clocks, scan, power and budgets
.. ============================================================================

=========================
Diver-MMU Physical Design
=========================

1. Design
=========

Diver-MMU is one flat level, ``diver_mmu``, in ASAP7 at 800 MHz. Its ten
macros stand in one row along the north edge, and the logic below them runs
from west to east as the data flows: the load-store port and SLB at the west,
the hash unit and central select in the middle, and the walk queue and AXI4
read interface at the east. The configuration registers, BIST controller and
test control sit along the south edge beside their pins.

Figures marked as estimates come from the plan. The measured figures name
the run that made them. Most come from sign-off run signoff-r5, which
``make signoff`` ran from a clean checkout of commit 978b3b0, with the
project's checks on the same build (runs/signoff-r5.rst). Where a figure
comes from an earlier layout, that of commit d1f7c54 before the two RTL
changes after the freeze, its run is named.

2. Clocks and modes
===================

Two timing modes are signed off. Their clocks are listed below.

======  =========  =====================================  =======  ===============================
Mode    Clock      Source                                 Period   Test pins
======  =========  =====================================  =======  ===============================
func    core_clk   port clk                               1.25 ns  test_mode 0, scan_en 0
func    cfg_clk    divider gate on core_clk, divide by 2  2.5 ns
shift   test_clk   port clk                               2.5 ns   test_mode 1, scan_en free
======  =========  =====================================  =======  ===============================

In shift mode scan_en is timed against test_clk, so the same mode times the
shift paths, the capture paths and the transition of scan_en itself. The
enables and test enables of the four group gates and of the divider gate come
from test-control registers, not from the pins. Case analysis on test_mode
and scan_en therefore never makes a gate enable constant, and the timer sees
every gated clock in both modes.

3. Clock tree
=============

The clock enters at the middle of the south edge. A trunk runs north to the
macro row, and the ten macro clock pins hang on the register tree. Each
group gate stands at the centre of its region and drives that region's
registers. The divider gate sits behind the group gate of the region that
holds the configuration registers, so cfg_clk passes two gate levels. The
tree uses strong SLVT buffers on M5 to M7 with a non-default rule, and the
flow's clock wire estimate is set to M5.

The insertion budget is derived below. Each gate level is taken as 46 ps.

===================================  ===============  =======  ======
Sinks                                Planned          Limit    Margin
===================================  ===============  =======  ======
buffers from clk to a group gate     260 ps
registers behind a group gate        260 + 46 = 306   350 ps   44 ps
registers behind the divider gate    306 + 46 = 352   420 ps   68 ps
macro clock pins, test control       balanced to 306  350 ps   44 ps
===================================  ===============  =======  ======

The plan had the configuration registers 46 ps behind the core registers.
The built tree balances them instead. In the clock tree check of signoff-r5
at SS, the registers behind the divider gate see 220.9 to 224.4 ps and the
other registers 215.8 to 225.6 ps. The macro clock pins are not balanced to
the registers. They see 166.3 to 178.0 ps, 38 to 59 ps ahead, so the spread
within core_clk is 59.3 ps of the 80 ps limit. Hold repair in shift mode goes on the scan
data paths, never on the tree. The measured figures are in Diver-MMU
Integration Notes, section 5.

4. Scan
=======

4.1 Chains and groups
---------------------

Every register but the three test-control registers (the two bits of the
rotation counter and the register that samples test_mode) is a scan flop.
The flops are swapped in after the floorplan and stitched after global
placement in placement order. The figures are listed below. The measured
column comes from the checks of signoff-r5, which read the final scan DEF.

===============================  =====================  ==========================
Item                             Estimate               Measured
===============================  =====================  ==========================
scan registers                   about 9,500            11,091
chains                           16, in 4 groups of 4   16, in 4 groups of 4
registers in a chain             about 594              693 or 694
chain balance                    within 2%, 12 flops    1 flop, 0.14%
test_clk edges to load           about 2,380 (5.9 us)   2,773 (6.9 us)
===============================  =====================  ==========================

The load takes 694 shifts of group 0, the last at edge 4 x 693 + 1.

In release 1.1, ECO 1 inserts each of its 49 registers into a chain of its
group beside a neighbour, which takes the chains to 693 to 706 registers,
1.88% apart (signoff-r7 and signoff-r9).

Group membership is decided by placement. The core is cut from west to east
into four regions of equal register count. The registers behind the divider
gate stay together in group 2, which takes the region that holds most of them,
and the cut moves around them. Groups 0, 1 and 3 take the other regions from
west to east, so on the current layout the groups lie 0, 2, 1, 3 from west to
east. Group g holds chains 4g to 4g+3, and each group's scan pins stand on the
south edge below its region, so no chain crosses the block.

4.2 Rotation and capture
------------------------

In shift a two-bit counter on the ungated test clock enables one group gate
at each edge, in the order 0, 1, 2, 3. Each group therefore shifts on one
edge in four, and no two groups shift together, which quarters the peak
shift current at the cost of four times the shift time. The counter restarts
at group 0 when scan_en rises. In capture all four gates are enabled for the
one edge. In func mode all four stay enabled. The macro clocks are behind
none of them. ASAP7's scan flop has only an inverted output, so each register
inverts the bit it passes on.

Gating each group's clock and enabling the gates from a decoder follows the
segment clocking of Segmented Addressable Scan Architecture, section 3,
where a segment that is not being loaded receives no clock. The decoder in
section 4 of that paper can enable several segments together. Here its
address is the rotation counter and it enables exactly one group, which is
the mutually exclusive activation that section 2 of the paper reviews. Each
group has its own scan pins, so no data is broadcast between groups.

Splitting the registers into many short chains that load in parallel follows
IEEE1149.1 Scan Chain Partitioning for Test Time Enhancement, section III.B.
That paper pads the shorter chains so that all load in the same time. Here
placement balances the chains to within 2% instead. Capture is one
functional clock with every group enabled, as in the basic scan test of
section III of the same paper.

5. Floorplan
============

The outline is a rectangle 1.5 times as wide as it is tall. It is sized so
that cells and macros fill 53% of the core at the first floorplan, with scan
flops counted:

``core area = (cell area with scan flops + 12,313 um2) / 0.53``

The sizes are derived below. The measured column gives the first
floorplan of the final layout, as the checks of signoff-r5 report it, and the
core area of signoff-r5. The outline itself was fixed at RTL freeze.

================================  ======================  ==========================
Item                              Plan estimate           Measured
================================  ======================  ==========================
cell area with scan flops         8,200 um2               7,737 um2
scan swap share of it             about 700 um2           about 810 um2
macro area, by LEF outlines       12,313 um2              12,313 um2
core area                         38,700 um2              37,683 um2
core, width x height              241 x 161 um            237.76 x 158.49 um
die, with 2.16 um core margin     245 x 165 um            242.08 x 162.81 um
cell density outside the macros   about 31%               30.5%
================================  ======================  ==========================

The scan swap adds 0.073 um2 to each of the 11,091 scan registers. Cells
and macros fill 53.23% of the core at the first floorplan. After placement,
buffering and hold repair the cells take 8,432 um2 and the core is 55.5%
full (signoff-r5). The outline is fixed at RTL freeze (52.94% then) and does
not follow later synthesis runs.

6. Macro row
============

The macros stand in one row along the north edge, because no interface uses
that edge. The row holds, from west to east, two pairs of data macros, the
tag and host column, and two more pairs. The sizes are listed below.

=================================  =====================================
Item                               Size
=================================  =====================================
data macro, fakeram_256x128        16.72 x 84.0 um, 8 of them
tag macro, fakeram7_256x34         8.93 x 42.0 um
host cache macro, fakeram_256x64   16.72 x 42.0 um, above the tag macro
channel facing a pair's pins       12 um, 5 of them
gap between backs                  2 um, 3 of them
halo                               1 um beside, 2 um above and below
row length                         9 x 16.72 + 5 x 12 + 3 x 2 = 216.5 um
edge gap, each side                10.8 um west, 10.7 um east, in the
                                   237.76 um core of signoff-r5
=================================  =====================================

The two macros of a pair are mirrored so that their pins, on the west edge in
the kit, face a shared channel. The channel holds both entries' compare logic
and BIST comparators beside the pins, so only eight hit bits and eight 64-bit
payloads leave the channels for the central select. The tag and host column
faces its own channel west of it, and the tag macro sits at the bottom of the
column, nearest the select.

7. Pins
=======

The pins are placed by side as listed below.

======  ============================================  =====  =======  ================
Side    Pins                                          Count  Layer    Span
======  ============================================  =====  =======  ================
west    lsu\_                                         164    M4       below the row
east    l2\_                                          334    M4       below the row
south   cfg\_, west of clk                            99     M5       42 um
south   clk                                           1      M5       middle
south   bist\_, test_mode, scan_en, rst_n, cfg_rst_n  16     M5       22 um
south   scan_in, scan_out, by group quarter           32     M5       four quarters
======  ============================================  =====  =======  ================

Pins keep at least two tracks apart. The east edge below the row is about
70 um long, and its 334 pins need about 32 um of it on M4.

8. Power grid, bumps and drop
=============================

8.1 Grid
--------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid is
listed below.

=====  ==========  ======  ===============================  ==========================
Layer  Direction   Width   Pitch of a VDD and VSS pair      Role
=====  ==========  ======  ===============================  ==========================
M1     horizontal  0.018   every row                        cell rails
M2     horizontal  0.018   every row                        cell rails
M5     vertical    0.120   5.4 um                           crosses the macros to
                                                            their M4 supply pins
M6     horizontal  0.288   5.4 um
M7     vertical    0.544   21.6 um                          narrow, leaves signal
                                                            tracks
M8     horizontal  1.600   5.4 um over the row, 16.2 below  three times denser over
                                                            the macro row
M9     vertical    1.600   10.8 um                          carries the bumps
=====  ==========  ======  ===============================  ==========================

The platform gives M8 and M9 no resistance, so the flow sets them from the
extraction rules before any drop analysis.

8.2 Bumps
---------

The bumps stand on a 50 um array centred on the die, with VDD and VSS
alternating in a checkerboard, so each rail's bumps are 100 um apart along a
row. Each bump is modelled as a 16 um pad on the M9 straps. It is fed along
the pad at points 2 um apart on every M9 strap of its own rail under it.
With M9 pairs every 10.8 um, every pad covers one or two straps of its rail.
The 242.08 x 162.81 um die holds five columns and four rows,
20 bumps, ten for each rail, and the two rows over the macro row hold five
bumps of each rail. The south and north rows stand 6.4 um inside the die
edge, beyond the ends of the M9 straps, so only the points that lie on a
strap, 0.8 um or more inside its end, are kept (commit cf9baf3). The feed
points are listed below.

=====  =====  =====================  ===========
Rail   Bumps  Bumps on two straps    Feed points
=====  =====  =====================  ===========
VDD    10     2                      84
VSS    10     6                      112
=====  =====  =====================  ===========

8.3 Drop budget
---------------

Static drop stays within 3% per rail, at 1.25 times the power of each
workload. That is 21 mV at the typical 0.70 V. It is the block's own share,
from the bump pads to the cells, and the chip's levels add theirs
(Diver-MMU Integration Notes, section 6). Macros are counted at 4 mW each
when accessed every cycle and 0.4 mW when idle. The derivation under the
macro row is listed below.

=========================================  ==================================
Item                                       Hit-and-fill workload
=========================================  ==================================
data and tag macros, read every cycle      9 x 4 mW = 36 mW
host cache macro                           4 mW with guests, 0.4 mW without
macro power, at most                       40 mW
at 1.25 times                              50 mW, about 71 mA at 0.70 V
macro row area                             216.5 x 84 um = 18,200 um2
power density                              about 2.8 W/mm2
=========================================  ==================================

Scaled from a measured ASAP7 grid with bumps 50 um apart per rail, a mesh of
stock density would drop about 5% at that density. The M8 straps over the
row are therefore three times as dense as elsewhere from the first grid. In
scan shift with random fill no macro is accessed, and the logic's shift
power is kept to about a quarter of an unstaggered shift by the rotation.
The drop check still takes every macro at 4 mW in shift, 50 mW of the
56.6 mW at 1.25 times, so its shift figures overstate the macros' share.

The measured figures are listed below. The first two columns come from the
checks of signoff-r5, with cell power from the workload and scan shift
simulations of the final netlist. The last column is the same check with each
group-cache macro taken as accessed every cycle (make check-ir-every-cycle),
on the final layout of release 1.0 in signoff-r7. The workload window enables
those macros 77.1% of the time (IR_MACRO lines of the drop check's log,
runs/signoff-r11.rst, section 3), so that check counts each at
4 / 0.771 = 5.19 mW. The column was measured at 5.13 mW, from the 78% of an
earlier workload (runs/ir-01.rst), and has not been rerun at 5.19 mW. On the
final layout of release 1.1 in the same run the three columns read the same
to within 0.1 mW.

============================  =====  ================  ================  ================
Figure                        Limit  Hit-and-fill      Scan shift        Hit-and-fill,
                                                                         every cycle
============================  =====  ================  ================  ================
block power at 1.25 times            74.0 mW           56.6 mW           86.7 mW
drop on VDD                   3%     2.65%, 18.6 mV    2.19%, 15.3 mV    2.76%, 19.3 mV
drop on VSS                   3%     2.20%, 15.4 mV    2.42%, 16.9 mV    2.53%, 17.7 mV
============================  =====  ================  ================  ================

Sign-off runs signoff-r3 and signoff-r4 found 2.17% on VDD and 2.96%
(20.7 mV) on VSS at 1.0 times their own power of 44.7 mW. Both fed each bump
at one point a strap at the pad's centre, 12 points for VDD and 16 for VSS.
With the feed points along each pad, 84 for VDD and 112 for VSS, sign-off's
drop check read 1.74% on VDD and 1.39% on VSS (run ir-r6), and 1.85%
(12.9 mV) on its worst rail at 1.0 times its own power of 45.5 mW in
signoff-r5.

9. Timing budgets
=================

9.1 Compare stage
-----------------

The hit path runs from the eight data macros through the compare and select
of stage 4 into its register. The kit's macro Liberty is typical only, with a
218 ps clock to output, so sign-off derates it by 10% to 240 ps. The stage
budget at SS is derived below.

=====================================  ========
Part                                   Delay
=====================================  ========
macro clock to output, derated         240 ps
entry compare beside the macros        150 ps
wire from a channel to the centre      100 ps
one-hot select of the payload          100 ps
total                                  590 ps
5% late derate on cells and wires      18 ps
setup uncertainty                      35 ps
left for setup, skew and longer wire   607 ps
=====================================  ========

If the stage still misses, the select moves to its own stage, which uses the
pipeline's one spare cycle. A secondary-group hit then takes 10 of the 11
cycles allowed.

9.2 Port budgets
----------------

The share of each period left inside the block is derived below, after the
outside budget and the 35 ps setup uncertainty.

=============  ========  =======  ========  ========
Pins           Clock     Period   Outside   Inside
=============  ========  =======  ========  ========
lsu\_          core_clk  1,250    560       655 ps
l2\_           core_clk  1,250    680       535 ps
cfg\_          cfg_clk   2,500    1,250     1,215 ps
bist\_         core_clk  1,250    1,000     215 ps
every pin      test_clk  2,500    1,000     1,465 ps
=============  ========  =======  ========  ========

The bist\_ share leaves room for a register and a wire only, so those
registers stand at their pins.

9.3 Hold into the macros
------------------------

Every macro input that switches has a 50 ps hold requirement. The count is
derived below.

==========================  =====================================  ======
Macro                       Inputs (address, data, enable, write)  Total
==========================  =====================================  ======
8 data macros               8 + 128 + 1 + 1 = 138 each             1,104
tag macro                   8 + 34 + 1 + 1                         44
host cache macro            8 + 64 + 1 + 1                         74
all                                                                1,222
==========================  =====================================  ======

A register beside a macro reaches its pin well inside 50 ps at FF, so about
two hold buffers are budgeted for each input, about 2,400 cells. At about
0.06 um2 each they take about 150 um2, placed in the pin channels.

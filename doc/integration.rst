.. ============================================================================
.. integration.rst : Diver-MMU chip integration notes
.. ============================================================================

============================
Diver-MMU Integration Notes
============================

1. Design
=========

Diver-MMU is one hardened block, ``diver_mmu``, placed once beside each
core's load-store unit. It is flat, has one clock pin and two reset pins, and
takes its supply from bumps directly above it. These notes give what the chip
must provide and what it receives. Port behaviour is in Diver-MMU Ports,
Registers and Timing, and the layout in Diver-MMU Physical Design.

2. Clocks
=========

The block has one clock pin, clk. The clocks made from it are listed below.

=========  ======  ================================  =========  ======================
Clock      Mode    Source                            Period     Interfaces
=========  ======  ================================  =========  ======================
core_clk   func    clk                               1.25 ns    lsu\_, l2\_, bist\_
cfg_clk    func    clk through the divider gate      2.5 ns     cfg\_
test_clk   shift   clk                               2.5 ns     every pin
=========  ======  ================================  =========  ======================

cfg_clk is core_clk with every second pulse removed. It is synchronous to
core_clk and rises with it, and it keeps running through a reset of either
domain alone. The AXI4-Lite master must run on a clock with the same rising
edges. cfg_phase is a cfg_clk register at the pin that toggles after every
cfg_clk rising edge, so the master can find those edges as follows:

1. The master samples cfg_phase on every core_clk edge.
2. At an edge where the sample differs from the one an edge earlier, the next
   core_clk edge is a cfg_clk rising edge.
3. The master enables its own divider for that next edge, and then for every
   second edge after it.

The path from cfg_phase to the master's sampling register is one core_clk
period long. The chip times it with the block's Liberty view, which gives the
register's clock to output, and not with the cfg\_ budget. The master may
check its phase in this way at any time. cfg_phase has no meaning in test
mode.

3. Resets
=========

rst_n resets the core domain and cfg_rst_n the configuration domain. Both
are active low, may be asserted asynchronously, and are synchronised inside
the block by two-stage synchronisers. They may be asserted in any order and
either may be asserted alone. The chip drives each free of glitches.

rst_n is the reset of the l2\_ interface at both ends, as ARESETn is for
AXI4. The L2 side must be reset by the same signal, and must follow these
rules:

- When rst_n falls it drops every read that the block issued, and it never
  returns a beat of such a read afterwards.
- While it is in reset it holds l2_arready and l2_rvalid at 0.
- It may leave reset at any edge after rst_n rises, because the block holds
  each read address until l2_arready.

rst_n also ends every translation in flight without a response. The
load-store unit must drop its outstanding translations, and free their tags,
whenever rst_n is asserted.

cfg_rst_n is the reset of the cfg\_ interface at both ends. A transfer in
progress is dropped, so the AXI4-Lite master must be reset with it. A
configuration reset returns every register to 0, so every response sampled
after the fourth cfg_clk edge after the fall ends with a fault until
software writes the registers again (Diver-MMU Ports, Registers and Timing,
section 8).

In test mode (test_mode at 1) both synchronised resets are held inactive, so
scan controls every register.

4. Pins and port budgets
========================

Pins are grouped by interface. The sides and counts are listed below.

===========================  ======  =====  ==============================================
Pins                         Side    Count  Place
===========================  ======  =====  ==============================================
lsu\_                        west    164    below the macro row
l2\_                         east    334    below the macro row
cfg\_                        south   99     west of clk
clk                          south   1      middle of the edge, on M5
bist\_, test_mode, scan_en,  south   16     east of clk
rst_n, cfg_rst_n
scan_in, scan_out            south   32     each chain's two pins below its registers
===========================  ======  =====  ==============================================

The west and east pins are on M4 and the south pins on M5. Signals use M1 to
M7 only. M8 and M9 over the block carry its supply, so the chip routes no
signal across it.

The pins of the load-store and AXI4 read ports are placed by the router next
to the logic they serve, so the bits of a bus are not in index order. The
spans of each port along the west and east edges are listed below, measured
from the south-west corner of the die. They come from make port-figures on
the layout of sign-off run signoff-r5 (commit 978b3b0). The
abstract gives the place of every pin, and make port-figures lists them in
order along each edge (pin_order.tsv).

=====  ===================  =====  ===================
Edge   Port                 Pins   Span
=====  ===================  =====  ===================
west   lsu_req_ea           64     6.25 to 67.98 um
west   lsu_req_partition    12     6.92 to 27.56 um
west   lsu_req_tag          6      7.21 to 11.63 um
west   lsu_req_process      20     7.40 to 34.76 um
west   lsu_req_valid        1      57.61 um
west   lsu_req_ready        1      56.17 um
west   lsu_rsp_tag          6      7.50 to 10.28 um
west   lsu_rsp_valid        1      58.67 um
west   lsu_rsp_fault        3      59.72 to 61.26 um
west   lsu_rsp_page_size    2      68.08 to 68.17 um
west   lsu_rsp_rpn          36     67.12 to 72.40 um
west   lsu_rsp_attr         12     69.80 to 72.59 um
east   l2_arvalid           1      47.72 um
east   l2_arready           1      47.24 um
east   l2_araddr            48     6.92 to 38.51 um
east   l2_arid              5      47.05 to 47.63 um
east   l2_arlen             8      6.35 to 46.48 um
east   l2_arsize            3      46.28 to 47.82 um
east   l2_arburst           2      6.25 to 47.92 um
east   l2_rvalid            1      46.86 um
east   l2_rready            1      38.41 um
east   l2_rid               5      43.88 to 44.75 um
east   l2_rlast             1      48.20 um
east   l2_rresp             2      7.40 to 47.53 um
east   l2_rdata             256    48.01 to 72.59 um
=====  ===================  =====  ===================

Group 2 takes the region that holds the registers behind the divider gate,
so the order of the groups along the south edge follows the layout. In the
layout of signoff-r5 the scan pins of group 0 lie from 21.8 to 68.2 um
along the south edge, those of group 2 from 70.5 to 118.3 um, group 1 from
126.2 to 180.7 um and group 3 from 187.8 to 234.7 um. clk stands at
121.07 um.

Each interface has a budget for the chip's share of every path through its
pins. The budgets are listed below.

=============  ========  =========  =================================
Pins           Clock     Budget     Note
=============  ========  =========  =================================
lsu\_          core_clk  560 ps     in and out
l2\_           core_clk  680 ps     in and out
cfg\_          cfg_clk   1,250 ps   in and out
bist\_         core_clk  1,000 ps   registers stand at the pins
every pin      test_clk  1,000 ps   shift mode
=============  ========  =========  =================================

A budget is counted from the mean clock arrival at the block's registers.
The constraints take the clock arrival at the register nearest that mean as
the reference of every input and output delay, and the handed-off SDC names
that register. A budget holds only if the chip's clock reaches the
load-store unit and the L2 interface with the same insertion delay as it
reaches the block's registers. Those trees are built to the insertion limit
of section 5, and the arrival that they must match is given in section 5.1.

5. Clock insertion
==================

In every mode the insertion delay from clk to every sink is at most 350 ps,
or 420 ps through the divider gate, and the skew within each clock is at most
80 ps.
The planned and measured figures are listed below. The measured columns come
from the clock tree check of make checks in sign-off run signoff-r5 (commit
978b3b0), on the extracted final layout, split by sink from its table. Skew is
the spread of insertion over every sink of the clock, macro clock pins included.

==================================  =====  =======  ======  ==================  ==================
Sinks                               Mode   Limit    Plan    SS                  FF
==================================  =====  =======  ======  ==================  ==================
registers behind a group gate       func   350 ps   306 ps  215.8 to 225.6 ps   129.1 to 143.0 ps
macro clock pins                    func   350 ps   306 ps  166.3 to 178.0 ps   105.0 to 116.1 ps
registers behind the divider gate   func   420 ps   352 ps  220.9 to 224.4 ps   131.8 to 135.6 ps
registers behind a group gate       shift  350 ps   306 ps  215.8 to 225.6 ps   129.1 to 143.0 ps
skew within core_clk                func   80 ps            59.3 ps             38.0 ps
skew within cfg_clk                 func   80 ps            3.5 ps              3.8 ps
skew within test_clk                shift  80 ps            59.3 ps             38.0 ps
==================================  =====  =======  ======  ==================  ==================

The registers behind the divider gate are balanced to the core registers,
not 46 ps behind them as planned. The macro clock pins arrive 38 to 59 ps
ahead of the registers at SS, and they set the skew of core_clk and
test_clk. Sign-off run signoff-r5 gives a mean clock arrival of 203.9 ps for
core_clk and 206.5 ps for cfg_clk at SS, and 126.7 ps and 125.3 ps at FF.

5.1 Port registers
------------------

The clock arrival at the registers on lsu\_ and l2\_ port paths is listed
below. These are the registers that capture from an input of the port or
launch to an output of it. Each register's arrival is taken midway between
its early and late arrival (5% derates), as the budgets count it, and the
last column gives the largest late arrival, which the 350 ps limit bounds.
The figures come from make port-figures on the extracted layout of sign-off
run signoff-r5 (commit 978b3b0).

=====  ======  =========  =========  ========  ==================  ============  =======
Mode   Corner  Interface  Registers  Mean      Earliest to latest  Latest late   Limit
=====  ======  =========  =========  ========  ==================  ============  =======
func   SS      lsu\_      254        203.8 ps  201.6 to 207.0 ps   223.7 ps      350 ps
func   SS      l2\_       320        203.0 ps  199.6 to 206.2 ps   223.1 ps      350 ps
func   FF      lsu\_      254        126.7 ps  121.9 to 130.1 ps   140.1 ps      350 ps
func   FF      l2\_       320        127.0 ps  122.9 to 128.6 ps   138.5 ps      350 ps
shift  SS      lsu\_      253        203.8 ps  201.6 to 207.0 ps   223.7 ps      350 ps
shift  SS      l2\_       319        203.0 ps  199.6 to 206.2 ps   223.1 ps      350 ps
shift  FF      lsu\_      253        126.7 ps  121.9 to 130.1 ps   140.1 ps      350 ps
shift  FF      l2\_       319        127.0 ps  122.9 to 128.6 ps   138.5 ps      350 ps
=====  ======  =========  =========  ========  ==================  ============  =======

The budgets count from the reference register of section 4. Its arrival and
the mean over all registers of the clock are listed below, from the same run.

=====  ======  ========  ====================================================  ==================  ========
Mode   Corner  Clock     Reference register                                    Its arrival         Mean
=====  ======  ========  ====================================================  ==================  ========
func   SS      core_clk  ``u_group_cache.valid_bits[145]``                     186.2 to 220.2 ps   203.2 ps
func   FF      core_clk  ``u_walk_queue.g_entry[13].u_entry.vsid[25]``         116.2 to 135.8 ps   126.0 ps
shift  SS      test_clk  ``u_walk_queue.g_entry[2].u_entry.request[43]``       186.6 to 220.0 ps   203.3 ps
shift  FF      test_clk  ``u_slb.key[8][34]``                                  116.1 to 135.8 ps   126.0 ps
=====  ======  ========  ====================================================  ==================  ========

The lsu\_ budget is 560 ps and the l2\_ budget 680 ps, in and out, in func
mode. In shift mode every pin has 1,000 ps against test_clk.

6. Power
========

The supply enters from bumps directly above the block. The bumps stand on a
50 um array centred on the block's die, with VDD and VSS alternating in a
checkerboard, so each rail's bumps are 100 um apart along a row. Each bump's
16 um pad lands on the block's M9 straps, which run in VDD and VSS pairs
every 10.8 um, so every pad covers one or two straps of its own rail. The
block's drop analysis centres the array on its 242.08 x 162.81 um die, 20
bumps in five columns and four rows, and feeds each pad at points 2 um apart
along every strap of its rail under it. Where the chip's array falls on the
block at another offset, that analysis is run again with the chip's offset.

The drops of the chip's levels add, so each level has its own share of the
supply. The block's share is 3% of the supply on each rail, from the bump
pads to any cell, at 1.25 times the power of each of two workloads (the
sustained hit-and-fill workload, and scan shift with random fill). That is
21 mV at the typical 0.70 V. The package, the bumps themselves and any chip
wiring above the pads must fit in the chip's budget less this 3%. The
block's power and drop figures are given in Diver-MMU Physical Design,
section 8.

7. Test
=======

7.1 Pins and modes
------------------

The test pins are used as listed below.

==============  ==========  =========  ============================================
Use             test_mode   scan_en    clk
==============  ==========  =========  ============================================
functional      0           0          core clock, 800 MHz
scan shift      1           1          test clock, 400 MHz
scan capture    1           0          test clock, one edge
==============  ==========  =========  ============================================

test_mode is static. The chip holds it at 0 in functional use, and changes
it only while the block's clock is stopped. scan_en must be 0 whenever
test_mode is 0. scan_out is 0 while test_mode is 0.

In shift, the 16 chains shift in four groups of four, one group at each
test_clk edge in a fixed rotation, and capture clocks every group at once.
Group g holds chains 4g to 4g+3. Diver-MMU Ports, Registers and Timing,
section 11, gives the edge-by-edge rule.

7.2 Chain order
---------------

The chain order is handed off as a scan DEF, with a SCANCHAINS section that
lists, for each chain, its scan_in pin, its registers in shift order and its
scan_out pin. Chains 0, 4 and 8 hold 694 registers and the others 693,
11,091 in all (make views-check in sign-off run signoff-r5). Every register inverts the bit it passes
on, which the test program must allow for. The file is written from the routed design, after
the chains are reordered by placement, and changes with every layout.

7.3 BIST
--------

bist_start starts memory BIST on a rising edge sampled on core_clk.
bist_done and bist_fail[9:0] are registered at the pins and hold their
values until the next start. Bits 7 to 0 belong to the data macros, bit 8 to
the tag macro and bit 9 to the host cache macro. BIST runs in functional mode
and can also be started over AXI4-Lite.

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds every view from the final layout into build/views,
and ``make views-check`` reads each one as its user would. A clean checkout
needs nothing else, since no view is committed. The views and the checks
that hold them are listed below.

=================  ===================================  ==================================================
View               File                                 Checked by
=================  ===================================  ==================================================
layout             diver_mmu.gds                        DRC and LVS of the sign-off command, which reads
                                                        this file (make signoff)
abstract           diver_mmu.lef                        check-view-lef, against the final netlist's ports
                                                        and directions, the pin sides and layers, the
                                                        layers that the final DEF uses, and the bumps and
                                                        feed points of the drop analysis
timing models      diver_mmu_func_SS.lib, _TT, _FF,     check-view-liberty, against the netlist's ports
                   diver_mmu_shift_SS.lib, _TT, _FF     and the arcs that each mode times, and
                                                        check-view-timing, against the layout's worst
                                                        slack at the ports
netlist            diver_mmu.v                          make equiv STAGE=6_final against the RTL, and the
                                                        shift and BIST simulations of make checks
parasitics         diver_mmu.spef                       check-view-timing, read with the netlist
constraints        diver_mmu_func.sdc,                  check-view-timing, read alone in a new session
                   diver_mmu_shift.sdc                  with the netlist and parasitics, against the
                                                        mode's own constraints on the layout
chain order        diver_mmu.scandef                    check-view-chains, against the netlist's scan
                                                        flops, the flow's stitching order and the chains
                                                        that the shift simulation ran
=================  ===================================  ==================================================

The abstract holds every pin on its edge and layer, a cover over each layer
from M1 to M9, and the supply pins on the M9 straps, under each of the 20
bumps of section 6. The chain order holds 16 chains from scan_in[N] to
scan_out[N].

Each timing model is written in a session of its own, with one corner
loaded, from the mode's constraints without their input driving cells. It is
one Liberty cell whose arcs hold the block's clock tree, so the chip
propagates its clock only up to the block's clk pin. Each set of constraints
is written at SS, after the parasitics are read, as sign-off reads them. Its
port delays name the reference register of section 4 explicitly and read no
other file. The kit has no layout for its fakeram macros, so the GDS holds
each of them as an empty cell of its name, and the chip must merge a layout
for each.

8.2 Results
-----------

make views-check in sign-off run signoff-r5 (commit 978b3b0) passed every
check. Its figures are listed below. The
own constraints are those of constraints/, read on the final layout with
its parasitics. The model columns give the worst slack of paths that start
or end at a port, for the model in a chip level that holds only the block,
with the same port delays moved by the reference register's arrival, and
for the layout.

=====  ======  ======  ===========  ===========  =========  =========
Mode   Corner  Check   Own          Handed-off   Model      Layout
                       constraints  SDC          at ports   at ports
=====  ======  ======  ===========  ===========  =========  =========
func   SS      setup   39.19 ps     39.19 ps     41.66 ps   39.19 ps
func   SS      hold    44.46 ps     44.46 ps     46.75 ps   47.54 ps
func   TT      setup   97.19 ps     96.60 ps     99.33 ps   97.19 ps
func   TT      hold    27.64 ps     27.64 ps     28.18 ps   29.34 ps
func   FF      setup   126.40 ps    125.28 ps    128.55 ps  126.40 ps
func   FF      hold    13.88 ps     15.20 ps     12.31 ps   13.88 ps
shift  SS      setup   346.67 ps    346.67 ps    348.88 ps  346.67 ps
shift  SS      hold    44.46 ps     44.46 ps     47.07 ps   47.86 ps
shift  TT      setup   687.01 ps    687.58 ps    688.92 ps  687.01 ps
shift  TT      hold    27.64 ps     27.64 ps     28.61 ps   29.76 ps
shift  FF      setup   879.93 ps    880.64 ps    881.90 ps  879.93 ps
shift  FF      hold    13.83 ps     13.53 ps     12.26 ps   13.83 ps
=====  ======  ======  ===========  ===========  =========  =========

The models stand within 2.5 ps of the layout, and the check allows 10 ps,
because a model shares no clock path between launch and capture and takes
its drivers and loads from its tables. They are up to 2.5 ps optimistic for
setup at the ports, which the chip must allow for. For hold they are up to
1.6 ps pessimistic at SS and TT, and at FF they read 12.31 ps against the
layout's 13.88 ps. The handed-off constraints give the own constraints' slack
exactly at SS. At TT and FF the own constraints count from the register
nearest that corner's mean, and the handed-off ones from the SS register,
which arrives up to 1.3 ps away. The slack differs by no more than that, and
the check allows it. These figures come from the flow's own extraction of the
views, and differ from the sign-off command's by under 1 ps.

The clock to output of cfg_phase, which the chip times from the model
(section 2), is listed below for a 20 ps transition at clk and a 10 fF load.

======  ============  ============
Corner  Early         Late
======  ============  ============
SS      339.6 ps      368.8 ps
TT      244.2 ps      262.1 ps
FF      190.1 ps      202.3 ps
======  ============  ============

In the models, an input that only set_max_delay bounds (rst_n, cfg_rst_n),
an input that the mode holds by case analysis, an unread input and a
constant output of the sign-off configuration have no arc, and neither has
scan_out in func mode nor l2_rready in shift mode, which stay constant
there. Every other input has setup and hold arcs, and every other output
a clock to output arc.

8.3 Estimates
-------------

The memory macros have a typical timing view only, which the constraints
derate by 10%. Every path through a macro is an estimate, and the first two
columns above include such paths. No lsu\_ or l2\_ port path
passes through a macro, so the port arcs of the models and the figures of
section 5.1 don't rest on the macros' timing. They rest on their typical
clock pin load, which the shared clock tree drives.

8.4 Acceptance
--------------

Chip integration takes the block once the load-store unit and L2 interface
owners accept the abstract and the insertion figures. Release 1.0 hands them
over for that. An owner checks the following for the port:

1. The pins of section 4, on their edge and layer, fit the owner's pin
   plan, and the abstract's obstructions leave the owner's routing outside
   the block.
2. The owner's tree reaches its own port registers at the block's mean
   arrival of section 5.1, at SS and at FF, and within the 350 ps limit.
3. The owner's share of each path fits the budget of section 4 (560 ps for
   lsu\_, 680 ps for l2\_), counted from that arrival.
4. The chip's timing with the model of each mode and corner meets setup and
   hold at every pin of the port.

The figures of this section and of sections 4, 5 and 5.1 come from the
layout of sign-off run signoff-r5. A later layout gives them again through
make views-check and make port-figures. No owner's acceptance is recorded
here.

9. Release 1.1
==============

Release 1.1 adds the bus error record (Diver-MMU Segment and Page
Translation, section 6.1) as ECO 1 on the final layout of release 1.0. The
pins, their order, the outline and every cell of release 1.0 keep their
places, so the chip's floorplan, pin plan and power grid need no change. The
changes seen by the chip are listed below.

=============================  ==========================================================
Item                           Change in release 1.1
=============================  ==========================================================
pins and abstract              none; the LEF of 1.1 holds the same pins, layers and
                               obstructions
l2_rresp[0]                    now read, by one new register behind its own input
                               buffer, so the timing models of 1.1 give it arcs
registers                      STATUS bit 3, ERROR_ADDR_LO (0x50) and ERROR_ADDR_HI
                               (0x54), which now answer OKAY
views                          make eco-views writes the views of 1.1 into
                               build/eco1/views: the files of section 8.1, and the
                               constraints of each mode at each corner,
                               diver_mmu_func_SS.sdc, _TT, _FF and
                               diver_mmu_shift_SS.sdc, _TT, _FF (the SS files equal
                               diver_mmu_func.sdc and diver_mmu_shift.sdc)
port registers, l2\_           321 in func mode, against 320 in release 1.0
scan chains                    the same 16 chains and pins, with the 49 new registers
                               inserted beside neighbours of their groups: 693 to 706
                               registers, 11,140 in all, in a new scan DEF
=============================  ==========================================================

The clock figures of sections 5 and 5.1 change as listed below, from make
checks and make port-figures on the final layout of ECO 1 in sign-off run
signoff-r7. The 49 new registers hang on six existing leaf buffers of the group
gates' trees, and no tree cell was added, moved or resized.

=========================================  ==================  ==================
Figure, SS                                 Release 1.0         Release 1.1
=========================================  ==================  ==================
insertion, registers behind a group gate   215.8 to 225.6 ps   215.9 to 226.4 ps
skew within core_clk                       59.3 ps             60.1 ps
l2\_ port registers, mean arrival          203.0 ps            203.3 ps
l2\_ port registers, latest late arrival   223.1 ps            225.7 ps
lsu\_ port registers, mean arrival         203.8 ps            204.1 ps
=========================================  ==================  ==================

The port budgets of section 4 stand as they were, and they count from the
same reference register at SS. At TT and FF the chip reads the constraints
of that corner. Each is written in a session of its own, with the one corner
loaded, so its port delays count from the register nearest that corner's
mean clock arrival, as the mode's own constraints do there.

The constraints of one corner are needed on the layout of 1.1. In sign-off
run signoff-r7, which handed off only the SS constraints, check-view-timing
failed there: at TT the SS reference register,
u_walk_queue.g_entry[16].u_entry.beat_count[0], shares the branch of group
gate 1 with the register of output bist_fail[6] and earns clock
reconvergence pessimism removal on that path that the TT reference,
u_host_cache.clear_valid behind group gate 2, does not. The SS constraints
then read the worst path at TT as 97.68 ps where the mode's own read
92.50 ps, 5.2 ps optimistic, although the two registers' arrivals differ by
only 1.1 ps. A chip that times 1.1 at TT or FF should use the constraints of
that corner; the SS files alone are the views of release 1.0 and stay so.

check-view-timing on the views of 1.1 in sign-off run signoff-r9 reads each
corner's own constraints, and passed:

=====  ======  ======  ===========  ===========  =========  =========
Mode   Corner  Check   Own          Handed-off   Model      Layout
                       constraints  SDC          at ports   at ports
=====  ======  ======  ===========  ===========  =========  =========
func   SS      setup   38.82 ps     38.82 ps     41.29 ps   38.82 ps
func   SS      hold    46.17 ps     46.17 ps     47.66 ps   47.03 ps
func   TT      setup   92.50 ps     92.50 ps     98.33 ps   92.50 ps
func   TT      hold    26.68 ps     26.68 ps     27.07 ps   26.95 ps
func   FF      setup   123.12 ps    123.12 ps    127.21 ps  123.12 ps
func   FF      hold    12.74 ps     12.74 ps     12.74 ps   13.26 ps
shift  SS      setup   346.65 ps    346.65 ps    348.86 ps  346.65 ps
shift  SS      hold    46.17 ps     46.17 ps     48.65 ps   48.02 ps
shift  TT      setup   686.28 ps    686.28 ps    688.19 ps  686.28 ps
shift  TT      hold    26.36 ps     26.36 ps     26.48 ps   26.36 ps
shift  FF      setup   879.88 ps    879.88 ps    881.85 ps  879.88 ps
shift  FF      hold    12.74 ps     12.74 ps     12.44 ps   12.96 ps
=====  ======  ======  ===========  ===========  =========  =========

The handed-off constraints of each corner give the own constraints' slack
exactly, and name the same reference registers. The models stand within
5.8 ps of the layout at the ports (the check allows 10 ps). They are 5.8 ps
optimistic for setup at TT, on the output bist_fail[6], and the chip must
allow for that, as for the 2.5 ps of release 1.0 in section 8.2.

10. Release 1.2, the 900 MHz grade
==================================

Release 1.2 adds the 900 MHz grade of release 1.1 (Diver-MMU Segment and Page
Translation, section 13). It behaves as release 1.1 at every port, cycle for
cycle, and takes the same slot: the grade's abstract has 1.1's outline, the
same 646 signal pins on the same layers at the same places, and the same M9
supply straps under the same bumps, which check-view-lef compares with 1.1's
abstract in sign-off run signoff-r10. The chip's floorplan, pin plan and bump
map therefore need no change. make f900-views writes the grade's views into
build/f900/views, the files of section 8.1 with each mode's constraints at
SS, TT and FF, as for release 1.1.

10.1 Port budgets
-----------------

The chip's clock runs at 1.111 ns with the grade, and the grade's budgets for
the chip's share of each path are listed below. They count from the clock
arrival at the reference register, as in section 4.

=============  ========  =========  =========  ==================================
Pins           Clock     1.1        Grade      Note
=============  ========  =========  =========  ==================================
lsu\_          core_clk  560 ps     500 ps     in and out, 44.8% of the period
l2\_           core_clk  680 ps     620 ps     in and out, lsu\_ plus 120 ps
cfg\_          cfg_clk   1,250 ps   1,120 ps   in and out, half of 2,222 ps
bist\_         core_clk  1,000 ps   890 ps     registers stand at the pins
every pin      test_clk  1,000 ps   1,000 ps   shift mode, test_clk unchanged
=============  ========  =========  =========  ==================================

The load-store unit and the L2 interface must each meet these budgets at
1.111 ns. The l2\_ budget keeps release 1.1's 120 ps over the lsu\_ budget
for the longer wires to the L2 interface, so the L2 side loses 60 ps, as the
load-store side does, and not the 70 ps that scaling its budget with the
period would take. Their owners' acceptance of these budgets is an exit item
of the grade and is not recorded.

10.2 Clock insertion
--------------------

The grade's tree keeps release 1.0's structure and the limits of section 5.
The figures below come from the clock tree checks of sign-off run
signoff-r10 and from make f900-port-figures and make eco-port-figures on its
build, on the extracted final layouts of the grade and of release 1.1.

===============================================  ==================  ==================
Figure                                           Release 1.1         Grade
===============================================  ==================  ==================
insertion, registers and macros, SS              166.3 to 226.4 ps   168.0 to 230.6 ps
insertion, registers behind the divider, SS      222.0 to 225.4 ps   229.9 to 232.8 ps
insertion, registers and macros, FF              105.0 to 143.1 ps   105.4 to 146.9 ps
skew within core_clk, SS                         60.1 ps             62.6 ps
lsu\_ port registers, mean arrival, SS           204.1 ps            205.3 ps
lsu\_ port registers, latest late arrival, SS    224.7 ps            227.5 ps
l2\_ port registers, mean arrival, SS            203.3 ps            205.1 ps
l2\_ port registers, latest late arrival, SS     225.7 ps            226.5 ps
lsu\_ and l2\_ port registers, mean arrival, FF  126.9 and 127.2 ps  127.0 and 127.8 ps
===============================================  ==================  ==================

The budgets count from u_slb.key[10][17] at SS (187.8 to 222.7 ps, against a
mean of 205.3 ps over the registers of core_clk) and from
u_walk_queue.g_entry[17].u_entry.walk_key[15] at FF (117.1 to 137.2 ps, mean
127.1 ps). Each corner's handed-off constraints name their own reference
register, and check-view-timing reads every corner's own, within 0.00 ps of
the mode's constraints, with the models within 2.5 ps of the layout at the
ports.

10.3 Power
----------

The grade draws more power at the faster clock. The figures below are the
sign-off command's, at TT, from the hit-and-fill workload on the final netlist
with its extracted parasitics, in sign-off run signoff-r11. The grade's
workload runs at its own period, 1.111 ns.

=======================  ===========  ===========  ========
Figure, TT               Release 1.1  Grade        Change
=======================  ===========  ===========  ========
total power              45.63 mW     51.65 mW     +13.2%
macros                   23.01 mW     25.74 mW     +11.8%
clock tree               5.15 mW      6.19 mW      +20.3%
leakage                  1.32 mW      1.33 mW      +1.3%
SLVT cells               728          1,787
=======================  ===========  ===========  ========

The chip's supply plan must allow for the grade's power. The block's share of
the drop stays 3% of the supply at 1.25 times the power of each workload, and
the grade meets it with 2.52% in hit-and-fill, 2.68% in scan shift and 2.75%
with every group-cache macro read in every cycle, on a grid with more M8 below
the macro row than release 1.1's. Its M9 straps and bump feed points are 1.1's.

11. Release 1.3, power recovery of the grade
=============================================

Release 1.3 adds clock gates to the 900 MHz grade (Diver-MMU Segment and
Page Translation, section 14). It behaves as the grade at every port, cycle
for cycle, at the same clocks and with the budgets of section 10.1, and it
takes the same slot: its abstract has release 1.1's outline, pins and M9
supply straps under the same bumps, which check-view-lef compares with 1.1's
abstract in sign-off run signoff-r12. make lp-views writes its views into
build/lp/views, the files of section 8.1 with each mode's constraints at SS,
TT and FF.

11.1 Clock insertion
--------------------

Every register of release 1.3 sits one clock gate deeper than in the grade,
so the registers' clocks arrive later. The figures below come from the clock
check of signoff-r12 on the extracted final layouts of the grade and of
release 1.3.

===============================================  ==================  ==================
Figure                                           Grade               Release 1.3
===============================================  ==================  ==================
insertion, registers and macros, SS              168.0 to 230.6 ps   201.1 to 275.3 ps
insertion, registers behind the divider, SS      229.9 to 232.8 ps   261.6 to 270.7 ps
insertion, registers and macros, FF              105.4 to 146.9 ps   120.5 to 160.8 ps
skew within core_clk, SS                         62.6 ps             74.2 ps
registers' mean arrival, SS / FF                 222.5 / 137.0 ps    261.0 / 149.9 ps
===============================================  ==================  ==================

The port budgets count from the registers' mean arrival, as in section 4, so
the chip's tree must reach the load-store and L2 interfaces about 39 ps later
at SS and 13 ps later at FF than for the grade. Each corner's handed-off
constraints name their own reference register, and check-view-timing reads
them within 0.00 ps of the mode's constraints, with the models within 4.6 ps
of the layout at the ports.

11.2 Port registers
-------------------

The clock arrival at the lsu\_ and l2\_ port registers of release 1.3 is
listed below beside the grade's of section 10.2 (sign-off run signoff-r10).
Release 1.3's figures come from run lp-ports-01, ``make lp-port-figures
THREADS=4`` on the extracted final layout of release 1.3, whose netlist,
final DEF and GDS carry the sums of sign-off run signoff-r12. Each arrival
is taken midway between the early and the late arrival, as the budgets count
it, and the limit of every late arrival is 350 ps.

===============================================  ==================  ==================
Figure                                           Grade               Release 1.3
===============================================  ==================  ==================
lsu\_ port registers, mean arrival, SS           205.3 ps            237.7 ps
lsu\_ port registers, earliest to latest, SS                         232.2 to 245.8 ps
lsu\_ port registers, latest late arrival, SS    227.5 ps            267.6 ps
l2\_ port registers, mean arrival, SS            205.1 ps            240.5 ps
l2\_ port registers, earliest to latest, SS                          231.7 to 245.7 ps
l2\_ port registers, latest late arrival, SS     226.5 ps            267.5 ps
lsu\_ and l2\_ port registers, mean arrival, FF  127.0 and 127.8 ps  138.8 and 140.6 ps
lsu\_ and l2\_ port registers, latest late, FF                        153.9 and 154.1 ps
registers of core_clk, mean arrival, SS / FF     205.3 / 127.1 ps    240.3 / 138.9 ps
===============================================  ==================  ==================

The run counts 254 lsu\_ and 321 l2\_ port registers in func mode, as
release 1.1 does, and one fewer of each in shift mode. Shift mode gives the
same arrivals as func mode. The func budgets count from
u_pipeline.stage2[1] at SS (219.8 to 260.8 ps) and from
u_walk_queue.g_entry[5].u_entry.replay_pass at FF (128.0 to 149.8 ps), each
beside the mean of the core_clk registers in the last row. By that mean the
chip's tree must reach the load-store and L2 interfaces 35.0 ps later at SS
and 11.8 ps later at FF than for the grade. The 39 ps and 13 ps of section
11.1 rest on the clock check's own means, which are not the arrivals that
the budgets count from. make f900-port-figures was not run again for this
table.

11.3 Power
----------

The figures below are the sign-off command's, at TT, from the whole
hit-and-fill workload run at 1.111 ns on the final netlist with its
extracted parasitics, in sign-off run signoff-r12.

=======================  ===========  ===========  ========
Figure, TT               Grade        1.3          Change
=======================  ===========  ===========  ========
total power              51.65 mW     38.31 mW     -25.8%
macros                   25.74 mW     18.80 mW     -27.0%
clock tree and gates     6.19 mW      5.45 mW      -12.0%
leakage                  1.33 mW      1.34 mW      +0.9%
SLVT cells               1,787        1,801
=======================  ===========  ===========  ========

The chip's power plan can take 13.3 mW less for the block than for the
grade. The block's drop stays within 3% of the supply at 1.25 times the
power of each workload.

12. Release 1.4, spare cells and ECO 2
======================================

12.1 Spare plan for the chip's ECO process
------------------------------------------

The base of release 1.4 holds 748 spare cells in 55 clusters (run spare-01,
runs/excerpts/spare-01_spare_report.txt, made by scripts/spare_report.tcl):

==========  ==========================  =====
Kind        Cell                        Count
==========  ==========================  =====
inv         INVx1_ASAP7_75t_R             116
buf         BUFx3_ASAP7_75t_R              58
nand2       NAND2x1_ASAP7_75t_R            64
nor2        NOR2x1_ASAP7_75t_R             61
ao22        AO22x1_ASAP7_75t_R             64
aoi22       AOI22x1_ASAP7_75t_L            55
oa21        OA21x2_ASAP7_75t_R             55
xor2        XOR2x2_ASAP7_75t_R             55
flop        SDFHx1_ASAP7_75t_R            110
tiehi       TIEHIx1_ASAP7_75t_L            55
tielo       TIELOx1_ASAP7_75t_L            55
==========  ==========================  =====

Clusters of 13 cells, 2 of them flops, stand on a grid of 17.6 um below the
macro row; the clusters record (178.6, 15.1 um), rdata (92.4, 5.1 um) and walk
(160.9, 40.4 um) hold 24 cells each, beside the bus-error record, the AXI4-Lite
read-data register and the walk queue's control. The report lists every
cluster with its place and clock. Each cluster has its own TIEHI and TIELO
cell; spare gate inputs sit on them and their outputs are open. Spare flops
have D on the cluster's TIELO, are clocked by their group's gate through an
always-enabled second-level gate (those of the rdata and config_0 to
config_2 clusters by the divider's gate) and are stitched into their group's scan chains, so the
chain order of the handed-off scan DEF includes them. Unused, the spares draw
0.149 mW at TT.

To take a spare into use: find the nets by named register or clock-gate
pins, not by net name; take dont_touch off the spare; move its inputs from
the tie nets and its output onto the new net; destroy the wires of every
net whose pins changed and route them incrementally on M1 to M7, keeping M8,
M9 and the supply grid; then prove the netlist on a copy with the unused
spares deleted and the used spare flops renamed to the synthesised names
(eco/eco2/flow/eco2_1_change.tcl and scripts/strip_spares.py do so for
ECO 2). A used spare flop stays in its scan chain.

12.2 ECO 2
----------

ECO 2 used 17 spare gates and the 2 spare flops of the record and rdata
clusters (runs eco2-01 and signoff-r13). The picture shows ECO 2's final layout with the
spare clusters in blue and the used spares in red (doc/eco2_layout.png,
made by eco/eco2/flow/eco2_picture.py from the final DEF).

.. image:: eco2_layout.png

12.3 Port registers and clock arrival
-------------------------------------

The clock arrival at the lsu\_ and l2\_ port registers of the base and of
ECO 2, beside release 1.3's of section 11.2, from make spare-port-figures,
make eco2-port-figures and make lp-port-figures on the final layouts of
sign-off run signoff-r13 (runs/signoff-r13.rst, section 6). Each arrival is
taken midway between the early and the late arrival, as the budgets count
it, and the limit of every late arrival is 350 ps.

=================================================  ==================  ==================  ==================
Figure                                             Release 1.3         Base                ECO 2 (1.4)
=================================================  ==================  ==================  ==================
lsu\_ port registers, mean arrival, SS             237.7 ps            256.2 ps            256.2 ps
lsu\_ port registers, earliest to latest, SS       232.2 to 245.8 ps   251.1 to 265.1 ps   251.1 to 265.1 ps
lsu\_ port registers, latest late arrival, SS      267.6 ps            288.1 ps            288.1 ps
l2\_ port registers, mean arrival, SS              240.5 ps            255.8 ps            255.8 ps
l2\_ port registers, earliest to latest, SS        231.7 to 245.7 ps   250.2 to 265.8 ps   250.3 to 265.8 ps
l2\_ port registers, latest late arrival, SS       267.5 ps            288.2 ps            288.2 ps
lsu\_ and l2\_ port registers, mean arrival, FF    138.8 and 140.6 ps  151.6 and 143.1 ps  151.6 and 143.1 ps
lsu\_ and l2\_ port registers, latest late, FF     153.9 and 154.1 ps  166.9 and 161.6 ps  166.9 and 161.6 ps
registers of core_clk, mean arrival, SS / FF       240.3 / 138.9 ps    258.7 / 148.7 ps    258.7 / 148.7 ps
clock tree, insertion and skew, SS                 275.3 and 74.2 ps   291.4 and 66.2 ps   291.4 and 66.2 ps
=================================================  ==================  ==================  ==================

The func budgets count from the mean of the core_clk registers in the
second last row. By that mean the chip's tree must reach the load-store and
L2 interfaces 18.4 ps later at SS and 9.8 ps later at FF for release 1.4
than for release 1.3; the base's tree was built again, with the 110 spare
flops and their gates among its sinks. ECO 2 leaves every arrival within 0.1 ps of the base's and
every sink's insertion within 0.3 ps (make eco2-clock), so a chip that
integrates the base needs no change of its tree for ECO 2. The pin order and
the abstract are release 1.1's for all three. No acceptance of the later
arrival by the interface owners is recorded.

13. Release 1.4.1, ECO 3
========================

Release 1.4.1 is ECO 3 on release 1.4's final database. cfg_awready,
cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid are the AND of their
logic with the cfg_rst_n pin, so they are 0 from the fall of the pin
(Diver-MMU Ports, Registers and Timing, sections 2 and 9). Everything else
is release 1.4's, cycle for cycle.

The change uses five spare gates that ECO 2 left free, one in front of each
output's port buffer, in the metal and via layers alone: no cell is added,
removed, moved or resized, and 15 nets are routed again (runs eco3-01 and
signoff-r14). The spares in use are listed below.

======================  =====  ===========
Spare                   Kind   Output
======================  =====  ===========
spare_rdata_oa21_0      OA21   cfg_awready
spare_rdata_ao22_1      AO22   cfg_wready
spare_rdata_ao22_2      AO22   cfg_bvalid
spare_config_0_oa21_0   OA21   cfg_arready
spare_config_0_ao22_0   AO22   cfg_rvalid
======================  =====  ===========

Ports, pins, outline, macro places, the clock tree, M8, V8, M9 and the
bumps are release 1.4's, so the abstract still equals 1.1's and a chip that
integrates release 1.4 needs no change of floorplan, tree or budgets. The
Liberty views gain an arc from cfg_rst_n to each of the five outputs. The
block's constraints bound that path by one cfg_clk period with the cfg\_
output budget in it, which leaves 1,102 ps inside the block, and it takes
at most 213 ps at SS. The chip times its own part, from its reset source to
the pin and from the outputs to the master's registers, with the views.

The picture shows release 1.4.1's final layout with the spare clusters in
blue and the spares that ECO 2 and ECO 3 use in red (doc/eco3_layout.png,
made by eco/eco2/flow/eco2_picture.py from the final DEF).

.. image:: eco3_layout.png

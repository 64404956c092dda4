.. ============================================================================
.. full-01.rst : first routed layout, ECO and hand-off views
.. ============================================================================

=========================================
full-01: Routed Layout and Views
=========================================

1. Run
======

The run took a netlist of 47,732 cells (11,097 registers, WALK_ENTRIES 19)
through the clock tree, routing, the ECO stage, finish and the views, with
the scan multicycle of cts-01 limited to core_clk endpoints. Each stage used
8 threads. From the clock tree to the views it took about 5 minutes.

2. Results
==========

Timing at the end is taken from the extracted SPEF, with each mode's own
constraints and one corner loaded at a time.

==========  ======  ==============  ========  ===========
Mode        Corner  Setup WNS       TNS       Hold WNS
==========  ======  ==============  ========  ===========
func        SS      14.36 ps        0         37.64 ps
func        FF      116.93 ps       0         14.05 ps
shift       SS      804.17 ps       0         21.18 ps
shift       FF      1,116.40 ps     0         14.55 ps
==========  ======  ==============  ========  ===========

Late clock arrival by the cell that drives the sinks, at the slow corner, is
listed below. test_clk has the same figures, since it uses the same tree.

==========================  ======  ===============  ==============
Sinks behind                Count   Arrival          Mean
==========================  ======  ===============  ==============
group gates 0 to 3          10,798  214.0-230.8 ps   223 ps
divider gate (cfg_clk)      296     224.2-229.0 ps   227 ps
clock port (test control)   3       213.9-217.7 ps   216 ps
macro branch                10      168.3-184.0 ps   177 ps
every sink                  11,107  168.3-230.8 ps   spread 62.4 ps
==========================  ======  ===============  ==============

At the fast corner every sink lies between 105.7 and 145.5 ps (spread 39.8
ps). The other figures of the run are listed below.

========================================  ==============================
Figure                                    Value
========================================  ==============================
gcell edges over adjusted capacity        11, all with free tracks
tightest global-route area                (205.2, 76.4) um, 104%
router violations, route and ECO          0 and 0
ECO                                       252 hold cells, 44 resized,
                                          585 nets routed again
cell and macro area                       20,901 um2, 55% of the core
SLVT cells after the tree                 4.3%
scan chains                               16 of 693 to 694 registers
timing models, func, no driving cell      SS 16.6 / 17.4 ps, TT 92.5 /
(setup / hold WNS)                        13.4 ps, FF 129.0 / 7.0 ps
========================================  ==============================

3. Findings
===========

In these sessions extract_parasitics does not annotate the timer by itself.
A first timing of the final layout read no wire capacitance at all (a clock
leaf net of 11.6 fF read as 0) and showed hold misses of 12 ps at lsu_req
inputs that the SPEF does not show. finish.tcl and timing.tcl now write the
SPEF and read it back.

The clock tree, routing and ECO stages load both corners in one session.
On the SPEF, one hold path (lsu_req_ea[55] to u_port.skid[81]) read 34.4 ps
there at the fast corner and 36.5 ps with the fast corner alone, so repair
in those sessions follows the one-corner figures closely.

4. Not checked
==============

KLayout's DRC and LVS decks, the sign-off command, IR drop and the shift
and BIST simulations were not run on this layout. The layout abstract
blocks every layer over the whole die, M8 and M9 included, besides the M9
supply pins. The netlist used here was synthesized before the latest RTL
changes.

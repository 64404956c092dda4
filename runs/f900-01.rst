.. ============================================================================
.. f900-01.rst : timing budget of the 900 MHz grade before synthesis
.. ============================================================================

==========================================================
f900-01: Release 1.1 Timed at 1.111 ns, and Its Sums
==========================================================

1. Runs
=======

Run f900-base-01 rebuilt releases 1.0 and 1.1 with ``make eco-views`` at
commit 4fd1676's design files (the checkout of commit fb34fbf), with build/
linked to an empty folder. The sums of 1.0's netlist and final DEF and of
1.1's netlist equal those that signoff-r9 recorded, and 1.1's final DEF sum
begins with ce95cf140303c946, as an earlier clean rebuild of 4fd1676 gave.

The GDS is not the same file from one build to the next. Its library and
structure headers hold the time at which KLayout wrote them: the GDS of
f900-base-01 (4c44a41998b592b4) and one merged again from the same DEF a
minute later (1de548f1d32387ac) differ in 980 bytes, all of them dates. The
clean rebuild of 4fd1676 that gave f33bf3dd8008f4d3 for 1.1's GDS was
therefore a third file. runs/release_sums.txt records the GDS by its sum with
those dates cleared (f9cd19cd24349723 for both files above) and every other
file by its plain SHA-256. make signoff compares all five with
scripts/check_sums.py, and make -f tests/checks.mk selftest-sums, with one
line of 1.1's final DEF changed, fails as it should::

    SELFTEST sums ok: FAIL release_sums 1 of 5 differ: build/eco1/flow/6_final.def differs

Run f900-budget-01 (``make f900-budget``) then timed 1.1's final database with
the grade's func constraints (constraints/diver_mmu_f900_func.sdc), one corner
a session, with the flow's extracted parasitics (build/eco1/flow/6_final.spef)
and scripts/budget_classes.tcl. The same script with 1.1's own constraints
at SS gives the first column.

2. Worst setup slack and failing endpoints by class
===================================================

The table lists the worst setup slack of each class, and the count of failing
endpoints against the endpoints of the class, at SS, with TT and FF on the
right. The divider class is cfg_clk to core_clk between registers; divided is
core_clk to cfg_clk.

==============  ============  =====================  ========  ========
Class           1.1 at 1.25   1.1 at 1.111, SS       TT        FF
==============  ============  =====================  ========  ========
register        +70.8 ps      -68.2 ps, 1020/21186   +286.1    +429.3
macro read      +111.6 ps     -27.4 ps, 14/2442      +241.6    +379.4
into macro      +299.4 ps     +160.4 ps, 0/1222      +445.8    +609.0
divider         +59.0 ps      -80.0 ps, 19/407       +256.3    +433.4
divided         +695.3 ps     +556.3 ps, 0/81        +736.6    +833.3
lsu\_ in        +154.8 ps     +75.8 ps, 0/190        +241.4    +331.0
lsu\_ out       +165.0 ps     +86.0 ps, 0/62         +244.9    +334.6
l2\_ in         +217.6 ps     +138.6 ps, 0/266       +227.1    +279.6
l2\_ out        +106.7 ps     +27.7 ps, 0/61         +162.2    +245.7
cfg\_ in        +801.3 ps     +653.3 ps, 0/55        +792.5    +864.1
cfg\_ out       +799.9 ps     +651.9 ps, 0/42        +792.9    +869.4
bist\_ in       +40.4 ps      +11.4 ps, 0/1          +68.3     +97.7
bist\_ out      +49.3 ps      +20.3 ps, 0/11         +62.7     +93.4
==============  ============  =====================  ========  ========

The worst paths at SS::

    register    u_axi_read.beat_id[0]$_DFF_P_/QN to u_walk_queue.g_entry[17].u_entry.vsid[8]$_DFFE_PP_/D
    macro read  u_group_cache.g_data[4].u_data.u_macro/rd_out[2] to u_walk_queue.g_entry[4].u_entry.state[2]$_DFFE_PP_/D
    divider     u_config.guest_hpt_base[7]$_DFFE_PP_/QN to u_pipeline.stage4_key_host[32]$_DFF_P_/D
    l2_ out     u_clock_control.u_core_reset_sync.data_out$_DFF_P_/QN to l2_arvalid
    bist_ in    bist_start to u_bist.start_sampled$_DFF_P_/D

3. Decision
===========

Three classes fall short at SS, and only there: 1,020 register endpoints by at
most 68.2 ps, 14 macro read endpoints by at most 27.4 ps, and 19 divider
endpoints by at most 80.0 ps. Every port class passes at its new budget, the
bist\_ pins with the least room. Each class loses 139 ps against 1.1's own
constraints, the period's difference, and no class misses by more than 7.2% of
the period, which synthesis at the new period and repair on SLVT are expected
to recover without a new stage. So no RTL change is planned, and the grade
starts from release 1.1's RTL. The first placement of the grade (runs/f900-02.rst)
met 1.111 ns with 46.7 ps to spare before the clock tree, which confirmed it.

Of the failing endpoints at SS (register, macro read and divider classes
together), 703 are the vsid registers of the walk queue entries, which load
the segment-table beat from the AXI4 read unit's registered beat and its ID,
137 other walk queue registers, 154 the entries' state, page size and replay
registers, and 45 pipeline registers (a count by name from the same database
and constraints).

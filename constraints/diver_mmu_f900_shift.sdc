# ============================================================================
# diver_mmu_f900_shift.sdc : 900 MHz grade, shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name test_clk -period 2500 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode only. scan_en stays free, so shift, capture and the enable's own
# transition are all timed against test_clk.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Every port, test_clk
# ----------------------------------------------------------------------------

set test [at_mean_arrival test_clk]

set cfg_ports {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_phase}
set inputs  [get_ports -filter "direction == input" [concat {lsu_* l2_* bist_* scan_*} $cfg_ports]]
set outputs [all_outputs]
set_input_delay  {*}$test -max 1000 $inputs
set_input_delay  {*}$test -min 0    $inputs
set_output_delay {*}$test -max 1000 $outputs
set_output_delay {*}$test -min 0    $outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous and enter through two-flop
# synchronisers, held inactive in test mode. rst_n also closes the ports
# directly. Each path needs only a bound of one test period; a hold check
# against an unrelated edge has no meaning there.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 2500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

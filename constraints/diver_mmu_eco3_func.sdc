# ============================================================================
# diver_mmu_eco3_func.sdc : release 1.4.1, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports clk]

# The divider gate passes every second core pulse, so cfg_clk rises on core
# edges 1, 5, 9 .. and stays high for half a core period. It is defined on the
# gate's output pin, behind the register that toggles the enable.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_divider*]
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan and test logic held off, and the scan inputs, which
# the tester leaves idle here, held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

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
# Load-store port, core_clk
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set lsu_in  [get_ports -filter "direction == input"  lsu_*]
set lsu_out [get_ports -filter "direction == output" lsu_*]
set_input_delay  {*}$core -max 500 $lsu_in
set_input_delay  {*}$core -min 0   $lsu_in
set_output_delay {*}$core -max 500 $lsu_out
set_output_delay {*}$core -min 0   $lsu_out

# ----------------------------------------------------------------------------
# AXI4 read port, core_clk
# ----------------------------------------------------------------------------

set l2_in  [get_ports -filter "direction == input"  l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$core -max 620 $l2_in
set_input_delay  {*}$core -min 0   $l2_in
set_output_delay {*}$core -max 620 $l2_out
set_output_delay {*}$core -min 0   $l2_out

# ----------------------------------------------------------------------------
# BIST pins, core_clk
# ----------------------------------------------------------------------------

set bist_in  [get_ports -filter "direction == input"  bist_*]
set bist_out [get_ports -filter "direction == output" bist_*]
set_input_delay  {*}$core -max 890  $bist_in
set_input_delay  {*}$core -min 0    $bist_in
set_output_delay {*}$core -max 890  $bist_out
set_output_delay {*}$core -min 0    $bist_out

# ----------------------------------------------------------------------------
# AXI4-Lite port, cfg_clk
# ----------------------------------------------------------------------------

set cfg [at_mean_arrival cfg_clk]

set cfg_ports {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_phase}
set cfg_in  [get_ports -filter "direction == input"  $cfg_ports]
set cfg_out [get_ports -filter "direction == output" $cfg_ports]
set_input_delay  {*}$cfg -max 1120 $cfg_in
set_input_delay  {*}$cfg -min 0    $cfg_in
set_output_delay {*}$cfg -max 1120 $cfg_out
set_output_delay {*}$cfg -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous and enter through two-flop
# synchronisers; both also close their ports directly. Each path needs only a
# bound of one core period; a hold check against an unrelated edge has no
# meaning there.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# cfg_rst_n closes the AXI4-Lite readies and valids, which the master samples
# on cfg_clk. That path gets one cfg_clk period with the output budget in it,
# since a core period is shorter than the budget alone.
set_max_delay 2222 -ignore_clock_latency -from [get_ports cfg_rst_n] \
    -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}]

# ============================================================================
# views.tcl : timing model or constraints of the final layout
# ============================================================================

source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
set kind      $::env(VIEW_KIND)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set sdc       [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

read_libraries $corner
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# Parasitics come ahead of the constraints, as sign-off reads them, since
# each port budget counts from the register nearest the mean clock arrival
# that the constraints find when they are read.
set_wire_values
read_spef $flow_dir/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A timing model is written from the mode's constraints without the input
# driving cells, which it would otherwise count into every arc; the
# constraints handed off are the mode's own.
if {$kind eq "liberty"} {
    set input  [open $sdc]
    set text   [read $input]
    close $input
    set kept   [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
    set copy   $flow_dir/6_views_${mode}_no_driver.sdc
    set output [open $copy w]
    puts $output [join $kept "\n"]
    close $output
    read_sdc $copy
} else {
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set tag [dict get $corner_tag $corner]
if {$kind eq "liberty"} {
    write_timing_model -library_name ${top}_${mode}_$tag -cell_name $top $views_dir/${top}_${mode}_$tag.lib
    report_worst_slack -max
    report_worst_slack -min
} else {
    write_sdc -digits 3 $views_dir/${top}_$mode.sdc
}

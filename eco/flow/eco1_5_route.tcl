# ============================================================================
# eco1_5_route.tcl : incremental route of the ECO 1 nets, fill
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl
source eco/flow/eco1_common.tcl

read_libraries {slow fast}
read_db $flow_dir/eco1_4_scan.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_wire_rc -clock -layer M5
route_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets whose pins changed
# ----------------------------------------------------------------------------

# Pins of every signal net against the base's final DEF. A net that lost its
# wires in the patch is routed too, whatever its pins.
set base_nets  [def_nets $base_dir/6_final.def]
set start_nets [def_nets $flow_dir/eco1_4_scan.def]
set changed    {}
set to_route   {}
dict for {name entry} $start_nets {
    if {![dict exists $base_nets $name] || [lindex [dict get $base_nets $name] 0] ne [lindex $entry 0]} {
        lappend changed $name
        dict set to_route $name 1
    }
}
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $to_route [$net getName]]} {
        lappend unwired [$net getName]
        dict set to_route [$net getName] 1
    }
}
set gone 0
dict for {name entry} $base_nets {
    if {![dict exists $start_nets $name]} { incr gone }
}
puts "eco1_5_route: [llength $changed] nets with changed pins, [llength $unwired] more without wires, $gone base nets gone"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

reroute $block [dict keys $to_route] eco1_5_route

set antennas [cure_antennas $flow_dir eco1_5_route]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# The base's fill stands everywhere else, so the new fill goes only into the
# sites that the new cells left free where fill was taken out. Its names
# keep it apart from the base's.
filler_placement -prefix ECO1_FILLER_ $fill_masters
global_connect
check_placement -verbose

set open_count [check_wiring]

save_stage eco1_5_route

# ----------------------------------------------------------------------------
# Wires against the base
# ----------------------------------------------------------------------------

# The router moves neighbouring wires too, so every signal net's wiring is
# compared with the base. M8, M9 and the supply grid must stay as they are.
set final_nets [def_nets $flow_dir/eco1_5_route.def]
set rerouted   {}
set high       {}
dict for {name entry} $final_nets {
    set wiring [lindex $entry 1]
    if {[regexp {\mM(8|9)\M} $wiring]} {
        lappend high $name
    }
    if {![dict exists $base_nets $name] || [lindex [dict get $base_nets $name] 1] ne $wiring} {
        lappend rerouted $name
    }
}
set neighbours 0
foreach name $rerouted {
    if {![dict exists $to_route $name]} { incr neighbours }
}
set supply_same [expr {[def_supply $base_dir/6_final.def] eq [def_supply $flow_dir/eco1_5_route.def]}]

set file [open $flow_dir/eco1_5_route_nets.txt w]
foreach name $changed {
    puts $file "changed $name"
}
foreach name $unwired {
    puts $file "unwired $name"
}
foreach name $rerouted {
    puts $file "rerouted $name"
}
close $file

set drc [drc_count $flow_dir/eco1_5_route_drc.rpt]
puts "eco1_5_route: [llength $changed] nets changed, [llength $rerouted] rerouted ($neighbours of them untouched neighbours) of [dict size $base_nets] signal nets of the base"
puts "eco1_5_route: $drc DRC violations, $antennas antenna violations, $open_count wiring faults"
puts "eco1_5_route: supply wiring [expr {$supply_same ? "as the base" : "DIFFERS from the base"}], [llength $high] signal nets on M8 or M9"
if {!$supply_same || [llength $high]} {
    error "eco1_5_route: the supply grid or M8 and M9 changed"
}

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco1_5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco1_5_route.spef
}
report_corners eco1_5_route

# Late clock arrival, the later of the two corners, at the new registers
# against every register
set file [open $flow_dir/eco1_patch_cells.txt]
set new_registers {}
foreach name [split [read $file] "\n"] {
    set inst [$block findInst $name]
    if {$name ne "" && $inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_registers "$name/CLK"
    }
}
close $file
set all_arrivals {}
foreach pin [all_registers -clock_pins] {
    lappend all_arrivals [get_property $pin arrival_max_rise]
}
set new_arrivals [lmap pin $new_registers { clock_arrival $pin }]
puts [format "eco1_5_route: clock at the %d new registers %.1f to %.1f ps, at all %d registers %.1f to %.1f ps" \
    [llength $new_arrivals] [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals] \
    [llength $all_arrivals] [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco1_5_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1   > $flow_dir/eco1_5_route_hold.rpt

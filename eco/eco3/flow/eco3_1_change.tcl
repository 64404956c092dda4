# ============================================================================
# eco3_1_change.tcl : AXI4-Lite port closed on cfg_rst_n, metal only
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl
source lp/flow/gates.tcl
source eco/flow/eco1_common.tcl

read_libraries {slow fast}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_wire_rc -clock -layer M5
route_layers

foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
}

set block [ord::get_db_block]

report_corners "eco3_1_change: before"

proc electrical_misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set misses_before [electrical_misses]
puts "eco3_1_change: before: [join $misses_before /] slew, capacitance and fanout misses"

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

proc output_pin {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0
}

proc signal_inputs {inst} {
    lmap pin [$inst getITerms] {
        expr {[$pin isOutputSignal] || [$pin getSigType] ne "SIGNAL" ? [continue] : $pin}
    }
}

# Output function of a cell as a Tcl expression over the array v
proc cell_expression {master pin_name} {
    set lib_pin [lindex [get_lib_pins */$master/$pin_name] 0]
    set text    [string map {* " && " + " || " & " && " | " || "} [get_property $lib_pin function]]
    regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {$v(\1)} text
    return $text
}

proc evaluate {expression values} {
    array set v $values
    expr $expression
}

# ----------------------------------------------------------------------------
# Port outputs and the reset pin
# ----------------------------------------------------------------------------

# Each output leaves through the port buffer that the base placed at its
# pin; the gate goes in front of that buffer, so the port keeps its buffer.
set outputs {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}
set port_buffers {}
foreach port $outputs {
    set net    [[$block findBTerm $port] getNet]
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco3_1_change: $port is not driven by a buffer"
    }
    dict set port_buffers $port [$driver getInst]
}

# cfg_rst_n enters through its own input buffer, whose output net also
# feeds the two synchronisers.
set reset_port_net [[$block findBTerm cfg_rst_n] getNet]
set reset_loads    [$reset_port_net getITerms]
set reset_buffer   [[lindex $reset_loads 0] getInst]
if {[llength $reset_loads] != 1 || ![string match BUF* [[$reset_buffer getMaster] getName]]} {
    error "eco3_1_change: cfg_rst_n does not enter through one buffer"
}
set reset_net [[output_pin $reset_buffer] getNet]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# An AND of two signals from a spare: AO22 with B1 and B2 left on the tie
# low, or OA21 with A1 and A2 joined. Either is free while its output is
# open.
#   kind   master pattern     inputs moved
set and_kinds {
    ao22  {{^AO22x[0-9]+_}    {A1 signal A2 reset}}
    oa21  {{^OA21x[0-9]+_}    {A1 signal A2 signal B reset}}
}
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    dict for {kind entry} $and_kinds {
        if {[regexp [lindex $entry 0] $master] && [[output_pin $inst] getNet] eq "NULL"} {
            lappend free_spares [list $inst $kind]
        }
    }
}

proc take_spare {point} {
    global free_spares
    lassign $point px py
    set best ""
    foreach entry $free_spares {
        lassign [inst_centre [lindex $entry 0]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $entry $distance]
        }
    }
    if {$best eq ""} {
        error "eco3_1_change: no free AND spare left"
    }
    set free_spares [lsearch -all -inline -not -exact $free_spares [lindex $best 0]]
    return [lindex $best 0]
}

# ----------------------------------------------------------------------------
# State before the edit
# ----------------------------------------------------------------------------

proc connections {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [connections $net]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Tie nets are dont_touch in the base; the flag is lifted while a pin leaves
# one and set again after.
proc move_pin {pin net} {
    set old [$pin getNet]
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} { $old setDoNotTouch 0 }
    if {$old ne "NULL"} { $pin disconnect }
    $pin connect $net
    if {$held} { $old setDoNotTouch 1 }
}

set used {}
foreach port $outputs {
    set buffer [dict get $port_buffers $port]
    set input  [$buffer findITerm A]
    set signal [$input getNet]
    lassign [take_spare [inst_centre $buffer]] inst kind
    $inst setDoNotTouch 0

    set net [odb::dbNet_create $block eco3_$port]
    [output_pin $inst] connect $net
    foreach {pin_name source} [lindex [dict get $and_kinds $kind] 1] {
        move_pin [$inst findITerm $pin_name] [expr {$source eq "signal" ? $signal : $reset_net}]
    }
    move_pin $input $net
    lappend used [list [$inst getName] $kind $port]
}

# Each gate is the AND of its signal and the reset, with the tie nets that
# its other inputs keep.
proc tie_value {net} {
    set driver [driver_pin $net]
    if {$driver eq ""} { return "" }
    switch -glob [[[$driver getInst] getMaster] getName] {
        TIEHI*  { return 1 }
        TIELO*  { return 0 }
        default { return "" }
    }
}

foreach entry $used {
    lassign $entry name kind port
    set inst       [$block findInst $name]
    set output     [output_pin $inst]
    set expression [cell_expression [[$inst getMaster] getName] [[$output getMTerm] getName]]
    set signal     [[[dict get $port_buffers $port] findITerm A] getNet]
    foreach signal_value {0 1} {
        foreach reset_value {0 1} {
            set values {}
            foreach pin [signal_inputs $inst] {
                set net [$pin getNet]
                if {$net eq $reset_net} {
                    set value $reset_value
                } elseif {[tie_value $net] ne ""} {
                    set value [tie_value $net]
                } else {
                    set value $signal_value
                }
                lappend values [[$pin getMTerm] getName] $value
            }
            if {[evaluate $expression $values] != ($signal_value && $reset_value)} {
                error "eco3_1_change: $name on $port is not the AND of its signal and cfg_rst_n"
            }
        }
    }
}

set file [open $flow_dir/eco3_spares_used.txt w]
puts $file "# spare kind use"
foreach entry $used {
    puts $file [join $entry " "]
}
close $file
foreach entry $used {
    lassign $entry name kind port
    puts [format "eco3_1_change: %-26s %-5s %s" $name $kind $port]
}

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells "$name added"
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed_cells "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend changed_cells "cell count [dict size $cells_before] to [llength [$block getInsts]]"
}
if {[llength $changed_cells]} {
    error "eco3_1_change: cells changed: [lrange $changed_cells 0 9]"
}

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
        dict set touched $name 1
    }
}
puts "eco3_1_change: [llength $used] spares used, [dict size $touched] nets with changed pins, 0 cells added,\
      removed, moved or resized"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_start [clock seconds]
reroute $block [dict keys $touched] eco3_1_change
set antennas [cure_antennas $flow_dir eco3_1_change]
set route_seconds [expr {[clock seconds] - $route_start}]

check_placement -verbose
set open_count [check_wiring]

save_stage eco3_1_change

# ----------------------------------------------------------------------------
# Wires against release 1.4
# ----------------------------------------------------------------------------

set base_nets  [def_nets $base_dir/6_final.def]
set final_nets [def_nets $flow_dir/eco3_1_change.def]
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
set neighbours [llength [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]]
set supply_same [expr {[def_supply $base_dir/6_final.def] eq [def_supply $flow_dir/eco3_1_change.def]}]

set file [open $flow_dir/eco3_1_change_nets.txt w]
foreach name [dict keys $touched] {
    puts $file "changed $name"
}
foreach name $rerouted {
    puts $file "rerouted $name"
}
close $file

set drc [drc_count $flow_dir/eco3_1_change_drc.rpt]
puts "eco3_1_change: [dict size $touched] nets changed, [llength $rerouted] rerouted ($neighbours of them untouched\
      neighbours) of [dict size $base_nets] signal nets of release 1.4, routed in $route_seconds s"
puts "eco3_1_change: $drc DRC violations, $antennas antenna violations, $open_count wiring faults"
puts "eco3_1_change: supply wiring [expr {$supply_same ? "as release 1.4" : "DIFFERS from release 1.4"}],\
      [llength $high] signal nets on M8 or M9"
if {!$supply_same || [llength $high] || $drc || $open_count} {
    error "eco3_1_change: the route left faults, or changed the supply grid, M8 or M9"
}

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco3_1_change.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco3_1_change.spef
}
report_corners "eco3_1_change: after"

# Worst paths to the five outputs at both corners, from the registers and
# from cfg_rst_n
set change_worst 1e9
foreach corner {slow fast} {
    foreach kind {max min} {
        foreach port $outputs {
            set worst [lindex [find_timing_paths -path_delay $kind -corner $corner -to [get_ports $port] \
                                   -sort_by_slack] 0]
            set reset [lindex [find_timing_paths -path_delay $kind -corner $corner \
                                   -from [get_ports cfg_rst_n] -to [get_ports $port]] 0]
            foreach path [list $worst $reset] {
                if {$path eq ""} continue
                set change_worst [expr {min($change_worst, [get_property $path slack])}]
                puts [format "eco3_1_change: %-4s %-5s slack %8.2f ps at %s from %s" $corner \
                    [dict get {max setup min hold} $kind] [get_property $path slack] $port \
                    [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}

# The change must meet its own ends and add no slew, capacitance or fanout
# miss, since only spare buffers could mend them.
set misses_after [electrical_misses]
puts "eco3_1_change: after: [join $misses_after /] slew, capacitance and fanout misses"
foreach before $misses_before after $misses_after {
    if {$after > $before} {
        error "eco3_1_change: the change adds electrical misses ($misses_before before, $misses_after after)"
    }
}
if {$change_worst < 0.0} {
    error [format "eco3_1_change: %.2f ps of slack at the change's ends" $change_worst]
}

report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco3_1_change_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1   > $flow_dir/eco3_1_change_hold.rpt
file delete $flow_dir/eco3_1_change_paths.rpt
foreach port $outputs {
    report_checks -path_delay max -to [get_ports $port] -digits 1 >> $flow_dir/eco3_1_change_paths.rpt
    report_checks -path_delay max -from [get_ports cfg_rst_n] -to [get_ports $port] -digits 1 \
        >> $flow_dir/eco3_1_change_paths.rpt
    report_checks -path_delay min -to [get_ports $port] -digits 1 >> $flow_dir/eco3_1_change_paths.rpt
}

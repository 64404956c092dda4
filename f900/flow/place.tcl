# ============================================================================
# place.tcl : 900 MHz grade placement, scan stitching, repair
# ============================================================================

source flow/setup.tcl

read_libraries slow
read_db $flow_dir/2_3_pdn.odb
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan groups
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clock gates by name: four group gates and the divider gate behind group 2.
set group_net   {}
set divider_net ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk  [[$inst findITerm GCLK] getNet]
    set index [group_gate_index [$inst getName]]
    if {$index ne ""} {
        dict set group_net $index $gclk
    } elseif {[string match *u_divider_gate* [$inst getName]]} {
        set divider_net $gclk
    }
}
if {[dict size $group_net] != 4 || $divider_net eq ""} {
    error "place: expected four group gates and the divider gate"
}

# Registers behind the divider stay on it and in group 2, whatever their place.
set divided {}
set free    {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set entry [list $inst $x $y]
    if {[[$inst findITerm CLK] getNet] eq $divider_net} {
        lappend divided $entry
    } else {
        lappend free $entry
    }
}
set total [expr {[llength $divided] + [llength $free]}]
set free  [lsort -real -index 1 $free]

# Four regions of equal register count, west to east. The region that holds
# the divided registers' median becomes group 2 and takes fewer free
# registers; the others are groups 0, 1 and 3 from west to east.
set quota {}
for {set group 0} {$group < 4} {incr group} {
    dict set quota $group [expr {$total / 4 + ($group < $total % 4)}]
}
set divided_x [lindex [lsort -real [lmap entry $divided { lindex $entry 1 }]] [expr {[llength $divided] / 2}]]

proc split_regions {free counts} {
    set regions {}
    set start 0
    foreach count $counts {
        lappend regions [lrange $free $start [expr {$start + $count - 1}]]
        incr start $count
    }
    return $regions
}

foreach divided_region {0 1 2 3} {
    set order  {}
    set others {0 1 3}
    for {set region 0} {$region < 4} {incr region} {
        if {$region == $divided_region} {
            lappend order 2
        } else {
            lappend order [lindex $others 0]
            set others [lrange $others 1 end]
        }
    }
    set counts {}
    foreach group $order {
        set count [dict get $quota $group]
        if {$group == 2} { set count [expr {$count - [llength $divided]}] }
        lappend counts $count
    }
    set regions [split_regions $free $counts]
    set right [expr {$divided_region == 3 ? 1e9 : [lindex [lindex $regions [expr {$divided_region + 1}]] 0 1]}]
    if {$divided_x < $right || $divided_region == 3} break
}

set members {}
foreach group $order region $regions {
    dict set members $group $region
}
dict lappend members 2 {*}$divided

# ----------------------------------------------------------------------------
# Group clocks
# ----------------------------------------------------------------------------

# Every scan flop outside the divider's domain takes the gate of its region.
set moved 0
foreach group {0 1 2 3} {
    set net [dict get $group_net $group]
    foreach entry [dict get $members $group] {
        set clock_pin [[lindex $entry 0] findITerm CLK]
        set old [$clock_pin getNet]
        if {$old eq $divider_net || $old eq $net} continue
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
    }
}
puts "place: $total scan flops, [llength $divided] behind the divider, $moved moved to their region's gate"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Four chains a group, each in a column of equal count. A chain climbs the
# west half of its column and comes back down the east half, so it starts and
# ends at the south edge. A synchroniser's first stage never ends a chain.
# The scan pins stay where release 1.1 has them.
set test_mode_net [[$block findBTerm test_mode] getNet]
set and_master    ""
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster AND2x2_ASAP7_75t_L]
    if {$master ne "NULL"} { set and_master $master }
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Drivers that the RTL's constant scan outputs left behind
proc clear_driver {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set input [$inst findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

set chain_file [open $flow_dir/scan_chains.txt w]
set lengths    {}
foreach group {0 1 2 3} {
    set group_members [lsort -real -index 1 [dict get $members $group]]
    set size [llength $group_members]
    set start 0
    for {set column 0} {$column < 4} {incr column} {
        set chain [expr {4 * $group + $column}]
        set count [expr {$size / 4 + ($column < $size % 4)}]
        set cells [lrange $group_members $start [expr {$start + $count - 1}]]
        incr start $count

        set half  [expr {$count / 2}]
        set up    [lsort -real -index 2 [lrange $cells 0 [expr {$half - 1}]]]
        set down  [lsort -real -decreasing -index 2 [lrange $cells $half end]]
        set order [concat $up $down]
        while {[is_first_stage [[lindex $order end 0] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            puts $chain_file "$chain [$inst getName]"
        }

        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        clear_driver $out_net
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode_net
        [$gate findITerm Y] connect $out_net
        lassign [centre [lindex $order end 0]] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED

        lappend lengths $count
    }
}
close $chain_file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "place: 16 chains of %d to %d flops, %.2f%% apart" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------

# Every data port gets a buffer of its own beside its pin, so the ports'
# drive and load do not depend on the logic behind them.
buffer_ports -inputs -outputs
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/3_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $flow_dir/3_place_paths.rpt

save_stage 3_place

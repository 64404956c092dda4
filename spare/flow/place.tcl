# ============================================================================
# place.tcl : release 1.4 base placement with spare cells
# ============================================================================

# Release 1.3's placement (lp/flow/place.tcl) with the spare-cell stage
# between the first global placement and the grouping of the registers, so
# that the spare flops get always-enabled gates and chain places like every
# other register.

source flow/setup.tcl
source lp/flow/gates.tcl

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
# Test enables of the functional gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low. Each takes
# scan_en, so that every register shifts on its group's edge alone.
set scan_en_net [[$block findBTerm scan_en] getNet]
set functional_count 0
foreach inst [$block getInsts] {
    if {![is_gate $inst] || [gate_kind $inst] ne "functional"} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $scan_en_net
    incr functional_count
    # A tie cell left with no load goes.
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}
puts "place: $functional_count functional gates take scan_en as test enable"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The spares are a share of the logic cells as synthesized, counted before
# the timing-driven placement adds its buffers.
set spare_logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr spare_logic_cells
    }
}

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source spare/flow/spares.tcl

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

proc centre {inst} {
    inst_centre $inst
}

set group_net   {}
set divider_net ""
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    switch [gate_kind $inst] {
        group   { dict set group_net [group_gate_index [$inst getName]] [gate_output $inst] }
        divider { set divider_net [gate_output $inst] }
    }
}
if {[dict size $group_net] != 4 || $divider_net eq ""} {
    error "place: expected four group gates and the divider gate"
}
set group_of_net {}
dict for {index net} $group_net {
    dict set group_of_net [$net getName] $index
}

# A register is divided if its clock comes from the divider gate, directly
# or through a functional gate. Every other scan flop is free: behind a
# group gate directly (ungated) or through a functional gate (gated).
set divided    {}
set free       {}
set ungated    {}
set divided_ungated {}
set gated_core 0
set gated_divided 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set entry [list $inst $x $y]
    set net   [[$inst findITerm CLK] getNet]
    set gate  [driving_gate $net]
    if {$gate eq "NULL"} {
        error "place: [$inst getName] has no clock gate"
    }
    set kind [gate_kind $gate]
    if {$kind eq "functional"} {
        set parent [driving_gate [gate_input $gate]]
        if {$parent eq "NULL"} {
            error "place: gate [$gate getName] has no gate above it"
        }
        set parent_kind [gate_kind $parent]
        if {$parent_kind eq "divider"} {
            lappend divided $entry
            incr gated_divided
        } elseif {$parent_kind eq "group"} {
            lappend free $entry
            incr gated_core
        } else {
            error "place: gate [$gate getName] hangs under a $parent_kind gate"
        }
    } elseif {$kind eq "divider"} {
        lappend divided $entry
        lappend divided_ungated $inst
    } elseif {$kind eq "group"} {
        lappend free $entry
        lappend ungated $inst
    } else {
        error "place: [$inst getName] is clocked by a $kind gate"
    }
}
set total [expr {[llength $divided] + [llength $free]}]
set free  [lsort -real -index 1 $free]
puts "place: $total scan flops; divided [llength $divided] ($gated_divided behind functional gates,\
[llength $divided_ungated] on the divider gate; the grade has 295); free [llength $free]\
($gated_core behind functional gates, [llength $ungated] on group gates)"

# ----------------------------------------------------------------------------
# Scan groups
# ----------------------------------------------------------------------------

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
set group_of {}
foreach group $order region $regions {
    dict set members $group $region
    foreach entry $region {
        dict set group_of [[lindex $entry 0] getName] $group
    }
}
dict lappend members 2 {*}$divided

# ----------------------------------------------------------------------------
# Second-level gates fed by their registers' group
# ----------------------------------------------------------------------------

# Each functional gate under a group gate takes the gate of its registers'
# group. A gate whose registers span groups is copied, one copy a group,
# placed among its registers; the original serves the group with the most.
# Gates under the divider gate stay on it: their registers are all in
# group 2, and none is copied or fed from a core_clk gate. Registers are
# never connected to a group gate one by one here, so none bypasses its
# functional gate.
set gate_master [find_master ICGx2_ASAP7_75t_R]
set tie_master  [find_master TIEHIx1_ASAP7_75t_L]
set refed  0
set copies 0
set functional_gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [gate_kind $inst] eq "functional"} { lappend functional_gates $inst }
}
foreach gate $functional_gates {
    set parent [driving_gate [gate_input $gate]]
    if {[gate_kind $parent] ne "group"} continue
    set by_group {}
    foreach pin [gate_sinks $gate] {
        set sink [$pin getInst]
        if {![dict exists $group_of [$sink getName]]} {
            error "place: gate [$gate getName] drives [$sink getName], which has no group"
        }
        dict lappend by_group [dict get $group_of [$sink getName]] $pin
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap group [dict keys $by_group] {
        list $group [llength [dict get $by_group $group]]
    }]]
    set keep [lindex $ranked 0 0]
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [dict get $group_net $keep]
    incr refed
    foreach item [lrange $ranked 1 end] {
        set group [lindex $item 0]
        set name  "[$gate getName]_group$group"
        set copy  [odb::dbInst_create $block $gate_master $name]
        set net   [odb::dbNet_create $block "${name}_clock"]
        [$copy findITerm CLK]  connect [dict get $group_net $group]
        [$copy findITerm ENA]  connect [[$gate findITerm ENA] getNet]
        [$copy findITerm SE]   connect $scan_en_net
        [$copy findITerm GCLK] connect $net
        set sinks {}
        foreach sink_pin [dict get $by_group $group] {
            $sink_pin disconnect
            $sink_pin connect $net
            lappend sinks [$sink_pin getInst]
        }
        place_centred $copy {*}[centroid $sinks]
        incr copies
    }
}
puts "place: [llength $functional_gates] functional gates, $refed fed by their registers' group gate, $copies copies for registers in other groups"

# ----------------------------------------------------------------------------
# Always-enabled gates
# ----------------------------------------------------------------------------

# Registers that no functional gate drives get an always-enabled gate, so
# that they sit as deep in the tree as the gated ones: clusters of about
# ALWAYS_GATE_SIZE registers by place, in each group, and under the divider gate
# for the divided ones. Each gate has its own tie cell and is kept from
# repair by dont_touch.
set always_size $::env(ALWAYS_GATE_SIZE)

proc clusters {insts size} {
    set count [llength $insts]
    set number [expr {max(1, round(double($count) / $size))}]
    set columns [expr {max(1, round(sqrt($number)))}]
    set rows [expr {max(1, round(double($number) / $columns))}]
    set entries [lsort -real -index 1 [lmap inst $insts { list $inst {*}[inst_centre $inst] }]]
    set result {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set take [expr {$count / $columns + ($column < $count % $columns)}]
        set slice [lsort -real -index 2 [lrange $entries $start [expr {$start + $take - 1}]]]
        incr start $take
        set begin 0
        for {set row 0} {$row < $rows} {incr row} {
            set part [expr {$take / $rows + ($row < $take % $rows)}]
            if {$part == 0} continue
            lappend result [lmap entry [lrange $slice $begin [expr {$begin + $part - 1}]] { lindex $entry 0 }]
            incr begin $part
        }
    }
    return $result
}

set always_count 0
proc always_gate {name clock_net insts} {
    global block gate_master tie_master scan_en_net always_count
    set gate [odb::dbInst_create $block $gate_master $name]
    set tie  [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_enable"]
    set net  [odb::dbNet_create $block "${name}_clock"]
    [$tie findITerm H] connect $high
    [$gate findITerm ENA] connect $high
    [$gate findITerm SE] connect $scan_en_net
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $net
    foreach inst $insts {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    lassign [centroid $insts] x y
    place_centred $gate $x $y
    place_centred $tie [expr {$x + 1.0}] $y
    $gate setDoNotTouch 1
    $tie setDoNotTouch 1
    incr always_count
}

set by_group {}
foreach inst $ungated {
    dict lappend by_group [dict get $group_of [$inst getName]] $inst
}
set always_groups {}
foreach group [lsort [dict keys $by_group]] {
    set index 0
    foreach cluster [clusters [dict get $by_group $group] $always_size] {
        always_gate "lp_always_${group}_$index" [dict get $group_net $group] $cluster
        incr index
    }
    lappend always_groups "group $group: $index"
}
set index 0
if {[llength $divided_ungated]} {
    foreach cluster [clusters $divided_ungated $always_size] {
        always_gate "lp_always_divided_$index" $divider_net $cluster
        incr index
    }
}
lappend always_groups "divided: $index"
puts "place: $always_count always-enabled gates ([join $always_groups {, }]) for [llength $ungated] free and\
[llength $divided_ungated] divided registers without a functional gate"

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

# Within each half column the flops of one second-level gate follow each
# other, so that a chain's neighbours mostly share a gate and its leaf
# tree, and the shift path between them needs no hold buffer.
proc by_gate {entries direction} {
    set clusters {}
    foreach entry $entries {
        dict lappend clusters [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set ranked {}
    dict for {net cluster} $clusters {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 2 }]] / [llength $cluster]}]
        lappend ranked [list $mean [lsort -real $direction -index 2 $cluster]]
    }
    set order {}
    foreach item [lsort -real $direction -index 0 $ranked] {
        lappend order {*}[lindex $item 1]
    }
    return $order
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
        set up    [by_gate [lrange $cells 0 [expr {$half - 1}]] -increasing]
        set down  [by_gate [lrange $cells $half end] -decreasing]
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
write_spare_cells $flow_dir/spare_cells.txt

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

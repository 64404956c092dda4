# ============================================================================
# cts.tcl : release 1.3 clock tree, gated macro branch, timing repair
# ============================================================================

# 1.0's clock-tree stage (flow/cts.tcl) for two gate levels: the second-level
# gates go among their registers and the group gates among those; each
# macro's gate stands at its clock pin and ends the macro branch; every
# gated net of ten sinks or fewer gets a buffer. The stage reports insertion
# and skew by kind of sink and stops before repair if skew exceeds 70 ps.

source flow/setup.tcl
source flow/clock.tcl
source lp/flow/gates.tcl

read_libraries {slow fast}
read_db $flow_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M5-M7

# The platform prices clock wires at 51 ohm/um; the trunk runs on M5 and up.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
                      [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

set clock_net [clock_port_net]

# ----------------------------------------------------------------------------
# Gates among their sinks, macro gates at their pins
# ----------------------------------------------------------------------------

# Second-level gates first, each at the centre of the registers it drives,
# then the divider gate and the group gates at the centre of theirs.
proc sink_centre {inst} {
    set insts {}
    foreach pin [gate_sinks $inst] {
        lappend insts [$pin getInst]
    }
    if {![llength $insts]} { error "cts: gate [$inst getName] drives nothing" }
    centroid $insts
}

set gates_by_kind {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} { dict lappend gates_by_kind [gate_kind $inst] $inst }
}
foreach kind {functional always divider group} {
    foreach inst [dict get $gates_by_kind $kind] {
        place_centred $inst {*}[sink_centre $inst]
    }
    puts [format "cts: %4d %s gates placed among their sinks" [llength [dict get $gates_by_kind $kind]] $kind]
}

# Each macro gate beside its macro's clock pin, in the channel that the
# macro's pins face. The pins stand at the top of the core, where the rows
# above the macros hang on a weak part of the grid, so the gate goes a few
# rows down the channel.
set macro_gates [dict get $gates_by_kind macro]
set macro_side {}
foreach inst $macro_gates {
    set pins [gate_sinks $inst]
    if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        error "cts: macro gate [$inst getName] does not drive one macro pin"
    }
    set box   [[lindex $pins 0] getBBox]
    set macro [[[lindex $pins 0] getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side  [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? -1 : 1}]
    set edge  [expr {($side < 0 ? [$macro xMin] : [$macro xMax]) / double($dbu)}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 4.0}]
    place_centred $inst [expr {$edge + $side * 1.5}] $y
    dict set macro_side [$inst getName] [list $edge $side $y]
}
puts "cts: [llength $macro_gates] macro gates placed at their clock pins"
detailed_placement

# ----------------------------------------------------------------------------
# A buffer behind every small gated net
# ----------------------------------------------------------------------------

# The tree builder may leave a net of ten sinks or fewer without a tree, so
# each such gate gets a buffer among its sinks (the macro gates beside their
# pin).
set small_buffer [find_master BUFx6f_ASAP7_75t_SL]
set buffered 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    if {[gate_kind $inst] in {group divider}} continue
    set pins [gate_sinks $inst]
    if {[llength $pins] > 10} continue
    set name   "[$inst getName]_buffer"
    set buffer [odb::dbInst_create $block $small_buffer $name]
    set net    [odb::dbNet_create $block "${name}_clock"]
    set insts  {}
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
        lappend insts [$pin getInst]
    }
    [$buffer findITerm A] connect [gate_output $inst]
    [$buffer findITerm Y] connect $net
    if {[gate_kind $inst] eq "macro"} {
        lassign [dict get $macro_side [$inst getName]] edge side y
        place_centred $buffer [expr {$edge + $side * 1.5}] [expr {$y - 10.0}]
    } else {
        place_centred $buffer {*}[centroid $insts]
    }
    incr buffered
}
puts "cts: $buffered gated nets of ten sinks or fewer buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Macro gates off the tree
# ----------------------------------------------------------------------------

# The macro gates' clock pins leave the clock net here and get a branch of
# their own after the register tree is built; each gate is the last cell of
# that branch.
set macro_pins {}
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {[is_gate $inst] && [gate_kind $inst] eq "macro"} {
        lappend macro_pins $pin
    }
}
if {[llength $macro_pins] != 10} {
    error "cts: [llength $macro_pins] macro gates on the clock net, not 10"
}
foreach pin $macro_pins {
    $pin disconnect
}
puts "cts: [llength $macro_pins] macro gate clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

set tree_buffers {
    BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL
}

# The tree's skew bound is 50 ps, which leaves 30 ps of the 80 ps limit to
# routing and to the macro branch. The tool's own option for it comes from
# the tools' make include. The double rule comes after the tree, since
# repair stops on the builder's own rule (ODB-0445).
clock_tree_synthesis \
    -root_buf               $::env(CTS_ROOT_BUFFER) \
    -buf_list               $tree_buffers \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
    -apply_ndr              none \
    {*}$::env(CTS_SKEW_OPTIONS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk and branches of the tree. The nets at
# the register pins keep the default rule, since wide M2 at 11,000 clock pins
# would block pin access.
create_ndr -name clock_double -width *2 -spacing *2
set tree_nets [lindex [clock_network $clock_net] 0]
set ruled 0
foreach net $tree_nets {
    set leaf 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        if {![is_clock_cell [$pin getInst]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr ruled
    }
}
puts "cts: [llength $tree_nets] nets in the register tree, $ruled under the double rule"

# ----------------------------------------------------------------------------
# Macro clock branch
# ----------------------------------------------------------------------------

# Register clock pins and their mean late arrival
set register_pins {}
foreach net $tree_nets {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        if {[is_clock_cell [$pin getInst]]} continue
        lappend register_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}
set register_mean [mean_arrival $register_pins]

# The two pins that face one channel stand 12 um apart at most.
set channels {}
set last_x -1e9
foreach entry [lsort -real -index 0 [lmap pin $macro_pins {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $pin
}]] {
    lassign $entry x pin
    if {$x - $last_x > 20.0} {
        lappend channels {}
    }
    lset channels end [concat [lindex $channels end] [list $pin]]
    set last_x $x
}

# The branch runs as a trunk on M5 to M7 up each channel. A root below the
# middle of the row drives one buffer at the foot of each channel, which
# drives a leaf beside the channel's clock pins at the top of the row; only
# the leaf nets reach the pins.
set row_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set root_buffer    [find_master BUFx16f_ASAP7_75t_SL]
set channel_buffer [find_master BUFx12f_ASAP7_75t_SL]
set leaf_buffer    [find_master BUFx12f_ASAP7_75t_SL]
set delay_buffer   [find_master BUFx4f_ASAP7_75t_SL]

set branch_net  [odb::dbNet_create $block macro_clock]
set branch_root [odb::dbInst_create $block $root_buffer macro_clock_root]
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
set branch_nets [list $branch_net]

proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set channel_xs {}
set index      0
foreach channel $channels {
    set xs {}
    set ys {}
    foreach pin $channel {
        lassign [pin_centre $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend channel_xs $x

    set trunk_net [odb::dbNet_create $block macro_clock_channel_$index]
    set leaf_net  [odb::dbNet_create $block macro_clock_leaf_$index]
    set foot      [odb::dbInst_create $block $channel_buffer macro_clock_channel_buffer_$index]
    set leaf      [odb::dbInst_create $block $leaf_buffer macro_clock_leaf_buffer_$index]
    [$foot findITerm A] connect $branch_net
    [$foot findITerm Y] connect $trunk_net
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $channel {
        $pin connect $leaf_net
    }
    place_at $foot $x [expr {$row_bottom + 3.0}]
    place_at $leaf $x [expr {$y - 8.0}]
    lappend branch_nets $trunk_net $leaf_net
    incr index
}
set root_x [expr {[tcl::mathop::+ {*}$channel_xs] / [llength $channel_xs]}]
set root_y [expr {$row_bottom - 4.0}]
place_at $branch_root $root_x $root_y

# The root and channel nets are long; the leaf nets end on the macros' pins
# a few microns away and keep the default rule.
foreach net $branch_nets {
    if {![string match macro_clock_leaf* [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# The branch starts at the clock port and is shorter than the register
# tree. Delay stages ahead of its root bring the macros to MACRO_LEAD_PS
# before the registers' mean, which keeps the macros' 50 ps hold and the
# compare stage easy while staying well within the skew limit. The second
# gate level delays the registers more after routing than this estimate
# shows, so the release asks for more than the grade's 20 ps.
set macro_names  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names "[$inst getName]/clk" }
}
set target       [expr {$register_mean - $::env(MACRO_LEAD_PS)}]
set branch_input $branch_root
set stages       0
estimate_parasitics -placement
set macro_mean   [mean_arrival $macro_names]
while {$macro_mean < $target - 8.0 && $stages < 12} {
    incr stages
    set net   [odb::dbNet_create $block macro_clock_delay_$stages]
    set stage [odb::dbInst_create $block $delay_buffer macro_clock_delay_buffer_$stages]
    [$branch_input findITerm A] disconnect
    [$branch_input findITerm A] connect $net
    [$stage findITerm A] connect $clock_net
    [$stage findITerm Y] connect $net
    place_at $stage $root_x [expr {$root_y - 1.0 - $stages}]
    assign_ndr -ndr clock_double -net [$net getName]
    set branch_input $stage
    estimate_parasitics -placement
    set macro_mean [mean_arrival $macro_names]
}
puts [format "cts: registers' mean arrival %.1f ps, macros' %.1f ps after %d delay stages" \
    $register_mean $macro_mean $stages]

detailed_placement

# ----------------------------------------------------------------------------
# Insertion and skew by kind of sink
# ----------------------------------------------------------------------------

# Every clock pin of a register or macro below the port, by what drives it:
# a functional gate, an always-enabled gate, a macro gate, the divider gate
# above either (divided), or no gate (the test control's own registers).
# Skew is the spread of the late arrival over the sinks that are not
# divided, macros included, and over the divided ones, as the project's
# clock check counts it. Above 70 ps the stage stops before repair.
proc sink_kind {pin} {
    set net [$pin getNet]
    set kind "clock port"
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            set gate_kind [gate_kind $inst]
            if {$gate_kind eq "macro"} { return macro }
            if {$gate_kind eq "divider"} { return divided }
            if {$kind eq "clock port"} {
                set kind [dict get {functional "functional gate" always "always-enabled gate" group "group gate alone"} $gate_kind]
            }
        }
        set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    return $kind
}

proc report_sink_kinds {file_name} {
    set arrivals {}
    lassign [clock_network [clock_port_net]] nets cells
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[is_clock_cell $inst]} continue
            dict lappend arrivals [sink_kind $pin] \
                [clock_arrival "[$inst getName]/[[$pin getMTerm] getName]"]
        }
    }
    set file [open $file_name w]
    puts $file [format "%-22s %6s %8s %8s %8s" "Sinks" "count" "min ps" "mean ps" "max ps"]
    set direct {}
    set divided {}
    foreach kind [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $kind]
        puts $file [format "%-22s %6d %8.1f %8.1f %8.1f" $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
        if {$kind eq "divided"} {
            lappend divided {*}$values
        } else {
            lappend direct {*}$values
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$direct] - [tcl::mathfunc::min {*}$direct]}]
    set divided_skew [expr {[llength $divided] ? [tcl::mathfunc::max {*}$divided] - [tcl::mathfunc::min {*}$divided] : 0.0}]
    puts $file [format "skew %.1f ps over %d sinks, divided %.1f ps over %d; insertion %.1f ps, divided %.1f ps" \
        $skew [llength $direct] $divided_skew [llength $divided] [tcl::mathfunc::max {*}$direct] \
        [expr {[llength $divided] ? [tcl::mathfunc::max {*}$divided] : 0.0}]]
    close $file
    puts [exec cat $file_name]
    list $skew $divided_skew
}

# CTS_SKEW_STOP_PS lowers the stop for the check's own test.
set skew_stop [expr {[info exists ::env(CTS_SKEW_STOP_PS)] ? $::env(CTS_SKEW_STOP_PS) : 70.0}]
estimate_parasitics -placement
lassign [report_sink_kinds $flow_dir/4_cts_sinks.rpt] skew divided_skew
if {$skew > $skew_stop || $divided_skew > $skew_stop} {
    save_stage 4_cts_failed
    error [format "cts: skew %.1f ps (divided %.1f ps) exceeds %.0f ps before routing" $skew $divided_skew $skew_stop]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The tree is held while repair runs, so hold cells in shift mode land on the
# scan data paths and never add load to the tree.
hold_clock_network 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold  -hold_margin 15
detailed_placement
check_placement -verbose

hold_clock_network 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew    -scenes $corner
    report_clock_skew    -scenes $corner -hold
}
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/4_cts_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $flow_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/4_cts_hold.rpt

report_insertion $flow_dir/4_cts_insertion.rpt

# Threshold flavours, against the 35% limit on SLVT
set file [open $flow_dir/4_cts_flavours.rpt w]
set flavour_count {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavour_count $flavour
        incr cells
    }
}
dict for {flavour count} $flavour_count {
    puts $file [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
puts [exec cat $flow_dir/4_cts_flavours.rpt]

save_stage 4_cts

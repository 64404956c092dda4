# ============================================================================
# eco1_3_clock.tcl : ECO 1 registers onto leaves of their group's tree
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl

read_libraries slow
read_db $flow_dir/eco1_2_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {hypot($x1 - $x2, $y1 - $y2)}
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

set file [open $flow_dir/eco1_patch_cells.txt]
set new_names [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file

set new_cells     {}
set new_registers {}
foreach name $new_names {
    set inst [$block findInst $name]
    dict set new_cells $name $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_registers $inst
    }
}
puts "eco1_3_clock: [llength $new_registers] new registers"

# ----------------------------------------------------------------------------
# Groups and their leaves
# ----------------------------------------------------------------------------

# The group gates drive the four scan groups; the divider gate hangs behind
# group 2 and its registers form a domain of their own.
set gate_net    {}
set divider_net ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set index [group_gate_index [$inst getName]]
    if {$index ne ""} {
        dict set gate_net $index [[$inst findITerm GCLK] getNet]
    } elseif {[string match *u_divider_gate* [$inst getName]]} {
        set divider_net [[$inst findITerm GCLK] getNet]
    }
}
if {[dict size $gate_net] != 4 || $divider_net eq ""} {
    error "eco1_3_clock: expected four group gates and the divider gate"
}
lassign [clock_network $divider_net] divider_nets divider_cells
set divided {}
foreach net $divider_nets {
    dict set divided [$net getName] 1
}

# A leaf is a buffer whose loads are all register clock pins. The group of a
# base register is that of the tree it hangs on.
set leaves     {}
set flop_group {}
set tree_cells {}
foreach domain {0 1 2 3 divider} {
    set root [expr {$domain eq "divider" ? $divider_net : [dict get $gate_net $domain]}]
    lassign [clock_network $root] nets cells
    foreach cell $cells {
        dict set tree_cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
    }
    foreach net $nets {
        if {$domain ne "divider" && [dict exists $divided [$net getName]]} continue
        set sinks 0
        set other 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[dict exists $new_cells [$inst getName]]} continue
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
                incr sinks
                if {$domain ne "divider"} {
                    dict set flop_group [$inst getName] [list $domain [centre $inst]]
                }
            } else {
                incr other
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {$sinks > 0 && $other == 0} {
            set buffer [$driver getInst]
            dict set leaves [$buffer getName] [list $domain $net [centre $buffer] $sinks]
        }
    }
}
set leaf_count {}
dict for {name leaf} $leaves {
    dict incr leaf_count [lindex $leaf 0]
}
puts "eco1_3_clock: leaves by domain $leaf_count, [dict size $flop_group] base registers behind group gates"

# ----------------------------------------------------------------------------
# Group by region
# ----------------------------------------------------------------------------

# place.tcl gave each region's registers to one group, so a new register
# takes the group most of its nearest base registers are in. A register that
# the patch put behind the divider stays in that domain.
set neighbours 5
proc region_group {point} {
    set nearest {}
    dict for {name entry} $::flop_group {
        lassign $entry group place
        lappend nearest [list [distance $point $place] $group]
    }
    set votes {}
    foreach item [lrange [lsort -real -index 0 $nearest] 0 [expr {$::neighbours - 1}]] {
        dict incr votes [lindex $item 1]
    }
    set best ""
    dict for {group count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} { set best $group }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Each register takes the nearest leaf of its group. A leaf takes at most a
# quarter more sinks than it had, so that no leaf's slew and delay move far
# from the rest of its tree; a register whose nearest leaf is full takes the
# next one.
set growth_limit 0.25
set added        {}
set report       {}
foreach register $new_registers {
    set name      [$register getName]
    set clock_pin [$register findITerm CLK]
    set old_net   [$clock_pin getNet]
    set place     [centre $register]
    if {$old_net ne "NULL" && [dict exists $divided [$old_net getName]]} {
        set domain divider
    } else {
        set domain [region_group $place]
    }
    set choices {}
    dict for {leaf_name leaf} $leaves {
        lassign $leaf leaf_domain net leaf_place sinks
        if {$leaf_domain ne $domain} continue
        lappend choices [list [distance $place $leaf_place] $leaf_name]
    }
    set chosen ""
    set full   0
    foreach choice [lsort -real -index 0 $choices] {
        lassign $choice gap leaf_name
        set sinks [lindex [dict get $leaves $leaf_name] 3]
        set taken [expr {[dict exists $added $leaf_name] ? [dict get $added $leaf_name] : 0}]
        if {$taken + 1 <= max(1, int($growth_limit * $sinks))} {
            set chosen $leaf_name
            break
        }
        incr full
    }
    if {$chosen eq ""} {
        error "eco1_3_clock: no leaf of domain $domain has room for $name"
    }
    dict incr added $chosen
    set leaf_net [lindex [dict get $leaves $chosen] 1]
    if {$old_net ne "NULL"} {
        $clock_pin disconnect
    }
    $clock_pin connect $leaf_net
    lappend report [list $name $domain $chosen $gap $full [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]]
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

# No tree cell is added, moved or resized.
set changed 0
foreach domain {0 1 2 3 divider} {
    set root [expr {$domain eq "divider" ? $divider_net : [dict get $gate_net $domain]}]
    lassign [clock_network $root] nets cells
    foreach cell $cells {
        set name [$cell getName]
        if {![dict exists $tree_cells $name] || [dict get $tree_cells $name] ne \
                [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]} {
            incr changed
        }
    }
}
if {$changed} {
    error "eco1_3_clock: $changed clock tree cells differ"
}

# Registers left on a gate's own output would bypass the tree.
foreach domain {0 1 2 3} {
    foreach pin [[dict get $gate_net $domain] getITerms] {
        if {[$pin isOutputSignal]} continue
        if {![is_clock_cell [$pin getInst]]} {
            error "eco1_3_clock: [[$pin getInst] getName] still hangs on group gate $domain"
        }
    }
}

set file [open $flow_dir/eco1_3_clock.rpt w]
# Distance to the leaf buffer, and how many nearer leaves were full
puts $file [format "%-56s %-7s %-44s %8s %4s  %s" register group leaf "um" full "patch clock net"]
set worst 0.0
foreach entry $report {
    lassign $entry name domain leaf gap full old
    puts $file [format "%-56s %-7s %-44s %8.2f %4d  %s" $name $domain $leaf $gap $full $old]
    set worst [expr {max($worst, $gap)}]
}
puts $file ""
puts $file [format "%-44s %-7s %7s %7s" leaf group before after]
dict for {leaf count} $added {
    lassign [dict get $leaves $leaf] domain net place sinks
    set after 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { incr after }
    }
    puts $file [format "%-44s %-7s %7d %7d" $leaf $domain $sinks $after]
}
close $file
puts [exec cat $flow_dir/eco1_3_clock.rpt]

set groups {}
foreach entry $report {
    dict incr groups [lindex $entry 1]
}
puts [format "eco1_3_clock: %d registers on %d leaves, by group %s, farthest leaf %.2f um" \
    [llength $report] [dict size $added] $groups $worst]

save_stage eco1_3_clock

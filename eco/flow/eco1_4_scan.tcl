# ============================================================================
# eco1_4_scan.tcl : ECO 1 registers into the chains of their group
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl

read_libraries slow
read_db $flow_dir/eco1_3_clock.odb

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
# Chains as they stand
# ----------------------------------------------------------------------------

# The pin that takes the shift bit of a net: the next register's SI or the
# gate in front of scan_out, through the buffers and inverter pairs that
# repair put on the shift path.
proc next_scan_pin {net} {
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net inverted
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            set name   [[$pin getMTerm] getName]
            if {([string match SDFH* $master] && $name eq "SI") || [string match scan_out_gate_* [$inst getName]]} {
                if {$inverted} {
                    error "eco1_4_scan: [$inst getName]/$name takes an inverted shift bit"
                }
                return $pin
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return ""
}

# Registers of each chain in shift order
proc trace_chains {} {
    set chains {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
        set registers {}
        set net [$bterm getNet]
        while {1} {
            set pin [next_scan_pin $net]
            if {$pin eq ""} {
                error "eco1_4_scan: chain $chain breaks after [llength $registers] registers"
            }
            set inst [$pin getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            lappend registers [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        dict set chains $chain $registers
    }
    return $chains
}

proc lengths {chains} {
    lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }
}

# Spread of the chain lengths over the shortest, which is the stricter
# of the two usual measures; the floorplan check uses it too.
proc balance {lengths} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expr {100.0 * ($longest - $shortest) / $shortest}
}

set chains [trace_chains]
if {[dict size $chains] != 16} {
    error "eco1_4_scan: [dict size $chains] chains found, 16 expected"
}
set lengths_before [lengths $chains]
puts [format "eco1_4_scan: chains before: %s (%.2f%% apart)" $lengths_before [balance $lengths_before]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The group of a register is that of the gate above its leaf; chains 4G to
# 4G+3 are group G's, and the divider's registers are in group 2.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set index [group_gate_index [$driver_inst getName]]
        if {$index ne ""} { return $index }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            set input [$driver_inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set file [open $flow_dir/eco1_patch_cells.txt]
set new_names [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file

set new_registers {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set group [clock_group $inst]
    if {$group eq ""} {
        error "eco1_4_scan: $name is behind no group gate"
    }
    lappend new_registers [list $inst $group]
}

# Chain members with their places, by group
set members {}
dict for {chain registers} $chains {
    set group [expr {$chain / 4}]
    foreach name $registers {
        set inst [$block findInst $name]
        if {[clock_group $inst] ne $group} {
            error "eco1_4_scan: $name in chain $chain is not behind group gate $group"
        }
        dict lappend members $group [list $name $chain [centre $inst]]
    }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# A chain may grow while it stays within 2% of the shortest chain, which
# does not grow past it; the new registers fill each group from its nearest
# chain members.
set balance_limit 2.0
set shortest      [tcl::mathfunc::min {*}$lengths_before]
set longest_limit [expr {int(floor($shortest * (1.0 + $balance_limit / 100.0)))}]

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set lengths_now {}
dict for {chain registers} $chains {
    dict set lengths_now $chain [llength $registers]
}

set report {}
foreach entry $new_registers {
    lassign $entry inst group
    set name  [$inst getName]
    set place [centre $inst]

    set choices {}
    foreach member [dict get $members $group] {
        lassign $member member_name chain member_place
        if {[dict get $lengths_now $chain] + 1 > $longest_limit} continue
        lappend choices [list [distance $place $member_place] $member_name $chain]
    }
    if {![llength $choices]} {
        error "eco1_4_scan: no chain of group $group has room for $name"
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] gap neighbour chain
    set neighbour_inst [$block findInst $neighbour]

    # The neighbour's shift bit, where its successor takes it, now goes to
    # the new register, and the successor takes the new register's output.
    set successor [next_scan_pin [[$neighbour_inst findITerm QN] getNet]]
    set shift_net [$successor getNet]
    set scan_en   [[$neighbour_inst findITerm SE] getNet]
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "eco1_4_scan: $name/$pin is already connected"
        }
    }
    [$inst findITerm SI] connect $shift_net
    [$inst findITerm SE] connect $scan_en
    $successor disconnect
    $successor connect [output_net $inst]

    dict incr lengths_now $chain
    dict lappend members $group [list $name $chain $place]
    lappend report [list $name $group $chain $neighbour $gap [[$successor getInst] getName] [$scan_en getName]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The chains traced again must be the old ones with each new register right
# after its neighbour, balanced, and no chain may end on a synchroniser's
# first stage.
set expected $chains
foreach entry $report {
    lassign $entry name group chain neighbour
    set registers [dict get $expected $chain]
    dict set expected $chain [linsert $registers [expr {[lsearch -exact $registers $neighbour] + 1}] $name]
}
set chains_after [trace_chains]
dict for {chain registers} $expected {
    if {[dict get $chains_after $chain] ne $registers} {
        error "eco1_4_scan: chain $chain does not trace as inserted"
    }
    if {[is_first_stage [lindex $registers end]]} {
        error "eco1_4_scan: chain $chain ends on [lindex $registers end]"
    }
}
set lengths_after [lengths $chains_after]
set spread        [balance $lengths_after]
if {$spread > $balance_limit} {
    error [format "eco1_4_scan: chains %.2f%% apart" $spread]
}

# ----------------------------------------------------------------------------
# Chain list and report
# ----------------------------------------------------------------------------

set file [open $flow_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains_after]] {
    foreach name [dict get $chains_after $chain] {
        puts $file "$chain $name"
    }
}
close $file

set file [open $flow_dir/eco1_4_scan.rpt w]
puts $file [format "%-48s %5s %5s %-56s %7s  %-56s %s" register group chain "after" "um" "before" scan_en]
foreach entry $report {
    lassign $entry name group chain neighbour gap successor scan_en
    puts $file [format "%-48s %5s %5s %-56s %7.2f  %-56s %s" $name $group $chain $neighbour $gap $successor $scan_en]
}
puts $file ""
puts $file [format "%5s %6s %6s" chain before after]
foreach chain [lsort -integer [dict keys $chains_after]] before $lengths_before after $lengths_after {
    puts $file [format "%5d %6d %6d" $chain $before $after]
}
set longest [tcl::mathfunc::max {*}$lengths_after]
puts $file [format "spread %.2f%% before, %.2f%% after (%.2f%% of the longest)" [balance $lengths_before] $spread \
    [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths_after]) / $longest}]]
close $file
puts [exec cat $flow_dir/eco1_4_scan.rpt]

puts [format "eco1_4_scan: %d registers inserted; chains after: %s (%.2f%% apart)" \
    [llength $report] $lengths_after $spread]

save_stage eco1_4_scan

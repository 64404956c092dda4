# ============================================================================
# eco1_common.tcl : shared steps of the ECO 1 layout stages
# ============================================================================

set base_dir     $::env(ECO_BASE_DIR)
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Nets of a DEF
# ----------------------------------------------------------------------------

# Signal nets of a DEF by name: their sorted pins and the text of their
# wiring, as the database writes it. Two DEFs from the same writer compare
# net by net.
proc def_nets {path} {
    set file   [open $path]
    set nets   {}
    set inside 0
    set name   ""
    set text   ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[string match "NETS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END NETS*" $line] || [regexp {^\s+- (\S+)} $line -> next]} {
            if {$name ne ""} {
                set cut    [string first "+ ROUTED" $text]
                set head   [expr {$cut < 0 ? $text : [string range $text 0 [expr {$cut - 1}]]}]
                set wiring [expr {$cut < 0 ? "" : [string range $text $cut end]}]
                set pins   [lsort [regexp -all -inline {\( \S+ \S+ \)} [lindex [split $head "+"] 0]]]
                dict set nets $name [list $pins $wiring]
            }
            if {[string match "END NETS*" $line]} break
            set name $next
            set text $line
            continue
        }
        append text "\n" [string trim $line]
    }
    close $file
    return $nets
}

# Supply wiring of a DEF, with the pins left out
proc def_supply {path} {
    set file   [open $path]
    set wiring ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[string match "SPECIALNETS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END SPECIALNETS*" $line]} break
        if {[regexp {^\s+- } $line]} continue
        append wiring $line "\n"
    }
    close $file
    return $wiring
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Free runs of sites in each row, counting sites under fill as free, with the
# cells named in skip left out. Runs are {x0 x1 orient}, sorted by x0.
proc free_sites {block skip} {
    global eco_runs eco_starts eco_fill eco_row_ys eco_row_height eco_site_width
    set skipped {}
    foreach name $skip {
        dict set skipped $name 1
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set eco_site_width [[$row getSite] getWidth]
        set eco_row_height [[$row getSite] getHeight]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }

    set solid    {}
    set eco_fill {}
    foreach inst [$block getInsts] {
        if {[dict exists $skipped [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            dict lappend eco_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $eco_row_height} {
            dict lappend solid $y [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        dict for {y spans} $rows {
            if {$y + $eco_row_height > [$box yMin] && $y < [$box yMax]} {
                dict lappend solid $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set eco_runs   {}
    set eco_starts {}
    dict for {y spans} $rows {
        set taken [lsort -integer -index 0 [expr {[dict exists $solid $y] ? [dict get $solid $y] : {}}]]
        set row_runs {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1 orient
            set cursor $x0
            foreach interval $taken {
                lassign $interval a b
                if {$b <= $cursor || $a >= $x1} continue
                if {$a > $cursor} { lappend row_runs [list $cursor $a $orient] }
                set cursor [expr {max($cursor, $b)}]
            }
            if {$cursor < $x1} { lappend row_runs [list $cursor $x1 $orient] }
        }
        dict set eco_runs   $y $row_runs
        dict set eco_starts $y [lmap run $row_runs { lindex $run 0 }]
    }
    foreach y [dict keys $eco_fill] {
        dict set eco_fill $y [lsort -integer -index 0 [dict get $eco_fill $y]]
    }
    set eco_row_ys [lsort -integer [dict keys $rows]]
}

# Best x for a cell of this width in one row, or "": the runs are searched
# outwards from the target until they lie farther than the bound.
proc best_in_row {y width target_x bound} {
    set row_runs [dict get $::eco_runs $y]
    set middle   [lsearch -sorted -integer -bisect [dict get $::eco_starts $y] [expr {int($target_x)}]]
    set best     ""
    for {set index $middle} {$index >= 0} {incr index -1} {
        lassign [lindex $row_runs $index] x0 x1 orient
        if {$target_x - $x1 > $bound} break
        set best [fit $best $x0 $x1 $orient $width $target_x]
    }
    for {set index [expr {$middle + 1}]} {$index < [llength $row_runs]} {incr index} {
        lassign [lindex $row_runs $index] x0 x1 orient
        if {$x0 - $target_x > $bound} break
        set best [fit $best $x0 $x1 $orient $width $target_x]
    }
    return $best
}

proc fit {best x0 x1 orient width target_x} {
    if {$x1 - $x0 < $width} { return $best }
    set x [expr {round(($target_x - $width / 2.0 - $x0) / $::eco_site_width) * $::eco_site_width + $x0}]
    set x [expr {max($x0, min($x, $x1 - $width))}]
    set cost [expr {abs($x + $width / 2.0 - $target_x)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
        return [list $x $cost $orient]
    }
    return $best
}

# Places a cell in the free run nearest its target (database units) and
# removes the fill under it; returns the names of the fill removed.
proc place_in_free_sites {inst target_x target_y} {
    global eco_runs eco_starts eco_fill eco_row_ys eco_row_height
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getHeight] != $eco_row_height} {
        error "place_in_free_sites: [$inst getName] is not one row high"
    }

    # Rows outwards from the target until the vertical distance alone
    # exceeds the best cost found
    set best ""
    set by_distance [lsort -real -index 1 [lmap y $eco_row_ys {
        list $y [expr {abs($y + $eco_row_height / 2.0 - $target_y)}]
    }]]
    foreach item $by_distance {
        lassign $item y dy
        if {$best ne "" && $dy >= [lindex $best 1]} break
        set bound [expr {$best eq "" ? 1e12 : [lindex $best 1] - $dy}]
        set found [best_in_row $y $width $target_x $bound]
        if {$found eq ""} continue
        lassign $found x cost orient
        set cost [expr {$cost + $dy}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $x $cost $orient $y]
        }
    }
    if {$best eq ""} {
        error "place_in_free_sites: no free run for [$inst getName]"
    }
    lassign $best x cost orient y

    # The run loses the cell's sites, and the fill under them goes.
    set removed {}
    set row_runs {}
    foreach run [dict get $eco_runs $y] {
        lassign $run x0 x1 run_orient
        if {$x >= $x0 && $x + $width <= $x1} {
            if {$x > $x0} { lappend row_runs [list $x0 $x $run_orient] }
            if {$x + $width < $x1} { lappend row_runs [list [expr {$x + $width}] $x1 $run_orient] }
        } else {
            lappend row_runs $run
        }
    }
    dict set eco_runs   $y $row_runs
    dict set eco_starts $y [lmap run $row_runs { lindex $run 0 }]
    if {[dict exists $eco_fill $y]} {
        set kept {}
        foreach item [dict get $eco_fill $y] {
            lassign $item a b filler
            if {$b > $x && $a < $x + $width} {
                lappend removed [$filler getName]
                odb::dbInst_destroy $filler
            } else {
                lappend kept $item
            }
        }
        dict set eco_fill $y $kept
    }

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $removed
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Layers and global-route capacity as release 1.0's route stage: signals on
# M2 to M7, clock trunks on M5 to M7, M8 and M9 for the supply alone.
proc route_layers {} {
    set_routing_layers -signal M2-M7 -clock M5-M7

    # Layer  capacity cut
    set adjustments {
        M2     0.30
        M3     0.25
        M4     0.25
        M5     0.25
        M6     0.25
        M7     0.25
    }
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Wires of the named nets are taken up and routed again, with the rest of
# the wiring kept. The router can stop on a pin without an access point on a
# net that was not touched (DRT-1231); that net's wires are taken up too and
# the route runs again.
proc reroute {block net_names stage} {
    global flow_dir
    set round 0
    while {1} {
        incr round
        global_route -start_incremental
        set count 0
        foreach name $net_names {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr count
        }
        global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt
        puts "reroute: round $round, wires of $count nets taken up"
        if {![catch {detailed_route -output_drc $flow_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $round >= 3} {
            error $message
        }
        set net_names {}
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trim $word "'\",.;:()"]
            set net  [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL"} {
                lappend net_names [$net getName]
            }
        }
        if {![llength $net_names]} {
            error "reroute: DRT-1231 names no net: $message"
        }
        puts "reroute: DRT-1231 on [llength $net_names] nets, routed again: [lrange $net_names 0 9]"
    }
}

# Rerouted long nets can break antenna rules again: each round of bridges
# is followed by another detailed route.
proc cure_antennas {flow_dir stage} {
    for {set round 0} {$round < 3} {incr round} {
        set count [check_antennas -report_file $flow_dir/${stage}_antenna.rpt]
        if {$count == 0} { return 0 }
        repair_antennas -ratio_margin 10 -jumper_only
        detailed_route -output_drc $flow_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $flow_dir/${stage}_antenna.rpt
}

# Violations left in the router's report, which it writes even when empty
proc drc_count {report} {
    if {![file exists $report]} {
        error "drc_count: the router wrote no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst slack and its end at one corner, setup (max) or hold (min)
proc corner_slack {corner kind} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc report_corners {label} {
    foreach corner {slow fast} {
        foreach kind {max min} {
            lassign [corner_slack $corner $kind] slack end
            puts [format "%s: %-4s %-5s slack %8.2f ps at %s" $label $corner \
                [dict get {max setup min hold} $kind] $slack $end]
        }
    }
    report_tns
    report_tns -min
}

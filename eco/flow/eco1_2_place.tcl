# ============================================================================
# eco1_2_place.tcl : ECO 1 cells into free sites beside their logic
# ============================================================================

source flow/setup.tcl
source eco/flow/eco1_common.tcl

read_libraries slow
read_db $flow_dir/eco1_1_patch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# New cells and the base as it stands
# ----------------------------------------------------------------------------

set file [open $flow_dir/eco1_patch_cells.txt]
set new_names [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file

set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1_2_place: patch cell $name is not in the database"
    }
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        error "eco1_2_place: patch cell $name is already placed"
    }
    if {[[$inst getMaster] getHeight] != [[[lindex [$block getRows] 0] getSite] getHeight]} {
        error "eco1_2_place: patch cell $name is not one row high"
    }
    dict set new_cells $name $inst
}

set base {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco1_2_place: $name is unplaced and not a patch cell"
    }
    dict set base $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco1_2_place: [dict size $new_cells] patch cells, [dict size $base] base cells"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Nets wider than this (resets, enables) would pull a cell towards the middle
# of their whole spread, and the clock and scan pins are wired later.
set fanout_limit 32
set skipped_pins {CLK SE SI}

# Each new cell's neighbours: placed pins at their place, and other new
# cells by name, one entry a pin on a shared net. A cell with no net under
# the fanout limit takes its wider nets.
proc neighbours {inst limit} {
    set points {}
    set peers  {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$pin getMTerm] getName] in $::skipped_pins} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            set other_name [$other_inst getName]
            if {[dict exists $::new_cells $other_name]} {
                lappend peers $other_name
            } else {
                lappend points [centre $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
    }
    list $points $peers
}

set fixed_points {}
set new_points   {}
dict for {name inst} $new_cells {
    lassign [neighbours $inst $fanout_limit] points peers
    if {![llength $points] && ![llength $peers]} {
        lassign [neighbours $inst 1e9] points peers
    }
    dict set fixed_points $name $points
    dict set new_points   $name $peers
}

# Centroid of the placed neighbours first, then rounds in which new cells
# follow each other, for cells that connect mostly to new cells.
set target {}
proc centroid {name} {
    set points [dict get $::fixed_points $name]
    foreach peer [dict get $::new_points $name] {
        if {[dict exists $::target $peer]} {
            lappend points [dict get $::target $peer]
        }
    }
    if {![llength $points]} { return "" }
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set rounds  100
set settled 0
for {set round 1} {$round <= $rounds && !$settled} {incr round} {
    set next  {}
    set shift 0.0
    dict for {name inst} $new_cells {
        set point [centroid $name]
        if {$point eq ""} continue
        if {[dict exists $target $name]} {
            lassign [dict get $target $name] old_x old_y
            lassign $point x y
            set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
        } else {
            set shift 1e9
        }
        dict set next $name $point
    }
    set target  $next
    set settled [expr {$shift < 0.05 * $dbu}]
}
set lost {}
foreach name [dict keys $new_cells] {
    if {![dict exists $target $name]} { lappend lost $name }
}
if {[llength $lost]} {
    error "eco1_2_place: [llength $lost] patch cells connect to nothing placed: [lrange $lost 0 9]"
}
puts "eco1_2_place: targets after [expr {$round - 1}] rounds, [expr {$settled ? "settled" : "still moving"}]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Release 1.0's fill covers every free site of the base, so no legaliser
# finds room as it stands. Each new cell takes the nearest free run of sites
# wide enough for it, counting sites under fill as free, and only the fill
# under the chosen sites is removed. All other fill keeps its name and place,
# which the frozen placement check of the ECO compares with the base.
free_sites $block [dict keys $new_cells]

# Cells tied most to placed logic go first; the rest then follow the new
# cells that are already placed.
set order {}
dict for {name inst} $new_cells {
    set fixed [llength [dict get $fixed_points $name]]
    set total [expr {$fixed + [llength [dict get $new_points $name]]}]
    lappend order [list $name [expr {$total ? double($fixed) / $total : 0.0}] [[$inst getMaster] getWidth]]
}
set order [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 2 $order]]

set removed {}
foreach entry $order {
    set name  [lindex $entry 0]
    set inst  [dict get $new_cells $name]
    set point [centroid $name]
    dict set target $name $point
    lassign $point target_x target_y

    lappend removed {*}[place_in_free_sites $inst $target_x $target_y]
}

# ----------------------------------------------------------------------------
# Legalisation with the base locked
# ----------------------------------------------------------------------------

# The base cells are locked while the legaliser runs, so only new cells can
# move; each gets its old status back afterwards.
foreach {name state} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lindex $state 2] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {name state} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [lindex $state 2]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

# Every base cell left keeps its place, orientation and status; only the
# fill under new cells is gone.
set moved   {}
set missing {}
foreach {name state} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} {
        lappend moved $name
    }
}
set removed_set {}
foreach name $removed {
    dict set removed_set $name 1
}
set lost_base {}
foreach name $missing {
    if {![dict exists $removed_set $name]} { lappend lost_base $name }
}
if {[llength $moved] || [llength $lost_base]} {
    error "eco1_2_place: [llength $moved] base cells moved ([lrange $moved 0 4]), [llength $lost_base] lost"
}

# Displacement from the target, along x plus along y
set file [open $flow_dir/eco1_2_place.rpt w]
puts $file [format "%-60s %-30s %9s %9s %9s %9s %8s" cell master target_x target_y x y "moved um"]
set worst      0.0
set worst_name ""
set total      0.0
dict for {name inst} $new_cells {
    lassign [dict get $target $name] target_x target_y
    lassign [centre $inst] x y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    set total    [expr {$total + $distance}]
    if {$distance > $worst} {
        set worst      $distance
        set worst_name $name
    }
    puts $file [format "%-60s %-30s %9.3f %9.3f %9.3f %9.3f %8.3f" $name [[$inst getMaster] getName] \
        [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $distance]
}
close $file

set file [open $flow_dir/eco1_2_place_fill.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

puts [format "eco1_2_place: %d cells placed, displacement from target %.2f um mean, %.2f um worst (%s)" \
    [dict size $new_cells] [expr {$total / max(1, [dict size $new_cells])}] $worst $worst_name]
puts "eco1_2_place: [dict size $base] base cells checked, none moved, [llength $removed] fill cells removed"

save_stage eco1_2_place

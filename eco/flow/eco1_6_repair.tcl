# ============================================================================
# eco1_6_repair.tcl : timing repair of ECO 1 with the base held
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl
source eco/flow/eco1_common.tcl

read_libraries {slow fast}
read_db $flow_dir/eco1_5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_wire_rc -clock -layer M5
route_layers

# One set of extraction rules serves both corners; each corner reads it.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco1_5_route.spef
}

set block [ord::get_db_block]

report_corners "eco1_6_repair: before"

# ----------------------------------------------------------------------------
# Need for repair
# ----------------------------------------------------------------------------

# Margins of release 1.0's repair stage, in ps
set setup_margin 0.0
set hold_margin  10.0

# The copied cones come from synthesis, which sized them without wires, so
# their drivers can miss the Liberty's slew and capacitance limits.
proc electrical_misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
lassign [electrical_misses] slew_misses cap_misses fanout_misses
set needed      [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin \
                       || $slew_misses + $cap_misses + $fanout_misses > 0}]
puts [format "eco1_6_repair: setup %.2f ps against %.0f, hold %.2f ps against %.0f, %d slew, %d capacitance and %d fanout misses: %s" \
    $setup_slack $setup_margin $hold_slack $hold_margin $slew_misses $cap_misses $fanout_misses \
    [expr {$needed ? "repair" : "nothing to repair"}]]

# With nothing to repair the routed database is saved as it is, and the
# session ends here.
if {!$needed} {
    close [open $flow_dir/eco1_6_repair_cells.txt w]
    save_stage eco1_6_repair
    report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco1_6_repair_ends.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1   > $flow_dir/eco1_6_repair_hold.rpt
    puts "eco1_6_repair: 0 cells added, 0 resized, 0 nets routed again; database as eco1_5_route"
    exit 0
}

# ----------------------------------------------------------------------------
# State before the edit
# ----------------------------------------------------------------------------

# The ECO's own cells are those of the patch and the fill added after it;
# every other cell is the base's.
set file [open $flow_dir/eco1_patch_cells.txt]
set eco_cells {}
foreach name [split [read $file] "\n"] {
    if {$name ne ""} { dict set eco_cells $name 1 }
}
close $file
proc is_base {inst} {
    set name [$inst getName]
    expr {![dict exists $::eco_cells $name] && ![string match ECO1_* $name]}
}

proc connections {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [connections $net]
}

# ----------------------------------------------------------------------------
# Fill out, base held
# ----------------------------------------------------------------------------

# The base's fill takes every free site, so repair would find no room for a
# buffer (RSZ-9913). The fill is taken out for the repair and put back
# afterwards under its own names and places wherever no cell then stands, so
# only the fill under new cells is lost. Base cells are locked, and kept
# from sizing, while repair and the legaliser run.
set fill_before {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fill_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
    }
}
remove_fillers

set locked {}
foreach inst [$block getInsts] {
    if {![is_base $inst]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
hold_clock_network 1

# ----------------------------------------------------------------------------
# Repair of the ECO's cells
# ----------------------------------------------------------------------------

# Repair sizes the ECO's cells and adds buffers; none is taken out and no
# pins are swapped, so the wires of untouched nets stay valid. Only ends
# that miss the hold margin are mended: the router would otherwise pad base
# ends that meet it, which release 1.0 left as they are.
repair_design
lassign [electrical_misses] slew_misses cap_misses fanout_misses
puts "eco1_6_repair: after repair_design $slew_misses slew, $cap_misses capacitance and $fanout_misses fanout misses"
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} -skip_pin_swap -skip_buffer_removal
repair_timing -hold  -hold_margin  $hold_margin -hold_missed_only

# Ends that repair leaves behind (RSZ-0064) each get a buffer in front of
# their pin while still short of 5 ps, one round at a time, as in release
# 1.0's repair stage.
set hold_cell  BUFx2_ASAP7_75t_R
set hold_added 0
for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name eco1_hold_$hold_added -net_name eco1_hold_net_$hold_added
        incr hold_added
    }
}
puts "eco1_6_repair: $hold_added buffers put in front of single hold ends"

# ----------------------------------------------------------------------------
# Base cells resized in their own sites
# ----------------------------------------------------------------------------

# Only where the ECO's cells could not serve: base logic cells may then
# change to a master of the same footprint, which keeps them in their sites.
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0.0} {
    foreach inst $locked {
        $inst setDoNotTouch 0
    }
    hold_clock_network 1
    repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -skip_pin_swap \
        -skip_buffer_removal -match_cell_footprint
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -match_cell_footprint
}

set base_widened {}
foreach inst $locked {
    set old_master [lindex [dict get $before [$inst getName]] 0]
    if {$old_master ne [[$inst getMaster] getName] && \
            [[[ord::get_db] findMaster $old_master] getWidth] != [[$inst getMaster] getWidth]} {
        lappend base_widened [$inst getName]
    }
}
if {[llength $base_widened]} {
    error "eco1_6_repair: base cells left their sites: [lrange $base_widened 0 9]"
}

# ----------------------------------------------------------------------------
# Legalisation and fill put back
# ----------------------------------------------------------------------------

detailed_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
hold_clock_network 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Rows of the cells that now stand, to find the fill that still has room
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y intervals} $taken {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
            lappend merged [list $a $b]
        }
    }
    dict set taken $y $merged
    dict set taken_starts $y [lmap interval $merged { lindex $interval 0 }]
}

set removed  {}
set restored 0
foreach entry $fill_before {
    lassign $entry name master_name location orient status source
    lassign $location x y
    set master [[ord::get_db] findMaster $master_name]
    set right  [expr {$x + [$master getWidth]}]
    set clash  0
    if {[dict exists $taken $y]} {
        set index [lsearch -sorted -integer -bisect [dict get $taken_starts $y] [expr {$right - 1}]]
        if {$index >= 0 && [lindex [dict get $taken $y] $index 1] > $x} {
            set clash 1
        }
    }
    if {$clash} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr restored
}
global_connect
puts "eco1_6_repair: $restored fill cells put back, [llength $removed] left out under new cells"

# Every base cell keeps its place and orientation.
set moved {}
foreach inst $locked {
    lassign [dict get $before [$inst getName]] master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved]} {
    error "eco1_6_repair: [llength $moved] base cells moved: [lrange $moved 0 9]"
}
set base_fill_removed [llength [lsearch -all -inline -not -glob $removed ECO1_*]]

# ----------------------------------------------------------------------------
# Route, fill, supplies
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed, or that joins a cell that was
# added or moved, are routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [list [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
    }
}

set added   {}
set resized 0
set base_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {![string match FILLER* [[$inst getMaster] getName]]} { lappend added $name }
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        if {[is_base $inst]} { incr base_resized }
    }
}
puts "eco1_6_repair: [llength $added] cells added, $resized resized ($base_resized of the base, in their sites),\
      [llength $removed] fill cells removed ($base_fill_removed of the base), [dict size $touched] nets to route again"

reroute $block [dict keys $touched] eco1_6_repair
set antennas [cure_antennas $flow_dir eco1_6_repair]

filler_placement -prefix ECO1_REPAIR_FILLER_ $fill_masters
global_connect
check_placement -verbose
set open_count [check_wiring]

save_stage eco1_6_repair

set file [open $flow_dir/eco1_6_repair_fill.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
set file [open $flow_dir/eco1_6_repair_cells.txt w]
puts $file [join [lsort $added] "\n"]
close $file

puts "eco1_6_repair: [drc_count $flow_dir/eco1_6_repair_drc.rpt] DRC violations, $antennas antenna violations,\
      $open_count wiring faults"

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco1_6_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco1_6_repair.spef
}
report_corners "eco1_6_repair: after"
lassign [electrical_misses] slew_misses cap_misses fanout_misses
puts "eco1_6_repair: after: $slew_misses slew, $cap_misses capacitance and $fanout_misses fanout misses"
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco1_6_repair_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1   > $flow_dir/eco1_6_repair_hold.rpt

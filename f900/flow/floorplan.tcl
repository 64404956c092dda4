# ============================================================================
# floorplan.tcl : 900 MHz grade in release 1.1's outline and places
# ============================================================================

source flow/setup.tcl
source f900/flow/places.tcl

read_technology
read_libraries slow
read_verilog $flow_dir/1_synth.v
link_design $top
read_sdc $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$dbu != $places_dbu} {
    error "floorplan: the places are in units of $places_dbu a micron, the database in $dbu"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Release 1.1's die and core, so the grade takes the same slot.
set row_height   0.27
set site_width   0.054
set core_margin  2.16
set core_rows    587
set core_sites   4403

set core_height  [expr {$core_rows  * $row_height}]
set core_width   [expr {$core_sites * $site_width}]
set die_width    [expr {$core_width  + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $places_die} {
    error "floorplan: die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from release 1.1's $places_die"
}

# Utilization with every flop counted as its scan twin, as at the swap
set db_libs [[ord::get_db] getLibs]
proc find_master {name} {
    foreach lib $::db_libs {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_test_control [$inst getName]]} {
        set twin_master [find_master $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

set file [open $flow_dir/floorplan_utilization.txt w]
puts $file [format %.2f $utilization]
close $file

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Layer  x offset  x pitch  y offset  y pitch
set track_table {
    M1     0.009     0.036    0.009     0.036
    M3     0.009     0.036    0.009     0.036
    M4     0.009     0.036    0.012     0.048
    M5     0.012     0.048    0.012     0.048
    M6     0.012     0.048    0.016     0.064
    M7     0.016     0.064    0.016     0.064
    M8     0.116     0.080    0.116     0.080
    M9     0.116     0.080    0.116     0.080
}
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Every macro where release 1.1 has it; F900_MACRO_SHIFT moves a macro by a
# number of units in x, where a path through it calls for it.
set shifts [expr {[info exists ::env(F900_MACRO_SHIFT)] ? $::env(F900_MACRO_SHIFT) : {}}]
foreach entry $macro_places {
    lassign $entry name master_name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "floorplan: no $master_name named $name"
    }
    if {[dict exists $shifts $name]} {
        set x [expr {$x + [dict get $shifts $name]}]
    }
    $inst setOrient [dict get {N R0 FN MY S R180 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# The notch beside the tag macro, under the wider host macro, stays empty.
set tag_macro  ""
set host_macro ""
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        fakeram7_256x34 { set tag_macro  $inst }
        fakeram_256x64  { set host_macro $inst }
    }
}
set tag_box  [$tag_macro getBBox]
set host_box [$host_macro getBBox]
odb::dbBlockage_create $block [$tag_box xMax] [$tag_box yMin] [$host_box xMax] [$tag_box yMax]

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -row_min_width 8 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.0 \
    -halo_width_y   2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as release 1.1's abstract has it
set tech [[ord::get_db] getTech]
foreach entry $pin_places {
    lassign $entry name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "floorplan: ports without a place: [lrange $missing 0 9]"
}
puts "floorplan: [llength $macro_places] macros and [llength $pin_places] pins placed as in release 1.1"

save_stage 2_1_floorplan

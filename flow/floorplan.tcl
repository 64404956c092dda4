# ============================================================================
# floorplan.tcl : outline, macro row, rows, taps and pins
# ============================================================================

source flow/setup.tcl

read_technology
read_libraries slow
read_verilog $flow_dir/1_synth.v
link_design $top
read_sdc $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core area = (cell area with scan flops + macro area) / 0.53, 1.5:1 wide.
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

# The outline was sized at RTL freeze for 53% utilization at 1.5:1 and is
# held since, so the die stays 242.082 x 162.810 um whatever the netlist.
set row_height   0.27
set site_width   0.054
set core_margin  2.16
set core_rows    587
set core_sites   4403

set core_height  [expr {$core_rows  * $row_height}]
set core_width   [expr {$core_sites * $site_width}]
set die_width    [expr {$core_width  + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]
set core_left    $core_margin
set core_bottom  $core_margin
set core_right   [expr {$core_margin + $core_width}]
set core_top     [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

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

# M2 carries one track set for each pin height inside the 0.27 um row.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# West to east: two mirrored data pairs, the tag and host column, two more
# pairs. Each pair faces its own channel with its pins, the column's pins face
# the channel west of it, and backs meet across a gap that only the halos fill.
set data_macros {}
set tag_macro   ""
set host_macro  ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -- $master {
        fakeram_256x128 {
            regexp {([0-9]+)[^0-9]*$} [string map {.u_macro ""} [$inst getName]] -> index
            lappend data_macros [list $index $inst]
        }
        fakeram7_256x34 { set tag_macro  $inst }
        fakeram_256x64  { set host_macro $inst }
    }
}
set data_macros [lmap entry [lsort -integer -index 0 $data_macros] { lindex $entry 1 }]
if {[llength $data_macros] != 8 || $tag_macro eq "" || $host_macro eq ""} {
    error "floorplan: expected eight data macros, a tag and a host macro"
}

set macro_width   16.72
set macro_height  84.0
set channel       12.0
set back_gap      2.0
set halo_x        1.0
set halo_y        2.0
set row_width     [expr {9 * $macro_width + 5 * $channel + 3 * $back_gap}]
set edge_gap      [expr {($core_width - $row_width) / 2}]
if {$edge_gap < 1.0} {
    error "floorplan: the macro row needs [format %.1f $row_width] um, the core is [format %.1f $core_width] um wide"
}
set place_grid    0.432
set macro_y       [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]

proc snap {value} {
    expr {round($value / $::place_grid) * $::place_grid}
}

# Each entry: instance, orientation, width of the slot it opens.
set slots {}
set x [expr {$core_left + $edge_gap}]
foreach pair {0 1} {
    lappend slots [list [lindex $data_macros [expr {2 * $pair}]]     MY $x]
    set x [expr {$x + $macro_width + $channel}]
    lappend slots [list [lindex $data_macros [expr {2 * $pair + 1}]] R0 $x]
    set x [expr {$x + $macro_width + $back_gap}]
}
set x [expr {$x - $back_gap + $channel}]
set column_x $x
set x [expr {$x + $macro_width + $back_gap}]
foreach pair {2 3} {
    lappend slots [list [lindex $data_macros [expr {2 * $pair}]]     MY $x]
    set x [expr {$x + $macro_width + $channel}]
    lappend slots [list [lindex $data_macros [expr {2 * $pair + 1}]] R0 $x]
    set x [expr {$x + $macro_width + $back_gap}]
}

foreach slot $slots {
    lassign $slot inst orientation x
    place_macro -macro_name [$inst getName] -location [list [snap $x] $macro_y] -orientation $orientation
}

# Tag under host: the tag feeds the central select below the row. The host's
# lowest pins sit 48 nm above its edge, so the tag stands a little lower to
# give their wires room clear of its supply straps.
set column_gap 0.96
place_macro -macro_name [$tag_macro getName] \
    -location [list [snap $column_x] [expr {$macro_y - $column_gap}]] -orientation R0
place_macro -macro_name [$host_macro getName] \
    -location [list [snap $column_x] [expr {$macro_y + $macro_height / 2}]] -orientation R0

foreach inst [concat $data_macros [list $tag_macro $host_macro]] {
    $inst setPlacementStatus FIRM
}

# The tag macro is narrower than the host macro above it. The notch beside it
# would hold rows too short to reach a supply strap, so it stays empty.
set tag_box  [$tag_macro getBBox]
set host_box [$host_macro getBBox]
odb::dbBlockage_create $block [$tag_box xMax] [$tag_box yMin] [$host_box xMax] [$tag_box yMax]

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -row_min_width 8 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port and AXI4 pins stay below the macro row, beside the logic they feed.
set low_top [format %.2f [expr {$macro_y - 4.0}]]
set low_bot [format %.2f [expr {$core_bottom + 4.0}]]
set mid_x   [expr {$die_width / 2}]

set lsu_pins [get_ports lsu_*]
set l2_pins  [get_ports l2_*]
set_io_pin_constraint -pin_names $lsu_pins -region left:$low_bot-$low_top
set_io_pin_constraint -pin_names $l2_pins  -region right:$low_bot-$low_top

# Clock in the middle of the south edge, under the trunk.
set clock_x [expr {round($mid_x / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary

# South edge, west of the clock: configuration; east of it: BIST, test and
# resets. Scan pins sit in four quarters, one a group, refined after placement.
set cfg_region   [format "bottom:%.2f-%.2f" [expr {$mid_x - 45}] [expr {$mid_x - 3}]]
set test_region  [format "bottom:%.2f-%.2f" [expr {$mid_x + 3}]  [expr {$mid_x + 25}]]
set cfg_ports {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_phase}
set_io_pin_constraint -pin_names [get_ports $cfg_ports] -region $cfg_region
set_io_pin_constraint -pin_names [get_ports {bist_* test_mode scan_en rst_n cfg_rst_n}] -region $test_region

set quarter [expr {$core_width / 4}]
for {set group 0} {$group < 4} {incr group} {
    set names {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    set left  [expr {$core_left + $group * $quarter + 5}]
    set right [expr {$left + $quarter - 10}]
    set_io_pin_constraint -pin_names [get_ports $names] -region [format "bottom:%.2f-%.2f" $left $right]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

save_stage 2_1_floorplan

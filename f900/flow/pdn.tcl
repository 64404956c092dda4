# ============================================================================
# pdn.tcl : 900 MHz grade supply grid, M1 rails to M9 bumps
# ============================================================================

source flow/setup.tcl

read_libraries slow
read_db $flow_dir/2_2_scan.odb
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro row extent
# ----------------------------------------------------------------------------

set macro_insts {}
set row_bottom  1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# Narrow M7 straps, one pair every 21.6 um, leave nearly all of M7 to signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 2.000

# M8 carries a pair every 5.4 um over the whole core. On release 1.1's grid,
# with a pair every 16.2 um below the macro row, the grade's hit-and-fill
# drop built up along the east edge under the row, 19 um east of the last
# bump column, where the AXI4 read port's logic sits. M8 carries no signals,
# so the denser straps cost no signal track.
set low_height   [expr {$row_bottom - $core_bottom}]
set low_count    [expr {int($low_height / 5.4)}]
set row_count    [expr {int(($core_top - $row_bottom) / 5.4)}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.40 \
    -offset 4.000 -number_of_straps $low_count
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.40 \
    -offset [expr {$row_bottom - $core_bottom + 1.0}] -number_of_straps $row_count

# M9 carries the bumps: a pair every 10.8 um, so that each 16 um pad covers
# at least one strap of its own supply.
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 3.000

# Connections; the cut pitches keep the via arrays within the V6 and V8
# spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core's M5 straps cross each macro; this grid drops them onto the
# macro's M4 supply pins.
define_pdn_grid -macro -name macros -cells $macros \
    -voltage_domains CORE -halo {1.0 2.0 1.0 2.0} -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um array centred on the die, VDD and VSS alternating in
# a checkerboard. A 16 um pad sits on every M9 strap of its own supply under
# it, so each strap is fed along the pad's whole length, at points 2 um apart;
# sign-off takes these points as sources.
set pitch      50.0
set pad_half   8.0
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns    [expr {int($die_width / $pitch) + 1}]
set rows       [expr {int($die_height / $pitch) + 1}]
set x0         [expr {($die_width  - ($columns - 1) * $pitch) / 2}]
set y0         [expr {($die_height - ($rows - 1) * $pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x   [expr {$x0 + $column * $pitch}]
        set y   [expr {$y0 + $row * $pitch}]
        foreach strap [lsort -unique -index 0 -real [dict get $straps $net]] {
            lassign $strap strap_x strap_bottom strap_top
            if {abs($strap_x - $x) > $pad_half} continue
            for {set step -7.0} {$step <= 7.0} {set step [expr {$step + 2.0}]} {
                set point_y [expr {$y + $step}]
                if {$point_y < $strap_bottom + 0.8 || $point_y > $strap_top - 0.8} continue
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
}

set file [open $flow_dir/power_sources.toml w]
puts $file "# Bump feed points of the supply grid, written by f900/flow/pdn.tcl"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "]\n\]"
}
close $file
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage 2_3_pdn

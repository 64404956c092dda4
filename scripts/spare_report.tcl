# ============================================================================
# spare_report.tcl : spare cells by kind and cluster, and their power
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SPARE_REPORT_ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "SPARE_REPORT_ERROR cannot read $path"
        exit 1
    }
    return $path
}

set cells_file [need_file [need REPORT_CELLS]]
set out_file   [need REPORT_OUT]

read_libraries typical
read_db [need_file [need REPORT_ODB]]
set ::clock_tree_built 1
read_sdc [need_file [need REPORT_SDC]]
set_wire_values
read_spef [need_file [need REPORT_SPEF]]
read_vcd -scope [need REPORT_VCD_SCOPE] [need_file [need REPORT_VCD]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spares by kind and cluster
# ----------------------------------------------------------------------------

set kinds    {}
set clusters {}
set handle [open $cells_file]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name master x y cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "SPARE_REPORT_ERROR $name is not in the final database"
        exit 1
    }
    set kind [regsub {_[0-9]+$} [string range $name [string length "spare_${cluster}_"] end] ""]
    dict lappend kinds $kind $inst
    dict lappend clusters $cluster $inst
}
close $handle

# ----------------------------------------------------------------------------
# Power at TT on the workload
# ----------------------------------------------------------------------------

# Internal, switching and leakage power of a list of instances, in mW. The
# switching power of a net is booked to its driver, so a spare flop's own
# figure holds its clock pin's internal power but not the charge of its
# clock pin and wire, which its clock driver carries.
proc power_of {insts} {
    set total {0.0 0.0 0.0}
    foreach inst $insts {
        set cell [get_cells [$inst getName]]
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
        set total [list [expr {[lindex $total 0] + $internal}] [expr {[lindex $total 1] + $switching}] \
                        [expr {[lindex $total 2] + $leakage}]]
    }
    lmap value $total { expr {$value * 1e3} }
}

# The clock nets that reach the spare flops: each net's switching power,
# booked to its driver, shared out by the number of its sinks
set by_net {}
foreach inst [dict get $kinds flop] {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        puts "SPARE_REPORT_ERROR [$inst getName] has no clock"
        exit 1
    }
    dict incr by_net [$net getName]
}
set pin_power 0.0
dict for {net_name spares} $by_net {
    set net    [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set sinks  [expr {[llength [$net getITerms]] - 1}]
    set switching [lindex [sta::instance_power [get_cells [$driver getName]] [sta::cmd_scene]] 1]
    set pin_power [expr {$pin_power + $switching * $spares / $sinks}]
}
set pin_power [expr {$pin_power * 1e3}]

set always_count 0
foreach inst [$block getInsts] {
    if {[string match lp_always_* [$inst getName]] && ![string match *_tie [$inst getName]]} { incr always_count }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $out_file w]
puts $file "Spare cells of the final database ([need REPORT_ODB]), power at TT on the"
puts $file "workload ([need REPORT_VCD]) with the parasitics [need REPORT_SPEF]"
puts $file ""

puts $file [format "%-8s %-24s %6s %10s %10s %10s %10s" kind master count "area um2" "int mW" "switch mW" "leak mW"]
set sum {0.0 0.0 0.0}
set count 0
set area  0.0
foreach kind [lsort [dict keys $kinds]] {
    set insts  [dict get $kinds $kind]
    set db_master   [[lindex $insts 0] getMaster]
    set master      [$db_master getName]
    set master_area [expr {double([$db_master getWidth]) * [$db_master getHeight] / $dbu / $dbu}]
    lassign [power_of $insts] internal switching leakage
    puts $file [format "%-8s %-24s %6d %10.2f %10.4f %10.4f %10.5f" $kind $master [llength $insts] \
        [expr {$master_area * [llength $insts]}] $internal $switching $leakage]
    set sum [list [expr {[lindex $sum 0] + $internal}] [expr {[lindex $sum 1] + $switching}] \
                  [expr {[lindex $sum 2] + $leakage}]]
    incr count [llength $insts]
    set area [expr {$area + $master_area * [llength $insts]}]
}
lassign $sum internal switching leakage
puts $file [format "%-8s %-24s %6d %10.2f %10.4f %10.4f %10.5f" total "" $count $area $internal $switching $leakage]
puts $file ""

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set own_power [expr {$internal + $switching + $leakage}]
puts $file [format "Share of the clock nets that reach the spare flops, by sink count (%d nets): %.4f mW" \
    [dict size $by_net] $pin_power]
puts $file [format "Power drawn by the unused spares: %.4f mW (own %.4f mW, clock nets %.4f mW)" \
    [expr {$own_power + $pin_power}] $own_power $pin_power]
puts $file [format "Always-enabled gates in the database: %d" $always_count]
puts $file [format "Spare area %.1f um2, %.2f%% of the core (%.1f um2)" $area [expr {100.0 * $area / $core_area}] $core_area]
puts $file ""

puts $file [format "%-10s %5s %5s %9s %9s  %s" cluster cells flops "x um" "y um" clock]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set insts [dict get $clusters $cluster]
    set flops 0
    set clock ""
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[string match *_flop_* [$inst getName]]} {
            incr flops
            set source [[$inst findITerm CLK] getNet]
            while {$source ne "NULL"} {
                set driver [$source getFirstOutput]
                if {$driver eq "NULL"} break
                set driver_inst [$driver getInst]
                if {[string match ICG* [[$driver_inst getMaster] getName]]} {
                    set clock [expr {[string match lp_always_divided* [$driver_inst getName]] ? "divider gate" : "group gate"}]
                    break
                }
                set source [[$driver_inst findITerm A] getNet]
            }
        }
    }
    puts $file [format "%-10s %5d %5d %9.1f %9.1f  %s" $cluster [llength $insts] $flops \
        [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $clock]
}
close $file
puts "spare_report: $count spares in [dict size $clusters] clusters, [format %.4f [expr {$own_power + $pin_power}]] mW unused, written to $out_file"

# ============================================================================
# path_classes.tcl : worst setup and hold path of each path class
# ============================================================================

# One mode and one corner a session: the final database, the mode's
# constraints and one corner's parasitics. Each class prints one line with
# the worst setup and the worst hold path:
#   class  CLASS  setup SLACK START END  hold SLACK START END
# A class with no constrained path prints "none" in place of the slack.

source flow/setup.tcl

set odb    $::env(CLASS_ODB)
set spef   $::env(CLASS_SPEF)
set mode   $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set sdc    [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

read_libraries $corner
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Pin sets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set macro_clocks {}
set macro_inputs {}
set flop_clocks  {}
set flop_data    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        lappend macro_clocks [get_pins $name/clk]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
                lappend macro_inputs [get_pins $name/[$mterm getName]]
            }
        }
    } elseif {[$master isSequential]} {
        foreach mterm [$master getMTerms] {
            set pin_name [$mterm getName]
            if {$pin_name in {CLK}} {
                lappend flop_clocks [get_pins $name/$pin_name]
            } elseif {$pin_name in {D SI SE}} {
                lappend flop_data [get_pins $name/$pin_name]
            }
        }
    }
}

# Clock gating checks: the enable and test enable of every clock gate
set gate_inputs {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_inputs [get_pins [$inst getName]/ENA] [get_pins [$inst getName]/SE]
    }
}

set main_clock [dict get {func core_clk shift test_clk} $mode]
set clock_port [get_ports clk]
set inputs     {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
        lappend inputs $port
    }
}

# ----------------------------------------------------------------------------
# Worst path of a class
# ----------------------------------------------------------------------------

# Returns {slack start end}, or {none - -}. With CLOCKS given, only paths
# whose launch and capture clocks are both in that list count.
proc worst {delay arguments {clocks {}}} {
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 400 -endpoint_path_count 1 \
                  -sort_by_slack {*}$arguments]
    foreach end $ends {
        if {$clocks ne ""} {
            set launch  [get_full_name [get_property $end startpoint_clock]]
            set capture [get_full_name [get_property $end endpoint_clock]]
            if {$launch ni $clocks || $capture ni $clocks} {
                continue
            }
        }
        set slack [get_property $end slack]
        if {$slack eq "" || [string match -nocase *inf* $slack]} {
            continue
        }
        return [list [format %.1f $slack] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
    }
    return {none - -}
}

proc worse {first second} {
    if {[lindex $first 0] eq "none"} {
        return $second
    }
    if {[lindex $second 0] eq "none"} {
        return $first
    }
    expr {[lindex $first 0] <= [lindex $second 0] ? $first : $second}
}

proc report_class {name setup hold} {
    puts [join [concat [list class $name setup] $setup [list hold] $hold] "\t"]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set classes [list \
    register  [list -from $flop_clocks  -to $flop_data]          [list $main_clock] \
    macro_out [list -from $macro_clocks]                          {} \
    macro_in  [list -to   $macro_inputs]                          {} \
    input     [list -from $inputs]                                {} \
    output    [list -to   [all_outputs]]                          {} \
    scan_en   [list -from [get_ports scan_en]]                    {} \
    gating    [list -to   $gate_inputs]                           {} \
]

foreach {name arguments clocks} $classes {
    report_class $name [worst max $arguments $clocks] [worst min $arguments $clocks]
}

# The divider's domain: paths launched or captured by cfg_clk
if {[llength [get_clocks -quiet cfg_clk]] == 0} {
    report_class divider {none - -} {none - -}
} else {
    set divided_from [list -from [get_clocks cfg_clk]]
    set divided_to   [list -to   [get_clocks cfg_clk]]
    report_class divider \
        [worse [worst max $divided_from] [worst max $divided_to]] \
        [worse [worst min $divided_from] [worst min $divided_to]]
}

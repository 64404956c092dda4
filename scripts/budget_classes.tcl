# ============================================================================
# budget_classes.tcl : setup slack and failing endpoints by class
# ============================================================================

# One corner a session: a database, one mode's constraints and one SPEF.
# Each class prints one line:
#   budget  CLASS  WORST_SLACK  FAILING_ENDPOINTS  ENDPOINTS  WORST_START  WORST_END
# A class with no constrained path prints "none".

source flow/setup.tcl

set odb    $::env(BUDGET_ODB)
set spef   $::env(BUDGET_SPEF)
set sdc    $::env(BUDGET_SDC)
set corner $::env(BUDGET_CORNER)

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
            if {$pin_name eq "CLK"} {
                lappend flop_clocks [get_pins $name/$pin_name]
            } elseif {$pin_name in {D SI SE}} {
                lappend flop_data [get_pins $name/$pin_name]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints of a class
# ----------------------------------------------------------------------------

proc clock_name {clock} {
    expr {$clock eq "" ? "" : [get_full_name $clock]}
}

# LAUNCH and CAPTURE, where given, are the clocks that a path must have, and
# such a path runs between registers, not from or to a port.
proc budget {name arguments {launch {}} {capture {}}} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -sort_by_slack {*}$arguments]
    set worst   ""
    set failing 0
    set total   0
    foreach end $ends {
        set from_clock [clock_name [get_property $end startpoint_clock]]
        set to_clock   [clock_name [get_property $end endpoint_clock]]
        if {$launch ne "" && $from_clock ni $launch} continue
        if {$capture ne "" && $to_clock ni $capture} continue
        if {$launch ne "" && ([get_property [get_property $end startpoint] is_port]
                              || [get_property [get_property $end endpoint] is_port])} continue
        set slack [get_property $end slack]
        if {$slack eq "" || [string match -nocase *inf* $slack]} continue
        incr total
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq ""} {
            set worst [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts [join [list budget $name none 0 0 - -] "\t"]
        return
    }
    lassign $worst slack start finish
    puts [join [list budget $name $slack $failing $total $start $finish] "\t"]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

budget register  [list -from $flop_clocks  -to $flop_data] core_clk core_clk
budget macro_out [list -from $macro_clocks]
budget macro_in  [list -to   $macro_inputs]
budget divider   [list -from [get_clocks cfg_clk] -to $flop_data] cfg_clk core_clk
budget divided   [list -from $flop_clocks -to [get_clocks cfg_clk]] core_clk cfg_clk

foreach prefix {lsu_ l2_ cfg_ bist_} {
    set inputs  [get_ports -quiet -filter "direction == input"  ${prefix}*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
    budget ${prefix}in  [list -from $inputs]
    budget ${prefix}out [list -to   $outputs]
}

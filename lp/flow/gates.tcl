# ============================================================================
# gates.tcl : clock gates of release 1.3, by kind
# ============================================================================

# Sourced by lp/flow/place.tcl and lp/flow/cts.tcl after flow/setup.tcl.
#   group gate      u_clock_control.u_group_gate_0 .. 3, on the clock port
#   divider gate    u_clock_control.u_divider_gate, behind group gate 2
#   macro gate      *.u_macro_gate.*, on the clock port, one a macro
#   functional      a register gate that synthesis inferred (clockgate$_N),
#                   or a copy of one that placement made for another group
#   always enabled  lp_always_*, made by placement for registers that no
#                   functional gate drives, enable tied high, dont_touch

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc gate_kind {inst} {
    set name [$inst getName]
    if {[group_gate_index $name] ne ""}        { return group }
    if {[string match *u_divider_gate* $name]} { return divider }
    if {[string match *u_macro_gate* $name]}   { return macro }
    if {[string match lp_always_* $name]}      { return always }
    return functional
}

# The gate that drives a net, or NULL
proc driving_gate {net} {
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_gate $inst]} { return $inst }
    return NULL
}

proc gate_output {inst} {
    [$inst findITerm GCLK] getNet
}

proc gate_input {inst} {
    [$inst findITerm CLK] getNet
}

# Sinks of a gate's output that are not clock cells
proc gate_sinks {inst} {
    set sinks {}
    set net [gate_output $inst]
    if {$net eq "NULL"} { return $sinks }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_centred {inst x y} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Mean place of a list of instances
proc centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# ============================================================================
# eco2_1_change.tcl : READ_KIND built from spare cells, metal only
# ============================================================================

source flow/setup.tcl
source flow/clock.tcl
source lp/flow/gates.tcl
source eco/flow/eco1_common.tcl

read_libraries {slow fast}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_wire_rc -clock -layer M5
route_layers

foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
}

set block [ord::get_db_block]

report_corners "eco2_1_change: before"

proc electrical_misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set misses_before [electrical_misses]
puts "eco2_1_change: before: [join $misses_before /] slew, capacitance and fanout misses"

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Patterns match the names without the escapes that the database keeps.
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco2_1_change: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco2_1_change: [$inst getName]/$pin_name has no net"
    }
    return $net
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# A net traced back through buffers and inverters: {root parity}
proc net_root {net} {
    set parity 0
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set inst [$driver getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            set parity [expr {!$parity}]
        }
        set net [pin_net $inst A]
    }
    list $net $parity
}

# Every net that buffers and inverters make of a root, with its parity
proc net_tree {root} {
    set tree  [dict create [$root getName] 0]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![is_repeater $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $tree [$out getName]]} continue
            set parity [expr {[dict get $tree [$net getName]] ^ [string match INV* [[$inst getMaster] getName]]}]
            dict set tree [$out getName] $parity
            lappend queue $out
        }
    }
    set result {}
    dict for {name parity} $tree {
        lappend result [$::block findNet $name] $parity
    }
    return $result
}

# The net of a tree with the wanted parity whose driver lies nearest a point
proc nearest_copy {root parity point} {
    lassign $point px py
    set best ""
    foreach {net net_parity} [net_tree $root] {
        if {$net_parity != $parity} continue
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        lassign [inst_centre [$driver getInst]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lindex $best 0
}

# Output function of a cell as a Tcl expression over the array v
proc cell_expression {master pin_name} {
    set lib_pin [lindex [get_lib_pins */$master/$pin_name] 0]
    set text    [string map {* " && " + " || " & " && " | " || "} [get_property $lib_pin function]]
    regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {$v(\1)} text
    return $text
}

proc evaluate {expression values} {
    array set v $values
    expr $expression
}

# ----------------------------------------------------------------------------
# Walk kind of the beat
# ----------------------------------------------------------------------------

# end_kind registers the walk kind that the beat's ID selects, with no
# enable, so their D nets carry it in the cycle of the beat.
set kind_nets {}
foreach bit {0 1} {
    lappend kind_nets [pin_net [find_register "u_walk_queue.end_kind\\\[$bit\\\]*"] D]
}

# ----------------------------------------------------------------------------
# Load enable of the record
# ----------------------------------------------------------------------------

# The record bank holds under its load enable through a multiplexer in
# front of each D pin, since synthesis left it without a clock gate (its
# enable arrives late). The enable is the one root net, traced through
# buffers and inverters, that the D gate of every register of the bank
# reads and that no register or port drives. Its polarity is the one at
# which every D pin follows its own register.
set bank {}
foreach inst [$block getInsts] {
    if {[string match u_error_record.error_address* [$inst getName]] ||
        [string match u_error_record.error_response* [$inst getName]]} {
        lappend bank $inst
    }
}
# The gate in front of a D pin, past any buffers and inverters: {pin parity}
proc d_gate {register} {
    lassign [net_root [pin_net $register D]] net parity
    list [driver_pin $net] $parity
}

set common {}
foreach register $bank {
    set gate  [[lindex [d_gate $register] 0] getInst]
    set roots {}
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal] || [$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
        set root   [lindex [net_root [$pin getNet]] 0]
        set driver [driver_pin $root]
        if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
        dict set roots [$root getName] 1
    }
    if {$register eq [lindex $bank 0]} {
        set common [dict keys $roots]
    } else {
        set common [lmap name $common { expr {[dict exists $roots $name] ? $name : [continue]} }]
    }
}
if {[llength $common] != 1} {
    error "eco2_1_change: the record bank of [llength $bank] registers shares [llength $common] enable roots: $common"
}
set enable_root [$block findNet [lindex $common 0]]

proc hold_value {register root} {
    lassign [d_gate $register] output d_parity
    set gate   [$output getInst]
    set expression [cell_expression [[$gate getMaster] getName] [[$output getMTerm] getName]]
    set own    [[pin_net $register QN] getName]
    set inputs {}
    set free   {}
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal] || [$pin getSigType] ne "SIGNAL"} continue
        lassign [net_root [$pin getNet]] pin_root parity
        lappend inputs [[$pin getMTerm] getName] [$pin_root getName] $parity
        if {[$pin_root getName] ni [list [$root getName] $own] && [$pin_root getName] ni $free} {
            lappend free [$pin_root getName]
        }
    }
    set holds {}
    foreach enable {0 1} {
        set follows 1
        for {set word 0} {$word < (2 << [llength $free])} {incr word} {
            set value [expr {$word & 1}]
            set roots [dict create [$root getName] $enable $own [expr {!$value}]]
            set index 1
            foreach name $free {
                dict set roots $name [expr {($word >> $index) & 1}]
                incr index
            }
            set values {}
            foreach {pin_name pin_root parity} $inputs {
                lappend values $pin_name [expr {[dict get $roots $pin_root] ^ $parity}]
            }
            if {([evaluate $expression $values] ^ $d_parity) != $value} {
                set follows 0
                break
            }
        }
        if {$follows} { lappend holds $enable }
    }
    if {[llength $holds] != 1} {
        error "eco2_1_change: [$register getName] holds at enable values {$holds} of [$root getName]"
    }
    lindex $holds 0
}

set hold_values [lsort -unique [lmap register $bank { hold_value $register $enable_root }]]
if {[llength $hold_values] != 1} {
    error "eco2_1_change: the record bank holds at both values of [$enable_root getName]"
}
# Parity of the root against the load enable
set enable_parity [lindex $hold_values 0]

# ----------------------------------------------------------------------------
# Resets after their test_mode bypass
# ----------------------------------------------------------------------------

# The gate that joins a synchroniser's output with test_mode. Its output is
# the reset after the bypass: {net parity} with parity 1 where the net is
# high in reset.
proc bypassed_reset {pattern} {
    set sync      [find_register $pattern]
    set sync_tree [net_tree [pin_net $sync QN]]
    set test_tree [net_tree [[$::block findBTerm test_mode] getNet]]
    set found {}
    foreach {net parity} $sync_tree {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set gate [$pin getInst]
            if {[is_repeater $gate] || [[$gate getMaster] isSequential]} continue
            set inputs [lmap other [$gate getITerms] {
                expr {[$other isOutputSignal] || [$other getSigType] ne "SIGNAL" ? [continue] : $other}
            }]
            if {[llength $inputs] != 2} continue
            set other [lindex $inputs [expr {[lsearch $inputs $pin] == 0}]]
            set test_parity ""
            foreach {test_net value} $test_tree {
                if {$test_net eq [$other getNet]} { set test_parity $value }
            }
            if {$test_parity eq ""} continue
            # Truth table against reset_n = sync output | test_mode; QN is the
            # sync output inverted.
            set output     [driver_pin [lindex [lmap out [$gate getITerms] {
                expr {[$out isOutputSignal] ? [$out getNet] : [continue]}
            }] 0]]
            set expression [cell_expression [[$gate getMaster] getName] [[$output getMTerm] getName]]
            set same 1
            set opposite 1
            foreach sync_out {0 1} {
                foreach test_mode {0 1} {
                    set values [list [[$pin getMTerm] getName] [expr {!$sync_out ^ $parity}] \
                                     [[$other getMTerm] getName] [expr {$test_mode ^ $test_parity}]]
                    set result [evaluate $expression $values]
                    set reset_n [expr {$sync_out | $test_mode}]
                    if {$result != $reset_n} { set same 0 }
                    if {$result == $reset_n} { set opposite 0 }
                }
            }
            if {$same || $opposite} {
                lappend found [list [$output getNet] $opposite]
            }
        }
    }
    if {![llength $found]} {
        error "eco2_1_change: no gate joins $pattern with test_mode"
    }
    lindex $found 0
}

lassign [bypassed_reset u_clock_control.u_cfg_reset_core_sync.data_out*] core_reset_root core_reset_parity
lassign [bypassed_reset u_clock_control.u_cfg_reset_sync.data_out*]      cfg_reset_root  cfg_reset_parity

# ----------------------------------------------------------------------------
# Read side
# ----------------------------------------------------------------------------

# QN of the read address (word index 0x15 for byte offset 0x54) and of the
# read-pending flag; the read-data register loads when the flag is set and
# the cfg-side reset is off.
set address_qn {}
foreach bit {0 1 2 3 4 5} {
    lappend address_qn [pin_net [find_register "u_config.read_address\\\[$bit\\\]*"] QN]
}
set pending_qn [pin_net [find_register u_config.read_pending*] QN]
set rdata_registers [lmap bit {16 17} { find_register "u_config.cfg_rdata\\\[$bit\\\]*" }]
set rdata_cones     [lmap register $rdata_registers { pin_net $register D }]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare gate is free while its output is open, a spare flop while its D
# pin sits on a tie net. Flops on the divider's tree are cfg_clk registers.
proc is_divided {flop} {
    set net [pin_net $flop CLK]
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[is_gate $inst] && [gate_kind $inst] eq "divider"} { return 1 }
        set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

set kind_patterns {
    inv   {^INVx[0-9]+_}
    nand2 {^NAND2x[0-9]+_}
    nor2  {^NOR2x[0-9]+_}
    ao22  {^AO22x[0-9]+_}
}
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set d_driver [driver_pin [pin_net $inst D]]
        if {$d_driver ne "" && [string match TIELO* [[[$d_driver getInst] getMaster] getName]] && ![is_divided $inst]} {
            dict lappend free_spares flop $inst
        }
        continue
    }
    dict for {kind pattern} $kind_patterns {
        if {![regexp $pattern $master]} continue
        set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        if {[$out getNet] eq "NULL"} {
            dict lappend free_spares $kind $inst
        }
    }
}

proc take_spare {kind point} {
    global free_spares
    lassign $point px py
    set best ""
    foreach inst [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "eco2_1_change: no free spare of kind $kind left"
    }
    set inst [lindex $best 0]
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
    return $inst
}

# READ_KIND: the two core-clock spare flops nearest the record bank
set record_point [centroid $bank]
set kind_flops   [list [take_spare flop $record_point] [take_spare flop $record_point]]
set flop_point   [centroid $kind_flops]
set rdata_point  [centroid $rdata_registers]

# ----------------------------------------------------------------------------
# Logic of the change
# ----------------------------------------------------------------------------

# READ_KIND[i] next = reset_n & (load ? kind[i] : READ_KIND[i]), written as
# AO22(load & reset_n, kind, ~load & reset_n, READ_KIND) from the flop's QN
# through an inverter. The read-data bits 16 and 17 take READ_KIND when the
# read-data register loads (cfg-side reset off, read pending) from word
# index 0x15 (read address 010101), added to their old cone by an AO22.
#
# Inputs name an existing net as {net NAME}, an existing root with the
# parity wanted as {root NET PARITY}, or another gate of the change.
#   gate           kind   anchor   inputs
set change [list \
    load_reset     nor2   flop     [list [list root $enable_root [expr {!$enable_parity}]] \
                                         [list root $core_reset_root [expr {!$core_reset_parity}]]] \
    hold_reset     nor2   flop     [list [list root $enable_root $enable_parity] \
                                         [list root $core_reset_root [expr {!$core_reset_parity}]]] \
    kind_0         inv    flop     [list [list net [pin_net [lindex $kind_flops 0] QN]]] \
    kind_1         inv    flop     [list [list net [pin_net [lindex $kind_flops 1] QN]]] \
    kind_0_next    ao22   flop     [list load_reset [list net [lindex $kind_nets 0]] hold_reset kind_0] \
    kind_1_next    ao22   flop     [list load_reset [list net [lindex $kind_nets 1]] hold_reset kind_1] \
    address_4_2    nor2   rdata    [list [list net [lindex $address_qn 4]] [list net [lindex $address_qn 2]]] \
    address_0_read nor2   rdata    [list [list net [lindex $address_qn 0]] [list net $pending_qn]] \
    address_5_3    nand2  rdata    [list [list net [lindex $address_qn 5]] [list net [lindex $address_qn 3]]] \
    address_1_cfg  nand2  rdata    [list [list net [lindex $address_qn 1]] [list root $cfg_reset_root $cfg_reset_parity]] \
    address_high   nor2   rdata    [list address_5_3 address_1_cfg] \
    address_low_n  nand2  rdata    [list address_4_2 address_0_read] \
    address_low    inv    rdata    [list address_low_n] \
    select_n       nand2  rdata    [list address_low address_high] \
    select         inv    rdata    [list select_n] \
    rdata_16       ao22   rdata    [list [list net [lindex $rdata_cones 0]] [list net [lindex $rdata_cones 0]] select kind_0] \
    rdata_17       ao22   rdata    [list [list net [lindex $rdata_cones 1]] [list net [lindex $rdata_cones 1]] select kind_1] \
]

# Pin order of each kind's inputs
set kind_inputs {inv {A} nand2 {A B} nor2 {A B} ao22 {A1 A2 B1 B2}}

# ----------------------------------------------------------------------------
# State before the edit
# ----------------------------------------------------------------------------

proc connections {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [connections $net]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Tie nets are dont_touch in the base; the flag is lifted while a pin leaves
# one and set again after.
proc move_pin {pin net} {
    set old [$pin getNet]
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} { $old setDoNotTouch 0 }
    if {$old ne "NULL"} { $pin disconnect }
    $pin connect $net
    if {$held} { $old setDoNotTouch 1 }
}

set gate_inst {}
set gate_net  {}
set used      {}
foreach {gate kind anchor inputs} $change {
    set point [expr {$anchor eq "flop" ? $flop_point : $rdata_point}]
    set inst  [take_spare $kind $point]
    $inst setDoNotTouch 0
    set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set net [odb::dbNet_create $block eco2_$gate]
    $out connect $net
    dict set gate_inst $gate $inst
    dict set gate_net  $gate $net
    lappend used [list [$inst getName] $kind $gate]
}
foreach {gate kind anchor inputs} $change {
    set inst  [dict get $gate_inst $gate]
    set point [inst_centre $inst]
    foreach pin_name [dict get $kind_inputs $kind] input $inputs {
        switch [lindex $input 0] {
            net     { set net [lindex $input 1] }
            root    {
                set net [nearest_copy [lindex $input 1] [lindex $input 2] $point]
                if {$net eq ""} {
                    error "eco2_1_change: no copy of [[lindex $input 1] getName] with parity [lindex $input 2] for $gate"
                }
            }
            default { set net [dict get $gate_net $input] }
        }
        move_pin [$inst findITerm $pin_name] $net
    }
}

# The flops take the hold loop; the read-data register takes the new cone.
foreach flop $kind_flops gate {kind_0_next kind_1_next} bit {0 1} {
    move_pin [$flop findITerm D] [dict get $gate_net $gate]
    lappend used [list [$flop getName] flop "READ_KIND\[$bit\]"]
}
foreach register $rdata_registers gate {rdata_16 rdata_17} {
    move_pin [$register findITerm D] [dict get $gate_net $gate]
}

set file [open $flow_dir/eco2_spares_used.txt w]
puts $file "# spare kind use"
foreach entry $used {
    puts $file [join $entry " "]
}
close $file
foreach entry $used {
    lassign $entry name kind gate
    puts [format "eco2_1_change: %-24s %-5s %s" $name $kind $gate]
}

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells "$name added"
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed_cells "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend changed_cells "cell count [dict size $cells_before] to [llength [$block getInsts]]"
}
if {[llength $changed_cells]} {
    error "eco2_1_change: cells changed: [lrange $changed_cells 0 9]"
}

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
        dict set touched $name 1
    }
}
puts "eco2_1_change: [llength $used] spares used, [dict size $touched] nets with changed pins, 0 cells added,\
      removed, moved or resized"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_start [clock seconds]
reroute $block [dict keys $touched] eco2_1_change
set antennas [cure_antennas $flow_dir eco2_1_change]
set route_seconds [expr {[clock seconds] - $route_start}]

check_placement -verbose
set open_count [check_wiring]

save_stage eco2_1_change

# ----------------------------------------------------------------------------
# Wires against the base
# ----------------------------------------------------------------------------

set base_nets  [def_nets $base_dir/6_final.def]
set final_nets [def_nets $flow_dir/eco2_1_change.def]
set rerouted   {}
set high       {}
dict for {name entry} $final_nets {
    set wiring [lindex $entry 1]
    if {[regexp {\mM(8|9)\M} $wiring]} {
        lappend high $name
    }
    if {![dict exists $base_nets $name] || [lindex [dict get $base_nets $name] 1] ne $wiring} {
        lappend rerouted $name
    }
}
set neighbours [llength [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]]
set supply_same [expr {[def_supply $base_dir/6_final.def] eq [def_supply $flow_dir/eco2_1_change.def]}]

set file [open $flow_dir/eco2_1_change_nets.txt w]
foreach name [dict keys $touched] {
    puts $file "changed $name"
}
foreach name $rerouted {
    puts $file "rerouted $name"
}
close $file

set drc [drc_count $flow_dir/eco2_1_change_drc.rpt]
puts "eco2_1_change: [dict size $touched] nets changed, [llength $rerouted] rerouted ($neighbours of them untouched\
      neighbours) of [dict size $base_nets] signal nets of the base, routed in $route_seconds s"
puts "eco2_1_change: $drc DRC violations, $antennas antenna violations, $open_count wiring faults"
puts "eco2_1_change: supply wiring [expr {$supply_same ? "as the base" : "DIFFERS from the base"}],\
      [llength $high] signal nets on M8 or M9"
if {!$supply_same || [llength $high] || $drc || $open_count} {
    error "eco2_1_change: the route left faults, or changed the supply grid, M8 or M9"
}

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco2_1_change.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco2_1_change.spef
}
report_corners "eco2_1_change: after"

# Worst paths into the READ_KIND flops and the two read-data bits at both
# corners
set change_worst 1e9
set change_pins [lmap inst [concat $kind_flops $rdata_registers] { get_pins [$inst getName]/D }]
foreach corner {slow fast} {
    foreach kind {max min} {
        foreach pin $change_pins {
            set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin] 0]
            set change_worst [expr {min($change_worst, [get_property $path slack])}]
            puts [format "eco2_1_change: %-4s %-5s slack %8.2f ps at %s from %s" $corner \
                [dict get {max setup min hold} $kind] [get_property $path slack] [get_full_name $pin] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
}

# The change must meet setup and hold at its own ends and add no slew,
# capacitance or fanout miss, since only spare buffers could mend them.
set misses_after [electrical_misses]
puts "eco2_1_change: after: [join $misses_after /] slew, capacitance and fanout misses"
foreach before $misses_before after $misses_after {
    if {$after > $before} {
        error "eco2_1_change: the change adds electrical misses ($misses_before before, $misses_after after)"
    }
}
if {$change_worst < 0.0} {
    error [format "eco2_1_change: %.2f ps of slack at the change's ends" $change_worst]
}

report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco2_1_change_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1   > $flow_dir/eco2_1_change_hold.rpt
file delete $flow_dir/eco2_1_change_paths.rpt
foreach pin $change_pins {
    report_checks -path_delay max -to $pin -digits 1 >> $flow_dir/eco2_1_change_paths.rpt
    report_checks -path_delay min -to $pin -digits 1 >> $flow_dir/eco2_1_change_paths.rpt
}

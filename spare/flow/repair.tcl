# ============================================================================
# repair.tcl : release 1.4 base timing repair after routing
# ============================================================================

# 1.0's repair stage (flow/eco.tcl), with a setup check in its last hold
# round: a buffer goes in front of a single hold end only where the end's
# setup slack can take it.

source flow/setup.tcl
source flow/clock.tcl

read_libraries {slow fast}
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M5-M7

# One set of extraction rules serves both corners; each corner reads it.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
}

set block [ord::get_db_block]

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# State before the edit
# ----------------------------------------------------------------------------

remove_fillers

proc connections {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [connections $net]
}

# The tree stays as routed.
hold_clock_network 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Cells are sized and buffers added; none is taken out, no pins are swapped
# and no logic is rebuilt, so the wires of untouched nets stay valid.
repair_timing -setup -setup_margin 0 -sequence {size vt_swap buffer} -skip_pin_swap -skip_buffer_removal
repair_timing -hold  -hold_margin  10

# Repair leaves some scan_en ends behind (RSZ-0064), at configuration
# registers clocked two gates deep. Each still short of 5 ps gets a buffer in
# front of its pin, one round at a time.
#
# The bist_ inputs have a window of about 20 ps between hold at FF and setup
# at SS, and repair leaves their sample register a few ps short of 5 ps of
# hold, but not short of 0. A buffer there (about 28 ps at SS) broke setup
# by 7 ps, so an end whose setup slack is under 35 ps keeps its hold slack.
set hold_cell    BUFx2_ASAP7_75t_R
set hold_room    35.0
set hold_added   0
set hold_skipped {}
for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 200 -endpoint_path_count 1]
    set added 0
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        if {[get_property $pin slack_max] < $hold_room} {
            dict set hold_skipped $name [format "hold %.1f ps, setup %.1f ps" \
                [get_property $pin slack_min] [get_property $pin slack_max]]
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
        incr hold_added
        incr added
    }
    if {$added == 0} break
}
puts "eco: $hold_added buffers put in front of single hold ends"
dict for {name figures} $hold_skipped {
    puts "eco: no buffer at $name for want of setup slack ($figures)"
}

# Only new and resized cells move: the rest is locked while they are
# legalised.
set unchanged {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken up.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added   0
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $flow_dir/6_eco_congestion.rpt

hold_clock_network 0

# ----------------------------------------------------------------------------
# Route, fill, supplies
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc     $flow_dir/6_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose        1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Untouched nets keep their extracted values, the rerouted ones get
# estimates from their global routes.
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
}
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

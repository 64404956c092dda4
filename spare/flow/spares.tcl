# ============================================================================
# spares.tcl : spare-cell clusters after the first global placement
# ============================================================================

# Sourced by spare/flow/place.tcl with lp/flow/gates.tcl loaded, before the
# registers are grouped, so that the spare flops get their always-enabled
# gates and chain places with every other register. The placement script
# counts the synthesized logic cells (spare_logic_cells).

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Share of the logic cells, and the pitch that the grid aims at
set spare_share        0.02
set spare_pitch_aim    20.0

# Kind    function pattern    in a grid cluster    in a large cluster
set spare_mix {
    inv     {^INVx[0-9]+_}        2                    4
    buf     {^BUFx[0-9]+f?_}      1                    2
    nand2   {^NAND2x[0-9]+_}      1                    4
    nor2    {^NOR2x[0-9]+_}       1                    3
    ao22    {^AO22x[0-9]+_}       1                    4
    aoi22   {^AOI22x[0-9]+_}      1                    1
    oa21    {^OA21x[0-9]+_}       1                    1
    xor2    {^XOR2x[0-9]+_}       1                    1
    flop    {^SDFHx[0-9]+_}       2                    2
}

# OA21 or OAI21, whichever the netlist uses more
set spare_alternatives {oa21 {oai21 {^OAI21x[0-9]+_}}}

# Inputs of these kinds go to the cluster's TIEHI and the rest to its TIELO,
# so that neither tie net is left without a load.
set spare_high_kinds {nor2 aoi22 oa21 oai21 xor2}

# Large clusters beside the registers where changes are most likely
#   cluster   register pattern
set spare_large {
    record    u_error_record.*
    rdata     u_config.cfg_rdata*
    walk      u_walk_queue.end_*
}

# Grid clusters beside the divided registers, whose flops take the divider
# gate and stay in group 2
set spare_config_count 3

# Keep-outs: a macro's halo (as the floorplan cuts its rows), and room for a
# cluster's own width around each keep-out and inside the core's edge
set spare_halo_x       1.0
set spare_halo_y       2.0
set spare_margin       3.0

# A cluster is laid out in rows of at most this width before legalisation.
set spare_row_width    5.0

# ----------------------------------------------------------------------------
# Masters by use in the netlist
# ----------------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

set master_use {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    dict incr master_use [$master getName]
}

proc most_used {pattern} {
    set best  ""
    set count 0
    set total 0
    dict for {name uses} $::master_use {
        if {![regexp $pattern $name]} continue
        incr total $uses
        if {$uses > $count} {
            set best  $name
            set count $uses
        }
    }
    list $best $count $total
}

dict for {kind alternative} $spare_alternatives {
    lassign $alternative other pattern
    set index [lsearch -exact $spare_mix $kind]
    set uses  [lindex [most_used [lindex $spare_mix [expr {$index + 1}]]] 2]
    if {[lindex [most_used $pattern] 2] > $uses} {
        set spare_mix [lreplace $spare_mix $index [expr {$index + 1}] $other $pattern]
    }
}

set spare_master {}
foreach {kind pattern small large} $spare_mix {
    lassign [most_used $pattern] name count total
    if {$name eq ""} { error "spares: the netlist has no cell of kind $kind ($pattern)" }
    dict set spare_master $kind $name
    puts [format "spares: %-6s %-22s %6d of the netlist's %6d" $kind $name $count $total]
}
foreach kind {tiehi tielo} pattern {{^TIEHIx[0-9]+_} {^TIELOx[0-9]+_}} {
    lassign [most_used $pattern] name count total
    if {$name eq ""} { error "spares: the netlist has no $kind cell" }
    dict set spare_master $kind $name
    puts [format "spares: %-6s %-22s %6d of the netlist's %6d" $kind $name $count $total]
}

# ----------------------------------------------------------------------------
# Cluster count
# ----------------------------------------------------------------------------

set small_size 2
set large_size 2
foreach {kind pattern small large} $spare_mix {
    incr small_size $small
    incr large_size $large
}
set spare_aim   [expr {round($spare_share * $spare_logic_cells)}]
set large_count [expr {[llength $spare_large] / 2}]
set grid_aim    [expr {round(double($spare_aim - $large_count * $large_size) / $small_size)}]
puts "spares: $spare_logic_cells logic cells as synthesized, about $spare_aim spares: $large_count large clusters of $large_size\
cells and about $grid_aim grid clusters of $small_size"

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

set core      [$spare_block getCoreArea]
set core_box  [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $spare_dbu}
}]

proc um_box {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::spare_dbu}
    }
}

proc grow {box dx dy} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
}

# Macros with their halos, the channels between neighbouring macros (the
# pin channels and the gaps between their backs), and placement blockages
set macro_boxes {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [um_box [$inst getBBox]] }
}
set keep_out {}
foreach box $macro_boxes {
    lappend keep_out [grow $box $spare_halo_x $spare_halo_y]
}
set by_x [lsort -real -index 0 $macro_boxes]
foreach left $by_x {
    lassign $left lx1 ly1 lx2 ly2
    set nearest ""
    foreach right $by_x {
        lassign $right rx1 ry1 rx2 ry2
        if {$rx1 < $lx2 || $ry2 <= $ly1 || $ry1 >= $ly2} continue
        if {$nearest eq "" || $rx1 < [lindex $nearest 0]} { set nearest $right }
    }
    if {$nearest eq ""} continue
    lassign $nearest rx1 ry1 rx2 ry2
    lappend keep_out [grow [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]] 0 $spare_halo_y]
}
foreach blockage [$spare_block getBlockages] {
    lappend keep_out [um_box [$blockage getBBox]]
}

proc kept_out {x y margin} {
    lassign $::core_box cx1 cy1 cx2 cy2
    if {$x < $cx1 + $margin || $x > $cx2 - $margin || $y < $cy1 + $margin || $y > $cy2 - $margin} {
        return 1
    }
    foreach box $::keep_out {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
            return 1
        }
    }
    return 0
}

# Free area on a 1 um raster
lassign $core_box cx1 cy1 cx2 cy2
set free_area 0
for {set y [expr {$cy1 + 0.5}]} {$y < $cy2} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$cx1 + 0.5}]} {$x < $cx2} {set x [expr {$x + 1.0}]} {
        if {![kept_out $x $y 0.0]} { incr free_area }
    }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The pitch starts from the free area over the cluster count; nearby pitches
# are tried and the one whose lattice holds the nearest count wins, the one
# nearer the aim on a tie.
proc lattice {pitch} {
    lassign $::core_box cx1 cy1 cx2 cy2
    set columns [expr {int(($cx2 - $cx1) / $pitch)}]
    set rows    [expr {int(($cy2 - $cy1) / $pitch)}]
    set x0 [expr {$cx1 + ($cx2 - $cx1 - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {$cy1 + ($cy2 - $cy1 - ($rows - 1) * $pitch) / 2.0}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            if {![kept_out $x $y $::spare_margin]} { lappend points [list $x $y] }
        }
    }
    return $points
}

set start_pitch [expr {sqrt(double($free_area) / $grid_aim)}]
set best {}
for {set step -40} {$step <= 40} {incr step} {
    set pitch  [expr {$start_pitch + 0.1 * $step}]
    set points [lattice $pitch]
    set score  [list [expr {abs([llength $points] - $grid_aim)}] [expr {abs($pitch - $spare_pitch_aim)}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $pitch $points]
    }
}
lassign $best miss pitch_off spare_pitch grid_points
puts [format "spares: free standard-cell area %d um2, pitch %.1f um from area and count, %.1f um chosen,\
%d grid clusters" $free_area $start_pitch $spare_pitch [llength $grid_points]]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc register_places {pattern} {
    set places {}
    foreach inst [$::spare_block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend places [inst_centre $inst]
    }
    return $places
}

proc mean_place {places} {
    set sx 0.0
    set sy 0.0
    foreach place $places {
        set sx [expr {$sx + [lindex $place 0]}]
        set sy [expr {$sy + [lindex $place 1]}]
    }
    list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}

# Divided registers: clocked by the divider gate, directly or through a gate
# that it feeds
set divider_gate ""
set group_zero   ""
foreach inst [$spare_block getInsts] {
    if {![is_gate $inst]} continue
    switch [gate_kind $inst] {
        divider { set divider_gate $inst }
        group   { if {[group_gate_index [$inst getName]] eq "0"} { set group_zero $inst } }
    }
}
if {$divider_gate eq "" || $group_zero eq ""} { error "spares: no divider gate or group gate 0" }
set divided_places {}
foreach inst [$spare_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gate [driving_gate [[$inst findITerm CLK] getNet]]
    if {$gate eq "NULL"} continue
    if {$gate eq $divider_gate || [driving_gate [gate_input $gate]] eq $divider_gate} {
        lappend divided_places [inst_centre $inst]
    }
}

# The grid points with the most divided registers within half a pitch
set ranked {}
set index 0
foreach point $grid_points {
    lassign $point px py
    set near 0
    foreach place $divided_places {
        if {abs([lindex $place 0] - $px) <= $spare_pitch / 2 && abs([lindex $place 1] - $py) <= $spare_pitch / 2} {
            incr near
        }
    }
    lappend ranked [list $index $near]
    incr index
}
set config_points {}
foreach item [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$spare_config_count - 1}]] {
    if {[lindex $item 1] > 0} { lappend config_points [lindex $item 0] }
}

# Name, place, clock of the flops, kind of cluster
set clusters {}
foreach {name pattern} $spare_large {
    set places [register_places $pattern]
    if {![llength $places]} { error "spares: no register matches $pattern" }
    lassign [mean_place $places] x y
    set clock [expr {$name eq "rdata" ? "divided" : "core"}]
    lappend clusters [list $name $x $y $clock large]
    puts [format "spares: cluster %-8s at (%.1f, %.1f) beside %d registers %s" $name $x $y [llength $places] $pattern]
}
set number 0
set config_number 0
set index 0
foreach point $grid_points {
    lassign $point x y
    if {$index in $config_points} {
        lappend clusters [list "config_$config_number" $x $y divided grid]
        incr config_number
    } else {
        lappend clusters [list $number $x $y core grid]
        incr number
    }
    incr index
}
puts "spares: $config_number grid clusters beside the divided registers take the divider gate"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set row_orient {}
foreach row [$spare_block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set first_row  [lindex [$spare_block getRows] 0]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]
set site_width [[$first_row getSite] getWidth]

# Cells of a cluster side by side in a few rows around its point; the
# detailed placement later moves them and their neighbours onto legal sites.
proc lay_out {insts x y} {
    global spare_dbu spare_row_width row_height site_width row_orient core
    set rows {}
    set row  {}
    set used 0.0
    foreach inst $insts {
        set width [expr {double([[$inst getMaster] getWidth]) / $spare_dbu}]
        if {$used > 0 && $used + $width > $spare_row_width} {
            lappend rows $row
            set row  {}
            set used 0.0
        }
        lappend row $inst
        set used [expr {$used + $width}]
    }
    lappend rows $row
    set bottom [expr {round($y * $spare_dbu - [llength $rows] * $row_height / 2.0)}]
    set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
    foreach row $rows {
        set width 0
        foreach inst $row { incr width [[$inst getMaster] getWidth] }
        set left [expr {round($x * $spare_dbu - $width / 2.0)}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        set orient [expr {[dict exists $row_orient $bottom] ? [dict get $row_orient $bottom] : "R0"}]
        foreach inst $row {
            $inst setOrient $orient
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
        incr bottom $row_height
    }
}

proc input_pins {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL" || [$pin getIoType] ne "INPUT"} continue
        lappend pins $pin
    }
    return $pins
}

set scan_en_net   [[$spare_block findBTerm scan_en] getNet]
set group_clock   [gate_output $group_zero]
set divided_clock [gate_output $divider_gate]
set spare_cells   {}
set spare_count   {}

proc spare_cell {kind name cluster} {
    global spare_block spare_master spare_cells spare_count
    set master [find_master [dict get $spare_master $kind]]
    set inst [odb::dbInst_create $spare_block $master $name]
    lappend spare_cells [list $inst $cluster $kind]
    dict incr spare_count $kind
    return $inst
}

foreach cluster $clusters {
    lassign $cluster name x y clock size
    set prefix "spare_$name"
    set insts  {}

    set high [odb::dbNet_create $spare_block "${prefix}_high"]
    set low  [odb::dbNet_create $spare_block "${prefix}_low"]
    set tiehi [spare_cell tiehi "${prefix}_tiehi" $name]
    set tielo [spare_cell tielo "${prefix}_tielo" $name]
    [$tiehi findITerm H] connect $high
    [$tielo findITerm L] connect $low
    foreach tie [list $tiehi $tielo] {
        $tie setDoNotTouch 1
        lappend insts $tie
    }

    foreach {kind pattern small large} $spare_mix {
        set count [expr {$size eq "large" ? $large : $small}]
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_cell $kind "${prefix}_${kind}_$n" $name]
            lappend insts $inst
            if {$kind eq "flop"} {
                [$inst findITerm D]   connect $low
                [$inst findITerm SE]  connect $scan_en_net
                [$inst findITerm CLK] connect [expr {$clock eq "divided" ? $divided_clock : $group_clock}]
                continue
            }
            set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
            foreach pin [input_pins $inst] {
                $pin connect $tie
            }
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
    lay_out $insts $x $y
}

set kinds {}
dict for {kind count} $spare_count {
    lappend kinds "$kind $count"
}
puts "spares: [llength $spare_cells] spare cells in [llength $clusters] clusters ([join $kinds {, }])"

# ----------------------------------------------------------------------------
# Places after legalisation
# ----------------------------------------------------------------------------

# Called by the placement script once the cells are legal: no spare may lie
# in a macro's halo, and the list of spares goes to the flow folder.
proc write_spare_cells {path} {
    global spare_cells keep_out spare_dbu
    set inside {}
    foreach entry $spare_cells {
        lassign $entry inst cluster kind
        lassign [um_box [$inst getBBox]] x1 y1 x2 y2
        foreach box $keep_out {
            lassign $box kx1 ky1 kx2 ky2
            if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    if {[llength $inside]} {
        error "spares: [llength $inside] spare cells inside a keep-out: [lrange $inside 0 9]"
    }

    set file [open $path w]
    puts $file "# name master x y cluster"
    foreach entry $spare_cells {
        lassign $entry inst cluster kind
        lassign [inst_centre $inst] x y
        puts $file [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $cluster]
    }
    close $file
    puts "spares: [llength $spare_cells] spare cells clear of the macros, halos and channels, listed in $path"
}

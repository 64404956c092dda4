# ============================================================================
# port_clock_figures.tcl : port clock, budgets and pins for interface owners
# ============================================================================

# Inputs come from the environment (FIGURES_*), since the layout shell
# passes no arguments.

set check_name     port_clock
set corner_codes   {slow SS typical TT fast FF}
set interfaces     {lsu_ l2_}

# Insertion limit, which the load-store unit and L2 interface trees keep too
set insertion_max  350.0

proc stop {reason} {
  global check_name
  puts "FAIL $check_name - $reason"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  stop "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set macros {fakeram_256x128 fakeram7_256x34 fakeram_256x64}
if {[info exists ::env(FIGURES_MACROS)]} {
  set macros $::env(FIGURES_MACROS)
}
set corners {slow fast}
if {[info exists ::env(FIGURES_CORNERS)]} {
  set corners $::env(FIGURES_CORNERS)
}

# ============================================================================
# One mode at one corner, in a session of its own
# ============================================================================

proc read_kit {corner def} {
  global platform macros corner_codes
  set code [dict get $corner_codes $corner]
  set flavours {}
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+\S+_ASAP7_75t_(SL|L|R)\s} $line -> tag]} {
      dict set flavours $tag 1
    }
  }
  close $handle
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag [dict keys $flavours] {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    set vt [dict get {SL SLVT L LVT R RVT} $tag]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
      if {![llength $found]} {
        stop "no $group $vt Liberty at $code"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_lef [need_file $platform/lef/$macro.lef]
    read_liberty [need_file $platform/lib/NLDM/$macro.lib]
  }
}

# Clock pins of the registers that capture from the ports or launch to them
proc port_registers {prefix} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [regsub {/[^/]+$} [get_full_name $pin] ""]
    if {[get_property [get_cells $cell] is_macro]} continue
    dict set clock_pins $cell $pin
  }
  set inputs  [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 1]
  }
  if {[llength $outputs]} {
    lappend ends {*}[find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 100 -unique_paths_to_endpoint]
  }
  set found {}
  foreach end $ends {
    foreach point {startpoint endpoint} {
      set cell [regsub {/[^/]+$} [get_full_name [get_property $end $point]] ""]
      if {[dict exists $clock_pins $cell]} {
        dict set found $cell [dict get $clock_pins $cell]
      }
    }
  }
  return [dict values $found]
}

proc session {mode corner out} {
  global interfaces
  set def  [need_file [need FIGURES_DEF]]
  set spef [need_file [need FIGURES_SPEF]]
  set sdc  [need_file [need FIGURES_SDC_[string toupper $mode]]]

  # Parasitics ahead of the constraints, as sign-off reads them
  read_kit $corner $def
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  set handle [open $out w]

  # Arrival at the port registers
  foreach prefix $interfaces {
    set pins [port_registers $prefix]
    if {![llength $pins]} {
      stop "$mode $corner: no register on a $prefix port path"
    }
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "$mode $corner: no clock arrival at [get_full_name $pin]"
      }
      puts $handle [list register $prefix [get_full_name $pin] $early $late]
    }
  }

  # Budgets as the constraints set them, with the register they count from
  set written [file rootname $out].sdc
  write_sdc -digits 3 $written
  set text [read [set sdc_handle [open $written]]]
  close $sdc_handle
  set budgets {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {![regexp {^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{?([^\}\]]+)\}?\] -(min|max)(.*)\[get_ports \{?([^\}\]]+)\}?\]\s*$} \
            $line -> command delay clock side rest port]} continue
    set prefix [lsearch -inline -glob $interfaces [string range $port 0 [string first _ $port]]]
    if {$prefix eq ""} continue
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    dict set budgets [list $prefix $direction $clock $side $delay $reference] 1
  }
  foreach key [dict keys $budgets] {
    puts $handle [list budget {*}$key]
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $handle [list mean $name [mean_clock_arrival $name]]
  }
  foreach reference [lsort -unique [lmap key [dict keys $budgets] {lindex $key 5}]] {
    if {$reference eq ""} continue
    set pin [get_pins $reference]
    puts $handle [list reference $reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  # Pin order along each edge, west and east from south to north, south
  # from west to east
  if {$mode eq "func" && $corner eq [lindex $::corners 0]} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer ""
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          set layer [[$shape getTechLayer] getName]
        }
      }
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      puts $handle [list pin $edge $name $along $layer]
    }
  }
  close $handle
}

if {[info exists ::env(FIGURES_MODE)]} {
  session $::env(FIGURES_MODE) $::env(FIGURES_CORNER) [need FIGURES_OUT]/$::env(FIGURES_MODE).$::env(FIGURES_CORNER).txt
  exit 0
}

# ============================================================================
# Every mode at every corner, then the figures
# ============================================================================

set out [need FIGURES_OUT]
file mkdir $out
set shell [expr {[info exists ::env(FIGURES_SHELL)] ? $::env(FIGURES_SHELL) : [info nameofexecutable]}]
set script [file normalize [info script]]

set results {}
foreach mode {func shift} {
  foreach corner $corners {
    set file $out/$mode.$corner.txt
    file delete -force $file
    set ::env(FIGURES_MODE)   $mode
    set ::env(FIGURES_CORNER) $corner
    set log $out/$mode.$corner.log
    if {[catch {exec $shell -exit -no_init -no_splash -threads 4 $script >& $log} message]} {
      set tail [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
      stop "$mode $corner session failed: $tail"
    }
    if {![file exists $file]} {
      stop "$mode $corner session wrote no figures (see $log)"
    }
    set handle [open $file]
    set lines {}
    while {[gets $handle line] >= 0} {
      lappend lines $line
    }
    close $handle
    dict set results $mode $corner $lines
  }
}

# Clock arrival at the port registers. Each register's arrival is taken
# midway between its early and late arrival, as the budgets' reference is;
# the limit is held to the latest late arrival.
set table [open $out/port_clock.tsv w]
puts $table "mode\tcorner\tinterface\tregisters\tmean_ps\tearliest_ps\tlatest_ps\tlatest_late_ps\tlimit_ps"
puts "Clock arrival at the port registers from clk, in ps, midway between early and late"
puts [format "%-6s %-6s %-10s %9s %8s %9s %8s %12s %7s" mode corner interface registers mean earliest latest "latest late" limit]
set over {}
foreach mode {func shift} {
  foreach corner $corners {
    set code [dict get $corner_codes $corner]
    set sets {}
    foreach line [dict get $results $mode $corner] {
      if {[lindex $line 0] eq "register"} {
        lassign $line - prefix pin early late
        dict lappend sets $prefix [list $early $late]
      }
    }
    foreach prefix $interfaces {
      set arrivals [dict get $sets $prefix]
      set middles  [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
      set mean     [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set earliest [tcl::mathfunc::min {*}$middles]
      set latest   [tcl::mathfunc::max {*}$middles]
      set late     [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
      set row [list $mode $code $prefix [llength $arrivals] $mean $earliest $latest $late $insertion_max]
      puts [format "%-6s %-6s %-10s %9d %8.1f %9.1f %8.1f %12.1f %7.0f" {*}$row]
      puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.0f" {*}$row]
      if {$late > $insertion_max} {
        lappend over "$mode $code $prefix [format %.1f $late] ps"
      }
    }
  }
}
close $table

# Budgets and the point they count from
puts ""
puts "Port budgets of the constraints, counted from the clock arrival at the reference register"
puts [format "%-6s %-6s %-10s %-7s %-9s %6s %6s  %s" mode corner interface side clock max min "reference register, its arrival, the mean of the clock's registers"]
foreach mode {func shift} {
  foreach corner $corners {
    set code  [dict get $corner_codes $corner]
    set lines [dict get $results $mode $corner]
    set means {}
    set references {}
    set budgets {}
    foreach line $lines {
      switch -- [lindex $line 0] {
        mean      { dict set means [lindex $line 1] [lindex $line 2] }
        reference { dict set references [lindex $line 1] [lrange $line 2 3] }
        budget    {
          lassign $line - prefix direction clock side delay reference
          dict set budgets [list $prefix $direction $clock $reference] $side $delay
        }
      }
    }
    foreach key [lsort [dict keys $budgets]] {
      lassign $key prefix direction clock reference
      set values [dict get $budgets $key]
      lassign [expr {[dict exists $references $reference] ? [dict get $references $reference] : {0 0}}] early late
      puts [format "%-6s %-6s %-10s %-7s %-9s %6.0f %6.0f  %s, %.1f to %.1f ps, mean %.1f ps" $mode $code $prefix \
              $direction $clock [dict get $values max] [dict get $values min] \
              [expr {$reference eq "" ? "clock edge at clk" : $reference}] $early $late [dict get $means $clock]]
    }
  }
}

# Pin order and spans
set edges {}
foreach line [dict get $results func [lindex $corners 0]] {
  if {[lindex $line 0] eq "pin"} {
    lassign $line - edge name along layer
    dict lappend edges $edge [list $along $name $layer]
  }
}
set spans {}
foreach edge [dict keys $edges] {
  foreach pin [dict get $edges $edge] {
    lassign $pin along name layer
    set base [regsub {\[\d+\]$} $name ""]
    if {[dict exists $spans $base]} {
      lassign [dict get $spans $base] - count low high
      dict set spans $base [list $edge [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}] $layer]
    } else {
      dict set spans $base [list $edge 1 $along $along $layer]
    }
  }
}
puts ""
puts "Ports by edge, spans from the south-west corner"
set rows {}
dict for {base span} $spans {
  lappend rows [list [lsearch {west east south north} [lindex $span 0]] [lindex $span 2] $base $span]
}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign [lindex $row 3] edge count low high layer
  puts [format "  %-6s %-3s %-20s %4d pins  %7.2f to %7.2f um" $edge $layer [lindex $row 2] $count $low $high]
}
puts ""
puts "Pins along each edge, west and east from south to north, south from west to east"
set order [open $out/pin_order.tsv w]
puts $order "edge\tfirst_um\tlast_um\tlayer\tpins"
foreach edge {west east south north} {
  if {![dict exists $edges $edge]} continue
  set runs {}
  foreach pin [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $pin along name layer
    set base  $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set last [lindex $runs end]
    if {[llength $runs] && [lindex $last 0] eq $base && $index ne "" &&
        abs($index - [lindex $last 2]) == 1 && ([lindex $last 5] == 0 || $index - [lindex $last 2] == [lindex $last 5])} {
      set runs [lreplace $runs end end [list $base [lindex $last 1] $index [lindex $last 3] $along \
                                              [expr {$index - [lindex $last 2]}] $layer]]
    } else {
      lappend runs [list $base $index $index $along $along 0 $layer]
    }
  }
  puts "$edge: [llength [dict get $edges $edge]] pins"
  foreach run $runs {
    lassign $run base first last start end step layer
    set label [expr {$first eq "" ? $base : ($first == $last ? "$base\[$first\]" : "$base\[$first:$last\]")}]
    puts [format "  %8.2f to %8.2f um  %-3s %s" $start $end $layer $label]
    puts $order [format "%s\t%.2f\t%.2f\t%s\t%s" $edge $start $end $layer $label]
  }
}
close $order

if {[llength $over]} {
  puts "FAIL $check_name latest arrival over the specification's $insertion_max ps: [join $over {; }]"
  exit 1
}
puts "PASS $check_name figures in $out/port_clock.tsv and $out/pin_order.tsv"

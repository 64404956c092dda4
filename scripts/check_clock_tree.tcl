# ============================================================================
# check_clock_tree.tcl : clock insertion and skew at every sink
# ============================================================================
#
# Inputs come from the environment, since the layout shell passes no arguments:
#   CLOCK_DEF         routed DEF
#   CLOCK_SPEF        extracted parasitics (CLOCK_SPEF_<corner> wins where set),
#                     or 'placement' for an estimate before routing
#   CLOCK_SDC_FUNC    SDC of the func mode
#   CLOCK_SDC_SHIFT   SDC of the shift mode
#   CLOCK_OUT         folder for the per-pin tables
# Optional: PLATFORM_DIR, CLOCK_CORNERS, CLOCK_MACROS, CLOCK_SHELL.

set check_name     clock_tree
set insertion_max  350.0
set divided_max    420.0
set skew_max       80.0

proc verdict {passed figure {reason ""}} {
  global check_name
  if {$passed} {
    puts "PASS $check_name $figure"
    exit 0
  }
  puts [string trimright "FAIL $check_name $figure $reason"]
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 - "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    verdict 0 - "cannot read $path"
  }
  return $path
}

# Kit views
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  verdict 0 - "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set macros {fakeram_256x128 fakeram7_256x34 fakeram_256x64}
if {[info exists ::env(CLOCK_MACROS)]} {
  set macros $::env(CLOCK_MACROS)
}
set corner_codes {slow SS typical TT fast FF}
set corners {slow typical fast}
if {[info exists ::env(CLOCK_CORNERS)]} {
  set corners $::env(CLOCK_CORNERS)
}

# ============================================================================
# One mode at one corner, in a session of its own
# ============================================================================

proc flavours_in {def} {
  set flavours {}
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+\S+_ASAP7_75t_(SL|L|R)\s} $line -> tag]} {
      dict set flavours $tag 1
    }
  }
  close $handle
  return [dict keys $flavours]
}

proc sinks_behind {pin} {
  set sinks {}
  set queue [list $pin]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [get_nets -quiet -of_objects $current]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
      # A clock gate below the source passes its divided clock on, as a
      # buffer does.
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                          || [string match ICG* [get_property [get_cells -of_objects $load] ref_name]])} {
        lappend queue [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } else {
        lappend sinks [get_full_name $load]
      }
    }
  }
  return $sinks
}

proc analyse {mode corner} {
  global platform macros corner_codes

  set code      [dict get $corner_codes $corner]
  set def       [need_file [need CLOCK_DEF]]
  set sdc       [need_file [need CLOCK_SDC_[string toupper $mode]]]
  set spef_name CLOCK_SPEF_[string toupper $corner]
  set spef      [expr {[info exists ::env($spef_name)] ? $::env($spef_name) : [need CLOCK_SPEF]}]
  set out       [need CLOCK_OUT]

  # Views
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  set flavours [flavours_in $def]
  if {![llength $flavours]} {
    verdict 0 - "no ASAP7 cells in $def"
  }
  foreach tag $flavours {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    set vt [dict get {SL SLVT L LVT R RVT} $tag]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
      if {![llength $found]} {
        verdict 0 - "no $group $vt Liberty at $code"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_lef [need_file $platform/lef/$macro.lef]
    read_liberty [need_file $platform/lib/NLDM/$macro.lib]
  }

  # Layout and constraints
  read_def $def
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef eq "placement"} {
    source [need_file $platform/setRC.tcl]
    estimate_parasitics -placement
  } else {
    read_spef [need_file $spef]
  }
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} {
    verdict 0 - "$mode: the SDC defines no clock"
  }

  # Sinks: register and macro clock pins
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
  }
  set macro_sinks 0
  foreach macro $macros {
    foreach instance [get_cells -quiet -filter "ref_name == $macro" *] {
      set pin [get_pins -quiet [get_full_name $instance]/clk]
      if {$pin eq ""} {
        verdict 0 - "macro [get_full_name $instance] has no clk pin"
      }
      if {[lsearch -exact [lmap p $sinks {get_full_name $p}] [get_full_name $pin]] < 0} {
        lappend sinks $pin
      }
      incr macro_sinks
    }
  }

  # Divided sinks: behind a generated clock's source
  set divided {}
  set sources {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
  }
  if {[info exists ::env(CLOCK_DIVIDER_PINS)]} {
    lappend sources {*}$::env(CLOCK_DIVIDER_PINS)
  }
  foreach source [lsort -unique $sources] {
    set pin [get_pins -quiet $source]
    if {$pin eq ""} {
      verdict 0 - "$mode: divider pin $source is not in the design"
    }
    foreach sink [sinks_behind $pin] {
      dict set divided $sink 1
    }
  }

  # Arrival at each sink, in ps
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set table [open $out/$mode.$corner.tsv w]
  puts $table "pin\tclock\tset\tinsertion_ps"
  set unclocked {}
  foreach pin $sinks {
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      lappend unclocked $name
      continue
    }
    set clock_names [lsort [lmap clock $clocks {get_full_name $clock}]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      verdict 0 - "$mode $corner: no arrival at $name"
    }
    set kind [expr {[dict exists $divided $name] ? "divided" : "direct"}]
    puts $table [format "%s\t%s\t%s\t%.2f" $name [join $clock_names ,] $kind [expr {$arrival * $scale}]]
  }
  close $table
  set summary [open $out/$mode.$corner.summary w]
  puts $summary "sinks [llength $sinks] macros $macro_sinks divided [dict size $divided] unclocked [llength $unclocked]"
  puts $summary "sources [join [lsort -unique $sources] { }]"
  foreach name [lrange $unclocked 0 9] {
    puts $summary "unclocked $name"
  }
  close $summary
  exit 0
}

# ============================================================================
# Every mode at every corner, then the verdict
# ============================================================================

if {[info exists ::env(CLOCK_MODE)]} {
  analyse $::env(CLOCK_MODE) $::env(CLOCK_CORNER)
}

set out [need CLOCK_OUT]
file mkdir $out
set shell [expr {[info exists ::env(CLOCK_SHELL)] ? $::env(CLOCK_SHELL) : [info nameofexecutable]}]
set script [file normalize [info script]]

# Func first: its generated clocks name the divider for shift
set divider_pins {}
set results {}
foreach mode {func shift} {
  foreach corner $corners {
    file delete -force $out/$mode.$corner.tsv $out/$mode.$corner.summary
    set ::env(CLOCK_MODE)   $mode
    set ::env(CLOCK_CORNER) $corner
    if {$mode eq "shift"} {
      set ::env(CLOCK_DIVIDER_PINS) $divider_pins
    }
    set log $out/$mode.$corner.log
    if {[catch {exec $shell -exit -no_init -no_splash -threads 4 $script >& $log} message]} {
      set tail [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
      verdict 0 - "$mode $corner session failed: $tail"
    }
    if {![file exists $out/$mode.$corner.summary]} {
      verdict 0 - "$mode $corner session wrote no table (see $log)"
    }
    set handle [open $out/$mode.$corner.summary]
    set lines [split [read $handle] \n]
    close $handle
    regexp {sinks (\d+) macros (\d+) divided (\d+) unclocked (\d+)} [lindex $lines 0] -> sinks macro_count divided unclocked
    if {$mode eq "func"} {
      regexp {^sources ?(.*)$} [lindex $lines 1] -> found
      lappend divider_pins {*}$found
      set divider_pins [lsort -unique $divider_pins]
    }
    if {$unclocked > 0} {
      verdict 0 - "$mode $corner: $unclocked sinks get no clock, first [lindex [lindex $lines 2] 1]"
    }
    if {$macro_count == 0 || $sinks == 0} {
      verdict 0 - "$mode $corner: $sinks sinks and $macro_count macro clock pins found"
    }
    dict set results $mode $corner $out/$mode.$corner.tsv
  }
}
if {![llength $divider_pins]} {
  verdict 0 - "func mode has no generated clock, so no divider was found"
}

# Judge each set of sinks
set failures {}
set worst_direct 0.0
set worst_divided 0.0
set worst_skew 0.0
puts [format "%-6s %-8s %-8s %7s %9s %9s %7s" mode corner set sinks min_ps max_ps skew_ps]
foreach mode {func shift} {
  foreach corner $corners {
    set handle [open [dict get $results $mode $corner]]
    gets $handle
    set sets {}
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] pin clock kind insertion
      dict lappend sets $kind [list $insertion $pin $clock]
    }
    close $handle
    if {![dict exists $sets divided]} {
      lappend failures "$mode $corner: no sink behind the divider"
    }
    foreach kind {direct divided} {
      if {![dict exists $sets $kind]} {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $sets $kind]]
      set low    [lindex $sorted 0]
      set high   [lindex $sorted end]
      set skew   [expr {[lindex $high 0] - [lindex $low 0]}]
      set limit  [expr {$kind eq "divided" ? $divided_max : $insertion_max}]
      puts [format "%-6s %-8s %-8s %7d %9.1f %9.1f %7.1f" $mode $corner $kind [llength $sorted] \
              [lindex $low 0] [lindex $high 0] $skew]
      if {[lindex $high 0] > $limit} {
        lappend failures [format "%s %s %s insertion %.1f ps at %s over %.0f" $mode $corner $kind \
                            [lindex $high 0] [lindex $high 1] $limit]
      }
      if {$skew > $skew_max} {
        lappend failures [format "%s %s %s skew %.1f ps (%s to %s) over %.0f" $mode $corner $kind $skew \
                            [lindex $low 1] [lindex $high 1] $skew_max]
      }
      if {$kind eq "direct"} {
        set worst_direct [expr {max($worst_direct, [lindex $high 0])}]
      } else {
        set worst_divided [expr {max($worst_divided, [lindex $high 0])}]
      }
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
  }
}

set figure [format "insertion %.1f ps (divided %.1f ps), skew %.1f ps" $worst_direct $worst_divided $worst_skew]
if {$::env(CLOCK_SPEF) eq "placement"} {
  append figure ", placement parasitics (estimate)"
}
verdict [expr {![llength $failures]}] $figure [join [lrange $failures 0 3] {; }]

# ============================================================================
# check_view_timing.tcl : timing models and constraints against the layout
# ============================================================================

# Inputs come from the environment (VIEW_*), since the layout shell passes
# no arguments.

set check_name      view_timing
set corner_codes    {slow SS typical TT fast FF}

# A model can't share the clock path between launch and capture, and takes
# the ports' drivers and loads from its tables, so its slack differs from
# the layout's by a few ps; 10 ps still shows a model of another corner.
# Handed-off constraints written at SS count their budgets from the register
# nearest the SS mean at every corner: at the other corners they may then
# differ from the mode's own by as much as that register's arrival differs
# from the one nearest the corner's own mean. With VIEW_SDC_PER_CORNER=1 the
# views hold the constraints of each corner, TOP_MODE_SS.sdc, _TT and _FF,
# and each corner reads its own file, whose register must then be the one
# that the mode's own constraints find.
set model_tolerance 10.0
set sdc_tolerance   0.01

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

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  verdict 0 - "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set top             [setting VIEW_TOP diver_mmu]
set modes           [setting VIEW_MODES {func shift}]
set corners         [setting VIEW_CORNERS {slow typical fast}]
set macros          [setting VIEW_MACROS {fakeram_256x128 fakeram7_256x34 fakeram_256x64}]
set model_tolerance [setting VIEW_MODEL_TOLERANCE $model_tolerance]
set sdc_tolerance   [setting VIEW_SDC_TOLERANCE $sdc_tolerance]
set sdc_per_corner  [setting VIEW_SDC_PER_CORNER 0]
if {$sdc_per_corner ni {0 1}} {
  verdict 0 - "VIEW_SDC_PER_CORNER is '$sdc_per_corner', not 0 or 1"
}

# The handed-off constraints that a mode reads at a corner
proc handed_sdc {dir mode corner} {
  global sdc_per_corner corner_codes
  if {$sdc_per_corner} {
    return [need_file $dir/${::top}_${mode}_[dict get $corner_codes $corner].sdc]
  }
  return [need_file $dir/${::top}_$mode.sdc]
}

# ============================================================================
# Session helpers
# ============================================================================

proc read_kit {corner flavours} {
  global platform macros corner_codes
  set code [dict get $corner_codes $corner]
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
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
}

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

proc ps {value} {
  return [format %.3f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

# Worst slack of the paths that start or end at a port, and of all paths
proc slacks {} {
  set found {}
  foreach delay {max min} {
    set key [dict get {max setup min hold} $delay]
    set worst ""
    foreach ends [list [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 1] \
                       [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1]] {
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          dict set found ${key}_ports_path "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
        }
      }
    }
    dict set found ${key}_ports $worst
    set all ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$all eq "" || $slack < $all} {
        set all $slack
      }
    }
    dict set found ${key}_all $all
  }
  return $found
}

proc write_result {file values} {
  set handle [open $file w]
  dict for {key value} $values {
    puts $handle [list $key $value]
  }
  close $handle
}

proc read_result {file} {
  set handle [open $file]
  set values {}
  while {[gets $handle line] >= 0} {
    dict set values [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $values
}

# Commands of a written SDC, continuation lines joined
proc sdc_commands {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
  }
  return $commands
}

# ============================================================================
# Layout: the mode's own constraints on the final layout
# ============================================================================

proc session_layout {mode corner out} {
  set def  [need_file [need VIEW_DEF]]
  set spef [need_file [need VIEW_DIR]/$::top.spef]
  set sdc  [need_file [need VIEW_SDC_[string toupper $mode]]]

  # Parasitics ahead of the constraints, as sign-off reads them
  read_kit $corner [flavours_in $def]
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  set values [slacks]

  # The register that each clock's port budgets count from
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch $words -reference_pin]
    if {$index < 0} continue
    set pin [lindex $words $index+1]
    dict set values reference_$name [get_full_name $pin]
    dict set values early_$name [ps [get_property $pin arrival_min_rise]]
    dict set values late_$name  [ps [get_property $pin arrival_max_rise]]
    dict set values mean_$name  [format %.3f [mean_clock_arrival $name]]
  }
  write_result $out $values
}

# ============================================================================
# Constraints: the handed-off SDC alone, on the final netlist and parasitics
# ============================================================================

proc session_sdc {mode corner out} {
  set def     [need_file [need VIEW_DEF]]
  set dir     [need VIEW_DIR]
  set netlist [need_file $dir/$::top.v]
  set spef    [need_file $dir/$::top.spef]
  set sdc     [handed_sdc $dir $mode $corner]

  # Only timing commands, and no file named
  foreach command [sdc_commands $sdc] {
    set word [lindex [split $command] 0]
    if {![string match {set_*} $word] && $word ni {create_clock create_generated_clock current_design}} {
      puts "outside: $word"
      verdict 0 - "$mode $corner: $sdc runs '$word', which is not a timing command"
    }
  }

  read_kit $corner [flavours_in $def]
  read_verilog $netlist
  link_design $::top
  read_spef $spef
  if {[info commands mean_clock_arrival] ne "" || [info commands at_mean_arrival] ne ""} {
    verdict 0 - "$mode $corner: the session already holds the clock arrival helpers"
  }
  read_sdc $sdc
  set values [slacks]

  # The registers that its budgets count from
  foreach command [sdc_commands $sdc] {
    if {[regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock name]} {
      set pin [get_pins $name]
      dict set values reference_$clock $name
      dict set values early_$clock [ps [get_property $pin arrival_min_rise]]
      dict set values late_$clock  [ps [get_property $pin arrival_max_rise]]
    }
  }
  write_result $out $values
}

# ============================================================================
# Model: the timing model in a chip, under the same constraints
# ============================================================================

# Port delays count from the clock arrival at a register inside the block,
# which the model's arcs already hold. Each delay is therefore moved by that
# register's arrival in the layout: inputs by the launch, outputs by the
# capture, late for setup and early for hold.
proc session_model {mode corner out layout} {
  global platform corner_codes
  set dir  [need VIEW_DIR]
  set code [dict get $corner_codes $corner]
  set lib  [need_file $dir/${::top}_${mode}_$code.lib]
  set sdc  [handed_sdc $dir $mode $corner]
  set reference [read_result $layout]

  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [need_file $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [need_file $dir/$::top.lef]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${code}_nldm_*.lib*] {
    read_liberty $file
  }
  read_liberty $lib

  # A chip level that holds only the block
  set buses {}
  set directions {}
  foreach pin [get_lib_pins */$::top/*] {
    set name [get_property $pin name]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name ""] [get_property $pin direction]
  }
  set file [file rootname $out].v
  set handle [open $file w]
  puts $handle "module ${::top}_chip ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  puts $handle "  $::top u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $file
  link_design ${::top}_chip

  # Constraints of the handed-off SDC at the block's pins
  set clocks {}
  foreach command [sdc_commands $sdc] {
    set word [lindex [split $command] 0]
    switch -- $word {
      create_clock {
        regexp {\-name (\S+)} $command -> name
        regexp {\-period ([\d.]+)} $command -> period
        dict set clocks $name [list $period 0 [expr {$period / 2}]]
        eval $command
      }
      create_generated_clock {
        # The model has no divider: its clock stands at the clk pin with the
        # divided edges, and the arcs hold its latency.
        regexp {\-name (\S+)} $command -> name
        regexp {\-master_clock \[get_clocks \{?([^\}\]]+)\}?\]} $command -> master
        regexp {\-edges \{([^\}]+)\}} $command -> edges
        lassign [dict get $clocks $master] period rise fall
        set times [lmap edge $edges {
          expr {(($edge - 1) / 2) * $period + (($edge - 1) % 2 ? $fall : $rise)}
        }]
        set divided [expr {[lindex $times 2] - [lindex $times 0]}]
        dict set clocks $name [list $divided [lindex $times 0] [lindex $times 1]]
        create_clock -name $name -period $divided -waveform [lrange $times 0 1] -add [get_ports clk]
      }
      set_input_delay - set_output_delay {
        regexp {^\S+ (-?[\d.]+) } $command -> delay
        regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\]} $command -> clock
        set side [expr {[regexp { -max} $command] ? "max" : "min"}]
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
        if {![dict exists $reference late_$clock]} {
          verdict 0 - "$mode $corner: the layout gave no reference register for $clock"
        }
        if {$word eq "set_input_delay"} {
          set move [dict get $reference [expr {$side eq "max" ? "late" : "early"}]_$clock]
          set delay [expr {$delay + $move}]
        } else {
          set move [dict get $reference [expr {$side eq "max" ? "early" : "late"}]_$clock]
          set delay [expr {$delay - $move}]
        }
        regsub {^(\S+) (-?[\d.]+) } $command "\\1 $delay " command
        eval $command
      }
      set_timing_derate - current_design {
        # The model's arcs were derated when it was written.
      }
      default {
        if {[regexp {get_pins|get_cells|get_nets} $command]} {
          verdict 0 - "$mode $corner: $word names an object inside the block"
        }
        eval $command
      }
    }
  }

  # Divided and undivided clocks at one pin meet only inside the block
  set names [dict keys $clocks]
  foreach from $names {
    foreach to $names {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
  set_propagated_clock [all_clocks]

  set values [slacks]
  dict unset values setup_all
  dict unset values hold_all
  write_result $out $values
}

# ============================================================================
# One session
# ============================================================================

if {[info exists ::env(VIEW_SESSION)]} {
  set out [need VIEW_OUT]
  set kind   $::env(VIEW_SESSION)
  set mode   $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set file   $out/$mode.$corner.$kind
  switch -- $kind {
    layout  { session_layout $mode $corner $file }
    sdc     { session_sdc $mode $corner $file }
    model   { session_model $mode $corner $file $out/$mode.$corner.layout }
    default { verdict 0 - "unknown session $kind" }
  }
  exit 0
}

# ============================================================================
# Every mode and corner, then the verdict
# ============================================================================

set out [need VIEW_OUT]
file mkdir $out
set shell  [setting VIEW_SHELL [info nameofexecutable]]
set script [file normalize [info script]]

set results {}
foreach mode $modes {
  foreach corner $corners {
    foreach kind {layout sdc model} {
      set file $out/$mode.$corner.$kind
      file delete -force $file
      set ::env(VIEW_SESSION) $kind
      set ::env(VIEW_MODE)    $mode
      set ::env(VIEW_CORNER)  $corner
      set log $out/$mode.$corner.$kind.log
      if {[catch {exec $shell -exit -no_init -no_splash -threads 4 $script >& $log} message]} {
        set tail [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
        verdict 0 - "$mode $corner $kind session failed: $tail"
      }
      if {![file exists $file]} {
        verdict 0 - "$mode $corner $kind session wrote no result (see $log)"
      }
      dict set results $mode $corner $kind [read_result $file]
    }
  }
}
unset ::env(VIEW_SESSION)

# Judge
set failures {}
set worst_model 0.0
set worst_sdc   0.0
puts [format "%-6s %-6s %-6s %10s %10s %7s %7s %10s %10s %7s" mode corner check own_sdc handed diff allowed \
        model layout diff]
foreach mode $modes {
  foreach corner $corners {
    set code   [dict get $corner_codes $corner]
    set layout [dict get $results $mode $corner layout]
    set sdc    [dict get $results $mode $corner sdc]
    set model  [dict get $results $mode $corner model]

    # How far the handed-off reference registers stand from the mode's own
    set allowed 0.0
    foreach key [dict keys $layout reference_*] {
      set clock [string range $key 10 end]
      if {![dict exists $sdc $key]} {
        lappend failures "$mode $code: the handed-off SDC counts no budget of $clock from a register"
        continue
      }
      if {[dict get $sdc $key] ne [dict get $layout $key]} {
        if {$sdc_per_corner} {
          lappend failures "$mode $code: the handed-off SDC of $code counts $clock from [dict get $sdc $key],\
                            the own constraints from [dict get $layout $key]"
        }
        foreach side {early late} {
          set allowed [expr {max($allowed, abs([dict get $sdc ${side}_$clock] - [dict get $layout ${side}_$clock]))}]
        }
      }
    }

    foreach check {setup hold} {
      set own      [dict get $layout ${check}_all]
      set handed   [dict get $sdc ${check}_all]
      set sdc_diff [expr {$handed - $own}]
      set port     [dict get $layout ${check}_ports]
      set modeled  [dict get $model ${check}_ports]
      set diff     [expr {$modeled - $port}]
      puts [format "%-6s %-6s %-6s %10.2f %10.2f %7.2f %7.2f %10.2f %10.2f %7.2f" $mode $code $check $own $handed \
              $sdc_diff [expr {$allowed + $sdc_tolerance}] $modeled $port $diff]
      set worst_sdc   [expr {max($worst_sdc, abs($sdc_diff))}]
      set worst_model [expr {max($worst_model, abs($diff))}]
      if {abs($sdc_diff) > $allowed + $sdc_tolerance} {
        lappend failures [format "%s %s %s: handed-off SDC %.2f ps against %.2f ps" $mode $code $check $handed $own]
      }
      if {abs($diff) > $model_tolerance} {
        lappend failures [format "%s %s %s: model %.2f ps against %.2f ps at the ports (%s)" $mode $code $check \
                            $modeled $port [dict get $layout ${check}_ports_path]]
      }
    }
    foreach key [lsort [dict keys $layout reference_*]] {
      set clock [string range $key 10 end]
      set handed [expr {[dict exists $sdc $key] ? [dict get $sdc $key] : "none"}]
      puts [format "note %s %s %s: own reference %s, %.1f to %.1f ps; handed-off %s%s" $mode $code $clock \
              [dict get $layout $key] [dict get $layout early_$clock] [dict get $layout late_$clock] \
              [expr {$handed eq [dict get $layout $key] ? "the same" : $handed}] \
              [expr {$handed ne [dict get $layout $key] && [dict exists $sdc early_$clock] ? \
                       [format ", %.1f to %.1f ps" [dict get $sdc early_$clock] [dict get $sdc late_$clock]] : ""}]]
    }
  }
}

set figure [format "handed-off SDC within %.2f ps of the own constraints, models within %.1f ps of the layout at the ports" \
              $worst_sdc $worst_model]
verdict [expr {![llength $failures]}] $figure [join [lrange $failures 0 3] {; }]

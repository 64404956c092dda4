# ============================================================================
# eco2_paths.tcl : worst paths into and out of READ_KIND
# ============================================================================

# One mode and one corner a session, with sign-off's parasitics of that
# corner. Each class prints one line, as the path classes do:
#   class  CLASS  setup SLACK START END  hold SLACK START END

source flow/setup.tcl

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set sdc    [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

read_libraries $corner
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins of the change
# ----------------------------------------------------------------------------

# READ_KIND flops from the change stage's list; the read-data bits by name
set kind_clocks {}
set kind_data   {}
set file [open $::env(PATHS_USED)]
foreach line [split [read $file] "\n"] {
    lassign $line name kind
    if {$kind ne "flop"} continue
    lappend kind_clocks [get_pins $name/CLK]
    lappend kind_data   [get_pins $name/D]
}
close $file
if {[llength $kind_data] != 2} {
    error "eco2_paths: [llength $kind_data] READ_KIND flops in $::env(PATHS_USED)"
}

set read_data {}
foreach inst [$block getInsts] {
    if {[regexp {^u_config\.cfg_rdata\\\[1[67]\\\]} [$inst getName]]} {
        lappend read_data [get_pins [$inst getName]/D]
    }
}
if {[llength $read_data] != 2} {
    error "eco2_paths: [llength $read_data] read-data registers of bits 16 and 17"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc worst {delay arguments} {
    set path [lindex [sta::find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments] 0]
    if {$path eq ""} {
        return {none - -}
    }
    set slack [get_property $path slack]
    if {$slack eq "" || [string match -nocase *inf* $slack]} {
        return {none - -}
    }
    list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
         [get_full_name [get_property $path endpoint]]
}

#   class           arguments
set classes [list \
    read_kind_load  [list -to   $kind_data] \
    read_kind_read  [list -from $kind_clocks -to $read_data] \
    read_data_16_17 [list -to   $read_data] \
]
foreach {name arguments} $classes {
    puts [join [concat [list class $name setup] [worst max $arguments] [list hold] [worst min $arguments]] "\t"]
}

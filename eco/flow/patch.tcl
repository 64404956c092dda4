# ============================================================================
# patch.tcl : ECO 1 cone copy into the final database
# ============================================================================

source flow/setup.tcl

set base_dir $::env(ECO_BASE_DIR)
set edits    $::env(ECO_EDITS)

read_libraries slow
read_db $base_dir/6_final.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit commands of the generated list
# ----------------------------------------------------------------------------

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "patch: no master $name"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name in the base" }
    return $inst
}

set new_cells   {}
set touched     {}
set lost_loads  {}
array set eco_net {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "patch: net $name exists" }
    set ::eco_net($name) [odb::dbNet_create $::block $name]
}

proc eco_new_cell {master name} {
    if {[$::block findInst $name] ne "NULL"} { error "patch: instance $name exists" }
    odb::dbInst_create $::block [find_master $master] $name
    lappend ::new_cells $name
}

# Registers come from synthesis as plain flops and join the chains as scan
# flops of the same size and flavor. Their names escape the brackets, as the
# base's register names do, so that the DEF and the netlist read them as one
# name and not as a bit of a bus.
proc eco_new_register {master name} {
    set twin [scan_twin $master]
    if {$twin eq ""} { error "patch: no scan twin of $master" }
    eco_new_cell $twin [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: no pin $pin on $inst" }
    $iterm connect $net
    touch $net
}

proc eco_pin_net {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_net_[string map {/ _ . _} $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A data input keeps its own buffer beside the pin, as in release 1.0. An
# input that the base left unread gets one.
proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "patch: no port $port" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $loads] != 0} { error "patch: port $port has loads but no buffer" }
    set name "eco1_input_[regsub -all {[^A-Za-z0-9]+} $port _]"
    set name [string trimright $name _]
    eco_new_cell BUFx2_ASAP7_75t_R $name
    [[find_inst $name] findITerm A] connect $net
    touch $net
    set output [odb::dbNet_create $::block "${name}_net"]
    [[find_inst $name] findITerm Y] connect $output
    touch $output
    return $output
}

proc eco_reconnect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::lost_loads $old
        touch $old
    }
    $iterm connect $net
    touch $net
}

proc eco_reconnect_output {port net} {
    error "patch: output $port changes, which this ECO does not expect"
}

proc eco_remove_register {inst} {
    set inst [find_inst $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            lappend ::lost_loads $net
            touch $net
        }
    }
    odb::dbInst_destroy $inst
}

source $edits

# ----------------------------------------------------------------------------
# Gates left without a load
# ----------------------------------------------------------------------------

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Only the cones that lost a load are swept, back from the nets that lost
# it, so nothing else of the base changes.
set removed {}
set queue   [lmap net $lost_loads { $net getName }]
while {[llength $queue] > 0} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [string match {*DFF*} [$master getName]] \
            || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend inputs $input
        }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        touch $input
        lappend queue [$input getName]
    }
}

global_connect

# ----------------------------------------------------------------------------
# Lists for the later stages and the record
# ----------------------------------------------------------------------------

set file [open $flow_dir/eco1_patch_cells.txt w]
puts $file [join $new_cells \n]
close $file

set file [open $flow_dir/eco1_patch_removed.txt w]
puts $file [join $removed \n]
close $file

set file [open $flow_dir/eco1_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file

set registers 0
foreach name $new_cells {
    if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} { incr registers }
}
puts "patch: [llength $new_cells] cells added, $registers of them scan flops, [llength $removed] removed,\
      [dict size $touched] nets with changed pins"

save_stage eco1_1_patch

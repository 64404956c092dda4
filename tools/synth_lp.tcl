# ============================================================================
# synth_lp.tcl : synthesis of diver_mmu with register clock gates, gatesyn
# ============================================================================

# Release 1.3. The script of releases 1.0 to 1.2 (synth.tcl) bars every
# clock gate cell; this one lets gatesyn turn the enables of register banks
# into clock gates (set_clock_gating) and writes the hints that eqcheck needs
# for them. Everything else is as in synth.tcl.

set platform  $env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set out_dir   $env(SYNTH_DIR)
set top       $env(DESIGN_TOP)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# LVT first: it sets the units and gives the flops and clock cells.
foreach vt {L R SL} {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_${flavor}_SS_nldm_220122.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz
                   AO_${flavor}_SS_nldm_211120.lib.gz OA_${flavor}_SS_nldm_211120.lib.gz
                   SEQ_${flavor}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro $env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------

# The platform bars the fractional sizes. Scan flops come only from the
# layout's scan swap. DFFHQx4, DFFLQx4 and the set/reset flop have no scan
# twin, so every register maps to DFFHQN, which the layout swaps for SDFH.
# Of the clock gates only ICGx2 (RVT), the cell of the RTL's wrapper, stays
# free, for the register gates below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
unset_dont_use ICGx2_ASAP7_75t_R

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers stay as written: the RTL check pairs them by name, and a register
# that is constant or equal to another from reset still gets its own flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The walk queue's arrays are registers by design, whatever their size.
set_memory_limit 65536

# Register clock gates: a bank of at least CLOCK_GATE_MIN_BITS bits that
# shares an enable gets a gate in place of its hold multiplexers. gatesyn
# leaves late or untimed enables ungated by itself; the registers listed in
# CLOCK_GATE_EXCEPT (one pattern a line, '#' for comments) stay ungated too.
set gating_options [list -cells ICGx2_ASAP7_75t_R -min_bits $env(CLOCK_GATE_MIN_BITS)]
if {[info exists env(CLOCK_GATE_EXCEPT)] && $env(CLOCK_GATE_EXCEPT) ne ""} {
    set except {}
    set handle [open $env(CLOCK_GATE_EXCEPT)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend except $line
    }
    close $handle
    if {[llength $except]} { lappend gating_options -except $except }
}
set_clock_gating {*}$gating_options

set parameters {}
if {[info exists env(WALK_ENTRIES)] && $env(WALK_ENTRIES) ne ""} {
    lappend parameters -parameter WALK_ENTRIES=$env(WALK_ENTRIES)
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# The hints on the gated registers join the stages, where the equivalence
# job reads them.
write_hints $out_dir/stages

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/synth_registers.tsv
report_results                 > $out_dir/synth_results.rpt
report_cell_usage              > $out_dir/synth_cells.rpt
report_checks -path_count 20   > $out_dir/synth_paths.rpt

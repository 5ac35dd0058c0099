# ============================================================================
# synth.tcl  Synthesis of vsb_sync at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set sources  $::env(SYNTH_FILES)
set threads  $::env(SYNTH_THREADS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The netlist is built flat. A second run with SYNTH_COUNTS set keeps the
# hierarchy, optimized across its borders, only to count the cells of each
# unit, and writes no netlist.
set counting [expr {[info exists ::env(SYNTH_COUNTS)] && $::env(SYNTH_COUNTS) ne ""}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units. The
# kit-update ECO names its updated Liberty in SYNTH_STDCELL_LIB.
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_STDCELL_LIB)] && $::env(SYNTH_STDCELL_LIB) ne ""} {
    set stdcell_lib $::env(SYNTH_STDCELL_LIB)
}
read_liberty $stdcell_lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires of the process, in place of the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells kept out of the logic: SRAMs, the scan twins that the layout flow
# swaps in, clock gates beyond those instantiated, delay, tri-state and
# probe cells, and the flop that the kit's flow bars
set_dont_use [list RM_IHPSG13_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                   sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2 sg13g2_antennanp]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Every register of the source stays, with its own polarity, so that the
# register-by-register checks against the RTL can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off
if {$counting} {
    set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach folder [expr {[info exists ::env(SYNTH_INCLUDE)] ? $::env(SYNTH_INCLUDE) : {}}] {
    lappend read_options -include $folder
}
foreach setting [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
    lappend read_options -parameter $setting
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

# Each cell of the kept hierarchy is named after the instance path of its
# module, so the first two parts of the name give its unit and the part of
# the unit that holds it
proc write_unit_counts {netlist_file counts_file} {
    set area_of {}
    foreach cell [get_lib_cells *] {
        dict set area_of [get_property $cell name] [get_property $cell area]
    }

    set units {}
    set netlist [open $netlist_file r]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
        if {![dict exists $area_of $master]} continue
        set path  [lrange [split $name .] 0 end-1]
        set macro [string match RM_* $master]
        set row   [list cells [expr {!$macro}] registers [regexp {^sg13g2_s?df} $master] macros $macro \
                        area [expr {$macro ? 0.0 : [dict get $area_of $master]}]]
        set keys  [expr {[llength $path] ? [list [lindex $path 0]] : [list "(top)"]}]
        if {[llength $path] >= 2} { lappend keys "[lindex $path 0].[lindex $path 1]" }
        foreach key [concat $keys total] {
            foreach {field value} $row {
                set sum [expr {[dict exists $units $key $field] ? [dict get $units $key $field] : 0}]
                dict set units $key $field [expr {$sum + $value}]
            }
        }
    }
    close $netlist

    set counts [open $counts_file w]
    puts $counts "Cells of each unit, from a build that keeps the module hierarchy"
    puts $counts ""
    puts $counts [format "%-36s %8s %10s %7s %14s" unit cells registers macros "cell area um2"]
    foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] total]] total] {
        set label [expr {[string first . $unit] > 0 ? "  [lindex [split $unit .] 1]" : $unit}]
        puts $counts [format "%-36s %8d %10d %7d %14.1f" $label \
                          {*}[lmap field {cells registers macros area} {dict get $units $unit $field}]]
    }
    close $counts
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

if {$counting} {
    synthesize
    write_netlist -flat -paths $out_dir/synth_units.v
    write_unit_counts $out_dir/synth_units.v $out_dir/synth_counts.txt
} else {
    synthesize -stages $out_dir/stages
    report_results
    report_results > $out_dir/synth_results.txt
    report_checks -path_count 20 > $out_dir/synth_paths.txt
    report_cell_usage -flat > $out_dir/synth_cells.txt
    write_netlist -flat $out_dir/synth.v
}

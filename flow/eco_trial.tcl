# ============================================================================
# eco_trial.tcl  Routed timing at the updated kit's wire capacitance
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl

# The updated technology LEF and extraction rules from make kit-update, or
# with no KIT_UPDATE_DIR the frozen kit's, for the figure before. The Liberty
# stays the frozen kit's, so that the banned cells keep their timing.
set trial "frozen"
if {[info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
    set trial     "updated"
    set tech_lef  $::env(KIT_UPDATE_DIR)/lef/sg13g2_tech.lef
    set rcx_rules $::env(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules
}

define_corners {*}$corners
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/5_final.def

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

file mkdir $build/eco_trial
extract_corners $build/eco_trial/${trial}
report_corners $build/reports/eco_trial_${trial}.txt

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

set banned {sg13g2_mux4_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a22oi_1 sg13g2_a221oi_1}
set counts [dict create]
foreach name $banned { dict set counts $name 0 }
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr placed }
    if {[dict exists $counts $master]} { dict incr counts $master }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {name count} $counts {
    puts [format "Banned: %-22s %6d" $name $count]
}
puts [format "Banned: %d of %d placed instances (%.1f%%)" $total $placed [expr {100.0 * $total / $placed}]]

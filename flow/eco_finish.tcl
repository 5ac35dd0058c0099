# ============================================================================
# eco_finish.tcl  Final checks, database and parasitics of the ECO
# ============================================================================

source flow/eco_setup.tcl
load_eco_stage $build/4_extracted.odb
read_eco_constraints $func_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set placement [expr {[catch {check_placement -verbose -report_file_name $reports/eco_final_placement.txt}] ? "illegal" : "legal"}]
set antennas   [check_antennas -report_file $reports/eco_final_antennas.txt]
set violations [router_markers $reports/eco_final_drc.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Instances by kind, without fill
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict incr counts [expr {[$master isBlock] ? "macros" : "cells"}]
    if {[string match *_eco_? [$inst getName]]} { dict incr counts "replacement cells" }
}

set summary [open $reports/eco_final.txt w]
puts $summary [format "%-28s %d" "banned instances" [banned_count]]
dict for {kind count} $counts {
    puts $summary [format "%-28s %d" $kind $count]
}
puts $summary [format "%-28s %s" "placement" $placement]
puts $summary [format "%-28s %d" "router violations" $violations]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
close $summary

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

write_db  $build/5_final.odb
write_def $build/5_final.def

extract_corners $build/5_final

puts [format "Final: placement %s, %d router violations, %d antenna violations, %d banned instances" \
          $placement $violations $antennas [banned_count]]

source flow/spares.tcl
write_spares $reports/spares.csv

# ============================================================================
# finish.tcl  Final checks, database and routed timing
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
load_stage_corners $build/4_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# axi_aclk against clk
# ----------------------------------------------------------------------------

# Timed on the routed stage's extraction, and routed with the route stage's
# layer capacities
set layer_adjustments {
    Metal1 0.65
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/clock_balance.tcl
foreach corner $corners {
    read_spef -corner $corner $build/4_route_$corner.spef
}
set balanced [balance_axi_clock $reports/clock_balance.txt]
if {[llength $balanced]} {
    reroute_chain $balanced $reports/clock_balance_drc.rpt
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set placement [expr {[catch {check_placement -verbose -report_file_name $reports/final_placement.txt} message] ? "illegal" : "legal"}]
set antennas  [check_antennas -report_file $reports/final_antennas.txt]

set violations [router_markers $reports/final_drc.rpt]
set loops      [count_wire_rings]

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Signal wire length
set wire_length 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    incr wire_length [$wire getLength]
}
set wire_length [um $wire_length]

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------

write_db  $build/5_final.odb
write_def $build/5_final.def

extract_corners $build/5_final
report_corners $reports/final_corners.txt
set gap [clock_gap]
set file [open $reports/clock_balance.txt a]
puts $file [format "%-34s %7.3f ns" "axi_aclk after clk, extracted" $gap]
close $file
if {abs($gap) > $clock_balance_limit} {
    error [format "finish: axi_aclk arrives %.3f ns after clk at the slow corner, over %.2f ns" $gap $clock_balance_limit]
}
set report_stage final
source flow/report.tcl

puts [format "Final: placement %s, %d router violations, %d wire rings, %d antenna violations, signal wire %.0f um" \
          $placement $violations $loops $antennas $wire_length]

source flow/reset_tree.tcl
report_reset_depth

source flow/spares.tcl
write_spares $reports/spares.csv

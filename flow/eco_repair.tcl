# ============================================================================
# eco_repair.tcl  Timing repair at the updated kit
# ============================================================================

source flow/eco_setup.tcl
source flow/held_drivers.tcl
load_eco_stage $build/1_swap.odb
read_eco_constraints $func_sdc

# scan_en is left free, as in the frozen flow, so that the shift paths get
# their hold repair too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

# The wires are estimated from the placement with the updated layer RC. The
# global router would leave every net that still has its detailed wires
# without parasitics, which reads too well.
estimate_parasitics -placement
report_corners $reports/eco_repair_before_corners.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
              > $reports/eco_repair_before_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
              > $reports/eco_repair_before_hold.txt

set cells_before [placed_cells]
set nets_before  [net_terms]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The long nets' registers keep their drive through every repair of the ECO
hold_long_drivers 1
repair_design

# Sizes, buffers and pin swaps only. The swap keeps every ripple chain at
# one gate a bit, and a repair that rebuilt logic would break up the
# replacement groups that the ECO checks find by name.
proc repair_setup {args} {
    repair_timing_in_place -setup -setup_margin $::setup_margin -skip_gate_cloning -skip_size_down {*}$args
}
repair_setup

# Setup and hold with crosstalk are repaired after routing, on the extracted
# layout (eco_extracted_repair.tcl). On these placement estimates a
# crosstalk repair of setup at margin 0 changed no cell, and at a margin of
# 0.30 ns it resized about 600 cells for 32 ps on the extracted paths. Hold
# with crosstalk added about 360 buffers, and the routed layout then read
# 0.52 ns less setup slack with crosstalk.
proc repair_hold {} {
    hold_port_buffers 1
    repair_timing -hold -hold_margin $::hold_margin
    hold_port_buffers 0
}
repair_hold

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

settle_cells $cells_before
estimate_parasitics -placement
report_corners $reports/eco_repair_settled_corners.txt

# Legalizing the larger cells away from their places costs up to 0.2 ns, so
# the repair runs once more on the legal rows. It keeps the buffers there:
# taking them out let it rebuild the scan_en tree into 1.7 ns slews.
repair_setup -skip_buffer_removal
repair_hold
hold_long_drivers 0
settle_cells $cells_before
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

report_corners $reports/eco_repair_after_corners.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
              > $reports/eco_repair_after_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
              > $reports/eco_repair_after_hold.txt

set cells_after [placed_cells]
set changes [compare_cells $cells_before $cells_after]
set touched [touched_nets $cells_before $nets_before]
write_list $build/eco_touched_repair.txt $touched

set summary [open $reports/eco_repair.txt w]
foreach {label file} [list before $reports/eco_repair_before_corners.txt after $reports/eco_repair_after_corners.txt] {
    set in [open $file]
    foreach line [lrange [split [read $in] \n] 1 2] { puts $summary "$label $line" }
    close $in
}
puts $summary [format "%-28s %d" "banned" [banned_count]]
puts $summary [format "%-28s %d" "instances after" [dict size $cells_after]]
dict for {kind count} $changes {
    puts $summary [format "%-28s %d" "instances $kind" $count]
}
puts $summary [format "%-28s %d" "nets touched" [llength $touched]]
close $summary
puts [read [set file [open $reports/eco_repair.txt]]][close $file]

write_db  $build/2_repair.odb
write_def $build/2_repair.def

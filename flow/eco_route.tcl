# ============================================================================
# eco_route.tcl  Incremental routing of the changed nets
# ============================================================================

source flow/eco_setup.tcl
load_eco_stage $build/2_repair.odb
read_eco_constraints $func_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The nets whose pins the swap or the repair changed or moved lose their
# wires and are routed again; all other wires stay
set touched [lsort -unique [concat [read_list $build/eco_touched_swap.txt] \
                                   [read_list $build/eco_touched_repair.txt]]]
# The layer range does not travel in the DEF, so it is set again: signals
# stay on Metal1 to Metal5, under the grid's TopMetal1
set_routing_layers -signal [join $signal_layers -]
set_layer_adjustments
global_route -start_incremental
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
}
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
puts "Route: $destroyed of [llength $touched] changed nets unwired"

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# Nets above 70% of an antenna limit are repaired on their detailed routes,
# as at the frozen level
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_route_antennas.txt]
# Rings closed through pin metal are opened as at the frozen level
source flow/open_rings.tcl
open_pin_rings
set violations [router_markers $reports/eco_route_drc.rpt]
set loops      [count_wire_rings]
puts "Route: $violations router violations, $loops wire rings, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
connect_supplies
check_placement

write_db  $build/3_route.odb
write_def $build/3_route.def

# ============================================================================
# meco_route.tcl  Wires of the metal-only ECO, cells untouched
# ============================================================================

source flow/meco_setup.tcl
load_eco_stage $build/1_map.odb
read_eco_constraints $func_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Only the nets whose pins the map changed lose their wires. There is no
# placement, repair or fill step in this stage: every cell stays as the ECO
# level left it.
set touched [read_list $build/meco_touched.txt]
set_routing_layers -signal [join $signal_layers -]
set_layer_adjustments
global_route -start_incremental
set unwired 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: touched net $name is not in the database" }
    if {[set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unwired
}
global_route -end_incremental -congestion_report_file $reports/meco_route_congestion.rpt
puts "Route: $unwired of [llength $touched] touched nets unwired"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Antennas are cured by metal bridges alone, since a diode or a repeater
# would be a new cell
route_with_bridges $reports/meco_route_drc.rpt
mend_routing
source flow/open_rings.tcl
open_pin_rings

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

apply_case_edit
set changes    [cell_changes $build/meco_cells_eco.txt]
set violations [router_markers $reports/meco_route_drc.rpt]
set antennas   [check_antennas -report_file $reports/meco_route_antennas.txt]
set rings      [count_wire_rings]

set summary [open $reports/meco_route.txt w]
dict for {kind names} $changes {
    puts $summary [format "%-28s %d %s" "cells $kind" [llength $names] [lrange $names 0 4]]
}
puts $summary [format "%-28s %d" "router violations" $violations]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
puts $summary [format "%-28s %d" "wire rings" $rings]
close $summary
puts [read [set in [open $reports/meco_route.txt]]][close $in]

set changed 0
dict for {kind names} $changes { incr changed [llength $names] }
if {$changed > 0} {
    error "route: $changed instances differ from the ECO level (see meco_route.txt), so the change is no longer metal-only"
}
if {$violations > 0} {
    error "route: $violations router violations remain (meco_route_drc.rpt)"
}
if {$antennas > 0} {
    error "route: $antennas antenna violations remain after the metal bridges; curing them needs diodes, and no cell may be added"
}

write_db $build/2_route.odb
puts [format "Route: 0 cells changed, %d router violations, %d antenna violations, %d wire rings" \
          $violations $antennas $rings]

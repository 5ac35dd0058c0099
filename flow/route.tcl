# ============================================================================
# route.tcl  Global and detailed routing, antennas, fill and routed timing
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/held_drivers.tcl
load_stage_corners $build/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Input antennas
# ----------------------------------------------------------------------------

# A chip wire on an input charges the gate behind the pin, and the block's
# own antenna check cannot see that wire, so each input that reaches a gate
# gets a diode beside its pin. The diodes' names carry no brackets, which the
# parasitics of a bus bit's net would otherwise lose.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master "[string map {[ _ ] {}} [$bterm getName]]_diode"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
global_connect
detailed_placement
puts "Route: $diodes input diodes"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back by layer. Metal1 holds the cell pins and rails and
# Metal2 most of the pin access, so both give up the most.
set layer_adjustments {
    Metal1 0.65
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $reports/global_route_corners.txt

# Repair only what the wires of the global route break, with the two longer
# delay gates barred as at the clock tree
set setup_margin     0.05
set hold_margin      0.05
set long_delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
    set_dont_use $long_delay_cells
    hold_long_drivers 1
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
    hold_long_drivers 0
    unset_dont_use $long_delay_cells
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_corners $reports/global_route_repaired_corners.txt
}

# Crosstalk, counted from the switching of coupled neighbours within their
# timing windows. The nets that it throws far get buffers, and hold is
# repaired once more, since it speeds up the long register-file nets from
# axi_aclk to clk by up to 0.3 ns at the fast corner, which the grounded
# coupling of the repair above does not see. The port buffers are held, so
# that every port keeps a plain buffer, and so are the long nets' registers.
hold_port_buffers 1
hold_long_drivers 1
coupling_delays 1
set cells_before_crosstalk [llength [$block getInsts]]
repair_design
puts "Route: [expr {[llength [$block getInsts]] - $cells_before_crosstalk}] cells for nets that crosstalk throws far"
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
if {[sta::worst_slack -min] < $hold_margin} {
    set_dont_use $long_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $long_delay_cells
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_corners $reports/global_route_crosstalk_corners.txt
coupling_delays 0
hold_long_drivers 0
hold_port_buffers 0

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
mend_routing

# The router's antenna check reads some nets lower than sign-off's does (a
# net to an SRAM's BIST address pin at 174 of 200, against 208 there). Every
# net above 70% of a limit is therefore repaired on its detailed route, and
# the nets are routed once more.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
mend_routing
set antennas [check_antennas -report_file $reports/route_antennas.txt]
# The router opens rings of its own wire, but not a ring that a cell pin's
# metal closes: it reaches an input diode's pin by two Via1 on one Metal2
# column, one from the wire of the port and one under the Metal1 stub to the
# input buffer, so the short Metal2 run between them and the pin form a
# ring. The via that the wire alone does not need is taken out.
source flow/open_rings.tcl
open_pin_rings
set violations [router_markers $reports/route_drc.rpt]
set loops      [count_wire_rings]
puts "Route: $violations router violations, $loops wire rings, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, since the decap cells break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The router's patches are lost to extraction, so the database is written first
write_db  $build/4_route.odb
write_def $build/4_route.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

source flow/parasitics.tcl
extract_corners $build/4_route
report_corners $reports/route_corners.txt
set report_stage route
source flow/report.tcl

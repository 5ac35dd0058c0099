# ============================================================================
# floorplan_moved_pin.tcl  Bad floorplan: a sample pin on the north edge
# ============================================================================

# smp_data[0] belongs on the west edge. Here it is moved to the north edge,
# over acc_bank0, so the floorplan check must name both faults.
set block  [ord::get_db_block]
set bpin   [lindex [[$block findBTerm {smp_data[0]}] getBPins] 0]
set shape  [lindex [$bpin getBoxes] 0]
set layer  [[[ord::get_db] getTech] findLayer Metal2]
set macro  [[$block findInst u_acc_bank0.u_macro] getBBox]
set die    [$block getDieArea]
set x      [expr {([$macro xMin] + [$macro xMax]) / 2 / 480 * 480}]

odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 400}] [expr {$x + 200}] [$die yMax]

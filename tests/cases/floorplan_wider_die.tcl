# ============================================================================
# floorplan_wider_die.tcl  Bad floorplan: outline grown by one site
# ============================================================================

# The die and core are frozen at 1,680.00 x 1,205.82 um and
# 1,664.64 x 1,190.70 um. Here both grow east by one site of 0.48 um, so the
# floorplan check must name the outline.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 480}] [$core yMax]]

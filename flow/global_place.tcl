# ============================================================================
# global_place.tcl  Scan stitching and timing-driven global placement
# ============================================================================

source flow/setup.tcl
load_stage $build/1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# A first placement for wire length alone gives the flops the places by
# which the chains are ordered
seeded_global_placement $place_seed -density $place_density
source flow/scan_stitch.tcl

# Spares come after the chains, which they stay out of
source flow/spares.tcl
insert_spares

# The placer's own repair strung chains of thirty buffers along the lane
# array's broadcast nets, so here it only weights the nets by timing, and
# repair_design buffers them after placement
seeded_global_placement $place_seed -timing_driven -keep_resize_below_overflow 0 -density $place_density

write_db $build/2_1_global_place.odb

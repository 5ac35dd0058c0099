# ============================================================================
# place.tcl  Port buffers, repair, held drivers and detailed placement
# ============================================================================

source flow/setup.tcl
load_stage $build/2_1_global_place.odb
read_constraints

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over test_mode, which the constraints hold by case
# analysis, so its buffer is put in by name
insert_buffer -net test_mode -buffer_cell sg13g2_buf_1 -buffer_name test_mode_buffer -net_name test_mode_buffered

source flow/reset_tree.tcl
foreach stage $reset_tree_stages prefix $reset_tree_names {
    build_reset_tree [reset_tree_net $stage] $prefix
}

repair_design_all_ports
foreach stage $reset_tree_stages {
    freeze_reset_tree [reset_tree_net $stage]
}
detailed_placement
check_placement -verbose
report_reset_depth

# Register outputs with far loads get their drive and spacing once the
# cells have their places, and the resized registers are legalized
source flow/held_drivers.tcl
apply_held_drivers $build/reports/held_drivers.tsv
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl

write_db  $build/2_place.odb
write_def $build/2_place.def

# ============================================================================
# netlist.tcl  Netlists of a stage, whole and without scan outputs
# ============================================================================

source flow/setup.tcl
set stage $::env(NETLIST_STAGE)
load_stage $build/$stage.odb
write_verilog $build/$stage.v

# The functional netlist drops the scan outputs, which the RTL ties low; the
# nets that drove them stay as inner wires
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $build/${stage}_func.v

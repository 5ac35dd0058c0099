# ============================================================================
# stage_broken.tcl  Bad stage: a stray constraint and a loose supply pin
# ============================================================================

# The constraint names a port that the design lacks, and one cell loses its
# VDD pin, so the stage check must name both faults.
set_false_path -from [get_ports smp_strobe]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    [$inst findITerm VDD] disconnect
    puts "Check: [$inst getName]/VDD disconnected"
    break
}

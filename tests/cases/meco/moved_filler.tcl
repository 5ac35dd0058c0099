# ============================================================================
# moved_filler.tcl  Bad route stage: one filler moved by one site
# ============================================================================

# The route stage must find the moved filler against the ECO level and stop.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    puts "Check: [$inst getName] moved"
    break
}

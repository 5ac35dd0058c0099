# ============================================================================
# router_steps.tcl  Router's own steps and options
# ============================================================================

# The layout scripts in flow/ call these procedures where the router has a
# command or an option of its own, and OpenROAD's commands elsewhere.

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Global placement from a fixed seed, so that a run repeats
proc seeded_global_placement {seed args} {
    global_placement {*}$args -random_seed $seed
}

# Design repair that also buffers the ports held by case analysis
proc repair_design_all_ports {} {
    repair_design -case_ports
}

# Hold repair that pads only the ends that miss the margin, which leaves the
# ends that meet it without buffers
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Timing repair by sizes and buffers alone: no remapping of logic and no cell
# moved, so that every unchanged cell keeps its place
proc repair_timing_in_place {args} {
    repair_timing {*}$args -skip_remap -skip_cell_moves
}

# ----------------------------------------------------------------------------
# After detailed routing
# ----------------------------------------------------------------------------

# Markers left by detailed routing mended, rings of wire opened
proc mend_routing {} {
    finish_route
}

# Rings of wire left within one net, counted by metal alone
proc count_wire_rings {} {
    return [check_wiring]
}

# Markers of the router's own rule check, written to file and counted
proc router_markers {file} {
    detailed_route -check_only -output_drc $file -verbose 0
    set in [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# Detailed routing of the nets without wire, antennas cured by metal bridges
# alone (no diode, which would be a new cell)
proc route_with_bridges {drc_file} {
    detailed_route -bridge_antennas -output_drc $drc_file -verbose 1
}

# ----------------------------------------------------------------------------
# Crosstalk
# ----------------------------------------------------------------------------

# Delays with the switching of coupled neighbours counted by their timing
# windows (factor 2), or not at all (factor 1, sign-off's grounded coupling).
# Every other factor of the router's sign-off aim is held neutral, so that
# coupling is the only difference between the two.
proc coupling_delays {on} {
    set_signoff_aim -share 1 -early 1 -coupling [expr {$on ? 2 : 1}] -stacks 0 -ports 0 -pins 0
}

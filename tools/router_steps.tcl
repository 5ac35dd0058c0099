# ============================================================================
# router_steps.tcl  Router's own steps after detailed routing
# ============================================================================

# Markers left by detailed routing mended, rings of wire opened
proc mend_routing {} {
    finish_route
}

# Rings of wire left within one net, counted by metal alone
proc count_wire_rings {} {
    return [check_wiring]
}

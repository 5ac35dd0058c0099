# ============================================================================
# clock_latency_held_clock.sdc  axi_aclk held low at its port
# ============================================================================

# Read after the functional constraints, so that axi_aclk is still defined
# but its tree carries no edge
set_case_analysis 0 [get_ports axi_aclk]

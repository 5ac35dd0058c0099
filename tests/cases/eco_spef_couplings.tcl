# ============================================================================
# eco_spef_couplings.tcl  Coupling count of one SPEF file
# ============================================================================

source flow/eco_setup.tcl
puts "ECO couplings: [spef_couplings $::env(CASE_SPEF)] in $::env(CASE_SPEF)"

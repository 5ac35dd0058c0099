# ============================================================================
# setup_uncertainty.tcl  Bad finish stage: clk setup uncertainty of 8 ns
# ============================================================================

# Almost the whole period is taken away, so every changed path misses setup
# at the slow corner and the finish stage must name one.
set_clock_uncertainty -setup 8.0 [get_clocks clk]

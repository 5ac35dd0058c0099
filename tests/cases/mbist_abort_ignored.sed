# ============================================================================
# mbist_abort_ignored.sed  A test started despite abort
# ============================================================================

# mbist_ctrl takes a start that arrives with an abort
s/assign begin_test = start & ~abort & (state_q == IDLE);/assign begin_test = start \& (state_q == IDLE);/

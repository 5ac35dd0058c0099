# ============================================================================
# mbist_abort_pending.sed  The abort flop set only while pending
# ============================================================================

# regs passes an abort on only while a start is pending
s/mbist_abort <= control_write & control_written\[1\];/mbist_abort <= control_write \& control_written[1] \& mbist_pending;/

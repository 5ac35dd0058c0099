# ==============================================================================
# vsb_sync_sweep_fast.toml  Sweep interval's power at the fast corner
# ==============================================================================
# The fast corner (1.32 V, -40 C) draws the most supply current of the three,
# so the grid's electromigration is judged on its currents too.
include = "signoff/vsb_sync_sweep.toml"

[power]
corner = "fast_1p32V_m40C"

# ==============================================================================
# vsb_sync_mbist_fast.toml  Memory test window's power at the fast corner
# ==============================================================================
include = "signoff/vsb_sync_mbist.toml"

[power]
corner = "fast_1p32V_m40C"

# ==============================================================================
# vsb_sync_sweep.toml  Power of the workload's sweep interval
# ==============================================================================
# The sweep interval of test=workload, from the field strobe to the estimate's last beat. The times come from
# make power-windows, which runs the same bench, seed and clocks as the power
# check; they hold while the bench and the design's function are unchanged.
include = "signoff/vsb_sync.toml"

[power]
from_ns = 1098564
to_ns   = 1437639

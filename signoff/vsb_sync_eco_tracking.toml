# ==============================================================================
# vsb_sync_eco_tracking.toml  Power of the workload's tracking interval
# ==============================================================================
# The tracking interval of test=workload, from the estimate's last beat to the run's end, segment and field locked, engine idle. The times come from
# make power-windows, which runs the same bench, seed and clocks as the power
# check; they hold while the bench and the design's function are unchanged.
include = "signoff/vsb_sync_eco.toml"

[power]
from_ns = 1437639
to_ns   = 1499351

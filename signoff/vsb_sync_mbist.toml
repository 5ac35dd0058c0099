# ==============================================================================
# vsb_sync_mbist.toml  Power of the memory test window
# ==============================================================================
# Sign-off's power check runs its workload with the plusargs of a run of its
# design description. This configuration therefore names a copy of
# design.json, written by make (tests/em.mk), whose one run is the
# testbench's memory test run restricted to its case mbist_pass (+test=mbist
# +case=mbist_pass). The rest is what the power and IR checks read of
# signoff/vsb_sync.toml, which it follows.
include = ["signoff/vsb_sync.limits.toml", "signoff/vsb_sync_power.toml"]
design  = "build/em/vsb_sync_mbist.json"

related_clocks = [["clk", "axi_aclk"]]

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
[files]
synth = "build/vsb_sync/synth.v"
def   = "build/vsb_sync/final.def"
gds   = "build/vsb_sync/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsb_sync.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsb_sync_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# From the write that starts the test to the end of the clear pass after it,
# as the run prints them
[power]
workload = "test=mbist,case=mbist_pass"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"

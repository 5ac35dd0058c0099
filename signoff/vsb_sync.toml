# ==============================================================================
# vsb_sync.toml  Sign-off configuration of the frozen design
# ==============================================================================
include = "signoff/vsb_sync.limits.toml"
design  = "design.json"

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
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "each reset is asserted and released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset directly"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

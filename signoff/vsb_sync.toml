# ==============================================================================
# vsb_sync.toml  Sign-off configuration of the frozen design
# ==============================================================================
include = ["signoff/vsb_sync.limits.toml", "signoff/vsb_sync_power.toml"]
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
scheme   = "synchroniser"
from     = ["rst_n", "axi_aresetn"]
modes    = ["func"]
gated_by = ["u_mbist_ctrl.detector_reset*"]
reason   = "each reset is asserted and released through a two-stage synchronizer on its own clock; the detector's synchronizer also takes the memory test's request, a clk register"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset directly"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "a response is OKAY (0) or SLVERR (2), so bit 0 is always low"

[[allow]]
what   = "constant_output"
names  = ["est_data[26]", "est_data[27]", "est_data[28]", "est_data[29]"]
reason = "bits 29 to 26 of an estimate beat are defined as 0"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the AXI4-Lite addresses are byte addresses of 32-bit words, and bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register has a field above bit 27"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# Release 1.1: 20% below release 1.0 on the whole workload
[[goal]]
figure = "power_mw"
max = 15.5

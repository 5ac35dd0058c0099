# ==============================================================================
# vsb_sync_eco.toml  Sign-off configuration of the kit-update ECO
# ==============================================================================
include = ["signoff/vsb_sync_eco.limits.toml", "signoff/vsb_sync_power.toml"]
design  = "design.json"

related_clocks = [["clk", "axi_aclk"]]

# The frozen level's results, and the ECO's own
[vars]
frozen = "build/vsb_sync"
eco    = "build/vsb_sync_eco"
kit    = "build/kit_update"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
# The RTL is unchanged by the ECO. Its synthesized netlist is the same RTL
# synthesized with the updated Liberty, since the frozen level's holds banned
# cells that the updated kit has no view of.
[files]
synth = "$eco/synthesis/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
[frozen]
start  = "$frozen/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO replaces cells on the signed-off layout, whose ports, pin shapes and order and outline are fixed for integration"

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
max = 15.7

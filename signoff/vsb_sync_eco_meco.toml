# ==============================================================================
# vsb_sync_eco_meco.toml  Sign-off configuration of the metal-only ECO test
# ==============================================================================
# This configuration serves the metal-only ECO flow's test case
# (tests/cases/meco, make meco and meco-check), which is no release. It is
# the kit-update ECO's configuration with the same limits, pointed at the
# metal-only ECO's layout, and with the ECO level's layout as its start. The
# design file names the unchanged RTL, so only the layout, deck and timing
# checks are run on it (--only); the patched RTL's synthesis stands in
# [files] for equiv.
include = ["signoff/vsb_sync_eco.limits.toml", "signoff/vsb_sync_power.toml"]
design  = "design.json"

related_clocks = [["clk", "axi_aclk"]]

# The ECO level's results, and the metal-only ECO's own
[vars]
eco    = "build/vsb_sync_eco"
meco   = "build/vsb_sync_meco"
kit    = "build/kit_update"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
# The patched RTL synthesized with the updated Liberty
[files]
synth = "$meco/synthesis/synth.v"
def   = "$meco/final.def"
gds   = "$meco/final.gds"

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
start  = "$eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only ECO connects spare cells by wiring alone, so every cell and filler of the ECO level stays as it was, as do the ports, pin shapes and order and the outline"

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

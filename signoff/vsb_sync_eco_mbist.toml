# ==============================================================================
# vsb_sync_eco_mbist.toml  Power of the ECO's memory test window
# ==============================================================================
# Sign-off's power check runs its workload with the plusargs of a run of its
# design description. This configuration therefore names a copy of
# design.json, written by make (tests/em.mk), whose one run is the
# testbench's memory test run restricted to its case mbist_pass (+test=mbist
# +case=mbist_pass). The rest is what the power and IR checks read of
# signoff/vsb_sync_eco.toml, which it follows.
include = ["signoff/vsb_sync_eco.limits.toml", "signoff/vsb_sync_power.toml"]
design  = "build/em/vsb_sync_mbist.json"

related_clocks = [["clk", "axi_aclk"]]

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
[vars]
eco = "build/vsb_sync_eco"
kit = "build/kit_update"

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

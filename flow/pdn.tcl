# ============================================================================
# pdn.tcl  Supply nets, rails, TopMetal1 stripes and SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 and Metal5 both run horizontally, so the rails are fed by via stacks
# from vertical TopMetal1 stripes, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
                -offset $stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supplies run upright on Metal4: VDD! only over the 38.8 um next to
# the signal pins, VDDARRAY! over the rest and VSS! over the whole height.
# Horizontal Metal5 straps cross them, and their pitch puts a VDD strap over
# the VDD! band both for R0 (band at the bottom) and MX (band at the top).
foreach {grid orient} {sram_r0 R0 sram_mx MX} {
    define_pdn_grid -macro -name $grid -cells {RM_IHPSG13_1P_512x(16|32)_c2_bm_bist} -orient $orient \
                    -grid_over_boundary -starts_with POWER
    add_pdn_stripe  -grid $grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_space \
                    -pitch $sram_strap_pitch -offset $sram_strap_offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

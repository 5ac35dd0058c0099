# ============================================================================
# eco_views.tcl  Kit views of the kit-update ECO
# ============================================================================

# The updated views come from make kit-update. The SRAMs keep the kit's
# Liberty, which the update leaves as it was.
set kit_update [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]

set tech_lef  $kit_update/lef/sg13g2_tech.lef
set rc_setup  $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules

set slow_libs [list $kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set typ_libs  [list $kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set fast_libs [list $kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# ============================================================================
# eco_timing.tcl  Extracted timing of the ECO in one mode
# ============================================================================

source flow/eco_setup.tcl
set mode $::env(ECO_MODE)
load_eco_stage $build/5_final.odb
read_eco_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]

# The corners' parasitics are read after the constraints, whose port loads
# are timed only from then on
foreach corner $corners {
    read_spef -corner $corner $build/5_final_$corner.spef
}

report_corners $reports/final_${mode}_corners.txt
set report_stage final_$mode
source flow/report.tcl

# ============================================================================
# corners.tcl  Corners and figures of the stages after placement
# ============================================================================

set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
                    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set corners   {slow fast}

proc load_stage_corners {odb} {
    define_corners {*}$::corners
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $odb
}

# ----------------------------------------------------------------------------
# Figures by corner and clock
# ----------------------------------------------------------------------------

# Slack at each corner, and for each clock the mean insertion at its
# registers (the figure that the port budgets count from), its range and skew
proc report_corners {file} {
    set out [open $file w]
    set cells 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts $out [format "cells without fill %d, area %.0f um2" $cells $area]
    foreach corner $::corners {
        puts $out [format "%-6s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    foreach corner $::corners {
        foreach clock {clk axi_aclk} {
            puts $out [format "%-6s %-8s mean insertion %.3f" $corner $clock [mean_clock_arrival $clock $corner]]
        }
    }
    foreach corner $::corners {
        foreach command [list report_clock_latency report_clock_skew] {
            tee -variable text -quiet [list $command -scenes $corner -digits 3]
            puts $out "== $command at $corner"
            puts $out [string trim $text]
        }
    }
    close $out
    puts [read [set file [open $file]]][close $file]
}

# ============================================================================
# report.tcl  Timing, area and checks of a placed stage
# ============================================================================

set reports $build/reports
file mkdir $reports
set stage [expr {[info exists report_stage] ? $report_stage : "place"}]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
              -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
              -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold.txt

# Ends by interface and by kind of path, five of each
set groups [list \
    "samples in"         [list -from [get_ports {smp_data[*] smp_valid}]] \
    "timing error out"   [list -to [get_ports {ted_error[*] ted_valid}]] \
    "sync out"           [list -to [get_ports {sync_seg sync_field sync_parity sync_lock}]] \
    "estimate in"        [list -from [get_ports est_ready]] \
    "estimate out"       [list -to [get_ports {est_data[*] est_valid}]] \
    "AXI4-Lite in"       [list -from [get_ports axil_*]] \
    "AXI4-Lite out"      [list -to [get_ports axil_*]] \
    "SRAM reads"         [list -through [get_pins -hierarchical */A_DOUT*]] \
    "SRAM inputs"        [list -to [get_pins -hierarchical {*/A_ADDR* */A_DIN* */A_BM* */A_WEN */A_REN */A_MEN}]] \
    "clock gate enables" [list -to [get_pins -hierarchical */GATE]] \
    "flop resets"        [list -to [get_pins -hierarchical */RESET_B]] \
    "clk to axi_aclk"    [list -from [get_clocks clk] -to [get_clocks axi_aclk]] \
    "axi_aclk to clk"    [list -from [get_clocks axi_aclk] -to [get_clocks clk]]]
set ends [open $reports/${stage}_ends.txt w]
foreach {label selection} $groups {
    tee -variable text -quiet [list report_checks -path_delay max -format end -group_path_count 5 -digits 3 {*}$selection]
    puts $ends "== $label"
    puts $ends $text
}
close $ends

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
check_setup -verbose > $reports/${stage}_check_setup.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# worst setup slack at the clock gates' enables
set gate_slack ""
foreach pin [get_pins -hierarchical */GATE] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($gate_slack eq "" || $slack < $gate_slack)} { set gate_slack $slack }
}

set summary [open $reports/${stage}_summary.txt w]
foreach {label value} [list \
        "worst setup slack ns"  [format %.3f [sta::worst_slack -max]] \
        "total setup slack ns"  [format %.3f [sta::total_negative_slack -max]] \
        "worst hold slack ns"   [format %.3f [sta::worst_slack -min]] \
        "total hold slack ns"   [format %.3f [sta::total_negative_slack -min]] \
        "gate enable slack ns"  [expr {$gate_slack eq "" ? "none" : [format %.3f $gate_slack]}] \
        "cells"                 $cells \
        "cell area um2"         [format %.0f $cell_area] \
        "macro area um2"        [format %.0f $macro_area] \
        "core um"               [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]] \
        "utilization %"         [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $summary [format "%-22s %s" $label $value]
}
close $summary
puts [read [set file [open $reports/${stage}_summary.txt]]][close $file]

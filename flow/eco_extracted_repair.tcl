# ============================================================================
# eco_extracted_repair.tcl  Repair on extracted parasitics with crosstalk
# ============================================================================

source flow/eco_setup.tcl
load_eco_stage $build/3_route.odb
read_eco_constraints $func_sdc

set block [ord::get_db_block]
set start [clock seconds]

set_routing_layers -signal [join $signal_layers -]
set_layer_adjustments
source flow/open_rings.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Slack kept in hand with crosstalk counted: setup at the slow corner, hold
# at the fast one. Setup aims 0.05 ns over the specification's 0.20 ns,
# because the crosstalk figure comes from one model alone. This extraction
# read 0.01 to 0.10 ns under sign-off's at the slow corner in the
# development builds, which comes on top.
set setup_target 0.25
set hold_target  $hold_margin
set rounds       3

# ----------------------------------------------------------------------------
# Slack on the extracted layout
# ----------------------------------------------------------------------------

# Nominal extraction of the routed layout, each corner's copy read for its
# own corner
proc extract_routed {stem} {
    extract_corners $stem
    return [spef_couplings $stem.spef]
}

# Worst setup slack at slow and hold slack at fast, without and with the
# switching of coupled neighbours, in the functional mode as sign-off reads
# it (scan_en held low)
set slack_rows {}
proc extracted_slack {label} {
    set_case_analysis 0 [get_ports scan_en]
    set row [list $label]
    foreach coupling {0 1} {
        coupling_delays $coupling
        lappend row [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]
    }
    coupling_delays 0
    unset_case_analysis [get_ports scan_en]
    lappend ::slack_rows $row
    puts [format "Extracted: %-10s setup %7.3f hold %7.3f, with crosstalk setup %7.3f hold %7.3f" {*}$row]
    return $row
}

proc report_paths {file} {
    set_case_analysis 0 [get_ports scan_en]
    coupling_delays 1
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${file}_setup.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${file}_hold.txt
    coupling_delays 0
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Slack before repair
# ----------------------------------------------------------------------------

set coupled [extract_routed $build/4_extracted_start]
puts "Extracted: $coupled coupling capacitors"
set cells_start [placed_cells]
set row [extracted_slack before]
report_paths $reports/eco_extracted_before

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------

# Long-net drivers and port buffers keep their cells through every repair
source flow/held_drivers.tcl
proc hold_drivers {held} {
    hold_port_buffers $held
    hold_long_drivers $held
}
source flow/clock_balance.tcl

set routed_rounds 0
set touched_all {}
set violations 0
set loops      0
set antennas   0
for {set round 1} {$round <= $rounds} {incr round} {
    lassign $row label setup hold setup_coupled hold_coupled
    set balancing [expr {$round == 1}]
    if {$setup_coupled >= $setup_target && $hold_coupled >= $hold_target && !$balancing} break

    set cells_before [placed_cells]
    set nets_before  [net_terms]
    remove_fillers
    global_route -start_incremental

    # axi_aclk's insertion is set against clk's on the routed, extracted
    # trees before any data path is repaired on them
    set balanced {}
    if {$balancing} { set balanced [balance_axi_clock $reports/eco_clock_balance.txt] }

    # Stronger cells first, then buffers where sizing leaves a miss. No gate
    # is copied, and scan_en stays free so that the shift paths keep their
    # hold.
    hold_drivers 1
    coupling_delays 1
    repair_timing -setup -setup_margin $setup_target -sequence size -skip_size_down -skip_gate_cloning
    repair_timing_in_place -setup -setup_margin $setup_target -skip_gate_cloning -skip_size_down \
                           -skip_buffer_removal
    # Ends that meet the hold target get no padding, which would add buffers
    # by the hundred for a handful of misses
    repair_hold_missed $hold_target
    coupling_delays 0
    hold_drivers 0

    # Only new and resized cells are legalized, and the nets at their pins
    # lose their wires
    settle_cells $cells_before
    set touched [lsort -unique [concat $balanced [touched_nets $cells_before $nets_before]]]
    set destroyed 0
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    global_route -end_incremental -congestion_report_file $reports/eco_extracted_congestion.rpt
    puts "Round $round: $destroyed of [llength $touched] changed nets unwired"
    lappend touched_all {*}$touched

    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/eco_extracted_drc.rpt -verbose 1
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $reports/eco_extracted_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_extracted_antennas.txt]
    open_pin_rings
    set violations [router_markers $reports/eco_extracted_drc.rpt]
    set loops      [count_wire_rings]
    puts "Round $round: $violations router violations, $loops wire rings, $antennas antenna violations"

    filler_placement $filler_cells
    connect_supplies

    extract_routed $build/4_extracted_round$round
    set row [extracted_slack "round $round"]
    incr routed_rounds
}
report_paths $reports/eco_extracted_after
check_placement

# axi_aclk against clk on the last extraction
set clock_gap [clock_gap]
set file [open $reports/eco_clock_balance.txt a]
puts $file [format "%-34s %7.3f ns" "axi_aclk after clk, extracted" $clock_gap]
close $file
if {abs($clock_gap) > $clock_balance_limit} {
    error [format "ECO: axi_aclk arrives %.3f ns after clk at the slow corner, over %.2f ns" $clock_gap $clock_balance_limit]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells_after [placed_cells]
set changes [compare_cells $cells_start $cells_after]
set touched_all [lsort -unique $touched_all]
write_list $build/eco_touched_extracted.txt $touched_all

set summary [open $reports/eco_extracted.txt w]
puts $summary [format "%-12s %9s %9s %9s %9s" "" setup hold "setup xt" "hold xt"]
foreach row $slack_rows {
    puts $summary [format "%-12s %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
lassign $row label setup hold setup_coupled hold_coupled
set met [expr {$setup_coupled >= $setup_target && $hold_coupled >= $hold_target ? "yes" : "no"}]
puts $summary [format "%-28s %s" "targets met" $met]
puts $summary [format "%-28s %d" "rounds routed" $routed_rounds]
puts $summary [format "%-28s %d" "router violations" $violations]
puts $summary [format "%-28s %d" "wire rings" $loops]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
puts $summary [format "%-28s %d" "banned" [banned_count]]
puts $summary [format "%-28s %d" "instances after" [dict size $cells_after]]
dict for {kind count} $changes {
    puts $summary [format "%-28s %d" "instances $kind" $count]
}
puts $summary [format "%-28s %d" "nets touched" [llength $touched_all]]
puts $summary [format "%-28s %.3f ns" "axi_aclk after clk" $clock_gap]
puts $summary [format "%-28s %d" "long-net drivers held" [llength [held_driver_insts]]]
puts $summary [format "%-28s %d s" "run time" [expr {[clock seconds] - $start}]]
close $summary
puts [read [set file [open $reports/eco_extracted.txt]]][close $file]

write_db  $build/4_extracted.odb
write_def $build/4_extracted.def

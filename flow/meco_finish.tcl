# ============================================================================
# meco_finish.tcl  Database, parasitics and changed paths of the ECO
# ============================================================================

source flow/meco_setup.tcl
load_eco_stage $build/2_route.odb
read_eco_constraints $func_sdc

# The router's patches are lost to extraction, so the database is written
# first
write_db  $build/3_final.odb
write_def $build/3_final.def
extract_corners $build/3_final
report_corners $reports/meco_final_corners.txt

# ----------------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------------

# Every path through a used spare or into a moved pin: setup at the slow
# corner, hold at the fast one, the worst path from each startpoint. A new
# register's reset pin counts, as recovery and removal.
set sta_recovery_removal_checks_enabled 1
set checks {setup max slow hold min fast}
apply_case_edit

set points {}
foreach line [read_list $build/meco_points.txt] {
    lassign [regexp -all -inline {\S+} $line] kind pin
    lappend points $kind $pin
}

set table   [open $reports/meco_paths.txt w]
set worst   [open $reports/meco_paths_worst.txt w]
set full    [open $reports/meco_paths_full.txt w]
set heading [format "%-6s %-5s %-8s %-44s %8s  %s" check corner kind pin slack "startpoint -> endpoint"]
puts $table $heading
puts $worst $heading
set failures {}
set count 0
foreach {check delay corner} $checks {
    foreach {kind pin} $points {
        set pins [get_pins $pin]
        set ends [find_timing_paths -$kind $pins -path_delay $delay -scenes $corner -sort_by_slack \
                      -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
        if {[llength $ends] == 0} {
            lappend failures "no timed $check path $kind $pin"
            continue
        }
        set starts {}
        foreach end $ends {
            set start [get_full_name [get_property $end startpoint]]
            if {[dict exists $starts $start]} continue
            dict set starts $start 1
            set slack [get_property $end slack]
            set route "$start -> [get_full_name [get_property $end endpoint]]"
            set line  [format "%-6s %-5s %-8s %-44s %8.3f  %s" $check $corner $kind $pin $slack $route]
            puts $table $line
            if {[dict size $starts] == 1} { puts $worst $line }
            incr count
            if {$slack < 0} { lappend failures [format "%s at %s %s %s is %.3f ns: %s" $check $corner $kind $pin $slack $route] }
        }
        tee -variable text -quiet [list report_checks -$kind $pins -path_delay $delay -scenes $corner \
                                       -format full_clock_expanded -fields {slew cap fanout} -digits 3]
        puts $full "== $check $corner $kind $pin"
        puts $full $text
    }
}
close $table
close $worst
close $full
puts [read [set in [open $reports/meco_paths_worst.txt]]][close $in]

if {[llength $failures] > 0} {
    foreach failure $failures { puts "Paths: FAIL $failure" }
    error "finish: [llength $failures] changed paths fail or are not timed"
}
puts "Paths: $count changed paths, one from each startpoint, meet setup at slow and hold at fast"

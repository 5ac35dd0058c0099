# ============================================================================
# crosstalk.tcl  Slack of one mode and corner without and with crosstalk
# ============================================================================

# The sign-off run's parasitics of the corner are timed twice in one session,
# with the coupling capacitance grounded at its extracted value as sign-off
# times it, and then with the switching of neighbours counted
set database $::env(CROSSTALK_DB)
set spef     $::env(CROSSTALK_SPEF)
set sdc      $::env(CROSSTALK_SDC)
set mode     $::env(CROSSTALK_MODE)
set corner   $::env(CROSSTALK_CORNER)
set output   $::env(CROSSTALK_OUT)
set listed   10

# Nets whose change is wanted whatever their rank, one a line in the first
# column, and the table they go to
set net_list     [expr {[info exists ::env(CROSSTALK_NET_LIST)] ? $::env(CROSSTALK_NET_LIST) : ""}]
set net_list_out [expr {[info exists ::env(CROSSTALK_NET_LIST_OUT)] ? $::env(CROSSTALK_NET_LIST_OUT) : ""}]
if {($net_list eq "") != ($net_list_out eq "")} {
    puts "CROSSTALK FAIL: CROSSTALK_NET_LIST and CROSSTALK_NET_LIST_OUT go together"
    exit 1
}

source $::env(ROUTER_STEPS)

set mode_label "$mode $corner"
proc fail {message} {
    puts "CROSSTALK FAIL: $::mode_label: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Coupling in the parasitics
# ----------------------------------------------------------------------------

# A file whose *CAP sections hold no capacitance between two nets would read
# as a change of zero, so it stops the run
if {![file readable $spef]} { fail "no parasitics $spef" }
set file [open $spef]
set coupled 0
set grounded 0
set section ""
while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set section [lindex $line 0]
        continue
    }
    if {$section ne "*CAP"} continue
    switch [llength $line] {
        3 { incr grounded }
        4 { incr coupled }
    }
}
close $file
if {$coupled == 0} { fail "$spef holds no coupling capacitance ($grounded grounded, 0 coupled)" }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(CROSSTALK_LIBS) { read_liberty $lib }
read_db $database
tee -variable spef_log -quiet [list read_spef $spef]
set unknown [regexp -all -line {not found|unknown} $spef_log]
if {$unknown} { fail "$unknown lines of the parasitics name no object of $database" }
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Timing by endpoint and pin
# ----------------------------------------------------------------------------

# Worst slack of every endpoint, with its path's start point
proc endpoint_slacks {side} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
            dict set found $pin [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    return $found
}

# Latest and earliest arrival of every pin on a signal net
proc pin_arrivals {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        set late  [get_property $pin arrival_max_rise]
        set late2 [get_property $pin arrival_max_fall]
        set early [get_property $pin arrival_min_rise]
        set early2 [get_property $pin arrival_min_fall]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        if {![string is double -strict $late2] || ![string is double -strict $early2]} continue
        if {max(abs($late), abs($late2), abs($early), abs($early2)) > 1e6} continue
        dict set found [get_full_name $pin] [list [expr {max($late, $late2)}] [expr {min($early, $early2)}]]
    }
    return $found
}

set results {}
foreach state {off on} {
    coupling_delays [expr {$state eq "on"}]
    dict set results $state setup [endpoint_slacks max]
    dict set results $state hold  [endpoint_slacks min]
    dict set results $state worst [list [sta::worst_slack -max] [sta::worst_slack -min]]
    dict set results $state pins  [pin_arrivals]
}

# ----------------------------------------------------------------------------
# Change by net
# ----------------------------------------------------------------------------

# A net's change is that of its stage: from the driving cell's latest input
# to the net's latest load for setup, and earliest to earliest for hold. The
# inputs are those with an arc to the driver's pin, other than a set or
# clear, so that a register's stage starts at its clock and not at its data.
proc stage_inputs {driver} {
    set found {}
    foreach edge [get_timing_edges -to $driver] {
        if {[$edge role] eq "Reg Set/Clr"} continue
        lappend found [get_full_name [get_property $edge from_pin]]
    }
    return [lsort -unique $found]
}

set off_pins [dict get $results off pins]
set on_pins  [dict get $results on pins]
set net_changes {late {} early {}}
set by_net {}
foreach net [get_nets -hierarchical *] {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {![dict exists $off_pins $name] || ![dict exists $on_pins $name]} continue
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $name }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inputs {}
    foreach name [stage_inputs $driver] {
        if {[dict exists $off_pins $name] && [dict exists $on_pins $name]} { lappend inputs $name }
    }
    if {![llength $inputs]} { set inputs [list [get_full_name $driver]] }
    foreach side {late early} index {0 1} pick {max min} {
        set in_off  [tcl::mathfunc::$pick {*}[lmap name $inputs { lindex [dict get $off_pins $name] $index }]]
        set in_on   [tcl::mathfunc::$pick {*}[lmap name $inputs { lindex [dict get $on_pins $name] $index }]]
        set out_off [tcl::mathfunc::$pick {*}[lmap name $loads { lindex [dict get $off_pins $name] $index }]]
        set out_on  [tcl::mathfunc::$pick {*}[lmap name $loads { lindex [dict get $on_pins $name] $index }]]
        set change  [expr {($out_on - $in_on) - ($out_off - $in_off)}]
        dict lappend net_changes $side [list $side [get_full_name $net] $change [get_full_name $driver] [lindex $loads 0]]
        dict set by_net [get_full_name $net] $side $change
        dict set by_net [get_full_name $net] driver [get_full_name $driver]
        dict set by_net [get_full_name $net] ${side}_inputs [list $in_off $in_on]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $output w]
puts $out [join [list worst $mode $corner {*}[dict get $results off worst] {*}[dict get $results on worst]] \t]
puts $out [join [list coupling $coupled $grounded] \t]
foreach side {setup hold} {
    set off [dict get $results off $side]
    set on  [dict get $results on $side]
    if {[dict size $off] != [dict size $on]} {
        fail "$side: [dict size $off] endpoints without crosstalk and [dict size $on] with it"
    }
    dict for {pin entry} $off {
        lassign $entry before start
        lassign [dict get $on $pin] after
        puts $out [join [list endpoint $side $pin [format %.4f $before] [format %.4f $after] $start] \t]
    }
}
# Each listed net with the start and end of its worst path with crosstalk
foreach side {late early} sort {-decreasing -increasing} delay {max min} {
    foreach entry [lrange [lsort -real -index 2 $sort [dict get $net_changes $side]] 0 [expr {$listed * 3 - 1}]] {
        lassign $entry side net change driver load
        set start ""
        set end   ""
        foreach path [sta::find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
        }
        puts $out [join [list net $side $net [format %.4f $change] $driver $load $start $end] \t]
    }
}
close $out

# Loads of a net, followed through buffers, so that a net that a repair has
# split is measured to the loads of the whole tree
proc reach_loads {net depth} {
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {$depth < 8 && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
            set out [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $out] == 1 && [set next [get_nets -quiet -of_objects $out]] ne ""} {
                lappend found {*}[reach_loads $next [expr {$depth + 1}]]
                continue
            }
        }
        lappend found [get_full_name $pin]
    }
    return $found
}

# Listed nets, each with its late and early change, and the late change from
# the register to the loads of its buffer tree. A net that this layout lacks
# or that carries no timed stage is written as absent, not as zero.
if {$net_list ne ""} {
    if {![file readable $net_list]} { fail "no net list $net_list" }
    set in [open $net_list]
    set names {}
    while {[gets $in line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lappend names [lindex [split $line \t] 0]
    }
    close $in
    if {![llength $names]} { fail "$net_list names no net" }
    set out [open $net_list_out w]
    puts $out [join {net late_ns early_ns reach_late_ns driver} \t]
    set absent 0
    foreach name $names {
        # the database escapes brackets in names that the timer gives plain
        set key [string map {\\ {}} $name]
        if {![dict exists $by_net $key]} {
            puts $out [join [list $name absent absent absent -] \t]
            incr absent
            continue
        }
        set entry [dict get $by_net $key]
        lassign [dict get $entry late_inputs] in_off in_on
        set loads [lmap pin [reach_loads [get_nets $key] 0] {
            if {![dict exists $off_pins $pin] || ![dict exists $on_pins $pin]} continue
            set pin
        }]
        set reach absent
        if {[llength $loads]} {
            set out_off [tcl::mathfunc::max {*}[lmap pin $loads { lindex [dict get $off_pins $pin] 0 }]]
            set out_on  [tcl::mathfunc::max {*}[lmap pin $loads { lindex [dict get $on_pins $pin] 0 }]]
            set reach [format %.4f [expr {($out_on - $in_on) - ($out_off - $in_off)}]]
        }
        puts $out [join [list $name [format %.4f [dict get $entry late]] [format %.4f [dict get $entry early]] \
                             $reach [dict get $entry driver]] \t]
    }
    close $out
    puts "CROSSTALK NET LIST: $mode_label: [llength $names] nets, $absent absent"
}

puts "CROSSTALK DONE: $mode_label: setup [format %.3f [lindex [dict get $results off worst] 0]] to\
      [format %.3f [lindex [dict get $results on worst] 0]], hold [format %.3f [lindex [dict get $results off worst] 1]] to\
      [format %.3f [lindex [dict get $results on worst] 1]] ns"

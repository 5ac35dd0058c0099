# ============================================================================
# crosstalk_nets.tcl  Routed neighbours of the nets most slowed by crosstalk
# ============================================================================

set database $::env(CROSSTALK_DB)
set session  $::env(CROSSTALK_TABLE)
set output   $::env(CROSSTALK_NETS_OUT)
set listed   10

proc fail {message} {
    puts "CROSSTALK NETS FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Nets most slowed in the session's table
# ----------------------------------------------------------------------------

if {![file readable $session]} { fail "no session table $session" }
set file [open $session]
set victims {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "net" || [lindex $fields 1] ne "late"} continue
    if {[llength $fields] != 8} { fail "$session: a net line has [llength $fields] fields, not 8" }
    lassign $fields kind side net change driver
    if {[dict exists $victims $net]} continue
    dict set victims $net [list $change $driver]
    if {[dict size $victims] == $listed} break
}
close $file
if {[dict size $victims] < $listed} { fail "$session lists [dict size $victims] slowed nets, not $listed" }

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [expr {double([$block getDefUnits])}]

# Neighbours are searched up to 1 um from a wire's edge, past the second
# track of Metal1 to Metal5, and bins are 5 um square
set window [expr {round(1.0 * $units)}]
set bin    [expr {round(5.0 * $units)}]

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set pitch($name)   [$layer getPitch]
    set width($name)   [$layer getWidth]
    set spacing($name) [$layer getSpacing]
    # A neighbour on the next track lies one pitch away, less a width
    set adjacent($name) [expr {$pitch($name) - $width($name)}]
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} continue
        lappend found [list [[$::shape getTechLayer] getName] \
            [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
    return $found
}

# Names as the timer and the parasitics give them, without the database's
# escapes
proc plain_name {net} { string map {\\ {}} [$net getName] }

# Nets to look at: the slowed nets and every net with a non-default rule
set studied {}
foreach name [dict keys $victims] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "net $name of the session is not in $database" }
    dict set studied $name $net
}
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set studied [plain_name $net] $net
    dict set ruled [plain_name $net] $rule
}

# Bins that the studied wires reach, with the search window around them
set reached [dict create]
dict for {name net} $studied {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { fail "net $name has no routed wire in $database" }
    dict set own_shapes $name $shapes
    foreach item $shapes {
        lassign $item layer x0 y0 x1 y1
        for {set bx [expr {($x0 - $window) / $bin}]} {$bx <= ($x1 + $window) / $bin} {incr bx} {
            for {set by [expr {($y0 - $window) / $bin}]} {$by <= ($y1 + $window) / $bin} {incr by} {
                dict set reached "$layer $bx $by" 1
            }
        }
    }
}

# Every signal wire in those bins
set candidates [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [plain_name $net]
    foreach item [wire_shapes $net] {
        lassign $item layer x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {[dict exists $reached "$layer $bx $by"]} {
                    dict lappend candidates "$layer $bx $by" [list $name {*}$item]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Parallel runs
# ----------------------------------------------------------------------------

# Each run of another net's wire beside a shape on its layer: the other
# net, its layer, the length that both share along the shape and the gap
# between their edges
proc parallel_runs {name item} {
    lassign $item layer x0 y0 x1 y1
    set seen [dict create]
    set runs {}
    set along_x [expr {($x1 - $x0) >= ($y1 - $y0)}]
    for {set bx [expr {($x0 - $::window) / $::bin}]} {$bx <= ($x1 + $::window) / $::bin} {incr bx} {
        for {set by [expr {($y0 - $::window) / $::bin}]} {$by <= ($y1 + $::window) / $::bin} {incr by} {
            if {![dict exists $::candidates "$layer $bx $by"]} continue
            foreach other [dict get $::candidates "$layer $bx $by"] {
                if {[dict exists $seen $other]} continue
                dict set seen $other 1
                lassign $other other_net other_layer a0 b0 a1 b1
                if {$other_net eq $name} continue
                if {$along_x} {
                    set shared [expr {min($x1, $a1) - max($x0, $a0)}]
                    set gap    [expr {max($b0 - $y1, $y0 - $b1)}]
                    set from   [expr {max($x0, $a0)}]
                } else {
                    set shared [expr {min($y1, $b1) - max($y0, $b0)}]
                    set gap    [expr {max($a0 - $x1, $x0 - $a1)}]
                    set from   [expr {max($y0, $b0)}]
                }
                if {$shared <= 0 || $gap < 0 || $gap > $::window} continue
                lappend runs [list $other_net $shared $gap $from [expr {$from + $shared}]]
            }
        }
    }
    return $runs
}

# Length covered by a list of intervals
proc covered {intervals} {
    set total 0
    set end -1e18
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval start stop
        if {$stop <= $end} continue
        set total [expr {$total + $stop - max($start, $end)}]
        set end $stop
    }
    return $total
}

proc um {value} { return [format %.3f [expr {$value / $::units}]] }

set out [open $output w]
puts $out "# Routed neighbours in $database of the nets most slowed in $session"
puts $out "# victim    net change driver cell loads wire_um span_um reach_um coupled_um layers rule"
puts $out "# neighbour victim aggressor layer run_um min_gap_um mean_gap_um"
puts $out "# rule      net rule layer rule_gap_um default_gap_um wire_um closer_runs closer_um min_gap_um"
foreach layer [lsort [array names pitch]] {
    puts $out [join [list layer $layer [um $pitch($layer)] [um $width($layer)] [um $spacing($layer)]] \t]
}

# ----------------------------------------------------------------------------
# Slowed nets
# ----------------------------------------------------------------------------

dict for {name entry} $victims {
    lassign $entry change driver_pin
    set net [dict get $studied $name]

    # Driver, loads and their spread
    set driver_cell ""
    set points {}
    set driver_point {}
    set loads 0
    foreach iterm [$net getITerms] {
        set point [lrange [$iterm getAvgXY] 1 2]
        if {[$iterm isOutputSignal]} {
            set driver_cell [[[$iterm getInst] getMaster] getName]
            set driver_point $point
        } else {
            incr loads
        }
        lappend points $point
    }
    foreach bterm [$net getBTerms] {
        set found [$bterm getFirstPinLocation]
        if {[lindex $found 0]} { lappend points [lrange $found 1 2] }
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_cell "port"
            set driver_point [lrange $found 1 2]
        }
    }
    if {$driver_cell eq ""} { fail "net $name has no driver in $database" }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set reach 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - [lindex $driver_point 0]) + \
                            abs([lindex $point 1] - [lindex $driver_point 1])}]
        set reach [expr {max($reach, $distance)}]
    }

    # Wire by layer, runs beside other nets, and the length with a
    # neighbour on the next track
    array unset length
    array unset runs
    set coupled 0
    foreach item [dict get $own_shapes $name] {
        lassign $item layer x0 y0 x1 y1
        set long  [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $long : $long}]
        set near {}
        foreach run [parallel_runs $name $item] {
            lassign $run other shared gap from to
            lappend runs($other,$layer) [list $shared $gap]
            if {$gap <= $adjacent($layer)} { lappend near [list $from $to] }
        }
        set coupled [expr {$coupled + [covered $near]}]
    }
    set wire 0
    set layers {}
    foreach layer [lsort [array names length]] {
        set wire [expr {$wire + $length($layer)}]
        lappend layers "$layer=[um $length($layer)]"
    }
    set rule [expr {[dict exists $ruled $name] ? [[dict get $ruled $name] getName] : "none"}]
    puts $out [join [list victim $name $change $driver_pin $driver_cell $loads [um $wire] [um $span] [um $reach] \
        [um $coupled] [join $layers " "] $rule] \t]
    foreach key [lsort [array names runs]] {
        lassign [split $key ,] other layer
        set total 0
        set weighted 0
        set closest $window
        foreach run $runs($key) {
            lassign $run shared gap
            set total    [expr {$total + $shared}]
            set weighted [expr {$weighted + $shared * $gap}]
            set closest  [expr {min($closest, $gap)}]
        }
        puts $out [join [list neighbour $name $other $layer [um $total] [um $closest] [um [expr {$weighted / $total}]]] \t]
    }
}

# ----------------------------------------------------------------------------
# Non-default rules as routed
# ----------------------------------------------------------------------------

# A net's rule is applied where no other net's wire runs beside it closer
# than the rule's spacing on that layer
set rule_nets 0
dict for {name rule} $ruled {
    incr rule_nets
    array unset rule_gap
    foreach layer_rule [$rule getLayerRules] {
        set rule_gap([[$layer_rule getLayer] getName]) [$layer_rule getSpacing]
    }
    array unset wire_length
    array unset closer
    foreach item [dict get $own_shapes $name] {
        lassign $item layer x0 y0 x1 y1
        set long [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
        set wire_length($layer) [expr {[info exists wire_length($layer)] ? $wire_length($layer) + $long : $long}]
        if {![info exists rule_gap($layer)]} continue
        foreach run [parallel_runs $name $item] {
            lassign $run other shared gap
            if {$gap < $rule_gap($layer)} { lappend closer($layer) [list $shared $gap] }
        }
    }
    foreach layer [lsort [array names wire_length]] {
        set runs_closer 0
        set um_closer 0
        set closest ""
        if {[info exists closer($layer)]} {
            set runs_closer [llength $closer($layer)]
            foreach run $closer($layer) {
                lassign $run shared gap
                set um_closer [expr {$um_closer + $shared}]
                set closest [expr {$closest eq "" ? $gap : min($closest, $gap)}]
            }
        }
        set wanted [expr {[info exists rule_gap($layer)] ? [um $rule_gap($layer)] : "none"}]
        puts $out [join [list rule $name [$rule getName] $layer $wanted [um $spacing($layer)] [um $wire_length($layer)] \
            $runs_closer [um $um_closer] [expr {$closest eq "" ? "none" : [um $closest]}]] \t]
    }
}
puts $out [join [list rules $rule_nets] \t]
close $out
puts "CROSSTALK NETS DONE: [dict size $victims] slowed nets and $rule_nets nets with a non-default rule in $output"

# ============================================================================
# meco_map.tcl  ECO list mapped onto free spare cells
# ============================================================================

source flow/meco_setup.tcl
load_eco_stage $eco_build/final.odb

set block [ord::get_db_block]

# The ECO level's instances, fill included, for the route stage's check
write_cells $build/meco_cells_eco.txt

lassign [read_eco_list $eco_list] gates moves
set cells_before [placed_cells]
set nets_before  [net_terms]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input sits on a net of an island's tie cell
# and every output is open
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    expr {[[$inst getMaster] getName] eq $::spare_tie_cell && [string match "${::spare_prefix}*" [$inst getName]]}
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_net $net]} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

set free [dict create]
foreach inst [spare_insts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $spare_tie_cell || ![free_spare $inst]} continue
    dict lappend free $cell $inst
}

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

foreach gate $gates {
    foreach {pin net} [dict get $gate pins] {
        if {[string index $net 0] ne "+"} continue
        set name [string range $net 1 end]
        if {[$block findNet $name] ne "NULL"} { error "map: new net $name is already in the database" }
        odb::dbNet_create $block $name
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# Each gate goes to the free spare of its type nearest to the centre of the
# nets that it joins. A gate whose nets are all new waits until a gate on
# them is placed; clock and reset pins do not count, since their net is
# chosen after the spare.
proc anchors {gate placed moves} {
    set block [ord::get_db_block]
    set points {}
    foreach {pin net} [dict get $gate pins] {
        if {[regexp {^(clock|reset):} $net]} continue
        set name [string trimleft $net +]
        set new [expr {[string index $net 0] eq "+"}]
        if {!$new} {
            set db_net [$block findNet $name]
            if {$db_net eq "NULL"} { error "map: gate [dict get $gate name] names net $name, which is not in the database" }
            if {[llength [$db_net getITerms]] > 0 || [llength [$db_net getBTerms]] > 0} {
                set center [net_center $db_net]
                if {$center ne ""} { lappend points $center; continue }
            }
        }
        dict for {other spare} $placed {
            foreach {other_pin other_net} [dict get $other pins] {
                if {[string trimleft $other_net +] eq $name} { lappend points [inst_point $spare] }
            }
        }
        foreach move $moves {
            if {[lindex $move 2] eq $name} { lappend points [iterm_point [find_iterm [lindex $move 0]]] }
        }
    }
    return $points
}

set placed  [dict create]
set choices {}
set left    $gates
while {[llength $left] > 0} {
    set best ""
    foreach gate $left {
        set points [anchors $gate $placed $moves]
        if {[llength $points] > 0 && ($best eq "" || [llength $points] > [llength [lindex $best 1]])} {
            set best [list $gate $points]
        }
    }
    if {$best eq ""} { error "map: gates [lmap gate $left {dict get $gate name}] join no placed pin" }
    lassign $best gate points
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set cell [dict get $gate cell]
    set nearest ""
    foreach spare [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
        set length [distance [inst_point $spare] $target]
        if {$nearest eq "" || $length < [lindex $nearest 1]} { set nearest [list $spare $length] }
    }
    if {$nearest eq ""} { error "map: no free $cell is left for gate [dict get $gate name]" }
    lassign $nearest spare length
    if {[um $length] > $spare_reach} {
        error [format "map: the nearest free %s lies %.1f um from gate %s, beyond %.0f um" $cell [um $length] [dict get $gate name] $spare_reach]
    }
    dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $spare]
    dict set placed $gate $spare
    lappend choices [list [dict get $gate name] $cell $spare $length]
    set left [lsearch -all -inline -not -exact $left $gate]
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------

# dont_touch holds the spares and their tie nets; it is lifted for each
# edit and put back on the tie nets
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach item [list [$iterm getInst] $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend held $item
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach item $held {
        if {$item ne [$iterm getInst]} { $item setDoNotTouch 1 }
    }
}

set tree_choices {}
dict for {gate spare} $placed {
    foreach {pin net} [dict get $gate pins] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "map: [dict get $gate cell] has no pin $pin" }
        if {[regexp {^(clock|reset):(.+)$} $net -> kind reference]} {
            set nearest ""
            foreach candidate [tree_nets [find_iterm $reference] $kind] {
                foreach load [$candidate getITerms] {
                    set length [distance [iterm_point $load] [inst_point $spare]]
                    if {$nearest eq "" || $length < [lindex $nearest 1]} { set nearest [list $candidate $length] }
                }
            }
            lassign $nearest db_net length
            lappend tree_choices [list [dict get $gate name] $pin $kind $db_net $length]
        } else {
            set db_net [$block findNet [string trimleft $net +]]
            if {[$iterm isOutputSignal] && [string index $net 0] ne "+"} {
                error "map: output $pin of gate [dict get $gate name] would drive the existing net $net"
            }
        }
        reconnect $iterm $db_net
    }
    $spare setDoNotTouch 0
}

foreach move $moves {
    lassign $move pin old new
    set iterm [find_iterm $pin]
    set old_net [$block findNet $old]
    set new_net [$block findNet $new]
    if {$old_net eq "NULL" || [$iterm getNet] ne $old_net} { error "map: $pin is not on net $old" }
    if {$new_net eq "NULL"} { error "map: net $new of the move of $pin does not exist" }
    reconnect $iterm $new_net
}

# Every new net has exactly one driver and at least one load
foreach gate $gates {
    foreach {pin net} [dict get $gate pins] {
        if {[string index $net 0] ne "+"} continue
        set db_net [$block findNet [string range $net 1 end]]
        set drivers 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers }
        }
        if {$drivers != 1 || [net_loads $db_net] == 0} {
            error "map: new net [$db_net getName] has $drivers drivers and [net_loads $db_net] loads"
        }
    }
}

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

set touched [touched_nets $cells_before $nets_before]
write_list $build/meco_touched.txt $touched

set out [open $build/meco_spares.txt w]
puts $out [format "%-14s %-18s %-24s %6s %9s %9s %9s" gate cell spare island x_um y_um dist_um]
foreach choice $choices {
    lassign $choice name cell spare length
    regexp "^${spare_prefix}(\\d+)_" [$spare getName] -> island
    lassign [inst_point $spare] x y
    puts $out [format "%-14s %-18s %-24s %6s %9.2f %9.2f %9.1f" $name $cell [$spare getName] $island [um $x] [um $y] [um $length]]
}
puts $out ""
puts $out [format "%-14s %-18s %-24s %6s %19s %9s" gate pin net loads "" dist_um]
foreach choice $tree_choices {
    lassign $choice name pin kind net length
    puts $out [format "%-14s %-18s %-24s %6d %19s %9.1f" $name "$pin ($kind)" [$net getName] [net_loads $net] "" [um $length]]
}
close $out

# Timing points of the finish stage: each used spare's outputs, or a
# register's data, reset and clock pins, and each moved pin
set out [open $build/meco_points.txt w]
dict for {gate spare} $placed {
    if {[$spare findITerm CLK] ne "NULL"} {
        puts $out "to [$spare getName]/D"
        puts $out "to [$spare getName]/RESET_B"
        puts $out "from [$spare getName]/CLK"
        continue
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            puts $out "through [$spare getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach move $moves {
    set iterm [find_iterm [lindex $move 0]]
    puts $out "[expr {[[$iterm getInst] findITerm CLK] ne "NULL" ? "to" : "through"}] [lindex $move 0]"
}
close $out

write_db $build/1_map.odb

puts [read [set in [open $build/meco_spares.txt]]][close $in]
puts [format "Map: %d gates on spares, %d pins moved, %d nets touched" [llength $gates] [llength $moves] [llength $touched]]

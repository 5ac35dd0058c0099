# ============================================================================
# eco_setup.tcl  Settings and loading of the kit-update ECO stages
# ============================================================================

# The frozen flow's settings come first, and the ECO then replaces their views
# with the updated kit's, so that the frozen stages stay as they are
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
set frozen_slow_libs $slow_libs
source flow/eco_views.tcl

set frozen_build [expr {[info exists ::env(FROZEN_BUILD)] ? $::env(FROZEN_BUILD) : "build/vsb_sync"}]
set reports      $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set banned_cells   {sg13g2_mux4_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a22oi_1 sg13g2_a221oi_1}
set eco_dont_use   [concat $dont_use_cells $banned_cells]
set filler_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set shift_sdc      constraints/vsb_sync_shift.sdc

# ----------------------------------------------------------------------------
# Repair and routing settings
# ----------------------------------------------------------------------------

# The repair times wires estimated from the placement, which read about
# 0.1 ns better than the extracted layout in the frozen flow, so setup gets
# twice that in hand
set setup_margin 0.20
set hold_margin  0.05

# Capacity kept back by layer, as in the frozen routing
set layer_adjustments {
    Metal1 0.65
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc load_eco_stage {odb} {
    define_corners {*}$::corners
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $odb
}

proc read_eco_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $::rc_setup
    set_dont_use $::eco_dont_use
}

proc set_layer_adjustments {} {
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::banned_cells} { incr count }
    }
    return $count
}

# Instances added, removed, resized and moved between two lists of placed_cells
proc compare_cells {before after} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    dict for {name place} $after {
        if {![dict exists $before $name]} { dict incr counts added; continue }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $place 0]} { dict incr counts resized }
        if {[lrange $old 1 end] ne [lrange $place 1 end]} { dict incr counts moved }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} { dict incr counts removed }
    }
    return $counts
}

# Unchanged cells are locked while the rows are legalized, so that only the
# new and resized cells move
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose -report_file_name $::reports/eco_placement.txt
}

# A repair gives way to its new and larger cells by moving neighbours; the
# cells whose size is kept go back to where they stood, and only the others
# are legalized around them. The orientation goes first, since the location
# is that of the turned cell.
proc settle_cells {cells_before} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} continue
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    legalize_changed $cells_before
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Capacitors between two nets in a SPEF file. Crosstalk is counted from them,
# so a file that has none stops the stage rather than timing no crosstalk.
proc spef_couplings {spef} {
    set file [open $spef]
    set coupled 0
    set section ""
    while {[gets $file line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set section [lindex $line 0]
            continue
        }
        if {$section eq "*CAP" && [llength $line] == 4} { incr coupled }
    }
    close $file
    if {$coupled == 0} { error "ECO: $spef holds no coupling capacitance" }
    return $coupled
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Each stage lists the nets whose pins it changed or moved, and the route
# stage takes their wires off
proc net_terms {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set nets [$net getName] [lsort $terms]
    }
    return $nets
}

proc touched_nets {cells_before nets_before} {
    set cells_after [placed_cells]
    set touched {}
    dict for {name terms} [net_terms] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
            lappend touched $name
            continue
        }
        foreach term $terms {
            set slash [string last / $term]
            if {$slash < 0} continue
            set inst [string range $term 0 [expr {$slash - 1}]]
            if {![dict exists $cells_before $inst] || [dict get $cells_before $inst] ne [dict get $cells_after $inst]} {
                lappend touched $name
                break
            }
        }
    }
    return $touched
}

proc write_list {file items} {
    set out [open $file w]
    puts $out [join $items \n]
    close $out
}

proc read_list {file} {
    set in [open $file]
    set items [split [string trim [read $in]] \n]
    close $in
    return $items
}

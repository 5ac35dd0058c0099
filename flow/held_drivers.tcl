# ============================================================================
# held_drivers.tcl  Long register-output nets: drive, spacing and holding
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# On release 1.4's routed frozen level, the crosstalk change of a register
# output's net at the slow corner grows with its farthest load: a median of
# 0.19 ns at 150 to 200 um, 0.24 at 200 to 250, 0.26 to 0.38 beyond 250.
# Each of the 30 most slowed nets (0.48 to 0.79 ns) has a load beyond 285 um,
# so 250 um takes them all with room for the moves of later stages.
set held_distance   250.0
set held_min_drive  2
set held_rule       LONG_NET_NDR

# On the ten most slowed nets of release 1.4, 96% of the parallel run beside
# their largest aggressors lies on the horizontal Metal3 and Metal5. The rule
# spaces only those two, because double spacing on all five layers left the
# global route 19 tracks over the adjusted capacity, 14 of them on Metal2.
set held_spaced_layers {Metal3 Metal5}

# ----------------------------------------------------------------------------
# Finding the nets
# ----------------------------------------------------------------------------

# A register output is a pin reached from the clock by a clock-to-output
# arc. Clock gates (a combinational arc to GCLK) and the SRAM macros, whose
# drive is their own, are not registers here.
proc is_register_output {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isOutputSignal]} { return 0 }
    set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::register_output_pins($key)]} {
        set found 0
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach edge [get_timing_edges -to $pin] {
            if {[$edge role] eq "Reg Clk to Q"} { set found 1 }
        }
        set ::register_output_pins($key) $found
    }
    return $::register_output_pins($key)
}

# Farthest functional load from the driver pin, Manhattan, in um. The scan
# data input is left out, because the shift path runs at 25 MHz.
proc farthest_load {driver} {
    lassign [$driver getAvgXY] found x y
    set farthest 0
    foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return [um $farthest]
}

# Register outputs with a load beyond the distance, as {driver pin, um}
proc long_register_nets {distance} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![is_register_output $iterm]} continue
            set farthest [farthest_load $iterm]
            if {$farthest > $distance} { lappend found [list $iterm $farthest] }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Drive and rule
# ----------------------------------------------------------------------------

proc is_dont_use {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The weakest master of the same family (same name up to the drive suffix,
# same pins) with at least the given drive, the master itself if it has it
proc stronger_master {master drive} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family own]} { return "" }
    if {$own >= $drive} { return $master }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" [$candidate getName] -> size]} continue
            if {$size < $drive || [is_dont_use [$candidate getName]]} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            if {$best eq "" || $size < $best_drive} {
                set best $candidate
                set best_drive $size
            }
        }
    }
    return $best
}

# Twice the gap between wires on neighbouring tracks on the spaced layers,
# the spacing of the clock tree's own rule CTS_NDR_0, so that each net keeps
# the track beside it free. The other signal layers keep the least spacing.
proc create_held_rule {} {
    set spacings {}
    set widths {}
    lassign $::signal_layers bottom top
    set inside 0
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getName] eq $bottom} { set inside 1 }
        if {$inside && [$layer getType] eq "ROUTING"} {
            set spacing [um [$layer getSpacing]]
            if {[$layer getName] in $::held_spaced_layers} {
                set spacing [expr {2 * ([um [$layer getPitch]] - [um [$layer getWidth]])}]
            }
            lappend spacings [$layer getName] [format %.3f $spacing]
            lappend widths [$layer getName] [format %.3f [um [$layer getWidth]]]
        }
        if {[$layer getName] eq $top} break
    }
    create_ndr -name $::held_rule -spacing $spacings -width $widths
    return $spacings
}

# Each long register-output net gets a driver of at least the held drive and
# the spacing rule, and the list goes to the report. The caller legalizes.
proc apply_held_drivers {report} {
    set nets [long_register_nets $::held_distance]
    set spacings [create_held_rule]
    set resized 0
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out [join {driver cell net farthest_um} \t]
    foreach entry [lsort -real -decreasing -index 1 $nets] {
        lassign $entry iterm farthest
        set inst [$iterm getInst]
        set master [stronger_master [$inst getMaster] $::held_min_drive]
        if {$master eq ""} {
            error "held drivers: no cell of drive $::held_min_drive or more replaces [[$inst getMaster] getName] of [$inst getName]"
        }
        if {$master ne [$inst getMaster]} {
            $inst swapMaster $master
            incr resized
        }
        set net [$iterm getNet]
        assign_ndr -ndr $::held_rule -net [$net getName]
        puts $out [join [list [$inst getName] [$master getName] [$net getName] [format %.1f $farthest]] \t]
    }
    close $out
    puts [format "Held drivers: %d register outputs with a load beyond %.0f um, %d resized, rule %s (%s)" \
              [llength $nets] $::held_distance $resized $::held_rule $spacings]
    return [llength $nets]
}

# ----------------------------------------------------------------------------
# Holding
# ----------------------------------------------------------------------------

# The registers that drive a net with the rule, found again in any database,
# one read from a DEF too, since the rule travels with the nets
proc held_driver_insts {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $::held_rule} continue
        foreach iterm [$net getITerms] {
            if {[is_register_output $iterm]} { lappend found [$iterm getInst] }
        }
    }
    return [lsort -unique $found]
}

# dont_touch on the held drivers around each repair, as on the port buffers.
# It must be off during clock tree synthesis, which cannot clock a register
# that is dont_touch.
proc hold_long_drivers {held} {
    set insts [held_driver_insts]
    if {$held && ![llength $insts]} {
        error "held drivers: no register drives a net with the rule $::held_rule"
    }
    foreach inst $insts { $inst setDoNotTouch $held }
    return [llength $insts]
}

# ============================================================================
# meco_setup.tcl  Settings and helpers of the metal-only ECO
# ============================================================================

# The metal-only ECO starts from the kit-update ECO's routed layout and keeps
# its views, so the ECO level's settings come first
source flow/eco_setup.tcl
source flow/spares.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vsb_sync_eco"}]
set eco_list  $::env(MECO_LIST)

# A bad case of tests/cases alters a stage before its checks
proc apply_case_edit {} {
    if {![info exists ::env(MECO_EDIT)] || $::env(MECO_EDIT) eq ""} return
    puts "Check: design altered by $::env(MECO_EDIT)"
    uplevel #0 [list source $::env(MECO_EDIT)]
}

# ----------------------------------------------------------------------------
# Spare choice settings
# ----------------------------------------------------------------------------

# The islands reach every flop of the design within 214 um for each type
# (spares_distances.txt of the spare-cell build), so a gate whose pins lie
# farther than this from a free spare of its type needs a new island
set spare_reach  250.0
set fanout_limit 8
set tree_cells   {sg13g2_buf_* sg13g2_inv_* sg13g2_clkbuf_* sg13g2_clkinv_*}

# ----------------------------------------------------------------------------
# ECO list
# ----------------------------------------------------------------------------

# One gate or move a line, '#' starts a comment. Names are split on blanks,
# not read as Tcl lists, since netlist names hold brackets and dollars.
#   gate NAME CELL PIN=NET ...     NET: a net, +NET a new one driven here,
#                                  clock:INST/PIN a leaf of that pin's clock
#                                  branch, reset:INST/PIN a net of that pin's
#                                  reset tree
#   move INST/PIN OLD_NET NEW_NET
proc read_eco_list {file} {
    set gates {}
    set moves {}
    set in [open $file]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            gate {
                if {[llength $words] < 4} { error "eco list line $number: a gate needs a name, a cell and pins" }
                set pins {}
                foreach word [lrange $words 3 end] {
                    if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} { error "eco list line $number: '$word' is no PIN=NET" }
                    lappend pins $pin $net
                }
                lappend gates [dict create name [lindex $words 1] cell [lindex $words 2] pins $pins]
            }
            move {
                if {[llength $words] != 4} { error "eco list line $number: a move needs INST/PIN OLD_NET NEW_NET" }
                lappend moves [lrange $words 1 3]
            }
            default { error "eco list line $number: unknown entry '[lindex $words 0]'" }
        }
    }
    close $in
    if {[llength $gates] == 0} { error "eco list $file holds no gate" }
    return [list $gates $moves]
}

proc split_pin {text} {
    set slash [string last / $text]
    if {$slash < 1} { error "'$text' is no INST/PIN" }
    list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]
}

proc find_iterm {text} {
    lassign [split_pin $text] inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "instance $inst_name has no pin $pin" }
    return $iterm
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} { return {} }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Clock and reset trees
# ----------------------------------------------------------------------------

proc tree_cell {inst} {
    foreach pattern $::tree_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    return $loads
}

# The root of a net is the first driver up the tree that is no buffer or
# inverter: a clock port, a clock gate's output or the reset bypass mux.
# Each inverter on the way flips the polarity.
proc tree_root {net} {
    set polarity 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list [$net getName] $polarity] }
        set inst [$driver getInst]
        if {![tree_cell $inst]} { return [list "[$inst getName]/[[$driver getMTerm] getName]" $polarity] }
        if {[string match *inv* [[$inst getMaster] getName]]} { set polarity [expr {!$polarity}] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return [list [$inst getName] $polarity] }
        set net $input
    }
}

# Nets below the root of the reference pin's net, of its polarity, with room
# for one more load. A clock takes only leaf nets, those that drive a pin of
# the reference pin's name.
proc tree_nets {reference kind} {
    set reference_net [$reference getNet]
    if {$reference_net eq "NULL"} { error "[[$reference getInst] getName]/[[$reference getMTerm] getName] is unconnected" }
    set root [tree_root $reference_net]
    set pin_name [[$reference getMTerm] getName]

    # the whole tree of the root, level by level from its top net
    set top $reference_net
    while 1 {
        set driver [net_driver $top]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} break
        set top $input
    }
    set level [list $top]
    set nets {}
    while {[llength $level] > 0} {
        set next {}
        foreach net $level {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set level $next
    }

    set found {}
    foreach net $nets {
        if {[tree_root $net] ne $root} continue
        if {[net_loads $net] >= $::fanout_limit} continue
        if {$kind eq "clock"} {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name} { set leaf 1; break }
            }
            if {!$leaf} continue
        }
        lappend found $net
    }
    if {[llength $found] == 0} { error "no net of the tree of [lindex $root 0] has room for one more load" }
    return $found
}

# ----------------------------------------------------------------------------
# Instances, fill included
# ----------------------------------------------------------------------------

proc all_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc write_cells {file} {
    set out [open $file w]
    dict for {name place} [all_cells] { puts $out [list $name {*}$place] }
    close $out
}

# Every instance of the file, with master, place, orientation and status,
# against the open database; returns the differences by kind
proc cell_changes {file} {
    set before [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set before [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    set after [all_cells]
    set changes [dict create added {} removed {} resized {} moved {} turned {} status {}]
    dict for {name place} $after {
        if {![dict exists $before $name]} { dict lappend changes added $name; continue }
        lassign [dict get $before $name] master x y orient status
        lassign $place new_master new_x new_y new_orient new_status
        if {$master ne $new_master} { dict lappend changes resized $name }
        if {$x != $new_x || $y != $new_y} { dict lappend changes moved $name }
        if {$orient ne $new_orient} { dict lappend changes turned $name }
        if {$status ne $new_status} { dict lappend changes status $name }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# ============================================================================
# reset_tree.tcl  Buffered trees on the core and detector resets
# ============================================================================

# The detector reset reaches about 5,500 flop pins and the core reset several
# hundred. Left to the slew repair such a net becomes a chain of two dozen
# buffers across the die, so each is built here as a tree. The loads are split
# by location into clusters of at most eight (the cells' fanout limit), each
# cluster gets a buffer at its centre, and the same is done on the buffers
# until the driver has eight loads or fewer.

proc reset_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

# Splits loads across the longer side of their box until each part is small
proc reset_tree_split {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]

    # cut at a multiple of the cluster size, so that the parts stay full
    set clusters [expr {([llength $loads] + $size - 1) / $size}]
    set half     [expr {(($clusters + 1) / 2) * $size}]
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [reset_tree_split [lrange $sorted $half end] $size]]
}

# The net is found from the synchronizer's second stage, through the scan
# bypass mux that drives it, since synthesis does not keep its name. The
# stage also feeds the next flop's scan input.
proc reset_tree_net {stage_pattern} {
    set stage ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $stage_pattern [$inst getName]]} continue
        # the register itself, not a buffer that repair named after its net
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { lappend stage $inst }
    }
    if {[llength $stage] != 1} { error "reset tree: [llength $stage] instances match $stage_pattern" }
    set stage_q [[$stage findITerm Q] getNet]
    set found {}
    foreach iterm [$stage_q getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} { continue }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
        }
    }
    if {[llength $found] != 1} { error "reset tree: the second stage drives [llength $found] muxes, not the bypass mux alone" }
    return [lindex $found 0]
}

proc build_reset_tree {net prefix {fanout 8}} {
    set net_name [$net getName]
    set level 0
    set buffers 0
    set tree_buffers {}

    while {[llength [set loads [reset_tree_loads $net]]] > 1} {
        incr level
        set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3) - 1}]]
        set index 0
        foreach cluster [reset_tree_split $loads $fanout] {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $cluster {
                lassign $load iterm x y
                lappend pins [sta::find_pin [$iterm getName]]
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $cluster]
            set location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_$index]
            lappend tree_buffers $buffer
            incr index
            incr buffers
        }
    }
    # The repairs would split the clusters again into chains of their own, so
    # the tree's buffers and nets are kept as built. The long net from the
    # bypass mux to the tree's top is left to them.
    foreach buffer $tree_buffers {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    puts "Reset tree: $net_name, $level levels, $buffers buffers"
}

# Once the long net to the top is repaired, every buffer and net from the
# bypass mux down is kept, so that later repairs leave the tree's depth alone
proc freeze_reset_tree {net} {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
        set_dont_touch [get_cells [$inst getName]]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { freeze_reset_tree [$out getNet] }
        }
    }
}

# Buffers in series from the bypass mux to the farthest flop
proc reset_tree_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { continue }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set depth [expr {max($depth, 1 + [reset_tree_depth [$out getNet]])}]
            }
        }
    }
    return $depth
}

# The core reset and the detector reset, which a memory test asserts alone
set reset_tree_stages {u_reset_sync_clk.stage2_n* u_reset_sync_detector.stage2_n*}
set reset_tree_names  {reset_tree detector_reset_tree}

proc report_reset_depth {} {
    foreach stage $::reset_tree_stages {
        set net [reset_tree_net $stage]
        puts "Reset depth: [reset_tree_depth $net] buffers in series on [$net getName]"
    }
}

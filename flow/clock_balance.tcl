# ============================================================================
# clock_balance.tcl  axi_aclk against clk on the extracted trees
# ============================================================================

# The clock stage balances the axi_aclk delay chain against the estimate of
# clk, and the routed clk tree comes out up to 0.12 ns faster than that at
# the slow corner. Once both trees are routed and extracted, the chain is
# trimmed: whole buffers first, then one size at a time, each change timed
# on the extracted parasitics, which stay on the chain's nets when a cell is
# resized.
set clock_balance_aim      0.015
set clock_balance_limit    0.05
set clock_balance_sizes    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_balance_corner   slow

# Delay buffers of the chain, from the port towards the tree
proc clock_chain {} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm axi_aclk] getNet]
    set chain {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match axi_aclk_delay* [$inst getName]]} { set next $inst }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
    return $chain
}

proc clock_gap {} {
    set corner $::clock_balance_corner
    expr {[mean_clock_arrival axi_aclk $corner] - [mean_clock_arrival clk $corner]}
}

# Rising delay of one chain buffer, input to output
proc chain_stage_delay {inst} {
    set corner $::clock_balance_corner
    set times {}
    foreach pin {A X} {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/$pin] }
        if {![regexp {\(axi_aclk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            error "clock balance: no axi_aclk arrival at [$inst getName]/$pin"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    expr {[lindex $times 1] - [lindex $times 0]}
}

# The first buffer of the chain leaves it, and its loads move onto the port's
# net. The chain stands within a few um of the port, so the merged net stays
# short, and only its wire is routed again.
proc remove_chain_buffer {inst} {
    set block  [ord::get_db_block]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return [$input getName]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Returns the nets whose wires must be routed again
proc balance_axi_clock {report} {
    set block [ord::get_db_block]
    set out   [open $report w]
    set gap   [clock_gap]
    puts $out [format "%-34s %7.3f ns" "axi_aclk after clk, extracted" $gap]
    set touched {}

    # Whole buffers, while one stage is larger than the gap
    while {$gap > 0} {
        set chain [clock_chain]
        if {[llength $chain] < 2} break
        set first [lindex $chain 0]
        set delay [chain_stage_delay $first]
        if {$delay > 2 * $gap} break
        set name [$first getName]
        lappend touched [remove_chain_buffer $first]
        set gap [expr {$gap - $delay}]
        puts $out [format "%-34s %7.3f ns, gap about %.3f ns" "removed $name" $delay $gap]
    }
    if {[llength $touched]} {
        set gap [clock_gap]
        puts $out [format "%-34s %7.3f ns" "gap with the port net unextracted" $gap]
    }

    # One size at a time, the change that leaves the smallest gap
    set step 0
    while {abs($gap) > $::clock_balance_aim && $step < 2 * [llength [clock_chain]]} {
        set best ""
        set best_gap $gap
        foreach inst [clock_chain] {
            set master [[$inst getMaster] getName]
            foreach size $::clock_balance_sizes {
                if {$size eq $master} continue
                replace_cell [$inst getName] $size
                set trial [clock_gap]
                replace_cell [$inst getName] $master
                if {abs($trial) < abs($best_gap)} {
                    set best [list $inst $size]
                    set best_gap $trial
                }
            }
        }
        if {$best eq ""} break
        lassign $best inst size
        puts $out [format "%-34s %7.3f ns" "[$inst getName] [[$inst getMaster] getName] to $size" $best_gap]
        replace_cell [$inst getName] $size
        foreach pin {A X} { lappend touched [[[$inst findITerm $pin] getNet] getName] }
        set gap $best_gap
        incr step
    }
    puts $out [format "%-34s %7.3f ns" "axi_aclk after clk, predicted" $gap]
    close $out
    return [lsort -unique $touched]
}

# ----------------------------------------------------------------------------
# Routing of the changed chain
# ----------------------------------------------------------------------------

# Fill leaves, the resized buffers are legalized with every other cell
# locked, and only the given nets are unwired and routed again
proc reroute_chain {nets drc_report} {
    set block [ord::get_db_block]
    remove_fillers
    set locked {}
    set chain [clock_chain]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $chain} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set_routing_layers -signal [join $::signal_layers -]
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1

    filler_placement $::filler_cells
    global_connect
    check_placement
}

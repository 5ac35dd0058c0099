# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a built stage
# ============================================================================

# Stage database, its kind (floorplan or place) and an optional edit
set check_db    $::env(CHECK_DB)
set check_stage $::env(CHECK_STAGE)
set check_edit  [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_core        {7.68 7.56 1672.32 1198.26}
set target_die         {0.00 0.00 1680.00 1205.82}
set target_utilization 0.53
set utilization_margin 0.02
set target_aspect      1.4
set aspect_margin      0.02
set least_spacing      40.0
set least_halo         5.0
set least_south_gap    250.0
set chain_count        10
set chain_most         1000
set chain_clocks       {clk clk clk clk clk clk clk clk clk axi_aclk}
set signal_low         Metal1
set signal_high        Metal5
set top_layers         {TopMetal1 TopMetal2}

set macro_targets {
    u_acc_bank0 north west R0
    u_acc_bank1 north west R0
    u_prof      north east R0
    u_acc_bank2 south west MX
    u_acc_bank3 south west MX
    u_hist0     south east MX
    u_hist1     south east MX
}
set pin_targets {
    west  {smp_* ted_*}
    east  {sync_* est_*}
    north {axil_* axi_aclk axi_aresetn}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set south_gap {u_acc_bank3 u_hist0}

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------

# A test case alters the design before it is checked
source flow/setup.tcl
read_db $check_db
if {$check_edit ne ""} {
    puts "Check: design altered by $check_edit"
    source $check_edit
}

set db    [ord::get_db]
set block [ord::get_db_block]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}
proc near {a b {tolerance 0.01}} { expr {abs($a - $b) <= $tolerance} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Settings of the flow
if {![near $core_utilization $target_utilization 0.001]} { fault "setting core_utilization is $core_utilization" }
if {![near $core_aspect $target_aspect 0.001]}           { fault "setting core_aspect is $core_aspect" }
if {$macro_spacing < $least_spacing}                     { fault "setting macro_spacing is $macro_spacing" }
if {$macro_halo < $least_halo}                           { fault "setting macro_halo is $macro_halo" }
if {$scan_chain_count != $chain_count}                   { fault "setting scan_chain_count is $scan_chain_count" }
if {$scan_chain_max > $chain_most}                       { fault "setting scan_chain_max is $scan_chain_max" }
if {$signal_layers ne [list $signal_low $signal_high]}   { fault "setting signal_layers is $signal_layers" }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The outline is frozen as numbers
foreach {name box target} [list core $core $target_core die $die $target_die] {
    foreach value $box expected $target {
        if {![near $value $expected 0.005]} {
            fault [format "%s is %.2f %.2f %.2f %.2f um, not %s" $name {*}$box $target]
            break
        }
    }
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect    [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
puts [format "Check: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect [expr {100 * $utilization}]]
if {abs($aspect - $target_aspect) > $aspect_margin} {
    fault [format "core aspect %.3f, not %.2f" $aspect $target_aspect]
}

# The floorplan is held to the starting utilization; placement may add the
# repair buffers on top
if {$check_stage eq "floorplan"} {
    if {abs($utilization - $target_utilization) > $utilization_margin} {
        fault [format "utilization %.1f%% at the floorplan" [expr {100 * $utilization}]]
    }
} elseif {$utilization < $target_utilization - $utilization_margin || $utilization > $target_utilization + 0.10} {
    fault [format "utilization %.1f%% after placement" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found ""
    foreach {name edge end orient} $macro_targets {
        if {[regexp "(^|\[./\])$name\[./\]u_macro$" [$inst getName]]} { set found $name }
    }
    if {$found eq ""} {
        fault "macro [$inst getName] is not in the macro targets"
        continue
    }
    dict set macros $found $inst
}

foreach {name edge end orient} $macro_targets {
    if {![dict exists $macros $name]} {
        fault "macro $name is missing"
        continue
    }
    set inst [dict get $macros $name]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orient} {
        fault "macro $name is [$inst getOrient], not $orient"
    }
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0 || ([dbu $x0] - [dbu $core_x0]) % [dbu 0.48] != 0} {
        fault "macro $name is off the placement grid"
    }
    set flush [expr {$edge eq "north" ? [near $y1 $core_y1] : [near $y0 $core_y0]}]
    if {!$flush} { fault "macro $name is not flush with the $edge edge" }

    # Signal pins must face the centre of the core
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lappend pin_y [um [[$iterm getBBox] yMin]]
    }
    set pin_side [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < ($y0 + $y1) / 2 ? "south" : "north"}]
    if {$pin_side eq $edge} { fault "macro $name has its pins on its $pin_side side, towards the edge" }

    # End of the edge: the macro lies in that half of the core
    set centre [expr {($core_x0 + $core_x1) / 2}]
    if {($end eq "west") != (($x0 + $x1) / 2 < $centre)} { fault "macro $name is not at the $end end" }
}

# Spacing between macros
set names [dict keys $macros]
foreach a $names {
    foreach b $names {
        if {[string compare $a $b] >= 0} continue
        lassign [box_um [[dict get $macros $a] getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [[dict get $macros $b] getBBox]] bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($dx, $dy) < $least_spacing - 0.001} {
            fault [format "macros %s and %s are %.2f um apart" $a $b [expr {max($dx, $dy)}]]
        }
    }
}

# South gap for the clock, reset and test pins
if {[dict exists $macros [lindex $south_gap 0]] && [dict exists $macros [lindex $south_gap 1]]} {
    set gap_x0 [um [[[dict get $macros [lindex $south_gap 0]] getBBox] xMax]]
    set gap_x1 [um [[[dict get $macros [lindex $south_gap 1]] getBBox] xMin]]
    puts [format "Check: south gap %.2f um" [expr {$gap_x1 - $gap_x0}]]
    if {$gap_x1 - $gap_x0 < $least_south_gap} {
        fault [format "south gap between %s and %s is %.2f um" {*}$south_gap [expr {$gap_x1 - $gap_x0}]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro needs a placement blockage over itself and a halo on every side
# that does not lie on the core's edge
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set need [list [expr {max($core_x0, $x0 - $least_halo)}] [expr {max($core_y0, $y0 - $least_halo)}] \
                   [expr {min($core_x1, $x1 + $least_halo)}] [expr {min($core_y1, $y1 + $least_halo)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        lassign $need nx0 ny0 nx1 ny1
        if {$bx0 <= $nx0 + 0.001 && $by0 <= $ny0 + 0.001 && $bx1 >= $nx1 - 0.001 && $by1 >= $ny1 - 0.001} {
            set covered 1
        }
    }
    if {!$covered} { fault "macro $name has no keep-out of $least_halo um" }
}

# After placement no cell may stand in a keep-out
if {$check_stage eq "place"} {
    set blocked [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 - 0.001 && $x1 > $bx0 + 0.001 && $y0 < $by1 - 0.001 && $y1 > $by0 + 0.001} {
                fault "cell [$inst getName] stands in a keep-out"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set spans [dict create north {} south {} west {} east {}]
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[near $y1 $core_y1]} { dict lappend spans north [list $x0 $x1] }
    if {[near $y0 $core_y0]} { dict lappend spans south [list $x0 $x1] }
    if {[near $x0 $core_x0]} { dict lappend spans west  [list $y0 $y1] }
    if {[near $x1 $core_x1]} { dict lappend spans east  [list $y0 $y1] }
}

set highest_level [[[$db getTech] findLayer $signal_high] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {side patterns} $pin_targets {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    if {$edge eq ""} {
        fault "pin $name has no side in the pin targets"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fault "pin $name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] in $top_layers || [$layer getRoutingLevel] > $highest_level} {
                fault "pin $name lies on [$layer getName]"
            }
            lassign [box_um $box] x0 y0 x1 y1
            set side inside
            if {[near $y1 $die_y1]} { set side north }
            if {[near $y0 $die_y0]} { set side south }
            if {[near $x1 $die_x1]} { set side east }
            if {[near $x0 $die_x0]} { set side west }
            if {$side ne $edge} { fault "pin $name lies on the $side edge, not $edge" }
            if {$side eq "inside"} continue
            set along [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
            foreach span [dict get $spans $side] {
                if {[lindex $along 1] > [lindex $span 0] && [lindex $along 0] < [lindex $span 1]} {
                    fault "pin $name lies within a macro's span on the $side edge"
                }
            }
        }
    }
}

# Clock, reset and test pins in the south gap
if {[dict exists $macros [lindex $south_gap 0]] && [dict exists $macros [lindex $south_gap 1]]} {
    foreach pattern [dict get $pin_targets south] {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            foreach bpin [$bterm getBPins] {
                set box [lindex [$bpin getBoxes] 0]
                if {[um [$box xMin]] < $gap_x0 || [um [$box xMax]] > $gap_x1} {
                    fault "pin [$bterm getName] lies outside the south gap"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [$db getTech]
set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$low ne $signal_low || $high ne $signal_high} {
    fault "signal routing layers are $low to $high"
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    foreach layer_name $top_layers {
        if {[lsearch [$wire getWireLayers] $layer_name] >= 0} { fault "net [$net getName] is routed on $layer_name" }
    }
}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# A VDD strap on Metal5 must cross every VDD! shape of each macro
set straps {}
set vdd [$block findNet VDD]
if {$vdd eq "NULL"} {
    fault "the design has no VDD net"
} else {
    foreach swire [$vdd getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} { lappend straps [box_um $wire] }
        }
    }
}
dict for {name inst} $macros {
    set transform [$inst getTransform]
    set band {}
    set bare 0
    foreach mpin [[[$inst getMaster] findMTerm VDD!] getMPins] {
        foreach shape [$mpin getGeometry] {
            set rect [$shape getBox]
            $transform apply $rect
            lassign [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] x0 y0 x1 y1
            set crossed 0
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= $y0 && $sy1 <= $y1} { set crossed 1; break }
            }
            if {!$crossed} { incr bare }
            lappend band $y0 $y1
        }
    }
    if {$bare > 0} {
        fault [format "macro %s: %d VDD! shapes in its band %.2f to %.2f um have no VDD strap" \
                   $name $bare [tcl::mathfunc::min {*}$band] [tcl::mathfunc::max {*}$band]]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[set net [$iterm getNet]] eq "NULL"} { return "" }
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "inst"} { return "" }
        set iterm [expr {[$what findITerm CLK] ne "NULL" ? [$what findITerm CLK] : [$what findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Asynchronous reset port behind a data pin, through buffers
proc reset_port {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[set net [$iterm getNet]] eq "NULL"} { return "" }
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return [expr {$what in {rst_n axi_aresetn} ? $what : ""}] }
        if {$kind ne "inst" || ![string match sg13g2_buf_* [[$what getMaster] getName]]} { return "" }
        set iterm [$what findITerm A]
    }
    return ""
}

# Scan data loads of a net, through buffers, inverters and delay cells, each
# with the number of inversions on its way
proc scan_loads {net {inversions 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst $inversions]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set inverting [string match sg13g2_inv* $master]
            set out [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out [expr {$inversions + $inverting}]]
            }
        }
    }
    return $loads
}

if {$check_stage eq "place"} {
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match "${spare_prefix}*" [$inst getName]]} continue
        if {$master in $scan_masters} { incr flops }
        if {[string match sg13g2_df* $master]} { fault "flop [$inst getName] has no scan" }
    }

    set chained 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
            fault "chain $chain has no scan_in"
            continue
        }
        set length 0
        set inverted 0
        set clocks {}
        set last ""
        set end ""
        while {$end eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fault "chain $chain has [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind what inversions
            set inverted [expr {($inverted + $inversions) % 2}]
            if {$kind eq "port"} {
                set end $what
                break
            }
            set last $what
            incr length
            lappend clocks [clock_port $what]
            if {$length > $flops || [set net [[$what findITerm Q] getNet]] eq "NULL"} {
                fault "chain $chain breaks at [$what getName]"
                break
            }
        }
        incr chained $length
        set clocks [lsort -unique $clocks]
        puts [format "Check: chain %d, %d flops, clock %s, ends at %s%s" $chain $length [join $clocks ,] $end \
                  [expr {$inverted ? ", inverted" : ""}]]
        if {$end ne "" && $end ne "scan_out\[$chain\]"} { fault "chain $chain ends at $end" }
        if {$length > $chain_most}                         { fault "chain $chain holds $length flops" }
        if {$clocks ne [list [lindex $chain_clocks $chain]]} { fault "chain $chain runs on clocks '$clocks'" }
        if {$last ne "" && [reset_port $last] ne ""}       { fault "chain $chain ends on the first stage of a synchronizer" }
    }
    if {$chained != $flops} { fault "the chains hold $chained of $flops scan flops" }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare is fixed, each input sits on a tie cell of its own island, every
# output but the ties' is open, and none is a chain's load
if {$check_stage eq "place"} {
    set islands [dict create]
    set spare_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${spare_prefix}*" $name]} continue
        incr spare_cells
        regexp "^${spare_prefix}(\\d+)_" $name -> island
        dict incr islands $island
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "spare $name is [$inst getPlacementStatus], not fixed" }
        if {$master ne $spare_flop_cell && ![$inst isDoNotTouch]} { fault "spare $name is not dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$master eq $spare_tie_cell} {
                if {$net eq "NULL"} { fault "spare tie $name drives no net" }
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { fault "spare $name/$pin drives [$net getName]" }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    set owner [[$driver getInst] getName]
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $spare_tie_cell && \
                        [string match "${spare_prefix}${island}_*" $owner]} { set tied 1 }
                }
            }
            if {!$tied} { fault "spare $name/$pin is not on a tie cell of island $island" }
        }
    }
    puts [format "Check: %d spare cells in %d islands" $spare_cells [dict size $islands]]
    if {[dict size $islands] != $spare_islands} { fault "[dict size $islands] spare islands, not $spare_islands" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
    error "check_floorplan: [llength $faults] faults in $check_db"
}
puts "Check: $check_db meets the floorplan and scan targets"

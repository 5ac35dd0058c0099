# ============================================================================
# spares.tcl  Spare-cell islands for metal-only fixes
# ============================================================================

# Island members, found again at any later stage by the name prefix
proc spare_insts {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} { lappend spares $inst }
    }
    return $spares
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Islands by tile
# ----------------------------------------------------------------------------

# Each tile gets islands in proportion to the cell area that the first
# placement put in it
proc spare_points {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign $::spare_tiles columns rows
    set tile_width  [expr {[$core dx] / double($columns)}]
    set tile_height [expr {[$core dy] / double($rows)}]

    set area  [dict create]
    set cells [dict create]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
        set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        set tile_area [expr {[dict exists $area "$column $row"] ? [dict get $area "$column $row"] : 0.0}]
        dict set area "$column $row" [expr {$tile_area + $cell_area}]
        dict lappend cells "$column $row" [list $x $y]
        set total [expr {$total + $cell_area}]
    }

    # Largest remainder of each tile's share of the cell area
    set counts [dict create]
    set remainders {}
    set placed 0
    dict for {tile tile_area} $area {
        set quota [expr {$::spare_dense_islands * $tile_area / $total}]
        dict set counts $tile [expr {int($quota)}]
        incr placed [expr {int($quota)}]
        lappend remainders [list $tile [expr {$quota - int($quota)}]]
    }
    foreach share [lsort -real -decreasing -index 1 $remainders] {
        if {$placed >= $::spare_dense_islands} break
        dict incr counts [lindex $share 0]
        incr placed
    }
    set largest [tcl::mathfunc::max {*}[dict values $area]]
    puts [format "Spares: %d tiles hold cells, the largest %.1f%% of the cell area" \
              [dict size $area] [expr {100 * $largest / $total}]]

    # A tile with several islands is cut into strips of equal cell count
    # across its longer side, and each island goes to its strip's median cell
    set points {}
    foreach tile [lsort -dictionary [dict keys $counts]] {
        set count [dict get $counts $tile]
        if {$count == 0} continue
        set axis [expr {$tile_width >= $tile_height ? 0 : 1}]
        set sorted [lsort -integer -index $axis [dict get $cells $tile]]
        set size [llength $sorted]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * $size / $count}]
            set last  [expr {($strip + 1) * $size / $count - 1}]
            set xs [lsort -integer [lmap cell [lrange $sorted $first $last] {lindex $cell 0}]]
            set ys [lsort -integer [lmap cell [lrange $sorted $first $last] {lindex $cell 1}]]
            set middle [expr {[llength $xs] / 2}]
            lappend points [list $tile [lindex $xs $middle] [lindex $ys $middle]]
        }
    }

    # The rest go, one by one, to the flop that lies farthest from every
    # island so far, which bounds the longest way from a flop to its spares
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} { lappend flops [$inst getLocation] }
    }
    set nearest [lrepeat [llength $flops] inf]
    set added {}
    for {set island 0} {$island < $::spare_reach_islands} {incr island} {
        set index 0
        set farthest 0
        set distance -1
        foreach flop $flops previous $nearest {
            lassign $flop fx fy
            foreach point [concat $points $added] {
                lassign $point - px py
                set previous [expr {min($previous, abs($fx - $px) + abs($fy - $py))}]
            }
            lset nearest $index $previous
            if {$previous > $distance} { set distance $previous; set farthest $index }
            incr index
        }
        set added [list [list reach {*}[lindex $flops $farthest]]]
        lappend points {*}$added
    }
    return $points
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# The islands are placed fixed (FIRM) and legal into the first placement's logic, so
# that the timing-driven placement packs the logic around them and no later
# legalization moves them. The inputs share tie cells of eight loads each,
# the outputs stay open, and the flop's clock and reset are tied low, so that
# no spare loads a clock or reset net or switches.
proc insert_spares {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set rows  [$block getRows]
    set site_width  [[[lindex $rows 0] getSite] getWidth]
    set row_height  [[[lindex $rows 0] getSite] getHeight]
    set row_width   [dbu $::spare_row_width]
    set halo        [dbu $::macro_halo]

    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # Members of one island, the tie cells last
    set members {}
    set inputs 0
    foreach {cell count} $::spare_set {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list $cell [string map {sg13g2_ {}} $cell]_$index]
            foreach mterm [[$db findMaster $cell] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
            }
        }
    }
    set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend members [list $::spare_tie_cell tie$tie]
    }
    set width 0
    set lines 1
    foreach member $members {
        set cell_width [[$db findMaster [lindex $member 0]] getWidth]
        if {$width + $cell_width > $row_width} { incr lines; set width 0 }
        incr width $cell_width
    }
    set height [expr {$lines * $row_height}]

    set island 0
    set inserted 0
    foreach point [spare_points] {
        lassign $point tile x y
        set name [format "%s%02d" $::spare_prefix $island]

        # Place on the grid, moved out of macro halos and other islands by the
        # shorter way
        set x [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
        for {set attempt 0} {$attempt < 50} {incr attempt} {
            set box [list $x $y [expr {$x + $row_width}] [expr {$y + $height}]]
            set blocked ""
            foreach keepout $keepouts {
                if {[overlaps $box $keepout]} { set blocked $keepout; break }
            }
            if {$blocked eq ""} break
            lassign $blocked bx0 by0 bx1 by1
            set best ""
            foreach move [list [list [expr {$bx0 - $row_width - $x}] 0] [list [expr {$bx1 - $x}] 0] \
                               [list 0 [expr {$by0 - $height - $y}]] [list 0 [expr {$by1 - $y}]]] {
                lassign $move dx dy
                set dx [expr {($dx < 0 ? -1 : 1) * int(ceil(abs($dx) / double($site_width))) * $site_width}]
                set dy [expr {($dy < 0 ? -1 : 1) * int(ceil(abs($dy) / double($row_height))) * $row_height}]
                set nx [expr {$x + $dx}]
                set ny [expr {$y + $dy}]
                if {$nx < [$core xMin] || $nx + $row_width > [$core xMax] || \
                    $ny < [$core yMin] || $ny + $height > [$core yMax]} continue
                # A move that clears every keep-out comes first, so that an
                # island between two halos does not go back and forth
                set length [expr {abs($dx) + abs($dy)}]
                set moved  [list $nx $ny [expr {$nx + $row_width}] [expr {$ny + $height}]]
                foreach keepout $keepouts {
                    if {[overlaps $moved $keepout]} { set length [expr {$length + 1e9}]; break }
                }
                if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $nx $ny] }
            }
            if {$best eq ""} { error "spares: no room for $name in tile $tile" }
            lassign $best length x y
        }
        if {$blocked ne ""} { error "spares: $name stays in a keep-out" }
        lappend keepouts $box

        # Cells, row by row
        set cursor_x $x
        set cursor_y $y
        set placed {}
        foreach member $members {
            lassign $member cell suffix
            set master [$db findMaster $cell]
            if {$cursor_x + [$master getWidth] > $x + $row_width} {
                set cursor_x $x
                incr cursor_y $row_height
            }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            set orient R0
            foreach row $rows {
                if {[lindex [$row getOrigin] 1] == $cursor_y} { set orient [$row getOrient]; break }
            }
            $inst setOrient $orient
            $inst setLocation $cursor_x $cursor_y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            incr cursor_x [$master getWidth]
        }

        # Every input on a tie cell of at most eight loads
        set loads {}
        set tie_cells {}
        foreach inst $placed {
            if {[[$inst getMaster] getName] eq $::spare_tie_cell} { lappend tie_cells $inst; continue }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
        }
        set first 0
        foreach tie_inst $tie_cells {
            # a net may not share its name with an instance in the netlist
            set net [odb::dbNet_create $block [$tie_inst getName]_low]
            [$tie_inst findITerm L_LO] connect $net
            foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_loads - 1}]] {
                $iterm connect $net
            }
            incr first $::spare_tie_loads
            $net setDoNotTouch 1
        }

        # The flop stays free of dont_touch, which stops the clock tree builder
        foreach inst $placed {
            if {[[$inst getMaster] getName] ne $::spare_flop_cell} { $inst setDoNotTouch 1 }
        }
        incr inserted [llength $placed]
        incr island
    }
    global_connect
    puts [format "Spares: %d islands, %d cells, %d inputs tied on %d tie cells each" \
              $island $inserted $inputs $ties]
}

# ----------------------------------------------------------------------------
# Table and distances
# ----------------------------------------------------------------------------

# Every spare with its cell, place and island, and for each cell type the
# largest distance from a flop of the design to the nearest spare of that type
proc write_spares {file} {
    set block [ord::get_db_block]
    set by_type [dict create]
    set out [open $file w]
    puts $out "name,cell,x_um,y_um,island,status"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        regexp "^${::spare_prefix}(\\d+)_" $name -> island
        puts $out [format "%s,%s,%.2f,%.2f,%s,%s" $name $cell [um $x] [um $y] $island [$inst getPlacementStatus]]
        if {$cell ne $::spare_tie_cell} { dict lappend by_type $cell [list $x $y] }
    }
    close $out

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} { lappend flops [$inst getLocation] }
    }
    set distances [open [file rootname $file]_distances.txt w]
    puts $distances [format "%-20s %7s %12s" cell spares "largest um"]
    dict for {cell places} $by_type {
        set largest 0
        foreach flop $flops {
            lassign $flop fx fy
            set nearest ""
            foreach place $places {
                lassign $place sx sy
                set length [expr {abs($fx - $sx) + abs($fy - $sy)}]
                if {$nearest eq "" || $length < $nearest} { set nearest $length }
            }
            set largest [expr {max($largest, $nearest)}]
        }
        puts $distances [format "%-20s %7d %12.1f" $cell [llength $places] [um $largest]]
    }
    close $distances
    puts [read [set in [open [file rootname $file]_distances.txt]]][close $in]
}

# ----------------------------------------------------------------------------
# Keeping
# ----------------------------------------------------------------------------

# A DEF carries no dont_touch, so a stage that reads one marks the spares and
# their tie nets again
proc keep_spares {} {
    set count 0
    foreach inst [spare_insts] {
        if {[[$inst getMaster] getName] eq $::spare_flop_cell} continue
        $inst setDoNotTouch 1
        incr count
        if {[[$inst getMaster] getName] eq $::spare_tie_cell} {
            [[$inst findITerm L_LO] getNet] setDoNotTouch 1
        }
    }
    if {$count == 0} { error "spares: the design holds no spare cell" }
    return $count
}

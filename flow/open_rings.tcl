# ============================================================================
# open_rings.tcl  Rings of signal wire closed through pin metal
# ============================================================================

# The router opens rings of its own wire only. Where two of its vias land on
# one cell pin and a jog joins them, the pin's metal closes a ring that the
# router keeps, so such nets are mended here by editing their wire.

namespace eval pin_rings {
    variable end_decode [set odb::dbWireDecoder_END_DECODE]
    variable operations {}
    foreach name {PATH JUNCTION POINT POINT_EXT VIA TECH_VIA RECT RULE} {
        dict set operations [set odb::dbWireDecoder_$name] $name
    }
}

# ----------------------------------------------------------------------------
# Wire read into pieces
# ----------------------------------------------------------------------------

# Pieces of a net's wire, each one of:
#   segment LAYER X1 Y1 X2 Y2 EXT1 EXT2 TYPE RULE ORIGIN
#   via     VIA TECH BOTTOM TOP X Y TYPE RULE
#   rect    LAYER X Y DX1 DY1 DX2 DY2 TYPE RULE
# A segment is cut at every point of its layer that lies on it, and ORIGIN
# numbers the segment that it was cut from. A wire with virtual or short
# paths, or with terminals in its data, gives an empty list.
proc pin_rings::read_wire {wire} {
    variable end_decode
    variable operations
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items    {}
    set layer    ""
    set last     {}
    set last_ext ""
    set rule     NULL
    while {[set op [$decoder next]] != $end_decode} {
        set operation [expr {[dict exists $operations $op] ? [dict get $operations $op] : "OTHER"}]
        switch -- $operation {
            PATH {
                set layer [[$decoder getLayer] getName]
                set type  [$decoder getWireType]
                set rule  NULL
                set last  {}
            }
            JUNCTION {
                set layer [[$decoder getLayer] getName]
                set type  [$decoder getWireType]
                set rule  NULL
                set last  $junction([$decoder getJunctionValue])
                set last_ext ""
            }
            POINT - POINT_EXT {
                if {$operation eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set ext ""
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $last] == 2 && $last ne [list $x $y]} {
                    lappend items [list segment $layer {*}$last $x $y $last_ext $ext $type $rule]
                }
                set last     [list $x $y]
                set last_ext $ext
                set junction([$decoder getJunctionId]) $last
            }
            VIA - TECH_VIA {
                if {$operation eq "VIA"} {
                    set via  [$decoder getVia]
                    set tech 0
                } else {
                    set via  [$decoder getTechVia]
                    set tech 1
                }
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                lappend items [list via $via $tech $bottom $top {*}$last $type $rule]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set last_ext ""
                set junction([$decoder getJunctionId]) $last
            }
            RECT {
                lappend items [list rect $layer {*}$last {*}[$decoder getRect] $type $rule]
            }
            # A path's rule follows it as an operation of its own
            RULE {
                set rule [$decoder getRule]
            }
            default {
                return {}
            }
        }
    }

    # Stops of each layer, by column and by row
    foreach item $items {
        foreach point [ends $item] {
            lassign $point layer x y
            lappend column($layer,$x) $y
            lappend row($layer,$y) $x
        }
    }

    # Crossings on one layer
    set vertical   {}
    set horizontal {}
    foreach item $items {
        lassign $item kind layer x1 y1 x2 y2
        if {$kind ne "segment"} continue
        if {$x1 == $x2} { lappend vertical $item } else { lappend horizontal $item }
    }
    foreach segment $vertical {
        lassign $segment kind layer x y1 x2 y2
        foreach other $horizontal {
            lassign $other kind other_layer u1 v u2
            if {$other_layer ne $layer} continue
            if {$x > min($u1, $u2) && $x < max($u1, $u2) && $v > min($y1, $y2) && $v < max($y1, $y2)} {
                lappend column($layer,$x) $v
                lappend row($layer,$v) $x
            }
        }
    }

    # Segments cut at the stops
    set units {}
    set origin 0
    foreach item $items {
        if {[lindex $item 0] ne "segment"} {
            lappend units $item
            continue
        }
        lassign $item kind layer x1 y1 x2 y2 ext1 ext2 type rule
        if {$x1 == $x2} {
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            set cuts [list $low $high]
            foreach y $column($layer,$x1) {
                if {$y > $low && $y < $high} { lappend cuts $y }
            }
            set points {}
            foreach y [lsort -integer -unique $cuts] { lappend points [list $x1 $y] }
        } else {
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            set cuts [list $low $high]
            foreach x $row($layer,$y1) {
                if {$x > $low && $x < $high} { lappend cuts $x }
            }
            set points {}
            foreach x [lsort -integer -unique $cuts] { lappend points [list $x $y1] }
        }
        foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
            set start_ext [expr {$first eq [list $x1 $y1] ? $ext1 : ($first eq [list $x2 $y2] ? $ext2 : "")}]
            set end_ext   [expr {$second eq [list $x1 $y1] ? $ext1 : ($second eq [list $x2 $y2] ? $ext2 : "")}]
            lappend units [list segment $layer {*}$first {*}$second $start_ext $end_ext $type $rule $origin]
        }
        incr origin
    }
    return $units
}

# Pin shapes as NAME LAYER X1 Y1 X2 Y2
proc pin_rings::pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer eq "NULL"} continue
            lappend shapes [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend shapes [list "PIN [$bterm getName]" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Graph of a net
# ----------------------------------------------------------------------------

# End points as LAYER X Y
proc pin_rings::ends {unit} {
    switch -- [lindex $unit 0] {
        segment {
            lassign $unit kind layer x1 y1 x2 y2
            return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        }
        via {
            lassign $unit kind via tech bottom top x y
            return [list [list $bottom $x $y] [list $top $x $y]]
        }
        default {
            lassign $unit kind layer x y
            return [list [list $layer $x $y]]
        }
    }
}

proc pin_rings::indices {units} {
    set indices {}
    for {set index 0} {$index < [llength $units]} {incr index} { lappend indices $index }
    return $indices
}

proc pin_rings::length {unit} {
    if {[lindex $unit 0] ne "segment"} { return 0 }
    lassign $unit kind layer x1 y1 x2 y2
    expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

# Pin under a point, or the point
proc pin_rings::node {point shapes} {
    lassign $point layer x y
    foreach shape $shapes {
        lassign $shape name shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return [list pin $name]
        }
    }
    return $point
}

# Segment wholly on a pin's metal
proc pin_rings::covered {unit name shapes} {
    lassign $unit kind layer x1 y1 x2 y2
    set spans {}
    foreach shape $shapes {
        lassign $shape shape_name shape_layer u1 v1 u2 v2
        if {$shape_name ne $name || $shape_layer ne $layer} continue
        if {$x1 == $x2 && $u1 <= $x1 && $x1 <= $u2} { lappend spans [list $v1 $v2] }
        if {$y1 == $y2 && $v1 <= $y1 && $y1 <= $v2} { lappend spans [list $u1 $u2] }
    }
    if {$x1 == $x2} {
        set low [expr {min($y1, $y2)}]
        set high [expr {max($y1, $y2)}]
    } else {
        set low [expr {min($x1, $x2)}]
        set high [expr {max($x1, $x2)}]
    }
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reach} break
        set reach [expr {max($reach, $end)}]
    }
    expr {$reach >= $high}
}

proc pin_rings::root {parents_name node} {
    upvar 1 $parents_name parents
    while {[info exists parents($node)] && $parents($node) ne $node} {
        set node $parents($node)
    }
    return $node
}

# Rings, and separate groups of pins, with pin metal as wire
proc pin_rings::count {units live shapes} {
    set rings 0
    foreach index $live {
        set unit [lindex $units $index]
        if {[lindex $unit 0] eq "rect"} continue
        lassign [ends $unit] first second
        set start [node $first $shapes]
        set end   [node $second $shapes]
        if {$start eq $end} {
            if {[lindex $start 0] ne "pin" || [lindex $unit 0] eq "via"} continue
            if {[covered $unit [lindex $start 1] $shapes]} continue
            incr rings
            continue
        }
        set start [root parents $start]
        set end   [root parents $end]
        if {$start eq $end} {
            incr rings
        } else {
            set parents($start) $end
        }
    }
    set groups {}
    foreach shape $shapes {
        lappend groups [root parents [list pin [lindex $shape 0]]]
    }
    return [list $rings [llength [lsort -unique $groups]]]
}

# A piece that ends nowhere, or whose group of wire touches fewer than two
# pins, joins nothing and is taken out, and a rect goes with the last piece
# at its point. Pieces in keep stay.
proc pin_rings::prune {units live shapes keep} {
    while 1 {
        set taken {}
        array unset degree
        array unset parents
        array unset pins
        foreach index $live {
            set unit [lindex $units $index]
            if {[lindex $unit 0] eq "rect"} continue
            foreach point [ends $unit] { incr degree($point) }
            lassign [ends $unit] first second
            set first  [root parents $first]
            set second [root parents $second]
            if {$first ne $second} { set parents($first) $second }
        }
        foreach index $live {
            set unit [lindex $units $index]
            if {[lindex $unit 0] eq "rect"} continue
            foreach point [ends $unit] {
                set node [node $point $shapes]
                if {[lindex $node 0] eq "pin"} {
                    set top [root parents $point]
                    if {![info exists pins($top)] || [lindex $node 1] ni $pins($top)} {
                        lappend pins($top) [lindex $node 1]
                    }
                }
            }
        }
        foreach index $live {
            if {$index in $keep} continue
            set unit [lindex $units $index]
            if {[lindex $unit 0] eq "rect"} {
                if {![info exists degree([lindex [ends $unit] 0])]} { lappend taken $index }
                continue
            }
            set top [root parents [lindex [ends $unit] 0]]
            if {![info exists pins($top)] || [llength $pins($top)] < 2} {
                lappend taken $index
                continue
            }
            foreach point [ends $unit] {
                if {$degree($point) == 1 && [lindex [node $point $shapes] 0] ne "pin"} {
                    lappend taken $index
                    break
                }
            }
        }
        if {$taken eq {}} { return $live }
        set live [lmap index $live { expr {$index in $taken ? [continue] : $index} }]
    }
}

# Separate groups of wire alone
proc pin_rings::wire_groups {units live} {
    set groups {}
    foreach index $live {
        set unit [lindex $units $index]
        if {[lindex $unit 0] eq "rect"} continue
        lassign [ends $unit] first second
        set first  [root parents $first]
        set second [root parents $second]
        if {$first ne $second} { set parents($first) $second }
    }
    foreach index $live {
        set unit [lindex $units $index]
        if {[lindex $unit 0] eq "rect"} continue
        lappend groups [root parents [lindex [ends $unit] 0]]
    }
    llength [lsort -unique $groups]
}

# ----------------------------------------------------------------------------
# Choice of the piece to take out
# ----------------------------------------------------------------------------

# Every via or segment with an end on pin metal is tried, and a try counts
# if the rings fall and the pins stay joined. The one that leaves the fewest
# groups of wire wins, so that no current has to pass through a pin's metal
# where wire can carry it, and then the one that takes the least away.
proc pin_rings::best_cut {units live shapes keep} {
    lassign [count $units $live $shapes] rings groups
    set best {}
    foreach index $live {
        set unit [lindex $units $index]
        if {[lindex $unit 0] eq "rect" || $index in $keep} continue
        set on_pin 0
        foreach point [ends $unit] {
            if {[lindex [node $point $shapes] 0] eq "pin"} { set on_pin 1 }
        }
        if {!$on_pin} continue
        set left [prune $units [lsearch -all -inline -not -exact $live $index] $shapes $keep]
        lassign [count $units $left $shapes] rings_left groups_left
        if {$rings_left >= $rings || $groups_left > $groups} continue
        set taken [lmap other $live { expr {$other in $left ? [continue] : $other} }]
        set removed 0
        foreach other $taken { incr removed [length [lindex $units $other]] }
        set score [list [wire_groups $units $left] [llength $taken] $removed $index]
        if {$best eq {} || [compare $score [lrange $best 0 3]] < 0} {
            set best [list {*}$score $left]
        }
    }
    return $best
}

proc pin_rings::compare {first second} {
    foreach a $first b $second {
        if {$a < $b} { return -1 }
        if {$a > $b} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Wire written back
# ----------------------------------------------------------------------------

# Touching pieces of one segment are written as one
proc pin_rings::write_wire {wire units live} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tech [ord::get_db_tech]
    set done {}
    foreach index $live {
        set unit [lindex $units $index]
        switch -- [lindex $unit 0] {
            segment {
                set origin [lindex $unit end]
                if {$origin in $done} continue
                lappend done $origin
                set run {}
                foreach other $live {
                    set piece [lindex $units $other]
                    if {[lindex $piece 0] eq "segment" && [lindex $piece end] == $origin} { lappend run $piece }
                }
                foreach piece [merge_pieces $run] {
                    lassign $piece kind layer x1 y1 x2 y2 ext1 ext2 type rule
                    open_path $encoder [$tech findLayer $layer] $type $rule
                    if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
                    if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
                }
            }
            via {
                lassign $unit kind via is_tech bottom top x y type rule
                open_path $encoder [$tech findLayer $bottom] $type $rule
                $encoder addPoint $x $y
                if {$is_tech} { $encoder addTechVia $via } else { $encoder addVia $via }
            }
            rect {
                lassign $unit kind layer x y dx1 dy1 dx2 dy2 type rule
                open_path $encoder [$tech findLayer $layer] $type $rule
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

proc pin_rings::open_path {encoder layer type rule} {
    if {$rule eq "NULL"} {
        $encoder newPath $layer $type
    } else {
        $encoder newPath $layer $type $rule
    }
}

# Runs of touching pieces
proc pin_rings::merge_pieces {pieces} {
    set sorted [lsort -command [list apply {{a b} {
        pin_rings::compare [lrange $a 2 3] [lrange $b 2 3]
    }}] $pieces]
    set runs {}
    set run {}
    foreach piece $sorted {
        if {$run ne {} && [lrange $run 4 5] eq [lrange $piece 2 3]} {
            set run [lreplace $run 4 5 {*}[lrange $piece 4 5]]
            set run [lreplace $run 7 7 [lindex $piece 7]]
        } else {
            if {$run ne {}} { lappend runs $run }
            set run $piece
        }
    }
    if {$run ne {}} { lappend runs $run }
    return $runs
}

# ----------------------------------------------------------------------------
# Every signal net
# ----------------------------------------------------------------------------

# Returns the rings left on the signal nets, rings of wire alone included
proc open_pin_rings {} {
    set left   0
    set opened 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
        set units [pin_rings::read_wire $wire]
        set name  [$net getName]
        if {$units eq {}} {
            puts "Rings: $name has a wire form that is not read, left as it is"
            continue
        }
        set shapes [pin_rings::pin_shapes $net]
        set live   [pin_rings::indices $units]
        lassign [pin_rings::count $units $live $shapes] rings groups
        if {$rings == 0} continue

        # Loose ends that the router left stay as they are
        set held [pin_rings::prune $units $live $shapes {}]
        set keep [lmap index $live { expr {$index in $held ? [continue] : $index} }]
        set start $live
        while {$rings > 0 && [set cut [pin_rings::best_cut $units $live $shapes $keep]] ne {}} {
            set live [lindex $cut end]
            lassign [pin_rings::count $units $live $shapes] rings
        }
        if {$live ne $start} {
            foreach index $start {
                if {$index in $live} continue
                set unit [lindex $units $index]
                switch -- [lindex $unit 0] {
                    via     { set what "[[lindex $unit 1] getName] at [lrange $unit 5 6]" }
                    segment { set what "[lindex $unit 1] from [lrange $unit 2 3] to [lrange $unit 4 5]" }
                    rect    { set what "[lindex $unit 1] patch at [lrange $unit 2 3]" }
                }
                puts "Rings: $name loses $what"
            }
            pin_rings::write_wire $wire $units $live
            incr opened
        }

        # Net read back and counted again
        set units [pin_rings::read_wire $wire]
        lassign [pin_rings::count $units [pin_rings::indices $units] $shapes] rings groups_after
        if {$groups_after > $groups} {
            error "Rings: $name falls into $groups_after groups of pins after the edit, $groups before"
        }
        if {$rings > 0} { puts "Rings: $name keeps $rings rings" }
        incr left $rings
    }
    puts "Rings: $opened nets opened, $left rings left"
    return $left
}

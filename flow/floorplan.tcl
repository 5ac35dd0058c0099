# ============================================================================
# floorplan.tcl  Outline, macros, pins, scan flops and power grid
# ============================================================================

source flow/setup.tcl
load_netlist $build/synth.v
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Scan flops are swapped in after this step, so their extra area is counted
# here from each flop's scan twin
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set netlist_utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $scan_area $macro_area $core_width $core_height [expr {100 * $netlist_utilization}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the cells' grid: sites of 0.48 um and rows of 3.78 um
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each row of the macro table is found by master and instance name,
# whatever the separator that synthesis gave the hierarchy
proc find_macro {name master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst_name [$inst getName]
        if {[string match "*$name.u_macro" $inst_name] || [string match "*$name/u_macro" $inst_name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $name"
    }
    return [lindex $found 0]
}

# The macros at the ends of each edge go first, and their neighbours follow
# at the macro spacing, rounded to the site grid
set rows    [lmap {name kind edge place orient} $macro_plan {list $name $kind $edge $place $orient}]
set ordered [concat [lsearch -all -inline -glob -index 3 $rows *_end] [lsearch -all -inline -glob -index 3 $rows *_next]]
set west_cursor(north) $core_x0
set west_cursor(south) $core_x0
set east_cursor(north) $core_x1
set east_cursor(south) $core_x1
set macros {}
foreach row $ordered {
    lassign $row name kind edge place orient
    set inst   [find_macro $name [set $kind]]
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]

    switch $place {
        west_end - west_next {
            set x [expr {$core_x0 + ceil(($west_cursor($edge) - $core_x0) / $site_width) * $site_width}]
            set west_cursor($edge) [expr {$x + $width + $macro_spacing}]
        }
        east_end - east_next {
            set x [expr {$core_x0 + floor(($east_cursor($edge) - $width - $core_x0) / $site_width) * $site_width}]
            set east_cursor($edge) [expr {$x - $macro_spacing}]
        }
    }
    set y [expr {$edge eq "north" ? $core_y1 - $height : $core_y0}]

    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict set macros $name [list $inst $edge $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "Macro: %-12s %-32s %s %5s at %8.2f %8.2f" $name [$inst getName] $edge $orient $x $y]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Halo round each macro, clipped to the core
dict for {name entry} $macros {
    lassign $entry inst edge x0 y0 x1 y1
    odb::dbBlockage_create $block \
        [dbu [expr {max($core_x0, $x0 - $macro_halo)}]] [dbu [expr {max($core_y0, $y0 - $macro_halo)}]] \
        [dbu [expr {min($core_x1, $x1 + $macro_halo)}]] [dbu [expr {min($core_y1, $y1 + $macro_halo)}]]
}

# The narrow channels between neighbouring macros take no cells, since their
# mouths would crowd the routes
foreach edge {north south} {
    set row {}
    dict for {name entry} $macros {
        if {[lindex $entry 1] eq $edge} { lappend row [lrange $entry 2 5] }
    }
    set row [lsort -real -index 0 $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {[lindex $right 0] - [lindex $left 2] > 2 * $macro_spacing} continue
        odb::dbBlockage_create $block [dbu [lindex $left 2]] [dbu [lindex $left 1]] \
                                      [dbu [lindex $right 0]] [dbu [lindex $left 3]]
    }
}

# ----------------------------------------------------------------------------
# Pins, scan flops and power grid
# ----------------------------------------------------------------------------

source flow/pins.tcl
source flow/scan_insert.tcl
source flow/pdn.tcl

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def

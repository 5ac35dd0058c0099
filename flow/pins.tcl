# ============================================================================
# pins.tcl  Pin sides, clear of the macros along each edge
# ============================================================================

# Once the block is frozen its pins stand where doc/pin_order.csv puts them,
# so that a later netlist cannot move them. The sides and spans below placed
# them at the first freeze and serve a block without that file.
set pin_order_file doc/pin_order.csv
if {[file exists $pin_order_file]} {
    set placed 0
    set file [open $pin_order_file]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
        lassign [split $line ,] edge order name direction layer x y
        set size [expr {$layer eq $pin_layer_vertical ? {0.2 0.72} : {0.72 0.2}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr placed
    }
    close $file
    set ports [llength [lsearch -all -inline -not [lmap port [get_ports *] {get_full_name $port}] {V[DS][DS]}]]
    if {$placed != $ports} { error "pins: $pin_order_file places $placed of $ports ports" }
    puts "Pins: $placed placed from $pin_order_file"
    return
}

set die    [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set edge_length [dict create north $die_x1 south $die_x1 west $die_y1 east $die_y1]

# Spans of each edge that a flush macro covers, halo included
set covered [dict create north {} south {} west {} east {}]
dict for {name entry} $macros {
    lassign $entry inst edge x0 y0 x1 y1
    dict lappend covered $edge [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
    if {abs($x0 - $core_x0) < $site_width} {
        dict lappend covered west [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
    if {abs($x1 - $core_x1) < $site_width} {
        dict lappend covered east [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}

# The longest stretch of each edge that no macro covers takes its pins
set side_name [dict create north top south bottom west left east right]
foreach {edge patterns} $pin_plan {
    set best  {0 0}
    set start 0.0
    foreach span [lsort -real -index 0 [dict get $covered $edge]] {
        lassign $span from to
        if {$from - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $from] }
        set start [expr {max($start, $to)}]
    }
    if {[dict get $edge_length $edge] - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start [dict get $edge_length $edge]]
    }

    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set region [format "%s:%.2f-%.2f" [dict get $side_name $edge] {*}$best]
    puts "Pins: [llength $names] on $region"
    set_io_pin_constraint -pin_names $names -region $region

    # Each bus keeps its bits together and in order along the edge
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus [list $bit $name] }
    }
    dict for {bus bits} $buses {
        set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

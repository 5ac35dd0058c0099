# ============================================================================
# eco_swap.tcl  Banned cells replaced on the frozen layout
# ============================================================================

source flow/eco_setup.tcl

# The frozen routed layout, read at the updated technology, and timed with
# the frozen kit's slow Liberty and the frozen level's own slow parasitics.
# The updated Liberty lacks the banned cells, which it would leave untimed
# without a word.
foreach lib $frozen_slow_libs { read_liberty $lib }
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $frozen_build/final.def

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $frozen_build/5_final_slow.spef

set block [ord::get_db_block]
source flow/spares.tcl
keep_spares

# ----------------------------------------------------------------------------
# Critical inputs
# ----------------------------------------------------------------------------

# The input of each banned instance with the worst setup slack. Pins of equal
# slack, unconstrained ones among them, go in the order A1, A2, B1, B2, C1.
set aoi_cells {sg13g2_a22oi_1 sg13g2_a221oi_1}
set critical [dict create]
set critical_report [open $reports/eco_swap_critical.txt w]
foreach cell [get_cells -filter "ref_name == sg13g2_a22oi_1 || ref_name == sg13g2_a221oi_1"] {
    set slacks [dict create]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        dict set slacks [get_property $pin lib_pin_name] [expr {[string is double -strict $slack] ? $slack : 1e30}]
    }
    set worst_pin ""
    foreach pin_name {A1 A2 B1 B2 C1} {
        if {![dict exists $slacks $pin_name]} continue
        if {$worst_pin eq "" || [dict get $slacks $pin_name] < [dict get $slacks $worst_pin]} {
            set worst_pin $pin_name
        }
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set critical $name $worst_pin
    puts $critical_report [format "%-60s %-16s %-3s %9.3f" $name [get_property $cell ref_name] \
                               $worst_pin [dict get $slacks $worst_pin]]
}
close $critical_report

remove_fillers
connect_supplies

set cells_before  [placed_cells]
set nets_before   [net_terms]
set banned_before [banned_count]

# ----------------------------------------------------------------------------
# Replacements
# ----------------------------------------------------------------------------

# Each banned AND-OR-invert becomes an output gate with one or two helpers.
# The critical input's pair takes the output gate's direct inputs, the
# critical pin on A1, so that a ripple chain passes one gate a bit; the other
# inputs go through the helpers:
#   a22oi,  A or B critical   a21oi(critical pair, and2(other pair))
#   a221oi, A or B critical   a21oi(critical pair, a21o(other pair, C1))
#   a221oi, C1 critical       nor3(and2(A1, A2), and2(B1, B2), C1)
# C1 takes the nor3's C, its fastest input in the slow Liberty.
proc decomposition {master critical} {
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1 C1 {}} $critical]
    set other   [expr {[string index $critical 0] eq "A" ? {B1 B2} : {A1 A2}}]
    if {$master eq "sg13g2_a22oi_1"} {
        return [list a sg13g2_a21oi_1 [list A1 $critical A2 $partner B1 n Y Y] \
                     b sg13g2_and2_1  [list A [lindex $other 0] B [lindex $other 1] X n]]
    }
    if {$critical eq "C1"} {
        return [list a sg13g2_nor3_1  {A n B m C C1 Y Y} \
                     b sg13g2_and2_1  {A A1 B A2 X n} \
                     c sg13g2_and2_1  {A B1 B B2 X m}]
    }
    return [list a sg13g2_a21oi_1 [list A1 $critical A2 $partner B1 n Y Y] \
                 b sg13g2_a21o_1  [list A1 [lindex $other 0] A2 [lindex $other 1] B1 C1 X n]]
}

# The new names are fixed, NAME_eco_a (the output gate), NAME_eco_b and
# NAME_eco_c (the helpers), NAME_eco_n and NAME_eco_m (the nets between
# them), because other checks find the replacements of each banned instance
# NAME by them
proc replace_banned {inst gates} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set name  [$inst getName]
    set links [dict create]

    # Side by side where the banned cell stood, in its row's orientation
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach {suffix master pins} $gates {
        set cell [odb::dbInst_create $block [$db findMaster $master] "${name}_eco_$suffix"]
        foreach {pin source} $pins {
            if {$source in {n m}} {
                if {![dict exists $links $source]} {
                    dict set links $source [odb::dbNet_create $block "${name}_eco_$source"]
                }
                set net [dict get $links $source]
            } else {
                set net [[$inst findITerm $source] getNet]
            }
            if {$net ne "NULL"} { [$cell findITerm $pin] connect $net }
        }
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    odb::dbInst_destroy $inst
}

set replaced [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $aoi_cells} continue
    set pin [dict get $critical [$inst getName]]
    replace_banned $inst [decomposition $master $pin]
    dict incr replaced "$master [string index $pin 0] critical"
}
connect_supplies

# Any other banned cell has no replacement here
set banned_after [banned_count]
if {$banned_after > 0} {
    error "eco_swap: $banned_after banned instances have no replacement"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

legalize_changed $cells_before

set cells_after [placed_cells]
set changes [compare_cells $cells_before $cells_after]
set touched [touched_nets $cells_before $nets_before]
write_list $build/eco_touched_swap.txt $touched

set summary [open $reports/eco_swap.txt w]
puts $summary [format "%-38s %d" "banned before" $banned_before]
foreach key [lsort [dict keys $replaced]] {
    puts $summary [format "%-38s %d" "replaced $key" [dict get $replaced $key]]
}
puts $summary [format "%-38s %d" "banned after" $banned_after]
puts $summary [format "%-38s %d" "instances before" [dict size $cells_before]]
puts $summary [format "%-38s %d" "instances after" [dict size $cells_after]]
dict for {kind count} $changes {
    puts $summary [format "%-38s %d" "instances $kind" $count]
}
puts $summary [format "%-38s %d" "nets touched" [llength $touched]]
close $summary
puts [read [set file [open $reports/eco_swap.txt]]][close $file]

write_db  $build/1_swap.odb
write_def $build/1_swap.def

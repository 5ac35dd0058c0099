# ============================================================================
# eco_swap.tcl  Banned cells replaced on the frozen layout
# ============================================================================

source flow/eco_setup.tcl

# The frozen routed layout, read at the updated technology. No Liberty is
# loaded yet: the updated one lacks the banned cells, which it would leave
# untimed without a word.
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $frozen_build/final.def

set block [ord::get_db_block]
set db    [ord::get_db]
remove_fillers
connect_supplies

set cells_before [placed_cells]
set nets_before  [net_terms]
set banned_before [banned_count]

# ----------------------------------------------------------------------------
# Replacements
# ----------------------------------------------------------------------------

# Each banned AND-OR-invert becomes an a21oi on the A inputs whose B1 is
# driven by a helper gate on the other inputs:
#   a22oi  !(A1&A2 | B1&B2)      = a21oi(A1, A2, and2(B1, B2))
#   a221oi !(A1&A2 | B1&B2 | C1) = a21oi(A1, A2, a21o(B1, B2, C1))
# Helper table: banned cell, helper cell, helper pin and the banned pin it takes
set aoi_master [$db findMaster sg13g2_a21oi_1]
set helpers {
    sg13g2_a22oi_1  {sg13g2_and2_1 {A B1 B B2}}
    sg13g2_a221oi_1 {sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1}}
}

# The new names are fixed, NAME_eco_a (the a21oi), NAME_eco_b (the helper)
# and NAME_eco_n (the net between them), because other checks find the
# replacements of each banned instance NAME by them
proc replace_banned {inst helper_master helper_pins} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set aoi    [odb::dbInst_create $block $::aoi_master "${name}_eco_a"]
    set helper [odb::dbInst_create $block $helper_master "${name}_eco_b"]
    set link   [odb::dbNet_create $block "${name}_eco_n"]

    foreach pin {A1 A2 Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$aoi findITerm $pin] connect $net }
    }
    [$aoi findITerm B1] connect $link
    foreach {pin from} $helper_pins {
        set net [[$inst findITerm $from] getNet]
        if {$net ne "NULL"} { [$helper findITerm $pin] connect $net }
    }
    [$helper findITerm X] connect $link

    # Side by side where the banned cell stood, in its row's orientation
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach cell [list $aoi $helper] {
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
    if {[dict exists $helpers $master]} {
        lassign [dict get $helpers $master] helper_name helper_pins
        replace_banned $inst [$db findMaster $helper_name] $helper_pins
        dict incr replaced $master
    }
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
puts $summary [format "%-28s %d" "banned before" $banned_before]
dict for {master count} $replaced {
    puts $summary [format "%-28s %d" "replaced $master" $count]
}
puts $summary [format "%-28s %d" "banned after" $banned_after]
puts $summary [format "%-28s %d" "instances before" [dict size $cells_before]]
puts $summary [format "%-28s %d" "instances after" [dict size $cells_after]]
dict for {kind count} $changes {
    puts $summary [format "%-28s %d" "instances $kind" $count]
}
puts $summary [format "%-28s %d" "nets touched" [llength $touched]]
close $summary
puts [read [set file [open $reports/eco_swap.txt]]][close $file]

write_db  $build/1_swap.odb
write_def $build/1_swap.def

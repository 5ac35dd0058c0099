# ============================================================================
# held_driver_weak.tcl  Bad held nets: one driver weak, one rule lost
# ============================================================================

# The first listed driver goes back to drive 1, as the repairs left them in
# release 1.4, and the second listed net loses the spacing rule. Only the
# loaded copy is changed.
set in [open $held_list]
gets $in
lassign [split [gets $in] \t] first_driver
lassign [split [gets $in] \t] - - second_net
close $in

set inst [[ord::get_db_block] findInst $first_driver]
set weak [[ord::get_db] findMaster [regsub {_\d+$} [[$inst getMaster] getName] _1]]
$inst swapMaster $weak
[[ord::get_db_block] findNet $second_net] setNonDefaultRule NULL
puts "Case: $first_driver made [$weak getName], rule dropped from $second_net"

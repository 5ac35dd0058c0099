# ============================================================================
# scan_insert.tcl  Swap every flop for its scan twin
# ============================================================================

# The router's own scan replacement fails once the power grid exists, so the
# flops are swapped here by database edits, ahead of the grid. Each twin keeps
# the flop's name and connections, and its scan enable joins scan_en. The scan
# data pins stay open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain] > 0} {
    error "scan_insert: [llength $plain] flops left without scan, such as [lindex $plain 0]"
}

# ============================================================================
# picture.tcl  Layout picture of a stage's DEF
# ============================================================================

source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A picture of the macros and one kind of cell alone, such as the spare
# islands, since no selection can be drawn without the GUI. The other cells
# are taken out of this session's copy only.
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match $::env(PICTURE_ONLY) [$inst getName]]} continue
        odb::dbInst_destroy $inst
    }
}

# Cells, macros, pins and blockages, without the supply wires, and without
# any wire when one kind of cell is drawn alone
set options {Nets/Power false Nets/Ground false Misc/Instances/Names true}
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
    lappend options Nets/Signal false Nets/Clock false
}
set arguments {}
foreach {option value} $options {
    lappend arguments -display_option [list $option $value]
}
save_image -width 1600 {*}$arguments $::env(PICTURE_PNG)

# ============================================================================
# picture.tcl  Layout picture of a stage's DEF
# ============================================================================

source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and blockages, without the supply wires
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $::env(PICTURE_PNG)

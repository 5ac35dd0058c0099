# ============================================================================
# rings_case.tcl  Rings of the loops case opened by the route stage's step
# ============================================================================

# The loops case holds one ring closed through a diode's pin, of the form
# that the router leaves, and one ring of wire alone. The route stage's step
# must open the first, keep the pins joined, and leave the second, which is
# the router's own to open.
read_lef $::env(RINGS_TECH_LEF)
read_lef $::env(RINGS_CELL_LEF)
read_def $::env(RINGS_DEF)
source flow/open_rings.tcl
set left [open_pin_rings]
write_def $::env(RINGS_OUT)
puts "Rings case: $left rings left"

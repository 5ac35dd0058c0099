# ============================================================================
# clock.tcl  Clock trees, early SRAM clocks and repair at both corners
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/held_drivers.tcl
load_stage_corners $build/2_place.odb
read_constraints

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Rising-edge arrival of clk at a pin, midway between early and late; empty
# where the pin carries the inverted clock
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave clk while the trees are built, so that the
# builder does not balance them with the registers. A_BIST_CLK goes with
# A_CLK, because the Liberty times BIST reads from A_CLK alone.
set sram_clocks {}
set sram_clock_pins {A_CLK A_BIST_CLK}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sram_clocks $inst
    foreach name $sram_clock_pins {
        [$inst findITerm $name] disconnect
    }
}

# Liberty limits every net to a fanout of 8, clock nets too. Of the root
# buffer distances tried (160, 300 and 450 um), 300 um gave the lowest
# insertion, 1.3 ns against 1.7 and 1.6 ns at the slow corner.
set cts_cluster_size    8
set cts_buffer_distance 300
set cts_max_skew        0.15
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
                     -distance_between_buffers $cts_buffer_distance \
                     -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.txt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the register tree at an upper level, so that the
# macro is clocked at least sram_clock_lead before the mean register at the
# slow corner. The early edge gives the 6.4 ns reads their time back and
# covers most of the address and data hold of up to 0.97 ns. The tree is
# climbed from the register that takes the macro's first read data bit, and
# only nets above every clock gate, with the clock upright and fewer than 8
# loads, are taken. A buffer beside the net's driver carries the clock to the
# macro, so that the long wire loads neither the tree nor its weak cells.
set sram_clock_lead 0.60
set sram_clock_cell sg13g2_buf_8
set clk_mean [mean_clock_arrival clk slow]
set sram_table [open $reports/cts_sram_clocks.txt w]
puts $sram_table [format "%-22s %-22s %6s %6s %6s %6s" macro net slow lead fast lead]
foreach inst $sram_clocks {
    set read_bit [$inst findITerm A_DOUT\[0\]]
    set register ""
    set nets [list [$read_bit getNet]]
    while {$register eq "" && [llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} { set register $cell }
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            }
        }
    }
    if {$register eq ""} { error "clock: no register takes [$inst getName]/A_DOUT\[0\]" }

    # Candidate nets, deepest first
    set candidates {}
    set iterm [$register findITerm CLK]
    while {[set driver [net_driver [set net [$iterm getNet]]]] ne ""} {
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] ne "NULL"} {
            set candidates {}
            set iterm [$cell findITerm CLK]
            continue
        }
        set arrival [clock_arrival [get_pins [$cell getName]/[[$driver getMTerm] getName]] slow]
        if {$arrival ne "" && [input_loads $net] < 8 && $arrival <= $clk_mean - $sram_clock_lead} {
            lappend candidates [list $net [$cell getLocation]]
        }
        set iterm [$cell findITerm A]
    }

    # The buffer moves up the tree until the macro has its lead
    set pin    [get_pins [$inst getName]/A_CLK]
    set pins   [get_pins [lmap name $sram_clock_pins {string cat [$inst getName] / $name}]]
    set unit   [lindex [split [$inst getName] .] 0]
    set buffer ""
    foreach candidate $candidates {
        lassign $candidate net location
        if {$buffer eq ""} {
            foreach name $sram_clock_pins {
                [$inst findITerm $name] connect $net
            }
            set buffer [insert_buffer -load_pins $pins -buffer_cell $sram_clock_cell \
                            -location [lmap value $location {um $value}] \
                            -buffer_name ${unit}_clock -net_name ${unit}_clock]
            set buffer [$block findInst [get_full_name $buffer]]
        } else {
            [$buffer findITerm A] connect $net
            $buffer setLocation {*}$location
        }
        estimate_parasitics -placement
        set slow [clock_arrival $pin slow]
        if {$slow ne "" && $clk_mean - $slow >= $sram_clock_lead} break
    }
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    if {$buffer eq "" || $slow eq "" || $clk_mean - $slow < $sram_clock_lead} {
        error "clock: no tree net gives [$inst getName] a lead of $sram_clock_lead ns"
    }
    puts $sram_table [format "%-22s %-22s %6.3f %6.3f %6.3f %6.3f" [$inst getName] [[[$buffer findITerm A] getNet] getName] \
                          $slow [expr {$clk_mean - $slow}] $fast [expr {[mean_clock_arrival clk fast] - $fast}]]
}
close $sram_table

# ----------------------------------------------------------------------------
# axi_aclk against clk
# ----------------------------------------------------------------------------

# The small axi_aclk tree is delayed at its root by a chain of buffers near
# the port until its mean insertion meets that of clk at the slow corner
set axi_delay_cell sg13g2_buf_2
set axi_port [$block findBTerm axi_aclk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set chain_location [list [um $port_x] [um [expr {[$core yMax] - [dbu 10]}]]]
set chain 0
while {1} {
    set gap [expr {$clk_mean - [mean_clock_arrival axi_aclk slow]}]
    if {$chain > 0 && $gap < $step / 2} break
    if {$chain >= 40} { error "clock: axi_aclk is still $gap ns early after $chain buffers" }
    set before [mean_clock_arrival axi_aclk slow]
    insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $axi_delay_cell -location $chain_location \
                  -buffer_name axi_aclk_delay -net_name axi_aclk_delayed
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival axi_aclk slow] - $before}]
    incr chain
}
puts [format "Clock: axi_aclk delayed by %d buffers, mean insertion %.3f ns against %.3f ns of clk" \
          $chain [mean_clock_arrival axi_aclk slow] $clk_mean]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# With the tree in place the constraints count the port delays from the
# register nearest the mean clock arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $reports/cts_corners_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The two longer delay gates are kept out of the repairs, because a later
# kit drops them, and are let in only for ends that still miss hold. Setup
# repair mends hold too, so the bar covers it as well.
set setup_margin     0.10
set hold_margin      0.10
set long_delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The long nets' registers are held from here on, never during the tree
# builder, which cannot clock a register that is dont_touch
set_dont_use $long_delay_cells
hold_long_drivers 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $long_delay_cells
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
}
hold_long_drivers 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set report_stage cts
source flow/report.tcl
report_corners $reports/cts_corners.txt

write_db  $build/3_cts.odb
write_def $build/3_cts.def

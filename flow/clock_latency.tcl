# ============================================================================
# clock_latency.tcl  Clock arrivals at registers and SRAMs, one corner
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

# Corner, output, clocks and an optional constraints edit
set corner   $::env(LATENCY_CORNER)
set output   $::env(LATENCY_OUT)
set clocks   [expr {[info exists ::env(LATENCY_CLOCKS)] ? $::env(LATENCY_CLOCKS) : {clk axi_aclk}}]
set edit_sdc [expr {[info exists ::env(LATENCY_EDIT)] ? $::env(LATENCY_EDIT) : ""}]

set faults {}
proc fault {text} {
    puts "FAULT: $text"
    lappend ::faults $text
}
proc tied_off {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set master  [get_property [get_cells -of_objects $driver] ref_name]
        set lib_pin [get_lib_pins -quiet */$master/[get_property $driver lib_pin_name]]
        if {[llength $lib_pin] && [get_property $lib_pin function] in {0 1}} { return 1 }
    }
    return 0
}
proc stop_on_faults {} {
    if {[llength $::faults]} {
        error "clock_latency: [llength $::faults] faults at the $::corner corner of $::build"
    }
}

# ----------------------------------------------------------------------------
# Views and parasitics of the hand-off
# ----------------------------------------------------------------------------

# The views are those of the hand-off's timing model of the corner: the kit's
# Liberty as flow/setup.tcl and flow/corners.tcl name it, or the updated kit's
# from flow/eco_views.tcl at the ECO level (HANDOFF_VIEWS), and the level's
# handoff/vsb_sync_CORNER.spef, its routed extraction scaled to the corner
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $sram_dir/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
                   $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {[info exists ::env(HANDOFF_VIEWS)]} {
    source $::env(HANDOFF_VIEWS)
}

if {![dict exists $corner_libs $corner]} {
    fault "corner $corner is none of [dict keys $corner_libs]"
    stop_on_faults
}
set libs       [dict get $corner_libs $corner]
set database   $build/final.odb
set parasitics $build/handoff/${design}_$corner.spef

if {![file isfile $database]} { fault "no database $database" }
if {![file isfile $parasitics]} { fault "no parasitics $parasitics (make handoff writes them)" }
foreach lib $libs {
    if {![file isfile $lib]} { fault "no Liberty $lib" }
}
if {$edit_sdc ne "" && ![file isfile $edit_sdc]} { fault "no constraints edit $edit_sdc" }
stop_on_faults

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# The parasitics are read after the constraints, as in the hand-off
foreach lib $libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
if {$edit_sdc ne ""} {
    read_sdc $edit_sdc
}
read_spef $parasitics
set_propagated_clock [all_clocks]

# Every driver must be annotated, or the database and parasitics are of two
# different layouts. The open outputs of the spare cells drive no net, so
# they have nothing to annotate and are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set counts [dict create]
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind 0
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $kind ne ""} {
        set open 0
        set inst [[ord::get_db_block] findInst [file dirname $pin]]
        if {$inst ne "NULL" && [set iterm [$inst findITerm [file tail $pin]]] ne "NULL"} {
            set open [expr {[$iterm getNet] eq "NULL"}]
        }
        if {!([string match "${spare_prefix}*" $pin] && $open)} { dict incr counts $kind }
    } elseif {[string trim $line] ne ""} {
        fault "unparsed annotation report line: [string trim $line]"
    }
}
foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind]} {
        fault "the annotation report gives no count of $kind drivers"
    } elseif {[dict get $counts $kind] > 0} {
        fault "[dict get $counts $kind] drivers are $kind by $parasitics"
    }
}

# Timing is brought up to date before the arrivals are read, so that the
# router's notes on the update stay out of their reports
sta::worst_slack -max

foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fault "clock $clock matches no clock of $func_sdc"
    }
}
stop_on_faults

# ----------------------------------------------------------------------------
# Netlist counts
# ----------------------------------------------------------------------------

# Registers are the flops and latches of the netlist. The clock gates hold a
# latch but are cells of the tree, so they are left out, as sign-off leaves
# them out of its sinks.
set registers_by_master [dict create]
foreach lib_cell [get_lib_cells */*] {
    set register [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]}]
    dict set registers_by_master [get_name $lib_cell] $register
}

set block [ord::get_db_block]
set netlist_registers 0
set netlist_srams     0
set sram_names        [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr netlist_srams
        dict set sram_names [$inst getName] 1
    } elseif {[dict exists $registers_by_master [$master getName]] && [dict get $registers_by_master [$master getName]]} {
        incr netlist_registers
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The rising edge of each clock is read at every clock pin as a rise, early
# and late. A report line of another form stops the run. A register whose
# clock pin a tie cell holds, such as a spare flop, is counted apart.
set rows      {}
set unclocked {}
set tied      0
set found     [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $sram_names [get_full_name [$pin instance]]] ? "sram" : "register"}]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set taken 0
    foreach line [split [string trim $text] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
            fault "unparsed arrival at $name: $line"
            continue
        }
        if {$edge ne "^" || $clock ni $clocks} continue
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fault "the rising edge of $clock arrives inverted at $name"
            continue
        }
        lappend rows [list $clock $kind $name $early $late]
        dict incr found $clock,$kind
        incr taken
    }
    if {$taken == 0 && $kind eq "register" && [tied_off $pin]} {
        incr tied
    } elseif {$taken == 0} {
        lappend unclocked $name
    } elseif {$taken > 1} {
        fault "$name takes more than one clock"
    }
}

if {[llength $unclocked]} {
    fault "[llength $unclocked] clock pins take none of $clocks, such as [lrange $unclocked 0 2]"
}
foreach clock $clocks {
    if {![dict exists $found $clock,register]} {
        fault "clock $clock reaches no register"
    }
}

set timed_registers 0
set timed_srams     0
dict for {key count} $found {
    if {[string match *,register $key]} { incr timed_registers $count } else { incr timed_srams $count }
}
if {$timed_registers + $tied != $netlist_registers} {
    fault "$timed_registers register clock pins are timed and $tied tied off, but the netlist holds $netlist_registers registers"
}
if {$timed_srams != $netlist_srams} {
    fault "$timed_srams SRAM clock pins are timed, but the netlist holds $netlist_srams SRAMs"
}
stop_on_faults

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set file [open $output w]
puts $file [join [list level $build] \t]
puts $file [join [list corner $corner] \t]
puts $file [join [list liberty {*}$libs] \t]
puts $file [join [list parasitics $parasitics] \t]
puts $file [join [list netlist $netlist_registers $netlist_srams $tied] \t]
foreach row $rows {
    puts $file [join [list pin {*}$row] \t]
}
puts $file [join [list end [llength $rows]] \t]
close $file

set counts [lmap clock $clocks {
    format "%s %d registers %d SRAMs" $clock [expr {[dict exists $found $clock,register] ? [dict get $found $clock,register] : 0}] \
        [expr {[dict exists $found $clock,sram] ? [dict get $found $clock,sram] : 0}]
}]
puts "Clock latency: $corner corner, [join $counts {, }], netlist $netlist_registers registers ($tied tied off) $netlist_srams SRAMs"

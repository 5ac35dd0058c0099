# ============================================================================
# check_held_drivers.tcl  Held long-net drivers keep drive and rule
# ============================================================================

set held_list  $::env(HELD_LIST)
set check_db   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set check_def  [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set check_out  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : ""}]
set check_edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]

source flow/setup.tcl
source flow/held_drivers.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A DEF is read with the technology LEF given, as the ECO reads the frozen
# level's final.def with the updated kit's, so that the rule is seen to
# come through that hand-over
if {$check_def ne ""} {
    set tech_lef [expr {[info exists ::env(CHECK_TECH_LEF)] ? $::env(CHECK_TECH_LEF) : $tech_lef}]
    read_views
    read_lef -tech $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $check_def
    set source $check_def
} else {
    load_stage $check_db
    set source $check_db
}
if {$check_edit ne ""} {
    puts "Check: design altered by $check_edit"
    source $check_edit
}

set block  [ord::get_db_block]
set faults 0
proc fault {message} {
    puts "FAULT: $message"
    incr ::faults
}

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

set rule [$block findNonDefaultRule $held_rule]
if {$rule eq "NULL"} {
    fault "$source has no rule $held_rule"
} else {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getName] ni $held_spaced_layers} continue
        set least [expr {2 * ([$layer getPitch] - [$layer getWidth])}]
        if {[$layer_rule getSpacing] < $least} {
            fault [format "%s spaces %s by %.3f um, less than %.3f um" $held_rule [$layer getName] \
                       [um [$layer_rule getSpacing]] [um $least]]
        }
    }
}

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

if {![file readable $held_list]} { error "check_held_drivers: no list $held_list" }
set in [open $held_list]
gets $in header
if {$header ne [join {driver cell net farthest_um} \t]} { error "check_held_drivers: $held_list has no header" }
set rows {}
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "check_held_drivers: line not understood in $held_list: $line" }
    lappend rows $fields
}
close $in
if {![llength $rows]} { error "check_held_drivers: $held_list lists no driver" }

set table {}
foreach row $rows {
    lassign $row driver placed_cell net_name farthest
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        fault "driver $driver is missing"
        lappend table [list $driver $placed_cell missing $net_name none]
        continue
    }
    set cell [[$inst getMaster] getName]
    if {![regexp {_(\d+)$} $cell -> drive] || $drive < $held_min_drive} {
        fault "driver $driver is $cell, below drive $held_min_drive"
    }

    # The register output pin's net as it is now, and the listed net
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [is_register_output $iterm]} { set net [$iterm getNet] }
    }
    if {$net eq ""} {
        fault "driver $driver drives no net"
        lappend table [list $driver $placed_cell $cell none none]
        continue
    }
    set net_rule [$net getNonDefaultRule]
    set rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
    if {$rule_name ne $held_rule} {
        fault "net [$net getName] of $driver has no rule $held_rule (rule: $rule_name)"
    }
    if {[$net getName] ne $net_name} {
        set listed [$block findNet $net_name]
        if {$listed eq "NULL"} {
            fault "net $net_name of $driver is missing, the driver drives [$net getName]"
        }
    }
    lappend table [list $driver $placed_cell $cell [$net getName] $rule_name]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$check_out ne ""} {
    set out [open $check_out w]
    puts $out [join {driver placed_cell cell net rule} \t]
    foreach entry $table { puts $out [join $entry \t] }
    close $out
}
set strong 0
foreach entry $table {
    if {[regexp {_(\d+)$} [lindex $entry 2] -> drive] && $drive >= $held_min_drive} { incr strong }
}
puts [format "Check: %d listed drivers, %d at drive %d or more, %d registers drive a net with %s" \
          [llength $rows] $strong $held_min_drive [llength [held_driver_insts]] $held_rule]
if {$faults > 0} {
    error "check_held_drivers: $faults faults in $source"
}
puts "Check: $source keeps all [llength $rows] held drivers at drive $held_min_drive or more, each net with $held_rule"

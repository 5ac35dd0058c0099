# ============================================================================
# check_stage.tcl  Constraints, macros and supplies of a built stage
# ============================================================================

source flow/setup.tcl
load_stage $::env(CHECK_DB)

# A test case alters the design after the constraints are read, so that its
# own constraints are caught too
proc read_checked_constraints {} {
    read_constraints
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        puts "Check: design altered by $::env(CHECK_EDIT)"
        uplevel #0 [list source $::env(CHECK_EDIT)]
    }
}
tee -variable sdc_messages -quiet read_checked_constraints

set block [ord::get_db_block]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the constraints are read counts: an object that is not
# found or an exception whose list is empty
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} { fault "constraints: $line" }
}

# An endpoint or input that check_setup names is still bounded if a path
# delay reaches it, as for the asynchronous resets
proc bounded {args} {
    tee -variable text -quiet [list report_checks -path_delay max -format end {*}$args]
    expr {[string first "No paths found" $text] < 0 && [string trim $text] ne ""}
}

tee -variable setup_report -quiet { check_setup -verbose }
set kind ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    switch -glob -- $kind {
        "input port* missing set_input_delay" {
            if {![bounded -from [get_ports $name]]} { fault "input $name has no delay and no bound" }
        }
        "unconstrained endpoint*" {
            if {![bounded -to [get_pins $name]]} { fault "endpoint $name is unconstrained" }
        }
        "unclocked register*" {
            # a spare flop's clock is tied low until a metal-only fix uses it
            if {![string match "${::spare_prefix}*" $name]} { fault "check_setup: $kind: $name" }
        }
        default { fault "check_setup: $kind: $name" }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is [$inst getPlacementStatus]" }
    if {$x % 5 != 0 || $y % 5 != 0}                          { fault "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach other $macros {
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$box xMax] > [$o xMin] && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} { fault "the design holds no macro" }

if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} { fault "placement: $message" }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
# Before legalization the cells stand off their rails, so the grid alone is
# checked there
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { fault "grid of $net: $message" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
    error "check_stage: [llength $faults] faults in $::env(CHECK_DB)"
}
puts "Check: $::env(CHECK_DB) has its constraints matched, its macros legal and its supplies connected"

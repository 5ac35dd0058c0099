# ============================================================================
# parasitics.tcl  Extraction and parasitics by corner of a routed stage
# ============================================================================

# The flow's rules are nominal. The slow and fast corners take 12% more and
# 12% less capacitance, the spread of the kit's max and min rule sets, as
# sign-off applies it to these rules.
set rcx_rules          $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

# setRC.tcl gives the vias the estimates' resistance; extraction takes each
# cut's resistance as the technology LEF states it
proc set_cut_resistances {} {
    set file [open $::tech_lef]
    set lines [split [read $file] \n]
    close $file
    set tech  [ord::get_db_tech]
    set layer ""
    foreach line $lines {
        if {[regexp {^LAYER\s+(\w+)} $line -> layer]} { set type ""; continue }
        if {$layer eq ""} continue
        regexp {^\s*TYPE\s+(\w+)} $line -> type
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        }
        if {[regexp {^END\s+(\w+)} $line -> name] && $name eq $layer} { set layer "" }
    }
}

# A copy of a SPEF file whose capacitance unit carries the corner's scale
proc scale_spef {from to scale} {
    set in  [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
}

# Nominal extraction into STEM.spef, then STEM_CORNER.spef for each corner of
# the session, each read for its own corner
proc extract_corners {stem} {
    set_cut_resistances
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    foreach corner $::corners {
        scale_spef $stem.spef ${stem}_$corner.spef [dict get $::corner_capacitance $corner]
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

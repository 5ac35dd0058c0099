# ============================================================================
# check_macro_clocks.tcl  Both clock pins of every SRAM on one net
# ============================================================================

set check_db   $::env(CHECK_DB)
set check_edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]

source flow/setup.tcl
read_db $check_db
if {$check_edit ne ""} {
    puts "Check: design altered by $check_edit"
    source $check_edit
}

set block  [ord::get_db_block]
set faults 0
set macros 0

# The macros' Liberty times A_DOUT from A_CLK alone, so a BIST read is timed
# only while A_BIST_CLK shares the net and therefore the arrival of A_CLK
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name      [$inst getName]
    set clock     [$inst findITerm A_CLK]
    set bist      [$inst findITerm A_BIST_CLK]
    if {$clock eq "NULL" || $bist eq "NULL"} {
        puts "FAULT: $name has no A_CLK or A_BIST_CLK pin"
        incr faults
        continue
    }
    set clock_net [$clock getNet]
    set bist_net  [$bist getNet]
    set clock_name [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}]
    set bist_name  [expr {$bist_net eq "NULL" ? "no net" : [$bist_net getName]}]
    if {$clock_net eq "NULL" || $bist_net eq "NULL" || $clock_name ne $bist_name} {
        puts "FAULT: $name A_CLK on $clock_name, A_BIST_CLK on $bist_name"
        incr faults
        continue
    }
    puts [format "Check: %-18s A_CLK and A_BIST_CLK on %s" $name $clock_name]
}

if {$macros != 7} {
    puts "FAULT: $macros macros in $check_db, not 7"
    incr faults
}
if {$faults > 0} {
    error "check_macro_clocks: $faults faults in $check_db"
}
puts "Check: $check_db has both clock pins of each of its $macros macros on one net"

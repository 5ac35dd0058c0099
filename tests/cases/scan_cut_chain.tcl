# ============================================================================
# scan_cut_chain.tcl  Bad case: one scan chain cut before its last flop
# ============================================================================

# usage: tclsh scan_cut_chain.tcl NETLIST CHAIN_REPORT CHAIN OUTPUT
lassign $argv netlist_in report chain netlist_out

proc fail {message} {
    puts stderr "scan_cut_chain: $message"
    exit 1
}

# Last flop of the chain, as the layout flow reports it
set file [open $report]
set last ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\d+)\s+\S+\s+\d+\s+\S+\s+/\s+(\S+)\s*$} $line -> index name] && $index == $chain} {
        set last [string map {\\ ""} $name]
    }
}
close $file
if {$last eq ""} {
    fail "chain $chain is not in $report"
}

# The flop's scan data input is tied low in a copy of the netlist
set file [open $netlist_in]
set text [read $file]
close $file

set start [string first "\\$last " $text]
if {$start < 0} {
    fail "instance $last is not in $netlist_in"
}
set end [string first ";" $text $start]
if {![regexp -start $start -indices {\.SCD\(\s*(?:\\\S+\s|[^)\s]+)\s*\)} $text pin] || [lindex $pin 0] > $end} {
    fail "instance $last has no SCD pin"
}
set text [string replace $text {*}$pin ".SCD(1'b0)"]

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "scan_cut_chain: SCD of $last on chain $chain tied low in $netlist_out"

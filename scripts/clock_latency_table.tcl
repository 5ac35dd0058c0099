# ============================================================================
# clock_latency_table.tcl  Clock insertion table of a level's corners
# ============================================================================

set usage "tclsh scripts/clock_latency_table.tcl --out STEM \[--reference CLOCK\] CORNER.tsv ..."
set stem      ""
set reference clk
set inputs    {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        --out       { set argv [lassign $argv stem] }
        --reference { set argv [lassign $argv reference] }
        default     { lappend inputs $word }
    }
}
if {$stem eq "" || ![llength $inputs]} {
    puts stderr "usage: $usage"
    exit 2
}

proc fail {text} {
    puts "FAULT: $text"
    puts "CLOCK LATENCY FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner files
# ----------------------------------------------------------------------------

# Each file holds the session's level, corner, views and netlist counts
# (registers, SRAMs and registers with a tied-off clock), one row for each
# clock pin and a closing count
set fields  {level 2 corner 2 liberty -2 parasitics 2 netlist 4 pin 6 end 2}
set corners {}
set level   ""
foreach input $inputs {
    if {![file isfile $input]} { fail "no corner file $input" }
    set file [open $input]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set seen  [dict create]
    set times [dict create]
    set pins  0
    set number 0
    foreach line $lines {
        incr number
        set where "$input:$number"
        set row [split $line \t]
        set key [lindex $row 0]
        if {![dict exists $fields $key]} { fail "$where: unparsed line '$line'" }
        set width [dict get $fields $key]
        if {($width > 0 && [llength $row] != $width) || ($width < 0 && [llength $row] < -$width)} {
            fail "$where: $key line has [llength $row] fields"
        }
        if {$key ne "pin" && [dict exists $seen $key]} { fail "$where: second $key line" }
        if {$key ne "pin" && [dict exists $seen end]} { fail "$where: $key line after the end" }
        dict set seen $key [lrange $row 1 end]
        switch $key {
            netlist - end {
                foreach count [lrange $row 1 end] {
                    if {![string is integer -strict $count]} { fail "$where: count '$count' is not a number" }
                }
            }
            pin {
                lassign $row - clock kind name early late
                if {$kind ni {register sram}} { fail "$where: kind '$kind' is neither register nor sram" }
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    fail "$where: arrival '$early:$late' of $name is not a number"
                }
                # Midway between early and late, as sign-off and the port
                # budgets take it. With the constraints' derates of 5% each
                # way, that is the arrival without derates.
                dict lappend times [list $clock $kind] [expr {($early + $late) / 2.0}]
                incr pins
            }
        }
    }

    foreach key [dict keys $fields] {
        if {$key ne "pin" && ![dict exists $seen $key]} { fail "$input: no $key line" }
    }
    set corner [dict get $seen corner]
    if {[dict exists $corners $corner]} { fail "$input: corner $corner is given twice" }
    if {$level eq ""} { set level [dict get $seen level] }
    if {[dict get $seen level] ne $level} { fail "$input: level [dict get $seen level] is not $level" }
    if {[dict get $seen end] != $pins} { fail "$input: [dict get $seen end] rows are counted, $pins read" }
    lassign [dict get $seen netlist] registers srams tied
    if {$registers - $tied + $srams != $pins} {
        fail "$input: $pins clock pins for $registers registers, $tied tied off, and $srams SRAMs of the netlist"
    }
    if {![dict exists $times [list $reference register]]} { fail "$input: reference clock $reference reaches no register" }
    dict set corners $corner [dict create times $times liberty [dict get $seen liberty] \
                                  parasitics [dict get $seen parasitics] tied $tied]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc spread {values} {
    if {![llength $values]} { return [list 0 "" "" ""] }
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

set table {}
dict for {corner data} $corners {
    set times [dict get $data times]
    lassign [spread [dict get $times [list $reference register]]] - - reference_mean
    set clocks [lsort -unique [lmap key [dict keys $times] { lindex $key 0 }]]
    foreach clock [list $reference {*}[lsearch -all -inline -not -exact $clocks $reference]] {
        set registers [expr {[dict exists $times [list $clock register]] ? [dict get $times [list $clock register]] : {}}]
        set srams     [expr {[dict exists $times [list $clock sram]] ? [dict get $times [list $clock sram]] : {}}]
        if {![llength $registers]} { fail "$corner: clock $clock reaches no register" }
        lassign [spread $registers] register_count register_min register_mean register_max
        lassign [spread $srams] sram_count sram_min sram_mean sram_max
        lassign [spread [concat $registers $srams]] - all_min - all_max
        lappend table [list $corner $clock $register_count $register_min $register_mean $register_max \
                           [expr {$register_max - $register_min}] $sram_count $sram_min $sram_mean $sram_max \
                           [expr {$all_max - $all_min}] [expr {$register_mean - $reference_mean}]]
    }
}

# ----------------------------------------------------------------------------
# Text and CSV
# ----------------------------------------------------------------------------

proc value {number format {empty -}} {
    if {$number eq ""} { return $empty }
    format $format $number
}

set text {}
lappend text "Clock insertion of $level, functional mode, in ns"
lappend text ""
lappend text [format "%-6s %-9s %9s %7s %7s %7s %7s %5s %7s %7s %7s %10s %11s" \
                  corner clock registers min mean max skew SRAMs min mean max "skew with" "mean against"]
lappend text [format "%-6s %-9s %9s %7s %7s %7s %7s %5s %7s %7s %7s %10s %11s" \
                  "" "" "" "" "" "" "" "" "" "" "" SRAMs $reference]
foreach row $table {
    lassign $row corner clock register_count register_min register_mean register_max register_skew \
        sram_count sram_min sram_mean sram_max all_skew against
    lappend text [format "%-6s %-9s %9d %7.3f %7.3f %7.3f %7.3f %5d %7s %7s %7s %10.3f %+11.3f" \
                      $corner $clock $register_count $register_min $register_mean $register_max $register_skew \
                      $sram_count [value $sram_min %.3f] [value $sram_mean %.3f] [value $sram_max %.3f] \
                      $all_skew $against]
}
lappend text ""
lappend text "Arrival of the rising edge from the clock port to the pin, midway between early and late."
lappend text "Skew is the latest arrival less the earliest. The SRAM clocks lead the registers by design."
lappend text "Registers left out, their clock pin held by a tie cell: [join [lmap {corner data} $corners { list $corner [dict get $data tied] }] {, }]"
lappend text ""
lappend text "Views and parasitics by corner:"
dict for {corner data} $corners {
    lappend text [format "  %-5s %s" $corner [join [concat [dict get $data liberty] [dict get $data parasitics]] "\n        "]]
}

set columns {level corner clock registers register_min_ns register_mean_ns register_max_ns register_skew_ns
             srams sram_min_ns sram_mean_ns sram_max_ns skew_with_srams_ns}
lappend columns mean_against_${reference}_ns
set csv [list [join $columns ,]]
foreach row $table {
    set cells [list $level {*}[lrange $row 0 2]]
    foreach number [lrange $row 3 6] { lappend cells [format %.4f $number] }
    lappend cells [lindex $row 7]
    foreach number [lrange $row 8 10] { lappend cells [value $number %.4f ""] }
    foreach number [lrange $row 11 12] { lappend cells [format %.4f $number] }
    lappend csv [join $cells ,]
}

foreach {extension lines} [list txt $text csv $csv] {
    set file [open $stem.$extension w]
    puts $file [join $lines \n]
    close $file
}
puts [join $text \n]
puts "CLOCK LATENCY PASS: $stem.txt, $stem.csv"

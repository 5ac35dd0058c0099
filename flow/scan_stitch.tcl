# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

# Chains 0 to 8 take the flops of clk and chain 9 those of axi_aclk, so no
# chain changes clock and none needs a lockup latch. Each clk chain covers one
# vertical strip of the core and runs through it in rows, turning at each end.

set scan_masters [dict values $scan_twins]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Input port behind a data pin, through buffers; empty for any other driver
proc data_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set by_clock [dict create clk {} axi_aclk {}]
set sync_first {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which no chain takes"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $root [list $inst [um $x] [um $y]]
    if {[data_port [$inst findITerm D]] in {rst_n axi_aresetn}} { lappend sync_first $inst }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Rows of the strip are taken from south to north, alternately west to east
# and back
proc snake {flops row_pitch} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $row_pitch))}] $flop
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -real -index 1 [dict get $rows $row]]
        if {!$east} { set line [lreverse $line] }
        lappend order {*}$line
        set east [expr {!$east}]
    }
    return [lmap flop $order { lindex $flop 0 }]
}

set row_pitch [expr {4 * $row_height}]
set clk_flops [lsort -real -index 1 [dict get $by_clock clk]]
set clk_chains [expr {$scan_chain_count - 1}]
set per_chain [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set strip [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [snake $strip $row_pitch]
}
lappend chains [snake [dict get $by_clock axi_aclk] $row_pitch]

# A chain must not end on the first stage of a synchronizer, whose scan
# output would then be an asynchronous crossing
set chains [lmap chain $chains {
    if {[llength $chain] > 1 && [lindex $chain end] in $sync_first} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set chain
}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {[set net [$bterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]
set tie_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0 || [llength $flops] > $scan_chain_max} {
        error "scan_stitch: chain $chain holds [llength $flops] flops"
    }

    # Scan data in
    [[lindex $flops 0] findITerm SCD] connect [port_net "scan_in\[$chain\]"]
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        [$next findITerm SCD] connect [output_net $previous]
    }

    # The RTL ties the scan output low; the chain's last flop takes it over
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[set old [$out getNet]] ne "NULL"} {
        $out disconnect
        lappend tie_nets $old
    }
    $out connect [output_net [lindex $flops end]]

    set clock [expr {$chain == $scan_axi_chain ? "axi_aclk" : "clk"}]
    puts $report [format "%-6d %-9s %6d  %s / %s" $chain $clock [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Tie cells left with nothing to drive
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "Scan: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] flops"

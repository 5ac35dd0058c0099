# ============================================================================
# clock_levels.tcl  Gates, buffers and levels of the clock trees
# ============================================================================

source flow/setup.tcl
load_stage $::env(CLOCK_DB)
set block [ord::get_db_block]

# Walks a tree from a net, counting buffers and gates by level; a sink is any
# other cell pin, a register's clock or a macro's
proc walk_tree {net level} {
    global buffers gates sinks deepest
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr buffers
            walk_tree [[$cell findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet] [expr {$level + 1}]
        } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
            incr gates
            walk_tree [[$cell findITerm GCLK] getNet] [expr {$level + 1}]
        } else {
            incr sinks
            dict incr deepest $level
        }
    }
}

set table [open $::env(CLOCK_REPORT) w]
puts $table [format "%-9s %6s %8s %6s %s" clock gates buffers sinks "sinks by cells in series"]
foreach port {clk axi_aclk} {
    set buffers 0
    set gates 0
    set sinks 0
    set deepest [dict create]
    walk_tree [[$block findBTerm $port] getNet] 0
    set levels [lmap level [lsort -integer [dict keys $deepest]] { format "%d:%d" $level [dict get $deepest $level] }]
    puts $table [format "%-9s %6d %8d %6d %s" $port $gates $buffers $sinks [join $levels " "]]
}
close $table
puts [read [set file [open $::env(CLOCK_REPORT)]]][close $file]

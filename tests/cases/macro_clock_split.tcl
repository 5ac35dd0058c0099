# ============================================================================
# macro_clock_split.tcl  Bad clock: one A_BIST_CLK on the register tree
# ============================================================================

# hist1's A_BIST_CLK is moved from the early macro clock net to the net of
# a register's clock pin, as a clock stage that moves A_CLK alone would leave it.
set block    [ord::get_db_block]
set macro    [$block findInst u_hist1.u_macro]
set register ""
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
set bist [$macro findITerm A_BIST_CLK]
$bist disconnect
$bist connect [[$register findITerm CLK] getNet]

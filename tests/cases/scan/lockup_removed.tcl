# Bad input for the chain checks of flow/scripts/check_targets.tcl: the
# database named by FRE_BAD_INPUT with every scan lockup latch taken out, so
# that its chain passes from clk straight into the reg_clk flops. Written to
# FRE_BAD_OUTPUT; the target check must then fail on "scan clock changes".
read_db $::env(FRE_BAD_INPUT)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    incr removed
}
puts "lockup_removed: $removed lockup latches taken out"
write_db $::env(FRE_BAD_OUTPUT)

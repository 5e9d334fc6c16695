# Bad input for the port buffer check of flow/scripts/check_targets.tcl: the
# database named by FRE_BAD_INPUT with the buffers of every scan_out port
# taken out, so that each port is driven by its scan_en gate (top) or its
# chain's last flop (slice). Written to FRE_BAD_OUTPUT; the target check must
# then fail on "port buffers".
read_db $::env(FRE_BAD_INPUT)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match scan_out_buffer_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set others [lmap iterm [$input getITerms] {expr {[$iterm getInst] ne $inst ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $output
    }
    incr removed
}
puts "port_buffer_removed: $removed scan_out buffers taken out"
write_db $::env(FRE_BAD_OUTPUT)

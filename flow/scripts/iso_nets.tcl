# Slice outputs to their clamps, held unbuffered
# While a slice is off its output pins float. A buffer on the always-on side
# ahead of the clamp would take that floating input, so every net from a
# slice output must reach clamp gates only, and repair must leave it alone.

set block [ord::get_db_block]
set held 0
set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fre_slice"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {![string match *u_clamp [[$load getInst] getName]]} {
                lappend strays "[$net getName] ([[$load getInst] getName])"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend strays "[$net getName] (port)"
        }
        $net setDoNotTouch 1
        incr held
    }
}
if {[llength $strays]} {
    utl::error FLW 995 "iso_nets: [llength $strays] slice outputs reach more than their clamp [lrange $strays 0 4]"
}
puts "iso_nets: $held nets from slice outputs to their clamps held unbuffered"

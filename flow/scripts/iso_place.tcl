# Clamps under their slice pins
# The nets from the slice outputs to their clamps stay unbuffered
# (iso_nets.tcl), and the placer left some clamps 100 um and more from their
# pin (0.66 ns of slew at SS in one layout). Each clamp moves just below its
# slice pin, outside the slice's halo, so that its input wire is short and
# repair buffers its output instead. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(FRE_CLAMP_GAP) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fre_slice"} continue
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set clamp [$load getInst]
            set width [[$clamp getMaster] getWidth]
            set height [[$clamp getMaster] getHeight]
            set clamp_x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            $clamp setLocation $clamp_x [expr {$bottom - $halo - $height}]
            $clamp setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "iso_place: $moved clamps moved under their slice pins"

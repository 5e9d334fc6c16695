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

# Clamps at fixed sites under their pins
# Placed freely, some clamps ended 100 um and more from their slice pin,
# and the held net then broke the slew limit (0.66 ns at SS). Moved after
# global placement instead, they left their loads far away and cost about
# 170 ps. So each clamp takes a free site in one of the three rows below its
# slice, as near its pin as the row allows, before global placement, which
# then places the clamps' loads around them.
proc free_x {intervals x width} {
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$x + $width > $start && $x < $end} {
            set x $end
        }
    }
    return $x
}

set rows_below 3
set fixed_sites 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fre_slice"} continue
    set bottom [[$slice getBBox] yMin]
    set slice_x0 [[$slice getBBox] xMin]
    set slice_x1 [[$slice getBBox] xMax]

    # Row segments below the slice, nearest first, with what already sits in them
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $bottom || [$box xMax] <= $slice_x0 || [$box xMin] >= $slice_x1} continue
        lappend segments [list [$box yMin] $row]
    }
    set levels [lrange [lsort -unique -integer -decreasing [lmap segment $segments {lindex $segment 0}]] 0 [expr {$rows_below - 1}]]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        foreach level $levels {
            if {[$box yMin] <= $level && [$box yMax] > $level} {
                dict lappend taken $level [list [$box xMin] [$box xMax]]
            }
        }
    }

    set clamps {}
    foreach iterm [$slice getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend clamps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$load getInst]]
            }
        }
    }
    set turn 0
    foreach entry [lsort -integer -index 0 $clamps] {
        lassign $entry pin clamp
        set width [[$clamp getMaster] getWidth]
        set level [lindex $levels [expr {$turn % [llength $levels]}]]
        incr turn
        set placed 0
        foreach segment $segments {
            lassign $segment y row
            if {$y != $level} continue
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {[$box xMin] + $site * round(($pin - $width / 2 - [$box xMin]) / double($site))}]
            set x [expr {max($x, [$box xMin])}]
            set intervals [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}]
            set x [free_x $intervals $x $width]
            set x [expr {[$box xMin] + $site * int(ceil(($x - [$box xMin]) / double($site)))}]
            if {$x + $width > [$box xMax]} continue
            $clamp setOrient [$row getOrient]
            $clamp setLocation $x $y
            $clamp setPlacementStatus FIRM
            dict lappend taken $level [list $x [expr {$x + $width}]]
            set placed 1
            break
        }
        if {!$placed} {
            utl::error FLW 996 "iso_nets: no free site under [$slice getName] for [$clamp getName]"
        }
        incr fixed_sites
    }
}
puts "iso_nets: $fixed_sites clamps fixed under their slice pins"

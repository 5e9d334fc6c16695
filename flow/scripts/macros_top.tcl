# Slices across the north; buffer macros on either side of the stream
# datapath with every pin edge towards it, each next-pointer macro stacked on
# its data macro

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set centre [expr {($west + $east) / 2.0}]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set slices {}
set data {}
set next {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fre_slice" && [regexp {u_slice([0-9])} $name -> index]} {
        dict set slices $index $inst
    } elseif {$master eq "fakeram7_256x256" && [regexp {u_data([0-9])} $name -> index]} {
        dict set data $index $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {u_next([0-9])} $name -> index]} {
        dict set next $index $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        utl::error FLW 910 "macros_top: no place for $name ($master)"
    }
}

# Slices from west to east, flush with the north edge, pins facing south
set channel [expr {0.432 * floor($::env(FRE_CHANNEL) / 0.432)}]
foreach index [lsort -integer [dict keys $slices]] {
    set inst [dict get $slices $index]
    lassign [size_of $inst] width height
    set x [expr {$west + $channel + $index * ($width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$north - $height}]] -orientation R0
    $inst setPlacementStatus FIRM
}

# The datapath column is as wide as the stream pins need. The inner macros
# face it directly, and each outer macro faces a 30 um channel for its buses
# and hold buffers, whose nets cross the inner macro above M4.
set datapath 100.0
set outer_channel 30.0
lassign [size_of [dict get $data 0]] data_width data_height
set gap 1.08
set y_data [expr {$south + $gap}]
set y_next [expr {$y_data + $data_height + $gap}]

# Pins face east in MY (west of the datapath) and west in R0 (east of it); a
# next-pointer macro keeps its pin edge in line with that of its data macro.
set x1 [expr {$centre - $datapath / 2.0 - $data_width}]
set x0 [expr {$x1 - $outer_channel - $data_width}]
set x2 [expr {$centre + $datapath / 2.0}]
set x3 [expr {$x2 + $data_width + $outer_channel}]
set plan [list 0 $x0 MY 1 $x1 MY 2 $x2 R0 3 $x3 R0]
foreach {index x orientation} $plan {
    set inst [dict get $data $index]
    place_macro -macro_name [$inst getName] -location [list $x $y_data] -orientation $orientation
    $inst setPlacementStatus FIRM

    set inst [dict get $next $index]
    lassign [size_of $inst] next_width next_height
    set x_next [expr {$orientation eq "MY" ? $x + $data_width - $next_width : $x}]
    place_macro -macro_name [$inst getName] -location [list $x_next $y_next] -orientation $orientation
    $inst setPlacementStatus FIRM
}
puts "macros_top: [dict size $slices] slices, [dict size $data] data and [dict size $next] next-pointer macros placed"

# Routing capacity and use of every gcell on M2 to M7, for congestion_picture.py

read_db $::env(FRE_MAP_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}

set out [open $::env(FRE_MAP_OUT) w]
puts $out "[llength $xs] [llength $ys] [lindex $xs 1] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
for {set j 0} {$j < [llength $ys]} {incr j} {
    set row {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set cell {}
        foreach layer $layers {
            lappend cell [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
        }
        lappend row [join $cell ,]
    }
    puts $out $row
}
close $out

# The ECO's swaps, made on a fresh copy of the routed database: each listed
# cell takes its listed master, a twin of the same footprint and pins, so no
# wire changes.
read_db $::env(RESULTS_DIR)/$::env(FRE_ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set file [open $::env(RESULTS_DIR)/$::env(FRE_ECO_SWAPS)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
        utl::error FLW 921 "eco_apply: bad line '$line'"
    }
    lassign $line name target
    set inst [$block findInst $name]
    set master [$db findMaster $target]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 922 "eco_apply: no cell $name or master $target"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 923 "eco_apply: $name could not take $target"
    }
    incr count
}
close $file
write_db $::env(RESULTS_DIR)/$::env(FRE_ECO_OUTPUT)
puts "eco_apply: $count cells swapped, $::env(FRE_ECO_OUTPUT) written"

# A level's abstract LEF and one corner of its Liberty, as OpenROAD reads them

set design $::env(FRE_HANDOFF_DESIGN)
set folder $::env(FRE_HANDOFF_FOLDER)
set corner $::env(FRE_HANDOFF_CORNER)
set failed 0
proc fail {message} {
    puts "handoff_check: FAIL $::design $::corner: $message"
    set ::failed 1
}

# Kit and hardened blocks inside the level
proc read_view {lef} {
    if {![file readable $lef]} {
        fail "$lef is missing"
        return 0
    }
    if {[catch {read_lef $lef} error]} {
        fail "OpenROAD can't read $lef: $error"
        return 0
    }
    return 1
}
foreach lef $::env(FRE_HANDOFF_LEFS) {
    if {[file tail $lef] eq "$design.lef"} continue
    read_view $lef
}

set lef $folder/$design.lef
set lef_pins {}
if {![read_view $lef]} {
    fail "OpenROAD can't read $lef: $error"
} else {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "$lef holds no block $design"
    } else {
        set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
        puts "handoff_check: $lef: block [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
            [llength $lef_pins] pins"
    }
}

set lib $folder/${design}_$corner.lib
if {![file readable $lib]} {
    fail "$lib is missing"
} elseif {[catch {read_liberty $lib} error]} {
    fail "OpenROAD can't read $lib: $error"
} elseif {[llength [get_lib_cells -quiet $design]] != 1} {
    fail "$lib holds no cell $design"
} else {
    # A bus comes with its bits, and only the bits are LEF pins. The supply
    # pins are on both sides.
    set names [lmap pin [get_lib_pins -quiet $design/*] {get_name $pin}]
    set lib_pins [lmap name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        set name
    }]
    puts "handoff_check: $lib: cell $design, [llength $lib_pins] pins"
    if {[llength $lef_pins] && [lsort $lib_pins] ne [lsort $lef_pins]} {
        fail "the pins of $lib and $lef differ"
    }
}

if {!$failed} {
    puts "handoff_check: views pass $design $corner"
}

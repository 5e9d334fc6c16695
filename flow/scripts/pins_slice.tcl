# Slice pins on the south edge, grouped by interface from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port names matching a pattern, bus bits in index order
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} continue
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend names [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -index 0 $names]] {lindex $entry 2}]
}

# Dispatch bus, then the clock and control ports, then the completion bus
set order {}
foreach pattern {dsp_valid dsp_slot* dsp_tunnel* dsp_frag_id* dsp_offset* dsp_length* dsp_last dsp_head* dsp_credit
                 tick timeout_ticks* pressure pressure_step expire_all rst_n clk test_mode scan_en scan_in* scan_out*
                 slice_ready slice_idle pressure_done cpl_credit cpl_valid cpl_punt cpl_reason* cpl_tunnel* cpl_frag_id*
                 cpl_total* cpl_count* cpl_desc*} {
    lappend order {*}[ports_of $pattern]
}

# Every signal port must have its place in the order.
set signal_ports [llength [ports_of *]]
if {[llength $order] != $signal_ports} {
    utl::error FLW 901 "pins_slice: [llength $order] of $signal_ports signal ports are in the pin order"
}

# One pin every fourth M5 track, centred on the south edge
set die [$block getDieArea]
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {4 * $track_pitch}]
set span [expr {$pitch * ([llength $order] - 1)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set first [expr {$track_offset + $track_pitch * round(($centre - $span / 2.0 - $track_offset) / $track_pitch)}]
set y [expr {[$die yMin] / double($dbu)}]

set x $first
foreach name $order {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "pins_slice: %d pins on M5 from x = %.3f to %.3f um" [llength $order] $first [expr {$x - $pitch}]]

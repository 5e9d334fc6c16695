# Ahead of the top's placement repair: the scan chains, then the clamps
source [file join [file dirname [info script]] scan_stitch_top.tcl]
source [file join [file dirname [info script]] iso_place.tcl]

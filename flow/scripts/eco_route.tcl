# Incremental detailed route of the ECO's edits, in a session of its own
#
# The router keeps every net that still has its wire and routes the others
# from their guides. Where it stops on a pin without an access point
# (DRT-1231), on a net that the edits did not touch, that net loses its wire
# as well, the database is written again, and the session ends with
# FRE_ECO_RETRY written. The router is then run in a new session, since a
# router stopped by an error keeps its half-routed state in the session
# that ran it, and a second route there starts from that state.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FRE_ECO_EDIT) 5_route.sdc
set block [ord::get_db_block]
set edit $::env(RESULTS_DIR)/$::env(FRE_ECO_EDIT)
set retry $::env(OBJECTS_DIR)/$::env(FRE_ECO_RETRY)
set output $::env(RESULTS_DIR)/$::env(FRE_ECO_OUTPUT)
file delete $retry

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set route_log $::env(OBJECTS_DIR)/eco_route.log
proc route_eco {} {
    file delete $::route_log
    if {![catch {tee -file $::route_log [concat detailed_route $::route_args]} message]} {
        return
    }
    set file [open $::route_log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        error $message
    }
    set iterm [$::block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        utl::error FLW 921 "eco: no routed net on $pin_name after DRT-1231"
    }
    puts "eco: DRT-1231 on $pin_name, net [[$iterm getNet] getName] loses its wire"
    # The database in memory still holds the wires from before this route
    odb::dbWire_destroy [[$iterm getNet] getWire]
    orfs_write_db $::edit
    set file [open $::retry w]
    puts $file $pin_name
    close $file
    utl::error FLW 925 "eco: route again in a new session"
}
route_eco
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    route_eco
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 920 "eco: nets left unrouted"
}

# The router's own count of violations must be zero.
set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations"
if {$violations != 0} {
    utl::error FLW 924 "eco: $violations routing violations after the incremental route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $output
puts "eco: $output written"

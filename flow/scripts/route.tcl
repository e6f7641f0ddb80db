# Detailed routing and fill, on the guides of the global route stage

source [file join [file dirname [info script]] common.tcl]

open_stage 11_grt
set block [ord::get_db_block]
set reports [file join [env_value PNR_DIR] reports]
file mkdir $reports

# Route in detail.
# The technology LEF has no antenna rules and the kit no diode cell, so there is nothing
# for repair_antennas to do. check_antennas below confirms it on the routed wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
# A marker report is written after every iteration (route_drc.rpt-N.rpt), so that a slow
# route can be read while it runs.
tee -variable detail_log [list detailed_route -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $detail_log]
if {[llength $counts] == 0} { error "detailed route printed no violation count" }
set markers [lindex $counts end]
puts "Detailed route: $markers DRC markers"

# Check antennas
tee -variable antenna_log [list check_antennas -report_file $reports/route_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "check_antennas printed no violation count"
}
puts "Antenna check: $antenna_nets nets in violation"

# A route with markers goes on to the final views, so that sign-off reads every class of
# violation; its routing and drc checks then fail on them. The count stays in the log and in
# reports/route_summary.txt.
set summary [open $reports/route_summary.txt w]
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
if {$markers > 0 || $antenna_nets > 0} {
    puts "WARNING: detailed route left $markers DRC markers and $antenna_nets antenna nets"
}

# Fill the rows
# The placer fills each gap with the threshold flavour of its neighbours, so it needs
# the fillers of all three flavours in use
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement

save_stage 11_route

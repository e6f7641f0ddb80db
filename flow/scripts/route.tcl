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
tee -variable detail_log [list detailed_route -output_drc $reports/route_drc.rpt -verbose 1]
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

# Keep a failed route for inspection
if {$markers > 0 || $antenna_nets > 0} {
    write_db [file join [env_value PNR_DIR] 11_route_failed.odb]
    error "detailed route left $markers DRC markers and $antenna_nets antenna nets"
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

# Routing and fill

source [file join [file dirname [info script]] common.tcl]

open_stage 10_cts
set block [ord::get_db_block]
set reports [file join [env_value PNR_DIR] reports]
file mkdir $reports

# Read both corners and the constraints with the tree built
define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value PNR_SDC]
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]

# Keep signals on M2 to M7, so M8 and M9 carry power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally and refuse overflow
tee -variable route_log [list global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/route_congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
    $route_log -> usage horizontal vertical overflow]} {
    error "global route printed no congestion total"
}
puts "Global route: usage $usage%, overflow $overflow (worst H $horizontal, worst V $vertical)"
if {$overflow > 0} { error "global route left $overflow overflow" }

# Report timing on global route wires
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_setup.rpt
report_tns -max >> $reports/route_setup.rpt
report_worst_slack -min > $reports/route_hold.rpt
report_tns -min >> $reports/route_hold.rpt
puts [format "Global route timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Route in detail.
# The technology LEF has no antenna rules and the kit no diode cell, so there is nothing
# for repair_antennas to do. check_antennas below confirms it on the routed wires.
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
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

save_stage 11_route

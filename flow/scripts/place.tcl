# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage 7_global_place 1
set block [ord::get_db_block]
set reports [file join [env_value PNR_DIR] reports]
file mkdir $reports

# Read constraints and wire parasitics
read_sdc [env_value PNR_SDC]
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout.
# repair_design skips a constant net, so the scan enable is freed from the
# functional case analysis to get its buffer tree, and held again for setup
# repair because shift timing is judged at 10 ns in its own mode.
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Group paths by their ends
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
group_path -name from_macro -from $macros
group_path -name to_macro -to [get_pins -of_objects $macros -filter "direction == input"]

# Report timing
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/place_paths_full.rpt
puts [format "Worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "Total negative slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Summarize the 20 worst paths of each group by the units at their ends
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return [regsub {\\?\[\d+\\?\]} $unit ""] }
    return "port"
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    dict update groups $key entry {
        if {![info exists entry]} { set entry [list 0 $slack] }
        lassign $entry count worst
        set entry [list [incr count] [expr {min($worst, $slack)}]]
    }
}
set summary [open $reports/place_path_groups.rpt w]
puts $summary [format "%-50s %6s %10s" "start -> end" paths "worst ps"]
dict for {key value} $groups {
    puts $summary [format "%-50s %6d %10.1f" $key {*}$value]
}
close $summary

# Report size and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Cells: %d, cell area %.0f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_cell_usage -file $reports/place_cells.rpt

# Estimate congestion by global routing
tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/place_congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
    $route_log -> usage horizontal vertical overflow]} {
    error "global route printed no congestion total"
}
puts "Global route: usage $usage%, overflow $overflow (worst H $horizontal, worst V $vertical)"

save_stage 8_place
write_def [file join [env_value PNR_DIR] 8_place.def]
write_verilog [file join [env_value PNR_DIR] 8_place.v]
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join [env_value PNR_DIR] 8_place.png]

# ECO 1 final views

source [file join [file dirname [info script]] common.tcl]

set eco_dir [env_value ECO_DIR]
set reports [file join $eco_dir reports]
file mkdir $reports
puts "Reading $eco_dir/2_eco.odb"
read_db $eco_dir/2_eco.odb
set block [ord::get_db_block]

# Write the database and the DEF
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $eco_dir/final.v
puts "Wrote $eco_dir/final.odb, final.def and final.v"

save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $eco_dir/final.png

# Extract the routed wires
define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value ECO_SDC]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join [env_value PNR_PLATFORM_DIR] rcx_patterns.rules]
write_spef $eco_dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $eco_dir/final.spef }

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# Report timing on the extracted wires
report_worst_slack -max > $reports/final_setup.rpt
report_tns -max >> $reports/final_setup.rpt
report_worst_slack -min > $reports/final_hold.rpt
report_tns -min >> $reports/final_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/final_paths.rpt
puts [format "Extracted timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]

# Report each endpoint of the plan on the new wires
set stream [open $reports/eco1_plan.rpt]
set lines [split [read $stream] "\n"]
close $stream
set out [open $reports/eco1_endpoints.rpt w]
puts $out [format "%-60s %8s %8s %8s" endpoint hold_ff hold_ss setup_ss]
foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} { continue }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { error "endpoint $name of the plan is not in the netlist" }
    # A path end lives only until the next search, so each slack is read at once
    set hold {}
    foreach corner {fast slow} {
        set ends [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} { error "endpoint $name has no hold path at $corner" }
        lappend hold [ps [[lindex $ends 0] slack]]
    }
    set ends [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "endpoint $name has no setup path" }
    set setup [ps [[lindex $ends 0] slack]]
    puts $out [format "%-60s %8.1f %8.1f %8.1f" $name {*}$hold $setup]
}
close $out
puts "Wrote $reports/eco1_endpoints.rpt"

# Final views

source [file join [file dirname [info script]] common.tcl]

open_stage 11_vt_eco
set block [ord::get_db_block]
set pnr [env_value PNR_DIR]

# Give each net that shares its name with an instance a name of its own.
# The tree stage names a gate's delay buffer and its output net alike, which
# Verilog readers refuse as a redeclaration.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} { continue }
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL"} { error "cannot rename net $name: $new exists" }
    $net rename $new
    incr renamed
}
puts "Renamed $renamed nets that shared an instance's name"

# Write the database and the DEF
save_stage 12_final
write_def $pnr/final.def

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $pnr/final.v
puts "Wrote $pnr/final.def and $pnr/final.v"

# Draw the layout without the supply straps
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $pnr/final.png
puts "Wrote $pnr/final.png"

# Extract the routed wires
define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value PNR_SDC]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join [env_value PNR_PLATFORM_DIR] rcx_patterns.rules]
write_spef $pnr/final.spef
foreach corner {slow fast} { read_spef -corner $corner $pnr/final.spef }

# Report timing on the extracted wires
set reports [file join $pnr reports]
report_worst_slack -max > $reports/final_setup.rpt
report_tns -max >> $reports/final_setup.rpt
report_worst_slack -min > $reports/final_hold.rpt
report_tns -min >> $reports/final_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/final_paths.rpt
puts [format "Extracted timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

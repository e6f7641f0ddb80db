# Global route and timing repair on the routed wires' estimate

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
proc route_and_check {args} {
    tee -variable log [list global_route {*}$args -verbose]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
        $log -> usage horizontal vertical overflow]} {
        error "global route printed no congestion total"
    }
    puts "Global route: usage $usage%, overflow $overflow (worst H $horizontal, worst V $vertical)"
    if {$overflow > 0} { error "global route left $overflow overflow" }
}

proc report_slack {label} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

route_and_check -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt

# Timing on the global route wires, before repair
estimate_parasitics -global_routing
report_slack "Global route before repair"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/grt_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded >> $reports/grt_paths_before.rpt

# Repair slew, capacitance and fanout on the routed wires.
# The margins cover extraction: in run 012, inverters that met the slew limit here on 75 to
# 90 um of wire reached 0.54 ns at SS on the routed wires, against 0.32 ns.
# In run 013, long nets from small drivers (an OR4x2 over 133 um, an SDFHx2 over 124 um)
# reached 0.344 ns on the routed wires after meeting 0.256 ns here, so the slew margin
# covers that 34% miss.
set slew_margin 35
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
route_and_check -end_incremental
estimate_parasitics -global_routing
report_slack "After design repair"

# Repair setup at the slow corner, then hold at both.
# The setup margin is larger than after the tree, because the extracted wires of run 009 took
# 50 ps against the global-route estimate. Hold keeps its margin: at 30 ps, 9,007 endpoints
# fell short and the repair ran for over 25 minutes without end, so the last hold is left to
# the repair stage on the extracted wires.
# scan_en is freed from its case analysis for hold, so that the shift paths into SI and
# its own paths to the SE pins get hold buffers. The shift mode times scan_en (run 013's
# layout missed hold on 26 SE pins by up to 27.8 ps at FF there). Its setup is left out,
# because against the 1 ns clock of these constraints its 4.5 ns shift budget reads as a
# miss that would stop the hold repair.
set grt_setup_margin [expr {$setup_margin + 50.0}]
repair_timing -setup -setup_margin $grt_setup_margin
# The SRAM inputs get a larger hold margin, as a clock uncertainty on the SRAM clock pins
# that this stage alone sets: in run 012 the routed clock wires to the late-clocked stack
# SRAMs were slower than estimated here, and their data inputs missed hold by up to 15.7 ps
# at FF after +9.6 ps here. The uncertainty is the constraints' own 8 ps plus 25 ps.
set sram_hold_extra 25.0
set sdc_file [open [env_value PNR_SDC]]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]} $sdc_text -> clk_hold_uncertainty]} {
    error "no hold uncertainty for clk in [env_value PNR_SDC]"
}
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $sram_clock_pins] != 22} { error "found [llength $sram_clock_pins] SRAM clock pins, expected 22" }
set_clock_uncertainty -hold [expr {$clk_hold_uncertainty + $sram_hold_extra}] $sram_clock_pins

# Give scan hops between clock groups a larger hold margin too, on the capture flop's
# clock pin. Such a hop sees the skew between two subtrees (a clock gate's and the
# ungated tree, say), which this estimate put 10.7 ps too low in run 013: the hop from
# u_shifter.g_column[3].shift1_q[229] to u_ring_cdc.ack_data[201]/SI read +10.0 ps here and
# -0.7 ps at FF on the extracted wires.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return root }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return root }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    error "the clock of [$inst getName] is deeper than 64 cells"
}

proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} { return $driver }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_hold_extra 12.0
set hop_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set source [scan_source $inst]
    if {$source eq "" || [clock_group $source] eq [clock_group $inst]} { continue }
    lappend hop_clock_pins $pin
}
puts "Scan hops between clock groups: [llength $hop_clock_pins]"
if {[llength $hop_clock_pins] == 0} { error "found no scan hop between clock groups" }
set_clock_uncertainty -hold [expr {$clk_hold_uncertainty + $scan_hold_extra}] $hop_clock_pins

# Give the input ports' paths a larger hold margin too, as a minimum input delay below the
# constraints' 0 ps while hold is repaired here. In run 014 four paths from in_desc read
# +10.0 ps here and -2.3 ps at FF on the extracted wires: the port's wire to its first
# register is longer on the routed layout than on this estimate.
set input_hold_extra 15.0
set hold_core_inputs [get_ports {rst in_valid in_desc[*] out_ready}]
for {set chain 0} {$chain < 23} {incr chain} { lappend hold_core_inputs {*}[get_ports "scan_in\[$chain\]"] }
set hold_ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[23]}]
puts "Input hold margin on [llength $hold_core_inputs] clk and [llength $hold_ring_inputs] ring_clk inputs"
if {[llength $hold_core_inputs] < 24 || [llength $hold_ring_inputs] < 2} { error "found too few input ports for the hold margin" }
set core_input_arrival [at_mean_arrival clk]
set ring_input_arrival [at_mean_arrival ring_clk]
proc set_input_hold {delay} {
    set_input_delay {*}$::core_input_arrival -min $delay $::hold_core_inputs
    set_input_delay {*}$::ring_input_arrival -min $delay $::hold_ring_inputs
}
set_input_hold [expr {-$input_hold_extra}]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
route_and_check -end_incremental

# Repair slew again on the hold buffers' nets, then hold once more. scan_en is still free
# here, so its own nets get slew repair too (in run 012, 89 SE pins behind a hold buffer on
# scan_en reached 0.67 ns at SS, unseen by the repairs while scan_en was held constant).
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold $clk_hold_uncertainty $sram_clock_pins
set_clock_uncertainty -hold $clk_hold_uncertainty $hop_clock_pins
set_input_hold 0
global_route -start_incremental
detailed_placement
route_and_check -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# Repair slew once more on the final routes, since each incremental route after a repair can
# take a net round a new detour. In run 015 the net from wire8676 to wire8675 ran 209 um for
# 91 um between its pins on the last global route, read 370 ps at SS on this estimate once
# routed again, and 0.357 ns at sign-off; the stage had repaired slew only before that route.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    route_and_check -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_check_types -max_slew -violators -corner slow > $reports/grt_slew.rpt
set stream [open $reports/grt_slew.rpt]
set slew_over [regexp -all {\(VIOLATED\)} [read $stream]]
close $stream
puts "Slew on the final routes at SS: $slew_over pins over the limit"

# Report timing
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_setup.rpt
report_tns -max >> $reports/grt_setup.rpt
report_worst_slack -min > $reports/grt_hold.rpt
report_tns -min >> $reports/grt_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/grt_paths.rpt
report_slack "Global route after repair"
report_cell_usage -file $reports/grt_cells.rpt
check_placement -verbose
global_connect

save_stage 11_grt

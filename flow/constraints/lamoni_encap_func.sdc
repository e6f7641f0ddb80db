# lamoni_encap functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en at 0 so that the functional paths and the gating checks are timed, because scan_en also drives the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# Scale the SRAMs to the corners as the kit's own clock-to-output arcs scale (SS/TT at most 1.66,
# FF/TT at least 0.647), with the 5% variation on top. The setup check scales with them. The hold
# check keeps the view's figure, because scaling it down would be optimistic.
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  set_timing_derate -early 0.61 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.75 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.75 -cell_check [get_lib_cells */$macro]
}

# Scan chains by clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[23]}]
set ring_scan_out [get_ports {scan_out[23]}]

# Mean clock arrivals
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Parser, deparser, reset and scan on clk
set core_inputs [concat [get_ports {rst in_valid in_desc[*] out_ready scan_en}] $core_scan_in]
set_input_delay {*}$core_arrival -max 400 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [concat [get_ports {in_ready out_valid out_stack[*] out_desc[*]}] $core_scan_out]
set_output_delay {*}$core_arrival -max 450 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Register ring on ring_clk
set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_arrival -max 4500 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -max 4500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Ring scan chain on ring_clk
set_input_delay {*}$ring_arrival -max 400 $ring_scan_in
set_input_delay {*}$ring_arrival -min 0 $ring_scan_in
set_output_delay {*}$ring_arrival -max 450 $ring_scan_out
set_output_delay {*}$ring_arrival -min 0 $ring_scan_out

# Clock domain crossings
# Ring commands cross to clk through lamoni_sync as a four-phase handshake with the data held while the request is high, so the data path needs only to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, read data and reset state cross back to ring_clk through lamoni_sync on the same handshake, so one core period bounds them too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk and ring_clk are asynchronous, so a hold check between them has no fixed edge to measure from.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds from clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

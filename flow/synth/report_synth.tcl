# Synthesis report at SS

set synth_dir $::env(SYNTH_DIR)
set celllist $::env(CELLLIST_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x256 fakeram7_64x256}

# Read the approved view
# Standard cells are read before the macros, whose Liberty is in ns and pF, so that the session keeps ps and fF.
puts "report_synth: reading the SS view from $celllist"
set libraries [lsort [glob $celllist/asap7sc7p5t_*_SS_nldm_*.lib]]
if {[llength $libraries] != 14} {
  error "expected 14 SS libraries in $celllist, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the LEFs and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
puts "report_synth: reading $synth_dir/lamoni_encap.v"
read_verilog $synth_dir/lamoni_encap.v
link_design lamoni_encap
read_sdc flow/constraints/lamoni_encap_func.sdc

# Count cells by class
puts "report_synth: counting cells"
set classes {flop clock_gate latch buffer inverter tie macro logic}
foreach class $classes {
  set count($class) 0
}
set gates {}
set macro_cells [dict create]
set cell_area 0.0
set macro_area 0.0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  set area [get_property [get_property $instance liberty_cell] area]
  if {[string match fakeram* $master]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  switch -glob -- $master {
    DFF* - SDF* { incr count(flop) }
    ICG* { incr count(clock_gate); lappend gates [get_full_name $instance] }
    DHL* - DLL* { incr count(latch) }
    BUF* - HB* { incr count(buffer) }
    INV* - CKINV* { incr count(inverter) }
    TIE* { incr count(tie) }
    fakeram* { incr count(macro); dict lappend macro_cells $master $instance }
    default { incr count(logic) }
  }
}
set total [llength [get_cells *]]
foreach gate [lsort $gates] {
  puts "report_synth: clock gate $gate"
}

# Compare clock gates with the RTL
set handle [open $synth_dir/rtl_clock_gates.txt]
set rtl_gates_text [read $handle]
close $handle
if {![regexp {(\d+) objects} $rtl_gates_text -> rtl_gates]} {
  error "cannot read the RTL's clock gate count from $synth_dir/rtl_clock_gates.txt"
}
if {$rtl_gates != $count(clock_gate)} {
  error "the RTL has $rtl_gates clock gates and the netlist $count(clock_gate)"
}

# Count flops by clock
# all_registers also returns the SRAM macros, so only flop cells are counted.
proc count_flops {registers} {
  set flops 0
  foreach register $registers {
    if {[string match {DFF*} [get_property $register ref_name]] || [string match {SDF*} [get_property $register ref_name]]} {
      incr flops
    }
  }
  return $flops
}
set core_flops [count_flops [all_registers -clock clk -edge_triggered]]
set ring_flops [count_flops [all_registers -clock ring_clk -edge_triggered]]
set unclocked [expr {$count(flop) - $core_flops - $ring_flops}]

# Read the cell check and runtime
set cell_check [dict create]
foreach file [list $synth_dir/cells.txt $synth_dir/runtime.txt] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\t(.*)$} $line -> key value]} {
      dict set cell_check $key $value
    }
  }
  close $handle
}
foreach key {slvt_percent RVT LVT SLVT violations runtime_s} {
  if {![dict exists $cell_check $key]} {
    error "no $key in $synth_dir/cells.txt or runtime.txt"
  }
}

# Time the netlist
puts "report_synth: timing at SS with ideal clocks and no wires"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $synth_dir/paths_setup.txt
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set summaries {}
foreach group {clk ring_clk {path delay}} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group [list $group] -format summary -group_path_count 5 -digits 1
  lappend summaries $group [sta::redirect_string_end]
}

# Time the SRAM paths
set macro_lines {}
foreach master [lsort [dict keys $macro_cells]] {
  set instances [dict get $macro_cells $master]
  set from_slack [[lindex [find_timing_paths -from $instances -path_delay max] 0] slack]
  set to_slack [[lindex [find_timing_paths -to $instances -path_delay max] 0] slack]
  lappend macro_lines "| $master | [llength $instances] | [format %.1f [sta::time_sta_ui $from_slack]] | [format %.1f [sta::time_sta_ui $to_slack]] |"
}

# Write the report
set lines {}
lappend lines "lamoni_encap synthesis at SS (approved view, func constraints)"
lappend lines ""
lappend lines "| item | value |"
lappend lines "| --- | --- |"
lappend lines "| netlist | $synth_dir/lamoni_encap.v |"
lappend lines "| ORFS synthesis runtime | [dict get $cell_check runtime_s] s |"
lappend lines "| cells | $total |"
foreach class $classes {
  lappend lines "| $class cells | $count($class) |"
}
lappend lines "| clock gates in the RTL | $rtl_gates |"
lappend lines "| standard-cell area | [format %.0f $cell_area] um2 |"
lappend lines "| macro area | [format %.0f $macro_area] um2 |"
lappend lines "| flops on clk | $core_flops |"
lappend lines "| flops on ring_clk | $ring_flops |"
lappend lines "| flops on no clock | $unclocked |"
lappend lines "| RVT, LVT, SLVT cells | [dict get $cell_check RVT], [dict get $cell_check LVT], [dict get $cell_check SLVT] |"
lappend lines "| SLVT share | [dict get $cell_check slvt_percent]% (limit 32%) |"
lappend lines "| cell check violations | [dict get $cell_check violations] |"
lappend lines "| worst setup slack | [format %.1f [sta::time_sta_ui $setup_slack]] ps |"
lappend lines "| setup TNS | [format %.1f [sta::time_sta_ui $setup_tns]] ps |"
lappend lines "| worst hold slack | [format %.1f [sta::time_sta_ui $hold_slack]] ps |"
lappend lines ""
lappend lines "Worst setup slack at the SRAM macros, in ps"
lappend lines ""
lappend lines "| macro | instances | from its outputs | to its inputs |"
lappend lines "| --- | --- | --- | --- |"
lappend lines {*}$macro_lines
foreach {group summary} $summaries {
  lappend lines ""
  lappend lines "Worst setup paths in group $group (ideal clocks, no wire load; full paths in paths_setup.txt)"
  lappend lines ""
  lappend lines [string trimright $summary]
}
set handle [open $synth_dir/synth_report.txt.new w]
puts $handle [join $lines "\n"]
close $handle
puts "report_synth: wrote $synth_dir/synth_report.txt"

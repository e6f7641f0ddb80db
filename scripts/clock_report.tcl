# Clock skew and insertion report

foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_CORNER PNR_SDC PNR_PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "environment variable $name is not set" }
}
set corner $::env(CLOCK_REPORT_CORNER)
if {![dict exists {slow PNR_LIBS fast PNR_FAST_LIBS} $corner]} { error "corner $corner is neither slow nor fast" }
set libraries [dict get {slow PNR_LIBS fast PNR_FAST_LIBS} $corner]
if {![info exists ::env($libraries)] || $::env($libraries) eq ""} { error "environment variable $libraries is not set" }
if {![file readable $::env(CLOCK_REPORT_ODB)]} { error "database $::env(CLOCK_REPORT_ODB) is missing" }

# Load one corner, as sign-off does
puts "clock_report: $::env(CLOCK_REPORT_ODB) at the $corner corner"
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]
foreach lib $::env($libraries) {
    if {![file readable $lib]} { error "Liberty file $lib is missing" }
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source [file join $::env(PNR_PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5

# Extract the wires once the design is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    puts "clock_report: extracting routed wires"
    extract_parasitics -ext_model_file [file join $::env(PNR_PLATFORM_DIR) rcx_patterns.rules]
    set wires "extracted"
} else {
    puts "clock_report: estimating wires from placement"
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Find the flops on port paths
set port_flops {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set port_flops [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
        dict set port_flops [get_full_name [get_cells -of_objects $start]] 1
    }
}

# Collect late arrivals at each clock's flops and SRAMs
proc summary {name sinks arrivals} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $name $sinks [llength $arrivals] $low $mean $high \
        [expr {$high - $low}]]
    return $mean
}
puts ""
puts "Clock arrival at the $corner corner, late, with the constraints' derates; wires $wires"
puts [format "%-10s %-6s %6s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
set offsets {}
set ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set at_ports {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $name] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set arrival [get_property $pin arrival_max_rise]
        lappend flops $arrival
        if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} { lappend at_ports $arrival }
    }
    if {[llength $flops] == 0} { error "clock $name reaches no flop" }
    set mean [summary $name flops $flops]
    if {[llength $at_ports] > 0} {
        summary $name ports $at_ports
        set worst [tcl::mathfunc::max {*}[lmap arrival $at_ports {expr {abs($arrival - $mean)}}]]
        lappend ports [format "%s: %d flops on port paths, worst %.1f ps from the mean of all its flops" \
            $name [llength $at_ports] $worst]
    }
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set pin [get_pins "[$inst getName]/clk"]
        if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} { continue }
        set arrival [get_property $pin arrival_max_rise]
        lappend srams $arrival
        lappend offsets [list $name [$inst getName] $arrival [expr {$arrival - $mean}]]
    }
    if {[llength $srams] > 0} { summary $name srams $srams }
}
puts ""
foreach line $ports { puts $line }

# List each SRAM against its clock's flops
if {[llength $offsets] > 0} {
    puts ""
    puts [format "%-48s %-8s %10s %10s" sram clock "arrival ps" "offset ps"]
    foreach entry [lsort -index 1 $offsets] {
        lassign $entry clock name arrival offset
        puts [format "%-48s %-8s %10.1f %10.1f" $name $clock $arrival $offset]
    }
}

# Report core utilization without fill
set cell_area 0.0
set macro_area 0.0
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
puts ""
puts [format "Core utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Find the clock gate above a clk flop.
# Every cell between the flop and the clk port must be a buffer or a clock gate. Any other
# cell stops the report, because a flop left out of its group would change the split below.
proc clock_gate_of {iterm} {
    set flop [[$iterm getInst] getName]
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "cannot classify $flop: its clock path ends at an unconnected pin" }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            if {[[lindex $ports 0] getName] ne "clk"} {
                error "cannot classify $flop: its clock comes from port [[lindex $ports 0] getName]"
            }
            return $gate
        }
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] }
        }
        if {[llength $drivers] != 1} {
            error "cannot classify $flop: clock net [$net getName] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [$driver getName] }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} { set net [$pin getNet] }
            }
        } else {
            error "cannot classify $flop: its clock passes through [$driver getName] ($master)"
        }
    }
    error "cannot classify $flop: no clk port within 64 cells"
}

proc is_buffer {master} {
    if {![dict exists $::buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::buffer_masters $master [expr {$cell ne "" && [$cell is_buffer]}]
    }
    return [dict get $::buffer_masters $master]
}
set buffer_masters {}

proc spread {arrivals} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [list $low [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] $high]
}

# Group the clk flops by clock gate, the ungated ones under ""
set groups {}
set everything {}
set gated {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    set gate [clock_gate_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups $gate $arrival
    lappend everything $arrival
    if {$gate ne ""} { lappend gated $arrival }
}
if {![dict exists $groups ""]} { error "no clk flop is ungated" }
set ungated [dict get $groups ""]

# Report the ungated and gated flops apart
puts ""
puts "Clock gates at the $corner corner, clk flops, late; wires $wires"
puts [format "%-10s %6s %9s %9s %9s %9s" flops count "min ps" "mean ps" "max ps" "skew ps"]
foreach {name arrivals} [list ungated $ungated gated $gated all $everything] {
    if {[llength $arrivals] == 0} { continue }
    lassign [spread $arrivals] low mean high
    puts [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] $low $mean $high \
        [expr {$high - $low}]]
}

# List each gate's group against the ungated mean
lassign [spread $ungated] ungated_low ungated_mean ungated_high
set rows {}
dict for {gate arrivals} $groups {
    if {$gate eq ""} { continue }
    lassign [spread $arrivals] low mean high
    lappend rows [list $gate [llength $arrivals] $low $mean $high [expr {$mean - $ungated_mean}] \
        [expr {$high - $low}]]
}
set means_low $ungated_mean
set means_high $ungated_mean
if {[llength $rows] > 0} {
    puts ""
    puts [format "%-48s %6s %9s %9s %9s %9s %9s" gate flops "min ps" "mean ps" "max ps" "offset ps" "skew ps"]
    foreach row [lsort -real -index 5 $rows] {
        puts [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    }
    set means_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
    set means_high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
}

# Split the skew into the ungated spread, the group means beyond it and the flops beyond those.
# The parts are rounded before the last is taken as the remainder, so they add up to the
# skew printed above.
lassign [spread $everything] all_low all_mean all_high
set reach_low [expr {min($ungated_low, $means_low)}]
set reach_high [expr {max($ungated_high, $means_high)}]
set total [format %.1f [expr {$all_high - $all_low}]]
set ungated_part [format %.1f [expr {$ungated_high - $ungated_low}]]
set offset_part [format %.1f [expr {($ungated_low - $reach_low) + ($reach_high - $ungated_high)}]]
set inside_part [expr {$total - $ungated_part - $offset_part}]
puts ""
puts [format "clk skew %.1f ps: ungated spread %.1f ps, group means beyond it %.1f ps, spread inside groups %.1f ps" \
    $total $ungated_part $offset_part $inside_part]

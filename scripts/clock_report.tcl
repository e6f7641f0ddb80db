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

# Timing repair on the routed database (ECO), on the extracted wires
#
# The routed wires are extracted with the kit's rules, slew, capacitance, setup and hold are
# repaired on them, the new and changed cells are legalized with every other cell locked,
# the nets whose pins changed lose their wires and are routed again, and the rows are filled.

source [file join [file dirname [info script]] common.tcl]

open_stage 11_route
set block [ord::get_db_block]
set pnr [env_value PNR_DIR]
set reports [file join $pnr reports]
file mkdir $reports

define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value PNR_SDC]
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

proc report_slack {label} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join [env_value PNR_PLATFORM_DIR] rcx_patterns.rules]
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# A signal net's connections, as a sorted list of instance and pin names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        lappend nets $net
    }
    return $nets
}

proc route_and_check {label args} {
    tee -variable log [list global_route {*}$args -verbose]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
        $log -> usage horizontal vertical overflow]} {
        error "$label printed no congestion total"
    }
    puts "$label: usage $usage%, overflow $overflow"
    if {$overflow > 0} { error "$label left $overflow overflow" }
}

# Track the nets that the repair changes
global_route -start_incremental

# Timing on the routed wires, before the ECO
extract_routed $pnr/eco_before.spef
report_slack "Routed, before ECO"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/eco_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded >> $reports/eco_paths_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# What each cell and net is before the repair
remove_fillers
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [signal_nets $block] { set pins_before([$net getName]) [net_pins $net] }

# Repair slew and capacitance, setup by sizing and threshold swaps, and hold by buffers at
# the loads. Setup moves that rebuild a net's buffering stop at trees that the global router
# cannot build from the wired nets' guides (RSZ-0074), so they are left out.
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap"

# Free scan_en for hold as in the earlier stages, without its own paths to SE
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only: every other cell is locked meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
set placed [expr {![catch {detailed_placement} message]}]
foreach inst $locked { $inst setPlacementStatus PLACED }
if {$placed} {
    puts "ECO: [llength $changed] new or resized cells legalized, [llength $locked] cells held"
} else {
    puts "ECO: legalization with [llength $locked] cells held failed ($message); legalizing all cells"
    detailed_placement
}

# Nets whose pins changed, or whose cells moved or were resized, lose their wires
set rerouted 0
foreach net [signal_nets $block] {
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set iname [$inst getName]
            if {![info exists cell_before($iname)] || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $cell_before($iname)} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
puts "ECO: $rerouted nets to route again"

route_and_check "ECO incremental global route" -end_incremental

# Route the changed nets in detail.
# The router rips up neighbours of the changes and can leave one open (DRT-0206, with the
# nets printed outside the log). If so, every net with a pin within 5 um of a changed cell
# loses its wires, gets a new global route, and the route is run once more.
set route_log [file join $reports eco_route.log]
if {[catch {tee -file $route_log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message]} {
    puts "ECO detailed route stopped ($message); routing the neighbours of the changes again"
    set tile [dbu 5.0]
    array set near {}
    foreach inst $changed {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $tile - 1}]} {$x <= [$box xMax] / $tile + 1} {incr x} {
            for {set y [expr {[$box yMin] / $tile - 1}]} {$y <= [$box yMax] / $tile + 1} {incr y} {
                set near($x,$y) 1
            }
        }
    }
    set cleared 0
    foreach net [signal_nets $block] {
        if {[$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[info exists near([expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}])]} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
                break
            }
        }
    }
    puts "ECO: $cleared neighbouring nets to route again"
    route_and_check "ECO global route of the neighbours" -congestion_iterations 30
    set route_log [file join $reports eco_route_again.log]
    tee -file $route_log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]
}
set stream [open $route_log]
set detail_log [read $stream]
close $stream
set counts [regexp -all -inline {Number of violations = (\d+)} $detail_log]
if {[llength $counts] == 0} { error "detailed route printed no violation count" }
set markers [lindex $counts end]
puts "ECO detailed route: $markers DRC markers"
tee -variable antenna_log [list check_antennas -report_file $reports/eco_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "check_antennas printed no violation count"
}
# As in the route stage, markers do not stop the flow: sign-off's routing and drc checks
# fail on them, and the count stays in reports/eco_summary.txt.
set summary [open $reports/eco_summary.txt w]
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
if {$markers > 0 || $antenna_nets > 0} {
    puts "WARNING: ECO detailed route left $markers DRC markers and $antenna_nets antenna nets"
}

# Fill the rows again, with all three flavours as in the route stage
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement

# Timing on the new wires
extract_routed $pnr/eco_after.spef
report_slack "Routed, after ECO"
report_worst_slack -max > $reports/eco_setup.rpt
report_tns -max >> $reports/eco_setup.rpt
report_worst_slack -min > $reports/eco_hold.rpt
report_tns -min >> $reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/eco_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

save_stage 11_eco

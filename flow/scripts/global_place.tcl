# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan 1
set block [ord::get_db_block]

# Read the constraints and refuse any that match nothing
set sdc [env_value PNR_SDC]
tee -variable sdc_log [list read_sdc $sdc]
set unmatched [regexp -all -line {(?i)warning.*not found} $sdc_log]
if {$unmatched > 0} { error "$unmatched constraints match nothing" }

# Refuse unconstrained endpoints
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks}
if {[string trim $setup_log] ne ""} { error "check_setup found problems" }
puts "Constraints read, every endpoint constrained"

# Refuse a misplaced macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "[$inst getName] is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName] is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros fixed inside the core without overlap"

# Refuse an unconnected supply pin
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} { error "$open supply pins are unconnected" }
puts "Every supply pin is connected"

# Set wire parasitics and routing layers
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Place for wire length and routability only, stopping at place_overflow
# Timing-driven placement with this netlist's ideal-clock misses pulled the placement apart
# (4.7 m of HPWL against 1.3 m without it) and overflowed global routing, so timing is left to
# the repair in the next stage.
global_placement -routability_driven -density $place_density -overflow $place_overflow

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_global_place

# ECO 1: hold margin on the routed database
#
# Each endpoint below the hold target at FF gets one delay cell in front of its data pin.
# The cell goes into the nearest run of filler cells beside the endpoint's flop, and only
# the fillers under it are removed. Every start cell stays where it is, and only the two
# nets at each new cell lose their wires before the incremental route.
#
# Nothing here runs extract_parasitics: it drops the detailed router's patches from the
# database in memory, and the router then finds markers all over the die (runs 013 and 015).
# Timing is read from the start database's own SPEF instead.

source [file join [file dirname [info script]] common.tcl]

set start_odb [env_value ECO_START_ODB]
set start_spef [env_value ECO_START_SPEF]
set eco_dir [env_value ECO_DIR]
set reports [file join $eco_dir reports]
file mkdir $reports
puts "Reading $start_odb"
read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]

# Targets, in ps
# The hold target lies 3 ps above the 6 ps goal, for the difference seen between the flow's
# extraction and sign-off's (run 014). An endpoint keeps this much setup slack at SS.
set hold_target [expr {[env_value ECO_HOLD_TARGET] + 0.0}]
set setup_floor [expr {[env_value ECO_SETUP_FLOOR] + 0.0}]
set candidates {}
foreach base {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} { lappend candidates ${base}_ASAP7_75t_$vt }
}
set search_rows 3
set search_um 12.0

# Read both corners, the functional constraints and the start's parasitics
define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value ECO_SDC]
foreach corner {slow fast} { read_spef -corner $corner $start_spef }

# Keep only candidates of the approved view
set approved {}
foreach name $candidates {
    if {[$db findMaster $name] eq "NULL"} { continue }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { continue }
    lappend approved $name
}
if {[llength $approved] == 0} { error "no delay cell of the approved view is loaded" }
puts "Delay cells: $approved"

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc pin_slack {pin min_max corner} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no timed path to [get_full_name $pin] at $corner ($min_max)" }
    return [ps [[lindex $ends 0] slack]]
}

# Hold is read at both loaded corners, since sign-off takes the worst of every corner
proc hold_slack {pin} {
    return [expr {min([pin_slack $pin min fast], [pin_slack $pin min slow])}]
}

proc worst {min_max corner} {
    set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { error "no timed path at $corner ($min_max)" }
    return [ps [[lindex $ends 0] slack]]
}

proc status {label} {
    set line [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $label \
        [worst max slow] [worst min fast] [worst min slow]]
    puts $line
    return $line
}

# Route on the layers of the main flow
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set summary_lines {}
lappend summary_lines [status "Before the ECO"]

# List the endpoints below the hold target at FF or SS, the worst first
array set worst_hold {}
foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
        set slack [ps [$path_end slack]]
        set pin [$path_end pin]
        if {![info exists worst_hold($pin)] || $slack < $worst_hold($pin)} { set worst_hold($pin) $slack }
    }
}
set endpoints {}
foreach pin [array names worst_hold] { lappend endpoints [list $pin $worst_hold($pin)] }
set endpoints [lsort -real -index 1 $endpoints]
puts "Endpoints below $hold_target ps at FF or SS: [llength $endpoints]"
if {[llength $endpoints] == 0} { error "no endpoint below the hold target; nothing for the ECO to do" }

# Fillers by row, each row sorted by x
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
array set row_fillers {}
foreach inst [$block getInsts] {
    if {![string match "FILLER*" [[$inst getMaster] getName]]} { continue }
    lappend row_fillers([lindex [$inst getLocation] 1]) [list [lindex [$inst getLocation] 0] $inst]
}
foreach row [array names row_fillers] {
    set row_fillers($row) [lsort -integer -index 0 $row_fillers($row)]
}

# The run of abutting fillers nearest to (x, y) that is at least width wide, as a list of
# fillers; the first one's place is where the new cell goes
proc nearest_fillers {x y width} {
    global row_fillers row_height search_rows search_um destroyed
    set best {}
    set best_cost ""
    set reach [dbu $search_um]
    for {set step -$search_rows} {$step <= $search_rows} {incr step} {
        set row [expr {$y + $step * $row_height}]
        if {![info exists row_fillers($row)]} { continue }
        set fillers {}
        foreach entry $row_fillers($row) {
            lassign $entry fx inst
            if {[info exists destroyed($inst)]} { continue }
            if {abs($fx - $x) > $reach} { continue }
            lappend fillers $inst
        }
        for {set first 0} {$first < [llength $fillers]} {incr first} {
            set chosen {}
            set end [lindex [[lindex $fillers $first] getLocation] 0]
            set run_start $end
            for {set index $first} {$index < [llength $fillers]} {incr index} {
                set inst [lindex $fillers $index]
                lassign [$inst getLocation] fx
                if {$fx != $end} { break }
                lappend chosen $inst
                set end [expr {$fx + [[$inst getMaster] getWidth]}]
                if {$end - $run_start >= $width} { break }
            }
            if {$end - $run_start < $width} { continue }
            set cost [expr {abs($run_start - $x) + abs($step) * $row_height}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best $chosen
            }
        }
    }
    return $best
}

# Track the nets that the edits change
global_route -start_incremental

# Insert a delay cell in front of each endpoint.
# A destroyed filler's handle can come back as a new instance, so removed fillers are known
# by handle and never asked for their name again.
array set removed {}
array set destroyed {}
set added {}
set touched_nets {}
set plan [open $reports/eco1_plan.rpt w]
puts $plan [format "%-60s %8s %8s %-22s %8s %8s" endpoint hold_ps setup_ps cell hold_ps setup_ps]
set count 0
foreach entry $endpoints {
    lassign $entry pin hold_before
    set pin_name [get_full_name $pin]
    set setup_before [pin_slack $pin max slow]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        puts $plan [format "%-60s %8.1f %8.1f %s" $pin_name $hold_before $setup_before "left: not a cell pin"]
        continue
    }
    set flop [$iterm getInst]
    set net [$iterm getNet]
    lassign [$flop getLocation] x y

    # Insert the delay cell, unplaced while its size is chosen
    incr count
    set cell [odb::dbInst_create $block [$db findMaster [lindex $approved 0]] "eco1_hold_$count"]
    set new_net [odb::dbNet_create $block "eco1_hold_net_$count"]
    $iterm disconnect
    $iterm connect $new_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net

    # Take the candidate that meets the hold target with the least delay and keeps the setup
    # floor, or else the one with the most hold that keeps the floor
    set best ""
    set best_hold ""
    set fallback ""
    set fallback_hold ""
    foreach name $approved {
        $cell swapMaster [$db findMaster $name]
        set hold [hold_slack $pin]
        set setup [pin_slack $pin max slow]
        if {$setup < $setup_floor} { continue }
        if {$hold >= $hold_target && ($best eq "" || $hold < $best_hold)} {
            set best $name
            set best_hold $hold
        }
        if {$fallback eq "" || $hold > $fallback_hold} {
            set fallback $name
            set fallback_hold $hold
        }
    }
    if {$best eq ""} { set best $fallback }
    if {$best eq ""} {
        # No candidate keeps the setup floor: take the cell out again
        $iterm disconnect
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        $iterm connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $new_net
        incr count -1
        puts $plan [format "%-60s %8.1f %8.1f %s" $pin_name $hold_before $setup_before "left: no delay cell keeps the setup floor"]
        continue
    }
    $cell swapMaster [$db findMaster $best]

    # Put it in place of the nearest fillers
    set fillers [nearest_fillers $x $y [[$cell getMaster] getWidth]]
    if {[llength $fillers] == 0} { error "no filler run within $search_um um of [$flop getName]" }
    lassign [[lindex $fillers 0] getLocation] cell_x cell_y
    set orient [[lindex $fillers 0] getOrient]
    foreach filler $fillers {
        set removed([$filler getName]) 1
        set destroyed($filler) 1
        odb::dbInst_destroy $filler
    }
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED

    set hold [hold_slack $pin]
    set setup [pin_slack $pin max slow]
    puts $plan [format "%-60s %8.1f %8.1f %-22s %8.1f %8.1f" $pin_name $hold_before $setup_before $best $hold $setup]
    lappend added $cell
    lappend touched_nets $net $new_net
}
close $plan
puts "ECO: [llength $added] delay cells inserted, [array size removed] fillers removed"
if {[llength $added] == 0} { error "no delay cell was inserted" }

# Write the removed fillers for the frozen placement check
set stream [open $reports/eco1_removed_fillers.txt w]
foreach name [lsort [array names removed]] { puts $stream $name }
close $stream

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach cell $added {
    if {[$cell getOrient] ne "R0" && [$cell getOrient] ne "MX"} { error "[$cell getName] has orientation [$cell getOrient]" }
}
check_placement
global_connect

lappend summary_lines [status "After the insertions, new nets without parasitics"]

# Only the nets at the new cells lose their wires
set rerouted 0
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"

tee -variable grt_log [list global_route -end_incremental -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
    $grt_log -> usage horizontal vertical overflow]} {
    error "incremental global route printed no congestion total"
}
puts "ECO global route: usage $usage%, overflow $overflow"
if {$overflow > 0} { error "incremental global route left $overflow overflow" }

# Route in detail.
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did
# not touch; that net then loses its wires too and the route is run again.
set attempt 0
while 1 {
    incr attempt
    set route_log [file join $reports eco1_route_$attempt.log]
    set started [clock seconds]
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $reports/eco1_route_drc.rpt \
        -drc_report_iter_step 1 -verbose 1]} message]
    puts "ECO detailed route $attempt: [expr {[clock seconds] - $started}] s"
    if {!$failed} { break }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt >= 3} { error "detailed route stopped: $message" }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
        set net [$iterm getNet]
        puts "ECO: $pin has no access point; net [$net getName] loses its wires"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    tee -variable grt_log [list global_route -start_incremental]
    tee -variable grt_log [list global_route -end_incremental -verbose]
}
set stream [open $route_log]
set detail_log [read $stream]
close $stream
set counts [regexp -all -inline {Number of violations = (\d+)} $detail_log]
if {[llength $counts] == 0} { error "detailed route printed no violation count" }
set markers [lindex $counts end]
puts "ECO detailed route: $markers DRC markers"

tee -variable antenna_log [list check_antennas -report_file $reports/eco1_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "check_antennas printed no violation count"
}

# Fill the sites that the new cells left free
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement

set summary [open $reports/eco1_summary.txt w]
foreach line $summary_lines { puts $summary $line }
puts $summary "cells_added [llength $added]"
puts $summary "fillers_removed [array size removed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
if {$markers > 0 || $antenna_nets > 0} {
    puts "WARNING: ECO detailed route left $markers DRC markers and $antenna_nets antenna nets"
}

write_db [file join $eco_dir 1_eco.odb]
puts "Wrote [file join $eco_dir 1_eco.odb] after [expr {[clock seconds] - $::stage_start}] s"

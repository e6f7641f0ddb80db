# ECO 1 by threshold swaps: hold margin with no new cell and no new wire
#
# Each cell on the hold path of an endpoint below the target, the launching flip-flop
# included, may move to a slower threshold of the same footprint while the setup slack at its
# output keeps the floor. The kit's RVT, LVT and SLVT twins share layout, pins and outline, so
# every placement and wire stays. Nothing here runs extract_parasitics, which would drop the
# detailed router's patches; timing is read from the start database's own SPEF.

source [file join [file dirname [info script]] common.tcl]

set start_odb [env_value ECO_START_ODB]
set eco_dir [env_value ECO_DIR]
set reports [file join $eco_dir reports]
file mkdir $reports
puts "Reading $start_odb"
read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]

# Targets, in ps, as for the stage with new cells
set hold_target [expr {[env_value ECO_HOLD_TARGET] + 0.0}]
set setup_floor [expr {[env_value ECO_SETUP_FLOOR] + 0.0}]

define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value ECO_SDC]
foreach corner {slow fast} { read_spef -corner $corner [env_value ECO_START_SPEF] }

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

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

# The same cell one threshold slower, from the approved view, or ""
proc slower_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base vt]} { return "" }
    set name ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    if {[$::db findMaster $name] eq "NULL"} { return "" }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
}

# The cells that drive a pin of the worst hold path to an endpoint, launching flop first.
# Clock tree cells, clock gates, SRAMs and physical cells are left alone.
proc path_cells {pin} {
    set ends [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no hold path to [get_full_name $pin]" }
    set cells {}
    foreach path_pin [[[lindex $ends 0] path] pins] {
        if {![$path_pin is_driver] || [$path_pin is_top_level_port] || [sta::is_clock $path_pin]} { continue }
        set iterm [sta::sta_to_db_pin $path_pin]
        if {$iterm eq "NULL" || $iterm eq ""} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(ICG|fakeram|TAPCELL|FILLER|DECAP|TIE)} [[$inst getMaster] getName]]} { continue }
        lappend cells [list $inst $path_pin]
    }
    return $cells
}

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

# Swap the path's cells one step slower, while the endpoint is short and setup allows
set plan [open $reports/eco1_plan.rpt w]
puts $plan [format "%-60s %8s %8s %-40s %8s %8s" endpoint hold_ps setup_ps swaps hold_ps setup_ps]
set swaps {}
foreach entry $endpoints {
    lassign $entry pin hold_before
    set pin_name [get_full_name $pin]
    set setup_before [get_property $pin slack_max]
    set done {}
    set hold [get_property $pin slack_min]
    foreach round {1 2} {
        foreach cell [path_cells $pin] {
            if {$hold >= $hold_target} { break }
            lassign $cell inst path_pin
            set from [[$inst getMaster] getName]
            set to [slower_twin $from]
            if {$to eq ""} { continue }
            replace_cell [$inst getName] [lindex [get_lib_cells */$to] 0]
            set new_hold [get_property $pin slack_min]
            if {[get_property $path_pin slack_max] < $setup_floor || $new_hold <= $hold} {
                replace_cell [$inst getName] [lindex [get_lib_cells */$from] 0]
                continue
            }
            set hold $new_hold
            lappend done "[$inst getName]:$to"
            lappend swaps [list [$inst getName] $from $to $pin_name]
        }
    }
    set setup [get_property $pin slack_max]
    puts $plan [format "%-60s %8.1f %8.1f %-40s %8.1f %8.1f" $pin_name $hold_before $setup_before \
        [expr {[llength $done] ? [join $done ,] : "none"}] $hold $setup]
}
close $plan

set stream [open $reports/eco1_swaps.txt w]
foreach swap $swaps { puts $stream $swap }
close $stream
puts "ECO: [llength $swaps] threshold swaps"
lappend summary_lines [status "After the swaps"]

set summary [open $reports/eco1_summary.txt w]
foreach line $summary_lines { puts $summary $line }
puts $summary "cells_added 0"
puts $summary "cells_swapped [llength $swaps]"
puts $summary "nets_rerouted 0"
close $summary

write_db [file join $eco_dir 1_eco.odb]
puts "Wrote [file join $eco_dir 1_eco.odb] after [expr {[clock seconds] - $::stage_start}] s"

# ECO 1, shift pass: hold margin on scan_en's paths to the scan enables
#
# The first pass (eco1_swap.tcl) reads the functional constraints, where scan_en is held at 0,
# so the scan enable tree is not timed there. This pass reads the shift-mode constraints and
# moves buffers of that tree one threshold slower, for the SE pins whose hold from scan_en is
# below the target. Only buffers that scan_en reaches through buffers qualify: they carry a
# constant in functional mode, so a swap changes no functional path.
# No cell or wire is added; timing is read from the start database's SPEF, as in the first pass.

source [file join [file dirname [info script]] common.tcl]

set eco_dir [env_value ECO_DIR]
set reports [file join $eco_dir reports]
file mkdir $reports
puts "Reading $eco_dir/1_eco.odb"
read_db $eco_dir/1_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Target and setup floor in ps
set hold_target [expr {[env_value ECO_SHIFT_HOLD_TARGET] + 0.0}]
set setup_floor [expr {[env_value ECO_SETUP_FLOOR] + 0.0}]

define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value ECO_SHIFT_SDC]
foreach corner {slow fast} { read_spef -corner $corner [env_value ECO_START_SPEF] }

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# Worst slack from scan_en to the scan enables, and over the whole mode
proc worst {min_max corner {from ""}} {
    set args [list -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$from ne ""} { lappend args -from $from -to $::scan_enable_pins }
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} { error "no timed path at $corner ($min_max) $from" }
    return [ps [[lindex $ends 0] slack]]
}

proc status {label} {
    set scan_en [get_ports scan_en]
    set line [format "%s: shift mode, scan_en to SE hold %.1f ps at FF, %.1f ps at SS, setup %.1f ps at SS;\
 whole mode hold %.1f ps at FF, setup %.1f ps at SS; max slew violations %d" $label \
        [worst min fast $scan_en] [worst min slow $scan_en] [worst max slow $scan_en] \
        [worst min fast] [worst max slow] [sta::max_slew_violation_count]]
    puts $line
    return $line
}

# The scan enable pins, as in the shift report
set scan_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $scan_enable_pins] == 0} { error "found no SE pins" }
puts "[llength $scan_enable_pins] SE pins"

# The scan enable tree: the buffers and delay cells that scan_en reaches through buffers only.
# In functional mode scan_en is held at 0, so each of them carries a constant there.
set tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [info exists in_tree([$inst getName])]} { continue }
        set in_tree([$inst getName]) 1
        lappend tree [$inst getName]
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
        }
    }
}
if {[llength $tree] == 0} { error "scan_en drives no buffer" }
puts "scan_en tree: [llength $tree] buffers"

# The same cell one threshold slower, from the approved view, or ""
proc slower_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base vt]} { return "" }
    set name ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    if {[$::db findMaster $name] eq "NULL"} { return "" }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
}

# The tree cells that drive a pin of the worst hold path from scan_en to an SE pin
proc path_cells {pin} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min -corner fast \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no hold path from scan_en to [get_full_name $pin]" }
    set cells {}
    foreach path_pin [[[lindex $ends 0] path] pins] {
        if {![$path_pin is_driver] || [$path_pin is_top_level_port]} { continue }
        set iterm [sta::sta_to_db_pin $path_pin]
        if {$iterm eq "NULL" || $iterm eq ""} { continue }
        set inst [$iterm getInst]
        if {![info exists ::in_tree([$inst getName])]} { continue }
        lappend cells [list $inst $path_pin]
    }
    return $cells
}

set summary_lines {}
lappend summary_lines [status "Before the shift pass"]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

# SE pins below the target from scan_en at FF or SS, the worst first
array set worst_hold {}
foreach corner {fast slow} {
    foreach path_end [find_timing_paths -from [get_ports scan_en] -to $scan_enable_pins -path_delay min \
        -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
        set slack [ps [$path_end slack]]
        set pin [$path_end pin]
        if {![info exists worst_hold($pin)] || $slack < $worst_hold($pin)} { set worst_hold($pin) $slack }
    }
}
set endpoints {}
foreach pin [array names worst_hold] { lappend endpoints [list $pin $worst_hold($pin)] }
set endpoints [lsort -real -index 1 $endpoints]
puts "SE pins below $hold_target ps from scan_en at FF or SS: [llength $endpoints]"

# Swap the path's cells one step slower while the pin is short, setup keeps the floor and no
# slew or capacitance limit is newly broken
set plan [open $reports/eco1_shift_plan.rpt w]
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
            if {[get_property $path_pin slack_max] < $setup_floor || $new_hold <= $hold
                || [sta::max_slew_violation_count] > $slew_before
                || [sta::max_capacitance_violation_count] > $cap_before} {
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

set stream [open $reports/eco1_shift_swaps.txt w]
foreach swap $swaps { puts $stream $swap }
close $stream
puts "ECO shift pass: [llength $swaps] threshold swaps"
lappend summary_lines [status "After the shift pass"]

# Every SE pin that the pass could not bring to the target is listed, and the stage fails
set short {}
foreach entry $endpoints {
    set pin [lindex $entry 0]
    foreach corner {fast slow} {
        set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        set slack [ps [[lindex $ends 0] slack]]
        if {$slack < $hold_target} { lappend short [format "%s %s %.1f ps" [get_full_name $pin] $corner $slack] }
    }
}

set summary [open $reports/eco1_shift_summary.txt w]
foreach line $summary_lines { puts $summary $line }
puts $summary "cells_swapped [llength $swaps]"
puts $summary "se_pins_short [llength $short]"
foreach line $short { puts $summary "short: $line" }
close $summary
if {[llength $short] > 0} {
    foreach line $short { puts "short: $line" }
    error "[llength $short] SE pin and corner pairs stay below $hold_target ps"
}

write_db [file join $eco_dir 2_eco.odb]
puts "Wrote [file join $eco_dir 2_eco.odb] after [expr {[clock seconds] - $::stage_start}] s"

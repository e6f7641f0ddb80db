# Threshold-voltage ECO on the routed database
#
# The kit's RVT, LVT and SLVT cells of one function and size share their layout, pins and
# outline, so a cell swapped to another threshold keeps its place and every wire. This stage
# extracts the routed wires and, with no new cell and no new wire, swaps:
#   1. the driver of each clock pin over the clock slew target at TT to a faster threshold,
#   2. the driver of each data pin over the slew target at SS to a faster threshold,
#   3. the logic cells of each setup path below the setup target at SS to a faster threshold,
#   4. the logic cells of each hold path below the hold target at FF to a slower threshold,
#      where their setup slack allows it.
# Flops, clock gates, SRAMs and physical cells are never swapped; the clock tree's buffers
# only in step 1. A swap is kept only in cells of the approved list (the Liberty files that
# the flow reads). Each swap is written to reports/vt_eco.rpt with its reason, with every
# target still missed when the stage ends; the stage does not stop the build on them, so that
# the final views and sign-off show what is left.
#
# The targets lie inside the sign-off limits by the difference seen between the flow's
# extraction and sign-off's in run 014: setup matched within 0.1 ps, hold at FF read 3.1 ps
# better in the flow.

source [file join [file dirname [info script]] common.tcl]

open_stage 11_route
set block [ord::get_db_block]
set db [ord::get_db]
set pnr [env_value PNR_DIR]
set reports [file join $pnr reports]
file mkdir $reports

# Targets, in ps
set setup_target 3.0
set hold_target 6.0
set data_slew_target 310.0
set clock_slew_target 57.0
# A hold swap needs this much setup slack at the cell's output, over the setup target
set hold_swap_setup_room 40.0
set max_rounds 400

define_corners slow typical fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_TYP_LIBS] { read_liberty -corner typical $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc [env_value PNR_SDC]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join [env_value PNR_PLATFORM_DIR] rcx_patterns.rules]
write_spef $pnr/vt_eco.spef
foreach corner {slow typical fast} { read_spef -corner $corner $pnr/vt_eco.spef }


proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc worst {min_max corner} {
    set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { error "no timed path at $corner ($min_max)" }
    return [lindex $ends 0]
}

# The worst path end below a target whose endpoint has not been given up on, or ""
proc next_path {min_max corner target given_up} {
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        if {[get_full_name [$path_end pin]] ni $given_up} { return $path_end }
    }
    return ""
}

proc status {label} {
    set setup [ps [[worst max slow] slack]]
    set hold [ps [[worst min fast] slack]]
    puts [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $label $setup $hold]
    return [list $setup $hold]
}

# The master of the same cell at the next faster (1) or slower (-1) threshold, or ""
proc vt_twin {master_name direction} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + $direction}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set name ${base}_ASAP7_75t_[lindex $order $index]
    if {[$::db findMaster $name] eq "NULL"} { return "" }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
}

proc swappable {inst {clock_ok 0}} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|fakeram|TAPCELL|FILLER|DECAP|TIE)} $master]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    if {!$clock_ok} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
        }
    }
    return 1
}

set swap_log {}
proc swap {inst direction reason} {
    set from [[$inst getMaster] getName]
    set to [vt_twin $from $direction]
    if {$to eq ""} { return 0 }
    replace_cell [$inst getName] [lindex [get_lib_cells */$to] 0]
    if {[[$inst getMaster] getName] ne $to} { error "swapping [$inst getName] to $to did not take" }
    lappend ::swap_log [list [$inst getName] $from $to $reason]
    return 1
}

proc unswap {inst from} {
    replace_cell [$inst getName] [lindex [get_lib_cells */$from] 0]
    set ::swap_log [lrange $::swap_log 0 end-1]
}

# The logic cells that drive a pin on a path end's data path, each with that pin
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        # A propagated clock's path starts at the clock port, through the tree's buffers
        if {![$pin is_driver] || [$pin is_top_level_port] || [sta::is_clock $pin]} { continue }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { continue }
        set inst [$iterm getInst]
        if {[swappable $inst]} { lappend cells [list $inst $pin] }
    }
    return $cells
}

# Pins over a slew target at one corner, from the checker's own list
proc slew_violators {corner} {
    set file [file join $::reports vt_eco_slew_$corner.txt]
    report_check_types -max_slew -violators -corner $corner > $file
    set stream [open $file]
    set report [read $stream]
    close $stream
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        } elseif {[string match "*VIOLATED*" $line]} {
            error "unparsed slew report line: $line"
        }
    }
    return $pins
}

# A pin's driving instance and whether the pin is in a clock network, or ""
proc pin_driver {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "" }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [list [$driver getInst] [sta::is_clock $pin]] }
    }
    return ""
}

set before [status "Before the ECO"]

# 1 and 2: slew, the clock pins at TT and the data pins at SS
set unfixed_slew {}
# The clock pins against the clock limit at TT, the data pins against the data limit at SS.
# This OpenSTA applies no set_max_transition -clock_path limit to clock pins, so each pass
# sets its limit on the whole design and keeps the pins of its own kind.
foreach {corner kind limit} [list typical CLOCK $clock_slew_target slow SIGNAL $data_slew_target] {
    set_max_transition $limit [current_design]
    for {set round 0} {$round < 4} {incr round} {
        set swapped 0
        set left {}
        set drivers {}
        foreach name [slew_violators $corner] {
            set found [pin_driver $name]
            if {$found eq ""} { continue }
            lassign $found inst is_clock
            if {$is_clock != ($kind eq "CLOCK")} { continue }
            if {[$inst getName] in $drivers} { continue }
            lappend drivers [$inst getName]
            if {[swappable $inst $is_clock] && [swap $inst 1 "slew $corner at $name"]} {
                incr swapped
            } else {
                lappend left $name
            }
        }
        puts "Slew at $corner ([string tolower $kind] pins), round $round: $swapped drivers swapped, [llength $left] pins left without a faster driver"
        if {$swapped == 0} { break }
    }
    foreach name [slew_violators $corner] {
        set found [pin_driver $name]
        if {$found ne "" && [lindex $found 1] == ($kind eq "CLOCK")} {
            lappend unfixed_slew "$name at $corner"
        }
    }
}
status "After the slew swaps"

# 3: setup at SS, the worst path first; its logic cells one step faster, one at a time from
# the endpoint back, until the endpoint meets the target. A round is undone when it does not
# raise the endpoint's slack, or lowers the worst setup or hold slack below where it was and
# below the target: a cell's threshold also changes its input capacitance and its output slew,
# and so the paths beside it.
proc worse {after before target} { return [expr {$after < $before - 0.05 && $after < $target}] }

set stuck_setup {}
for {set round 0} {$round < $max_rounds} {incr round} {
    set path_end [next_path max slow $setup_target $stuck_setup]
    if {$path_end eq ""} { break }
    set slack [ps [$path_end slack]]
    set endpoint_pin [$path_end pin]
    set endpoint [get_full_name $endpoint_pin]
    # A path end is void after the next path search, so its cells are read first
    set cells [lreverse [path_cells $path_end]]
    set setup_before [ps [[worst max slow] slack]]
    set hold_before [ps [[worst min fast] slack]]
    set swapped {}
    foreach cell $cells {
        set inst [lindex $cell 0]
        set from [[$inst getMaster] getName]
        if {[swap $inst 1 [format "setup %.1f ps at %s" $slack $endpoint]]} {
            lappend swapped [list $inst $from]
            if {[get_property $endpoint_pin slack_max] >= $setup_target} { break }
        }
    }
    if {[llength $swapped] > 0} {
        set endpoint_after [get_property $endpoint_pin slack_max]
        if {$endpoint_after <= $slack + 0.05
            || [worse [ps [[worst max slow] slack]] $setup_before $setup_target]
            || [worse [ps [[worst min fast] slack]] $hold_before $hold_target]} {
            foreach pair [lreverse $swapped] { unswap {*}$pair }
            set swapped {}
        }
    }
    if {[llength $swapped] == 0} { lappend stuck_setup $endpoint }
}
puts "Setup swaps: $round rounds"
status "After the setup swaps"

# 4: hold at FF, the worst path first; its logic cells with setup room one step slower, one
# at a time from the start, until the endpoint meets the target. A round is undone on the
# same terms as above: a slower driver gives a slower edge, and an SRAM's hold requirement
# grows with its input's slew.
set stuck_hold {}
for {set round 0} {$round < $max_rounds} {incr round} {
    set path_end [next_path min fast $hold_target $stuck_hold]
    if {$path_end eq ""} { break }
    set slack [ps [$path_end slack]]
    set endpoint_pin [$path_end pin]
    set endpoint [get_full_name $endpoint_pin]
    # A path end is void after the next path search, so its cells are read first
    set cells [path_cells $path_end]
    set setup_before [ps [[worst max slow] slack]]
    set hold_before [ps [[worst min fast] slack]]
    set swapped {}
    foreach cell $cells {
        lassign $cell inst pin
        if {[get_property $pin slack_max] < $setup_target + $hold_swap_setup_room} { continue }
        set from [[$inst getMaster] getName]
        if {[swap $inst -1 [format "hold %.1f ps at %s" $slack $endpoint]]} {
            lappend swapped [list $inst $from]
            if {[get_property $endpoint_pin slack_min] >= $hold_target} { break }
        }
    }
    if {[llength $swapped] > 0} {
        set endpoint_after [get_property $endpoint_pin slack_min]
        if {$endpoint_after <= $slack + 0.05
            || [worse [ps [[worst max slow] slack]] $setup_before $setup_target]
            || [worse [ps [[worst min fast] slack]] $hold_before $hold_target]} {
            foreach pair [lreverse $swapped] { unswap {*}$pair }
            set swapped {}
        }
    }
    if {[llength $swapped] == 0} { lappend stuck_hold $endpoint }
}
puts "Hold swaps: $round rounds"
set after [status "After the ECO"]

# Endpoints still below a target
set stuck_setup [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] \
    {format "%s %.1f ps" [get_full_name [$path_end pin]] [ps [$path_end slack]]}]
set stuck_hold [lmap path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] \
    {format "%s %.1f ps" [get_full_name [$path_end pin]] [ps [$path_end slack]]}]

# Report every swap and what is left
set counts [dict create]
foreach entry $swap_log {
    lassign $entry name from to reason
    regexp {_ASAP7_75t_(\w+)$} $from -> a
    regexp {_ASAP7_75t_(\w+)$} $to -> b
    dict incr counts "$a to $b"
}
set out [open $reports/vt_eco.rpt w]
puts $out "Threshold-voltage ECO on the routed database (flow/scripts/vt_eco.tcl)"
puts $out [format "Before: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" {*}$before]
puts $out [format "After:  setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" {*}$after]
puts $out "Swaps: [llength $swap_log] ([join [lmap {k v} $counts {list "$v $k"}] {, }])"
puts $out "Left: slew [llength $unfixed_slew], setup [llength $stuck_setup], hold [llength $stuck_hold]"
foreach item $unfixed_slew { puts $out "  slew left: $item" }
foreach item $stuck_setup { puts $out "  setup left: $item" }
foreach item $stuck_hold { puts $out "  hold left: $item" }
puts $out ""
foreach entry $swap_log { puts $out [join $entry "  "] }
close $out
puts "Vt ECO: [llength $swap_log] swaps ([join [lmap {k v} $counts {list "$v $k"}] {, }]), wrote $reports/vt_eco.rpt"

# extract_parasitics has dropped the router's patches from this session's database, so it is
# not saved: each swapped cell's first and last master go to reports/vt_eco_swaps.txt, and a
# session of its own applies them to the routed database.
set first_master [dict create]
foreach entry $swap_log {
    lassign $entry name from
    if {![dict exists $first_master $name]} { dict set first_master $name $from }
}
set out [open $reports/vt_eco_swaps.txt w]
puts $out "# instance, master after routing, master after the ECO (written by flow/scripts/vt_eco.tcl)"
set net_swaps 0
dict for {name from} $first_master {
    set to [[[$block findInst $name] getMaster] getName]
    if {$to eq $from} { continue }
    puts $out [list $name $from $to]
    incr net_swaps
}
close $out
puts "Vt ECO: $net_swaps cells change their master"
exec openroad -exit -no_init -threads 1 [file join [file dirname [info script]] vt_eco_apply.tcl] >@ stdout 2>@ stderr
set missed [expr {[llength $unfixed_slew] + [llength $stuck_setup] + [llength $stuck_hold]}]
if {$missed > 0} {
    puts "Vt ECO: targets missed (slew [llength $unfixed_slew], setup [llength $stuck_setup], hold [llength $stuck_hold]); see $reports/vt_eco.rpt"
}

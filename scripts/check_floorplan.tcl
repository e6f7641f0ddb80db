# Floorplan and scan check

if {![info exists ::env(PNR_CHECK_ODB)] || ![file readable $::env(PNR_CHECK_ODB)]} {
    error "placed database PNR_CHECK_ODB is missing"
}
set settings [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/scripts/settings.tcl"}]
if {![file readable $settings]} { error "settings $settings are missing" }
source $settings
puts "Checking $::env(PNR_CHECK_ODB) against $settings"
read_db $::env(PNR_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "ok: $message"
}
proc um {value} {
    return [expr {$value / $::scale}]
}
proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc covers {outer inner} {
    return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
        && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}
proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f, macros %.0f, core %.0f um2), allowed %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
if {$utilization < $utilization_min || $utilization > $utilization_max} { fail $message } else { pass $message }

# Classify macros
set found {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set matched 0
    foreach {class class_master pattern fields count} $macro_classes {
        if {$master ne $class_master} { continue }
        set indices [string map $macro_index_words [lrange [regexp -inline $pattern $name] 1 end]]
        if {[llength $indices] == [llength $fields]} {
            dict set found [list $class {*}$indices] $inst
            set matched 1
            break
        }
    }
    if {!$matched} { fail "macro $name ($master) matches no class" }
}
foreach {class class_master pattern fields count} $macro_classes {
    set matched [llength [dict keys $found "$class *"]]
    if {$matched != $count} { fail "$matched $class macros, expected $count" }
}
if {[llength $macros] != 22} { fail "[llength $macros] macros, expected 22" }

# Check orientation, fixing and containment
set bad 0
foreach inst $macros {
    set box [box_of [$inst getBBox]]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is [$inst getOrient], not N or FN"; incr bad }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed"; incr bad }
    if {![covers $core $box]} { fail "$name lies outside the core"; incr bad }
}
if {$bad == 0} { pass "[llength $macros] macros N or FN, fixed, inside the core" }

# Check that each pair faces one channel
proc macro_box {key} {
    global found
    if {![dict exists $found $key]} { return {} }
    return [box_of [[dict get $found $key] getBBox]]
}
set pairs {}
for {set group 0} {$group < 4} {incr group} { lappend pairs [list stack 0 $group] [list stack 1 $group] }
lappend pairs {control 0} {control 1}
foreach first {0 1 4 5} { lappend pairs [list chain $first] [list chain [expr {$first + 2}]] }
foreach pair {0 1} { lappend pairs [list template $pair 0] [list template $pair 1] }
set bad 0
set channels {}
foreach {west east} $pairs {
    if {![dict exists $found $west] || ![dict exists $found $east]} { continue }
    set west_inst [dict get $found $west]
    set east_inst [dict get $found $east]
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
        fail "[join $west] and [join $east] do not face each other"
        incr bad
    }
    set west_box [macro_box $west]
    set east_box [macro_box $east]
    set width [um [expr {[lindex $east_box 0] - [lindex $west_box 2]}]]
    if {$width < $channel_min} {
        fail [format "channel between %s and %s is %.2f um" [join $west] [join $east] $width]
        incr bad
    }
    lappend channels [list [lindex $west_box 2] [expr {max([lindex $west_box 1], [lindex $east_box 1])}] \
        [lindex $east_box 0] [expr {min([lindex $west_box 3], [lindex $east_box 3])}]]
}
if {$bad == 0} { pass "[llength $channels] macro pairs face channels of at least $channel_min um" }

# Check macros flush where planned
set bad 0
for {set group 0} {$group < 4} {incr group} {
    foreach bank {0 1} {
        set box [macro_box [list stack $bank $group]]
        if {$box ne {} && [lindex $box 1] != $core_y0} { fail "stack $bank $group is not on the south edge"; incr bad }
    }
}
foreach key {{stack 0 0} {control 0}} {
    set box [macro_box $key]
    if {$box ne {} && [lindex $box 0] != $core_x0} { fail "[join $key] is not on the west edge"; incr bad }
}
foreach key {{stack 1 3} {template 1 1}} {
    set box [macro_box $key]
    if {$box ne {} && [lindex $box 2] != $core_x1} { fail "[join $key] is not on the east edge"; incr bad }
}
if {$bad == 0} { pass "macros flush with the south, west and east core edges as planned" }

# Check halos and blockages
set bad 0
set halo_dbu [expr {round($macro_halo * $scale)}]
set halos {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu
        || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
        fail "[$inst getName] has no halo of $macro_halo um"
        incr bad
        continue
    }
    set box [box_of [$inst getBBox]]
    lappend halos [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
        [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
}
foreach row [$block getRows] {
    set row_box [box_of [$row getBBox]]
    foreach halo $halos {
        if {[overlaps $row_box $halo]} { fail "row [$row getName] enters a macro halo"; incr bad; break }
    }
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {[$blockage isSoft]} { lappend soft $box } else { lappend hard $box }
}
foreach a $macros {
    set a_box [box_of [$a getBBox]]
    foreach b $macros {
        set b_box [box_of [$b getBBox]]
        set gap [expr {[lindex $b_box 0] - [lindex $a_box 2]}]
        set bottom [expr {max([lindex $a_box 1], [lindex $b_box 1])}]
        set top [expr {min([lindex $a_box 3], [lindex $b_box 3])}]
        if {$gap <= 0 || $top <= $bottom || [um $gap] >= $channel_min} { continue }
        set gap_box [list [lindex $a_box 2] $bottom [lindex $b_box 0] $top]
        set covered 0
        foreach box $hard { if {[covers $box $gap_box]} { set covered 1 } }
        if {!$covered} { fail "gap of [format %.2f [um $gap]] um right of [$a getName] is not blocked"; incr bad }
    }
}
foreach channel $channels {
    set covered 0
    foreach box $soft { if {[covers $box $channel]} { set covered 1 } }
    if {!$covered} { fail "channel at [lmap value $channel {um $value}] has no soft blockage"; incr bad }
}
if {$bad == 0} {
    pass "halos of $macro_halo um, no row in them, [llength $hard] hard and [llength $soft] soft blockages"
}

# Expected pin order
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set north [list in_valid in_ready {*}[bus in_desc 128] {*}[bus out_stack 1024] \
    {*}[bus out_desc 128] out_valid out_ready]
set west [list clk rst ring_clk ring_rst ring_in_valid {*}[bus ring_in_data 32] \
    ring_out_valid {*}[bus ring_out_data 32] {*}[bus ring_node_id 2] scan_en \
    {*}[bus scan_in 24] {*}[bus scan_out 24]]

# Check pin sides, order, layers and tracks
set north_found {}
set west_found {}
set bad 0
set macro_top 0
foreach inst $macros { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "pin $name is not placed once"
        incr bad
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [lindex $die 3]} {
        lappend north_found [list $center_x $name]
        set pin_layer $north_pin_layer
        set position $center_x
    } elseif {[$box xMin] == [lindex $die 0]} {
        lappend west_found [list [expr {-$center_y}] $name]
        set pin_layer $west_pin_layer
        set position $center_y
        if {[$box yMin] < $macro_top} { fail "west pin $name lies beside the macro rows"; incr bad }
    } else {
        fail "pin $name is on neither the north nor the west edge"
        incr bad
        continue
    }
    if {$layer ne $pin_layer} { fail "pin $name is on $layer, planned $pin_layer"; incr bad; continue }
    set track [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    if {$pin_layer eq $west_pin_layer} { set track [[$block findTrackGrid [$tech findLayer $layer]] getGridY] }
    if {$position ni $track} { fail "pin $name is off the $layer tracks"; incr bad }
}
foreach {side expected placed} [list north $north $north_found west $west $west_found] {
    set order [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
    if {$order ne $expected} {
        set index 0
        while {[lindex $order $index] eq [lindex $expected $index]} { incr index }
        fail "$side pins leave the planned order at position $index: [lindex $order $index], planned [lindex $expected $index]"
        incr bad
    }
}
if {$bad == 0} { pass "[llength $north] north and [llength $west] west pins in the planned order on track" }

# Check routing layers
set bad 0
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7"} { fail "signals may reach $max_routing_layer, planned M7"; incr bad }
if {[[$tech findLayer $min_routing_layer] getRoutingLevel] < 1} { fail "bad lowest layer $min_routing_layer"; incr bad }
foreach bterm [$block getBTerms] {
    set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$power && [$layer getName] ne "M9"} { fail "supply pin [$bterm getName] on [$layer getName]"; incr bad }
            if {!$power && [$layer getRoutingLevel] > $top_signal} { fail "pin [$bterm getName] on [$layer getName]"; incr bad }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$power && [$net getWire] ne "NULL"} { incr routed }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal && !$power} {
                fail "net [$net getName] has a special wire on [$layer getName]"
                incr bad
            }
        }
    }
}
if {$routed > 0} { fail "$routed signal nets carry wires, which this check does not read"; incr bad }
if {$bad == 0} { pass "signals on $min_routing_layer to $max_routing_layer, M8 and M9 for supplies only" }

# Trace each flop to its clock port
set clock_of {}
proc clock_source {net} {
    global clock_of
    if {[dict exists $clock_of $net]} { return [dict get $clock_of $net] }
    set source "unknown"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { set input A }
        if {[regexp {^ICG} $master]} { set input CLK }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            set source [clock_source [[$inst findITerm $input] getNet]]
        }
    }
    dict set clock_of $net $source
    return $source
}
set domains {}
set flops {}
set bad 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        if {![string match SDF* $master]} { fail "flop [$inst getName] has no scan input"; incr bad }
        set clock_net [[$inst findITerm CLK] getNet]
        set domain [expr {$clock_net eq "NULL" ? "unknown" : [clock_source $clock_net]}]
        dict lappend domains $domain $inst
        dict set flops $inst $domain
    }
}
set needed 0
dict for {domain members} $domains {
    set count [llength $members]
    set chains [expr {($count + $chain_length_max - 1) / $chain_length_max}]
    puts [format "  %-10s %6d flops, at least %d chains" $domain $count $chains]
    if {$domain eq "unknown"} { fail "$count flops have no traceable clock port"; incr bad }
    incr needed $chains
}
if {$needed > $chain_count} { fail "$needed chains needed, $chain_count available"; incr bad }

# Trace stitched chains from each scan input
proc next_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(SDF)} $master] && $pin eq "SI"} {
            lappend sinks $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend sinks {*}[next_sinks $output] }
        }
    }
    return $sinks
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fail "port scan_in\[$chain\] is missing"; incr bad; continue }
    if {[$port getNet] eq "NULL" || [next_sinks [$port getNet]] eq ""} { continue }
    incr stitched
    set length 0
    set chain_domains {}
    set net [$port getNet]
    set sinks [next_sinks $net]
    while {[llength $sinks] == 1 && $length <= 12000} {
        set flop [lindex $sinks 0]
        incr length
        dict set chain_domains [dict get $flops $flop] 1
        set net [[$flop findITerm QN] getNet]
        set sinks [next_sinks $net]
    }
    if {[llength $sinks] > 1} { fail "chain $chain forks"; incr bad }
    if {$length > $chain_length_max} { fail "chain $chain holds $length flops"; incr bad }
    if {[dict size $chain_domains] > 1} { fail "chain $chain mixes [dict keys $chain_domains]"; incr bad }
}
if {$stitched > 0 && $stitched != $chain_count} { fail "$stitched of $chain_count chains stitched"; incr bad }
if {$bad == 0} {
    if {$stitched == 0} {
        pass "chains not stitched yet, $needed of $chain_count chains needed at $chain_length_max flops"
    } else {
        pass "$stitched chains of at most $chain_length_max flops, one clock each"
    }
}

if {$failures > 0} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check passed"

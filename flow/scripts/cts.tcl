# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]

open_stage 9_scan
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join [env_value PNR_DIR] reports]
file mkdir $reports

# Read the slow and fast corners
define_corners slow fast
foreach lib [env_value PNR_LIBS] { read_liberty -corner slow $lib }
foreach lib [env_value PNR_FAST_LIBS] { read_liberty -corner fast $lib }
set sdc [env_value PNR_SDC]
read_sdc $sdc

# Set wire parasitics.
# Clock wires are estimated with M5's resistance, because the platform's clock figure
# (51 ohm/um, against 19 on M5) overstates insertion delay.
source [file join [env_value PNR_PLATFORM_DIR] setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Take the SRAM clock pins off the clock net.
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from
# the flops, so they are joined to the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "[$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
}
puts "Disconnected [llength $srams] SRAM clock pins"

# Buffer each clock pin.
# The tree builder places its root buffer amid the sinks, and the wire from the west pin
# to it would otherwise be driven by the port's own driver.
set port_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    set source [$port getNet]
    set net [odb::dbNet_create $block ${clock}_buffered]
    $net setSigType CLOCK
    foreach pin [$source getITerms] {
        $pin disconnect
        $pin connect $net
    }
    set buffer [odb::dbInst_create $block $port_buffer ${clock}_port_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    $buffer setLocation [expr {[[$block getCoreArea] xMin] + [dbu 1.0]}] [$box yMin]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# Build the clk and ring_clk trees from their west pins.
# Dummy loads are left out because the tree builder stopped with CTS-0118 (no master for
# its dummy cell) when they were allowed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_max 80
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer long clock wires.
# Leaves behind clock gates whose few flops lie far apart had 150 to 300 ps of clock slew
# at TT on placement wires, against a limit of 60 ps.
repair_clock_nets -max_wire_length $clock_wire_max
estimate_parasitics -placement

# Split wide leaves with a twin of their buffer.
# The twin hangs on the same net as the leaf buffer, so its flops keep their insertion, and
# takes the half of the flops on the far side of the median. A shorter wire limit for
# repair_clock_nets split the trunks instead and put 60 ps on the mean insertion. In run
# 013 a BUFx12f leaf of u_pass_ctrl's template gate over 68 um (seven flops, 3.2 kohm
# routed) reached 82.5 ps at TT.
set leaf_span_max [dbu 55.0]
set leaf_twins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        } else {
            set driver ""
            break
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} { continue }
    if {[[$driver getMaster] getName] ni $clock_buffers} { continue }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span_max} { continue }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    incr leaf_twins
    set twin [odb::dbInst_create $block [$driver getMaster] clock_leaf_twin_$leaf_twins]
    set twin_net [odb::dbNet_create $block clock_leaf_net_$leaf_twins]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $half {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / double([llength $half]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]] / double([llength $half]))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
}
puts "Split $leaf_twins clock leaves wider than [microns $leaf_span_max] um"
estimate_parasitics -placement

# Find the clock gate, if any, that drives a flop's branch
proc gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Group the clk flops' arrivals by clock gate, the ungated ones under ""
proc gate_groups {} {
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} { continue }
        dict lappend groups [gate_of [$iterm getNet]] [get_property $pin arrival_max_rise]
    }
    return $groups
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Move a gate's group later by one buffer ahead of its clock pin
proc delay_gate {gate} {
    set block [ord::get_db_block]
    set pin [$gate findITerm CLK]
    set source [$pin getNet]
    set index [incr ::gate_delays]
    set buffer [odb::dbInst_create $block $::delay_buffer clock_gate_delay_$index]
    set net [odb::dbNet_create $block clock_gate_delay_$index]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Move a gate's group earlier by bypassing a delay buffer that feeds only that gate
proc hasten_gate {gate} {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(delaybuf|clock_gate_delay)_} [$driver getName]]} { return 0 }
    set source [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $source
    return 1
}

# Balance each gate's group against the ungated flops.
# The tree builder keeps each gated group within a few ps of itself, but its delay buffers
# leave whole groups up to 60 ps off the ungated flops, so each group is moved as a whole.
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set gate_delays 0
set gate_tolerance 10.0
set step 20.0
for {set round 1} {$round <= 4} {incr round} {
    set groups [gate_groups]
    set target [average [dict get $groups ""]]
    set moves {}
    set added 0
    set bypassed 0
    dict for {gate arrivals} $groups {
        if {$gate eq ""} { continue }
        set offset [expr {[average $arrivals] - $target}]
        dict set moves $gate $offset
        set count [expr {int(round(abs($offset) / $step))}]
        if {abs($offset) < $gate_tolerance || $count == 0} { continue }
        for {set i 0} {$i < min($count, 4)} {incr i} {
            if {$offset < 0} {
                delay_gate $gate
                incr added
            } elseif {[hasten_gate $gate]} {
                incr bypassed
            }
        }
    }
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $moves] {expr {abs($offset)}}]]
    puts [format "Gate balance round %d: ungated mean %.1f ps, worst group %.1f ps off, %d buffers added, %d bypassed" \
        $round $target $worst $added $bypassed]
    if {$added + $bypassed == 0} { break }
    estimate_parasitics -placement
}

# Find the mean arrival at the clk flops
proc mean_flop_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Check that a clock net is reached from its port through buffers only
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# List the ungated clk tree buffers with their output arrival.
# A buffer behind a clock gate is never a tap, since the SRAM would then see the clock
# only while that gate is enabled.
proc tree_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_buffers} { continue }
        if {[regexp {_clock_(buffer|driver)$|^clock_gate_delay_} [$inst getName]]} { continue }
        if {![ungated [[$inst findITerm A] getNet]]} { continue }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { continue }
        set pin [get_pins "[$inst getName]/Y"]
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} { continue }
        lassign [$output getAvgXY] found x y
        lappend taps [list $inst [microns $x] [microns $y] [get_property $pin arrival_max_rise]]
    }
    return $taps
}

# Hang each SRAM on the tree buffer that gives it the target arrival.
# Each SRAM gets two buffers of its own: one beside the chosen tree buffer drives the long
# wire, so the tree sees one pin, and one at the SRAM drives its 25 fF clock pin, which
# would otherwise sit at the far end of that wire. Arrival is predicted as the tree
# buffer's output arrival plus a fixed delay and a delay per micron of distance.
set tap_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set pin_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_reach 300.0
set distance_weight 0.2
proc plain_name {inst} {
    return [string map {\\ "" \[ _ \] "" . _} [$inst getName]]
}
proc hang_srams {targets fixed_delay delay_per_um} {
    global srams tap_buffer pin_buffer tap_reach distance_weight block
    set taps [tree_taps]
    set chosen {}
    foreach sram $srams {
        lassign [[$sram findITerm clk] getAvgXY] found x y
        set x [microns $x]
        set y [microns $y]
        set best ""
        foreach tap $taps {
            lassign $tap inst tap_x tap_y arrival
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance > $tap_reach} { continue }
            set predicted [expr {$arrival + $fixed_delay + $delay_per_um * $distance}]
            set cost [expr {abs($predicted - [dict get $targets $sram]) + $distance_weight * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst $tap_x $tap_y $arrival $distance]
            }
        }
        if {$best eq ""} { error "no clk tree buffer within $tap_reach um of [$sram getName]" }
        lassign $best cost tap tap_x tap_y arrival distance

        # Create the pair on the first call
        set name [plain_name $sram]
        set buffer [$block findInst ${name}_clock_buffer]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block $tap_buffer ${name}_clock_buffer]
            set driver [odb::dbInst_create $block $pin_buffer ${name}_clock_driver]
            set wire [odb::dbNet_create $block ${name}_clock_wire]
            set net [odb::dbNet_create $block ${name}_clock]
            $wire setSigType CLOCK
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $wire
            [$driver findITerm A] connect $wire
            [$driver findITerm Y] connect $net
            [$sram findITerm clk] connect $net
            set box [$sram getBBox]
            set side [expr {[dbu $x] < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
            $driver setLocation [dbu [expr {$x + $side}]] [dbu $y]
            $driver setPlacementStatus PLACED
        } else {
            [$buffer findITerm A] disconnect
        }

        # Move the tap
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        $buffer setLocation [dbu $tap_x] [dbu $tap_y]
        $buffer setPlacementStatus PLACED
        dict set chosen $sram [list [$tap getName] $arrival $distance]
    }
    estimate_parasitics -placement
    return $chosen
}

# Measure each SRAM's worst setup slack out of and into it
proc sram_slacks {sram} {
    set cell [get_cells [$sram getName]]
    set out ""
    foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$out eq "" || $slack < $out} { set out $slack }
    }
    set in ""
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$in eq "" || $slack < $in} { set in $slack }
    }
    return [list $out $in]
}

# Join the SRAMs at the mean flop arrival first
set mean [mean_flop_arrival]
puts [format "Mean clk arrival at the flops: %.1f ps" $mean]
set targets {}
foreach sram $srams { dict set targets $sram $mean }
set chosen [hang_srams $targets 20.0 0.4]

# Fit the tap delay to what was measured
set points {}
dict for {sram tap} $chosen {
    lassign $tap name arrival distance
    set measured [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]
    lappend points [list $distance [expr {$measured - $arrival}]]
}
set count [llength $points]
set sum_x 0.0
set sum_y 0.0
set sum_xx 0.0
set sum_xy 0.0
foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
}
set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
set delay_per_um [expr {$spread > 1e-6 ? max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread) : 0.4}]
set fixed_delay [expr {($sum_y - $delay_per_um * $sum_x) / $count}]
puts [format "Tap delay: %.1f ps + %.3f ps/um" $fixed_delay $delay_per_um]

# Choose each SRAM's offset from its slacks.
# The offset splits the difference between the paths out of the SRAM and the paths into
# it, within the limit, so an SRAM whose read paths are worse is clocked early.
set offset_limit 100.0
set table [open $reports/cts_sram_offsets.rpt w]
puts $table [format "%-48s %10s %10s %10s" sram "out ps" "in ps" "offset ps"]
set targets {}
foreach sram $srams {
    lassign [sram_slacks $sram] out in
    set offset 0.0
    if {$out ne "" && $in ne ""} {
        set offset [expr {max(-$offset_limit, min($offset_limit, ($out - $in) / 2.0))}]
    }
    dict set targets $sram [expr {$mean + $offset}]
    puts $table [format "%-48s %10s %10s %10.1f" [$sram getName] \
        [expr {$out eq "" ? "-" : [format %.1f $out]}] [expr {$in eq "" ? "-" : [format %.1f $in]}] $offset]
}

# Join the SRAMs again at their own targets, and buffer their long clock wires
set chosen [hang_srams $targets $fixed_delay $delay_per_um]
repair_clock_nets -max_wire_length $clock_wire_max
estimate_parasitics -placement
puts $table ""
puts $table [format "%-48s %10s %10s %10s" sram "target ps" "arrival ps" "tap"]
foreach sram $srams {
    set arrival [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]
    puts $table [format "%-48s %10.1f %10.1f %s" [$sram getName] [dict get $targets $sram] $arrival \
        [lindex [dict get $chosen $sram] 0]]
}
close $table
puts "Wrote $reports/cts_sram_offsets.rpt"

# Re-read the constraints with the tree built, so port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
puts [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners.
# scan_en is freed from its case analysis here so that the shift paths into SI get hold
# buffers too, and held again afterwards because shift is timed at 10 ns in its own mode.
# Its own paths to SE are left out here: a hold buffer on it (run 012) drove 89 SE pins at
# 0.69 ns of slew, so they are repaired at global route, where slew repair follows.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair hold again after legalization.
# Hold buffers crowd the SRAM pins, and legalizing them moved some far enough to lose
# their margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_setup.rpt
report_tns -max >> $reports/cts_setup.rpt
report_worst_slack -min > $reports/cts_hold.rpt
report_tns -min >> $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/cts_paths.rpt
puts [format "After repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_cell_usage -file $reports/cts_cells.rpt

# Tie the supply pins of the tree and repair cells
global_connect

save_stage 10_cts

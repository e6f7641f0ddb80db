# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

open_stage 8_place
set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock net back to its port through buffers, inverters and clock gates
set clock_of {}
proc clock_port {net} {
    global clock_of
    if {[dict exists $clock_of $net]} { return [dict get $clock_of $net] }
    set port unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } else {
            continue
        }
        set upstream [[$inst findITerm $input] getNet]
        if {$upstream ne "NULL"} { set port [clock_port $upstream] }
    }
    dict set clock_of $net $port
    return $port
}

# Trace an enable net back to a port, counting inversions
proc enable_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 10000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list undriven $inversions] }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} { return [list $master $inversions] }
        if {$kind in {INV CKINV}} { incr inversions }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return [list undriven $inversions] }
    }
    return [list "too deep" $inversions]
}

# Sort flops by clock
set flops {}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { error "[$inst getName] ($master) has no scan input" }
    if {[string match SDF* $master]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set clock [expr {$clock_net eq "NULL" ? "unknown" : [clock_port $clock_net]}]
        dict lappend flops $clock $inst
    }
    if {[string match ICG* $master] || [string match SDF* $master]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} { error "[$inst getName] has no scan enable" }
        lassign [enable_source $enable] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            error "SE of [$inst getName] comes from $source with $inversions inversions, not scan_en"
        }
        if {[string match ICG* $master]} { incr gates }
    }
}
dict for {clock members} $flops { puts "Clock $clock: [llength $members] scan flops" }
puts "Every scan flop and all $gates clock gates take SE from scan_en"
if {[dict exists $flops unknown]} { error "[llength [dict get $flops unknown]] flops have no clock port" }

# Assign chains to clocks
set core_chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} { lappend core_chains $chain }
set chain_sets [dict create clk $core_chains ring_clk [list [expr {$chain_count - 1}]]]
foreach clock [dict keys $flops] {
    if {![dict exists $chain_sets $clock]} { error "no chains are set aside for clock $clock" }
    set capacity [expr {[llength [dict get $chain_sets $clock]] * $chain_length_max}]
    if {[llength [dict get $flops $clock]] > $capacity} {
        error "[llength [dict get $flops $clock]] flops on $clock exceed $capacity places"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a half strip along x, keeping the flops of one clock group together in each window.
# A hop between two groups (a clock gate's and the ungated tree, say) sees the skew between
# their subtrees, and in run 013 such hops made the last hold misses.
set group_window [dbu 20.0]
proc sweep {entries order} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set group [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list $inst $x $y [expr {$x / $::group_window}] $group]
    }
    set keyed [lsort -integer $order -index 1 $keyed]
    set keyed [lsort -dictionary -index 4 $keyed]
    set keyed [lsort -integer $order -index 3 $keyed]
    return [lmap entry $keyed {lrange $entry 0 2}]
}

# Cut each clock's flops into horizontal strips, north to south, one strip a chain.
# The chain runs east along the upper half of its strip and back west along the lower
# half, so both of its ends lie at the west edge beside the scan pins.
set chains {}
dict for {clock members} $flops {
    set pins {}
    foreach chain [dict get $chain_sets $clock] {
        lappend pins [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
    }
    set indices [lmap pin [lsort -integer -decreasing -index 1 $pins] {lindex $pin 0}]
    set placed {}
    foreach inst $members { lappend placed [list $inst {*}[center $inst]] }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set strips [llength $indices]
    set total [llength $placed]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $total / $strips}]
        set last [expr {($strip + 1) * $total / $strips - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set upper [sweep [lrange $members 0 [expr {$half - 1}]] -increasing]
        set lower [sweep [lrange $members $half end] -decreasing]
        dict set chains [lindex $indices $strip] [list $clock [lmap entry [concat $upper $lower] {lindex $entry 0}]]
    }
}

# Count the hops between clock groups
set hops 0
dict for {chain entry} $chains {
    set previous ""
    foreach inst [lindex $entry 1] {
        set group [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $group ne $previous} { incr hops }
        set previous $group
    }
}
puts "Scan hops between clock groups: $hops"

# Keep a synchronizer's first stage off the chain end, where it would drive scan_out
set first_stage {\.u_\w*sync\w*\.meta\\?\[\d+\\?\]}
dict for {chain entry} $chains {
    lassign $entry clock order
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $first_stage [[lindex $order $last] getName]]} { incr last -1 }
    if {$last < [llength $order] - 1} {
        set moved [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $moved]]
        puts "Chain $chain: moved [$moved getName] to the end, behind a synchronizer's first stage"
        dict set chains $chain [list $clock $order]
    }
}

# Give a port its own net
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell beside a west pin; detailed placement legalizes it
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set scan_out_gate [$db findMaster AND2x4_ASAP7_75t_L]
set scan_enable [port_net scan_en]

set core [$block getCoreArea]
proc place_near_port {inst port} {
    global core
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    $inst setLocation [expr {[$core xMin] + [dbu 1.0]}] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Buffer scan_en for the scan_out gates, so that no port meets logic directly
set gate_enable_buffer [odb::dbInst_create $block $port_buffer scan_en_gate_buffer]
set gate_enable [odb::dbNet_create $block scan_en_gate_enable]
[$gate_enable_buffer findITerm A] connect $scan_enable
[$gate_enable_buffer findITerm Y] connect $gate_enable
place_near_port $gate_enable_buffer scan_en

# Give the ring_clk flops' SE pins, and the ring chain's scan_out gate, a scan_en buffer and net
# of their own. The shift constraints hold the ring node in shift by case analysis at this
# buffer's output, since its paths from scan_en would be crossings that the 1 ns bound and the
# 4.5 ns shift input budget cannot both meet. In run 015 the ring node's SE pins shared
# scan_en's buffer nets with core flops' SE pins (4,662 other loads), and sign-off's crossings
# check, reading the case analysis on those nets, put core flops of the ring crossing into
# shift too. Buffers that drove only ring SE pins are removed.
if {![dict exists $flops ring_clk]} { error "found no ring_clk scan flops" }
set ring_enable_buffer [odb::dbInst_create $block $port_buffer scan_en_ring_buffer]
set ring_enable [odb::dbNet_create $block scan_en_ring]
[$ring_enable_buffer findITerm A] connect $scan_enable
[$ring_enable_buffer findITerm Y] connect $ring_enable
set old_enables {}
set sum_x 0
set sum_y 0
foreach flop [dict get $flops ring_clk] {
    set se [$flop findITerm SE]
    set old [$se getNet]
    if {$old ne $scan_enable && $old ni $old_enables} { lappend old_enables $old }
    $se disconnect
    $se connect $ring_enable
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set ring_count [llength [dict get $flops ring_clk]]
$ring_enable_buffer setLocation [expr {$sum_x / $ring_count}] [expr {$sum_y / $ring_count}]
$ring_enable_buffer setPlacementStatus PLACED
set removed_buffers 0
while {[llength $old_enables] > 0} {
    set net [lindex $old_enables 0]
    set old_enables [lrange $old_enables 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} { continue }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "[$net getName] drove only ring SE pins from [[$driver getMaster] getName]"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$upstream ne "NULL" && $upstream ne $scan_enable && $upstream ni $old_enables} { lappend old_enables $upstream }
}
puts "Ring node: $ring_count SE pins on scan_en_ring; removed $removed_buffers scan_en buffers left without loads"

# Stitch each chain from its scan_in buffer to its scan_out gate
set removed_ties 0
dict for {chain entry} $chains {
    lassign $entry clock order

    # Buffer scan_in
    set input [port_net "scan_in\[$chain\]"]
    if {[llength [$input getITerms]] > 0} { error "scan_in\[$chain\] already drives [llength [$input getITerms]] pins" }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm Y] connect $previous
    place_near_port $buffer "scan_in\[$chain\]"

    # Link SI to the previous QN
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop QN]
    }

    # Gate scan_out with scan_en and drop its tie cell.
    # The chains end on flops without reset, so an ungated scan_out would be unknown after
    # reset in func mode. Through the gate it is 0 whenever scan_en is low, as the RTL's tie.
    set output [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 1} {
            error "the buffer on scan_out\[$chain\] is not driven by a tie cell of its own"
        }
        set driver [[lindex [$tie_net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        odb::dbNet_destroy $tie_net
    }
    if {![string match TIE* $master]} { error "scan_out\[$chain\] is driven by $master, not a tie cell" }
    odb::dbInst_destroy $driver
    incr removed_ties
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [expr {$clock eq "ring_clk" ? $ring_enable : $gate_enable}]
    place_near_port $gate "scan_out\[$chain\]"
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    place_near_port $buffer "scan_out\[$chain\]"
    puts [format "Chain %2d: %-8s %3d flops, parity %s" $chain $clock [llength $order] \
        [expr {[llength $order] % 2 ? "odd" : "even"}]]
}
puts "Removed $removed_ties tie cells from scan_out"

# Check that no flop is left on its own QN
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]} { incr loose }
    }
}
if {$loose > 0} { error "$loose scan flops are not stitched" }

# Legalize the port buffers
global_connect
detailed_placement
check_placement

# Record each chain for the shift simulation.
# Every SDFH inverts (QN only), so a chain of odd length delivers the complement of scan_in.
set path [file join [env_value PNR_DIR] chains.txt]
set file [open $path w]
puts $file "# chain clock flops parity, then the flops from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock order
    puts $file "chain $chain $clock [llength $order] [expr {[llength $order] % 2 ? "odd" : "even"}]"
    foreach flop $order { puts $file "  [$flop getName]" }
}
close $file
puts "Wrote $path"

save_stage 9_scan

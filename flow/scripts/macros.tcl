# Macro placement

source [file join [file dirname [info script]] common.tcl]

open_stage 2_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Find macros by master and instance name
set found {}
set total 0
foreach {class master pattern fields count} $macro_classes {
    set matched 0
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        set indices [string map $macro_index_words [lrange [regexp -inline $pattern $name] 1 end]]
        if {[llength $indices] == 0} { continue }
        if {[llength $indices] != [llength $fields]} {
            error "$name: pattern gives [llength $indices] indices for $fields"
        }
        set key [list $class {*}$indices]
        if {[dict exists $found $key]} { error "$name repeats [join $key]" }
        dict set found $key [sta::sta_to_db_inst $cell]
        puts [format "  %-8s %-10s %s" $class [join $indices .] $name]
        incr matched
    }
    if {$matched != $count} { error "$matched $class macros matched $pattern, expected $count" }
    incr total $matched
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$total != 22 || $macros != 22} { error "$total macros matched of $macros, expected 22" }
puts "Matched 22 macros"

# Read sizes from the masters
proc size_of {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of fakeram7_64x256] stack_width stack_height
lassign [size_of fakeram_256x64] chain_width chain_height
lassign [size_of fakeram7_256x256] template_width template_height
set core_width [expr {$core_x1 - $core_x0}]

# Place a row of macro columns west to east; the last column is flush east
proc place_row {y columns channel gap} {
    global found core_x0 core_x1
    set x $core_x0
    foreach {column spacing} $columns {
        set width [microns [[[dict get $found [lindex $column 0]] getMaster] getWidth]]
        if {$spacing eq "end"} { set x [expr {$core_x1 - $width}] }
        foreach {key orient rise} $column {
            set inst [dict get $found $key]
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $rise}]] \
                -orientation $orient
        }
        set x [expr {$x + $width + ($spacing eq "channel" ? $channel : $gap)}]
    }
}

# Place the bottom row: four byte groups, bank 0 mirrored to face bank 1 across a channel
set channel [expr {($core_width - 8 * $stack_width - 3 * $back_gap) / 4}]
puts [format "Bottom row channels: %.3f um" $channel]
if {$channel < $channel_min} { error "bottom row channels under $channel_min um" }
set bottom_y $core_y0
set columns {}
for {set group 0} {$group < 4} {incr group} {
    lappend columns [list [list stack 0 $group] MY 0] channel
    lappend columns [list [list stack 1 $group] R0 0] [expr {$group < 3 ? "gap" : "end"}]
}
place_row $bottom_y $columns $channel $back_gap

# Place the middle row: control pair, two chain blocks of 2x2, two template pairs
set channel [expr {($core_width - 2 * $stack_width - 4 * $chain_width - 4 * $template_width \
    - 4 * $back_gap) / 5}]
puts [format "Middle row channels: %.3f um" $channel]
if {$channel < $channel_min} { error "middle row channels under $channel_min um" }
set middle_y [expr {$bottom_y + $stack_height + $macro_row_gap}]
set middle_top [expr {$middle_y + max($template_height, 2 * $chain_height + $chain_stack_gap)}]
set columns [list {{control 0} MY 0} channel {{control 1} R0 0} gap]
foreach first {0 4} {
    lappend columns [list [list chain $first] MY 0 [list chain [expr {$first + 1}]] MY [expr {$chain_height + $chain_stack_gap}]] channel
    lappend columns [list [list chain [expr {$first + 2}]] R0 0 [list chain [expr {$first + 3}]] R0 [expr {$chain_height + $chain_stack_gap}]] gap
}
lappend columns {{template 0 0} MY 0} channel {{template 0 1} R0 0} gap
lappend columns {{template 1 0} MY 0} channel {{template 1 1} R0 0} end
place_row $middle_y $columns $channel $back_gap

# Keep cells off the macro edges
set halo [dbu $macro_halo]
dict for {key inst} $found {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block narrow gaps between macros and thin out the channels.
# A channel blockage is soft, so legalization and later buffers may use it, and
# the global placer fills it only to channel_density, which leaves room for the
# bank and pair muxes but keeps the mouths open for routing.
set gaps 0
set channels 0
dict for {key inst} $found {
    set box [$inst getBBox]
    set neighbours {}
    dict for {other_key other} $found {
        set other_box [$other getBBox]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$gap > 0 && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend neighbours [list $gap $other_box]
        }
    }
    if {$neighbours eq {}} { continue }
    set nearest [lindex [lsort -integer -index 0 $neighbours] 0 0]
    foreach neighbour $neighbours {
        lassign $neighbour gap other_box
        if {$gap != $nearest} { continue }
        set region [list [microns [$box xMax]] [microns [expr {max([$box yMin], [$other_box yMin])}]] \
            [microns [$other_box xMin]] [microns [expr {min([$box yMax], [$other_box yMax])}]]]
        if {[microns $gap] < $channel_min} {
            create_blockage -region $region
            incr gaps
        } else {
            set blockage [create_blockage -region $region -max_density $channel_density]
            $blockage setSoft
            incr channels
        }
    }
}

# Keep the placer out of the strip between the rows
create_blockage -region [list $core_x0 [expr {$bottom_y + $stack_height}] $core_x1 $middle_y] -soft
puts "Blockages: $gaps gaps, [expr {$channels + 1}] channels"

# Report the placement
dict for {key inst} $found {
    set box [$inst getBBox]
    puts [format "  %-14s %-3s %8.3f %8.3f %8.3f %8.3f" [join $key] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts [format "North band: %.1f um tall above the middle row" [expr {$core_y1 - $middle_top}]]

save_stage 3_macros

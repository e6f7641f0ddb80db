# Pin placement

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect ports in a fixed order
proc ports_in_order {pattern count} {
    set names {}
    for {set i 0} {$i < $count} {incr i} {
        set port [get_ports -quiet "$pattern\[$i\]"]
        if {$port eq ""} { error "port $pattern\[$i\] is missing" }
        lappend names [get_full_name $port]
    }
    return $names
}
proc port_named {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "port $name is missing" }
    return [get_full_name $port]
}

# List the north edge west to east: input handshake and descriptor, stack bytes 0 to 127
# (byte b is out_stack[8b+7:8b]), output descriptor, output handshake
set north [list [port_named in_valid] [port_named in_ready]]
lappend north {*}[ports_in_order in_desc 128]
lappend north {*}[ports_in_order out_stack 1024]
lappend north {*}[ports_in_order out_desc 128]
lappend north [port_named out_valid] [port_named out_ready]

# List the west edge north to south: clocks and resets, ring, scan
set west [list [port_named clk] [port_named rst] [port_named ring_clk] [port_named ring_rst]]
lappend west [port_named ring_in_valid] {*}[ports_in_order ring_in_data 32]
lappend west [port_named ring_out_valid] {*}[ports_in_order ring_out_data 32]
lappend west {*}[ports_in_order ring_node_id 2]
lappend west [port_named scan_en]
lappend west {*}[ports_in_order scan_in 24] {*}[ports_in_order scan_out 24]

# Check that every port is listed once
set listed [concat $north $west]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    error "a port is listed twice"
}
set ports [llength [$block getBTerms]]
if {[llength $listed] != $ports} {
    error "[llength $listed] ports listed, netlist has $ports"
}
puts "North: [llength $north] pins, west: [llength $west] pins"

# Spread north pins over M5 tracks
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(([microns [$core xMin]] + 1.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(([microns [$core xMax]] - 1.0 - $track_offset) / $track_pitch))}]
set step [expr {double($last_track - $first_track) / ([llength $north] - 1)}]
puts [format "North pitch: %.3f um (%.2f tracks)" [expr {$step * $track_pitch}] $step]
set y [expr {[microns [$die yMax]] - $pin_depth / 2}]
set index 0
foreach name $north {
    set x [expr {$track_offset + ($first_track + round($index * $step)) * $track_pitch}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $y] \
        -pin_size [list 0.024 $pin_depth] -placed_status
    incr index
}

# Center west pins beside the north band
set stack_height [microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
set template_height [microns [[[ord::get_db] findMaster fakeram7_256x256] getHeight]]
set band_bottom [expr {[microns [$core yMin]] + $stack_height + $macro_row_gap \
    + $template_height + $macro_halo}]
set band_middle [expr {($band_bottom + [microns [$core yMax]]) / 2}]
set top [expr {$band_middle + ([llength $west] - 1) * $west_pin_pitch / 2}]
set top [expr {$track_offset + floor(($top - $track_offset) / $track_pitch) * $track_pitch}]
if {$top - ([llength $west] - 1) * $west_pin_pitch < $band_bottom} {
    error "west pins do not fit beside the north band"
}
set x [expr {[microns [$die xMin]] + $pin_depth / 2}]
set index 0
foreach name $west {
    set y [expr {$top - $index * $west_pin_pitch}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list $x $y] \
        -pin_size [list $pin_depth 0.024] -placed_status
    incr index
}
puts [format "West pins from y %.3f to %.3f um, band starts at %.3f um" \
    $top [expr {$top - ($index - 1) * $west_pin_pitch}] $band_bottom]

# Check that no pin is left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
    set status [$bterm getFirstPinPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED COVER}} {
        incr unplaced
    }
}
if {$unplaced > 0} { error "$unplaced pins are unplaced" }

save_stage 2_pins

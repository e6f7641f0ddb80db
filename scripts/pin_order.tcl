# Pin order table

read_db $::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Find each pin's edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "PIN ORDER FAIL: $name has [llength $bpins] pins, expected one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {-[$box yMin]}]
    } else {
        error "PIN ORDER FAIL: $name is on neither the north nor the west edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit - [$die xMin] / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit - [$die yMin] / $unit}]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $along $name $direction [[$box getTechLayer] getName] $x $y]
}

# Sort the north edge west to east, then the west edge north to south
set rows [lsort -command {apply {{a b} {
    set edges {north 0 west 1}
    set order [expr {[dict get $edges [lindex $a 0]] - [dict get $edges [lindex $b 0]]}]
    if {$order != 0} { return $order }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $rows]

# Check the order against the parser's and deparser's
# Each edge must hold these ports in this order, every bus from bit 0 upwards.
set expected {
    north {in_valid in_ready in_desc out_stack out_desc out_valid out_ready}
    west {clk rst ring_clk ring_rst ring_in_valid ring_in_data ring_out_valid ring_out_data
          ring_node_id scan_en scan_in scan_out}
}
foreach edge {north west} {
    set groups {}
    set last_bit -1
    foreach row $rows {
        lassign $row row_edge along name
        if {$row_edge ne $edge} { continue }
        if {![regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
            set port $name
            set bit 0
        }
        if {[lindex $groups end] ne $port} {
            lappend groups $port
            set last_bit -1
        }
        if {$bit != $last_bit + 1} {
            error "PIN ORDER FAIL: $name follows bit $last_bit of $port on the $edge edge"
        }
        set last_bit $bit
    }
    if {$groups ne [list {*}[dict get $expected $edge]]} {
        error "PIN ORDER FAIL: $edge edge holds $groups, expected [dict get $expected $edge]"
    }
    puts "pin order: $edge edge: [join $groups {, }]"
}

# Write the hand-off table and its documentation copy
set csv [open $::env(PIN_ORDER_CSV) w]
set rst [open $::env(PIN_ORDER_RST) w]
puts $csv "order,pin,direction,edge,layer,x_um,y_um"
puts $rst ".. Written by scripts/pin_order.tcl from the final routed database (make handoff). Do not edit."
puts $rst ""
puts $rst "Pin order"
puts $rst "========="
puts $rst ""
puts $rst "The table lists every signal pin of [$block getName] as placed in the routed database: the north"
puts $rst "edge from west to east, which is the order of the parser's and deparser's pins, then the west"
puts $rst "edge from north to south. Positions are pin centres in micrometres from the block's lower-left"
puts $rst "corner. The same table is handed off as ``[file tail $::env(PIN_ORDER_CSV)]``."
puts $rst ""
puts $rst ".. csv-table::"
puts $rst "   :header: \"Order\", \"Pin\", \"Direction\", \"Edge\", \"Layer\", \"X (um)\", \"Y (um)\""
puts $rst ""
set order 0
foreach row $rows {
    lassign $row edge along name direction layer x y
    set fields [list [incr order] $name $direction $edge $layer [format %.3f $x] [format %.3f $y]]
    puts $csv [join $fields ,]
    puts $rst "   [join $fields {, }]"
}
close $csv
close $rst
puts "pin order: wrote $order pins to $::env(PIN_ORDER_CSV) and $::env(PIN_ORDER_RST)"

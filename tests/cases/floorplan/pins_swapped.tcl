# Two stack bytes swapped on the north edge

read_db $::env(PNR_CHECK_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set centers {}
foreach name {out_stack[8] out_stack[16]} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $scale}] \
        [expr {[$box getDX] / $scale}] [expr {[$box getDY] / $scale}]]
}
foreach name {out_stack[16] out_stack[8]} center $centers {
    lassign $center x y width height
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $height] -placed_status
    puts "Moved $name to $x"
}
write_db $::env(PNR_CASE_ODB)

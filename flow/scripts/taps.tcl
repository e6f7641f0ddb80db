# Taps and tie cells

source [file join [file dirname [info script]] common.tcl]

open_stage 3_macros 1
set block [ord::get_db_block]

# Cut rows at the macro halos and insert taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Check rows beside macros
set short 0
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    if {$width < $row_min_width} {
        puts [format "Short row %s: %.2f um at (%.2f, %.2f)" [$row getName] $width \
            [microns [$box xMin]] [microns [$box yMin]]]
        incr short
    }
    incr rows
}
if {$short > 0} { error "$short rows under $row_min_width um would hold cells out of tap reach" }
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
puts "Rows: $rows, all at least $row_min_width um; taps: $taps"

# Give each tie output its own cell
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> kind]} {
        dict incr ties $master
    }
}
dict for {master count} $ties {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    puts "Splitting $count $master outputs"
    repair_tie_fanout -separation 1.0 [get_lib_pins */$master/$port]
}

# Leave tie cells to the global placer, since repair_tie_fanout drops them off the rows
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

save_stage 4_taps

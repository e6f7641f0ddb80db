# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the kit and the netlist
foreach lef [env_value PNR_LEFS] {
    read_lef $lef
}
read_libraries
read_verilog [env_value PNR_NETLIST]
link_design $design
set block [ord::get_db_block]

# Refuse cells outside the approved view
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing {}
foreach name [dict keys $masters] {
    if {[get_lib_cells -quiet */$name] eq ""} {
        lappend missing "$name ([dict get $masters $name])"
    }
}
if {[llength $missing] > 0} {
    error "cells without Liberty in the approved view: [join $missing {, }]"
}
puts "All [dict size $masters] masters have Liberty"

# Measure macro and cell area
set macro_area 0.0
set cell_area 0.0
set macro_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Macros: %d, %.0f um2" $macro_count $macro_area]
puts [format "Cells: %d, %.0f um2" $cell_count $cell_area]

# Size the core from the utilization and aspect
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set height [expr {sqrt($core_area / $core_aspect)}]
set width [expr {$core_aspect * $height}]
puts [format "Core: (%.0f + %.0f) / %.2f = %.0f um2, %.1f um x %.1f um at %.2f:1" \
    $macro_area $cell_area $core_utilization $core_area $width $height $core_aspect]

# Check the widest macro row
proc master_width {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "macro master $name is not loaded" }
    return [microns [$master getWidth]]
}
set stack_width [master_width fakeram7_64x256]
set chain_width [master_width fakeram_256x64]
set template_width [master_width fakeram7_256x256]
set bottom_min [expr {8 * $stack_width + 4 * $channel_min + 3 * $back_gap}]
set middle_min [expr {2 * $stack_width + 4 * $chain_width + 4 * $template_width \
    + 5 * $channel_min + 4 * $back_gap}]
set row_min [expr {max($bottom_min, $middle_min)}]
puts [format "Macro rows need %.1f um (bottom) and %.1f um (middle)" $bottom_min $middle_min]
if {$width < $row_min} {
    set width $row_min
    set height [expr {$core_area / $width}]
    puts [format "Core widened to the middle row: %.1f um x %.1f um at %.2f:1" \
        $width $height [expr {$width / $height}]]
}
if {$width / $height > $core_aspect_max} {
    error [format "aspect %.2f exceeds %.2f; the netlist is too small for the macro rows" \
        [expr {$width / $height}] $core_aspect_max]
}

# Snap to sites and rows
set site_width 0.054
set row_height 0.27
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set core_x1 [expr {$core_margin + $width}]
set core_y1 [expr {$core_margin + $height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $width $height $die_x1 $die_y1 \
    [expr {100 * ($macro_area + $cell_area) / ($width * $height)}]]

# Make rows and tracks
initialize_floorplan \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1] \
    -site $site
source [file join [env_value PNR_PLATFORM_DIR] openRoad make_tracks.tcl]
puts "Rows: [llength [$block getRows]]"

save_stage 1_floorplan

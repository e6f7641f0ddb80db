# Apply the threshold-voltage swaps of vt_eco.tcl to the routed database
#
# extract_parasitics drops the detailed router's patches from the database in memory, so
# vt_eco.tcl saves nothing after it: it writes its swaps, and this session applies them to the
# routed database as the router left it. A swap keeps the cell's place, pins and wires.

source [file join [file dirname [info script]] common.tcl]

open_stage 11_route
set block [ord::get_db_block]
set db [ord::get_db]
set swaps_file [file join [env_value PNR_DIR] reports vt_eco_swaps.txt]
if {![file readable $swaps_file]} { error "$swaps_file is missing" }
set stream [open $swaps_file]
set applied 0
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} { continue }
    if {[llength $line] != 3} { error "unparsed line in $swaps_file: $line" }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the routed database" }
    if {[[$inst getMaster] getName] ne $from} {
        error "$name is [[$inst getMaster] getName] in the routed database, not $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} { error "no master $to" }
    if {![$inst swapMaster $master]} { error "swapping $name to $to failed" }
    incr applied
}
close $stream
puts "Vt ECO: applied $applied swaps to the routed database"
save_stage 11_vt_eco

# Final views

source [file join [file dirname [info script]] common.tcl]

open_stage 11_route
set block [ord::get_db_block]
set pnr [env_value PNR_DIR]

# Write the database and the DEF
save_stage 12_final
write_def $pnr/final.def

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $pnr/final.v
puts "Wrote $pnr/final.def and $pnr/final.v"

# Draw the layout without the supply straps
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $pnr/final.png
puts "Wrote $pnr/final.png"

# Chain 5 cut after its hundredth flop

read_db $::env(PNR_CASE_ODB)
set block [ord::get_db_block]

# Find the flop in the chain list
set file [open [file join [file dirname $::env(PNR_CASE_ODB)] chains.txt]]
set chain ""
set index 0
set flop ""
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} { set index 0; continue }
    if {$chain eq "5" && [incr index] == 100} { set flop [string trim $line]; break }
}
close $file
set inst [$block findInst $flop]
if {$flop eq "" || $inst eq "NULL"} { error "flop 100 of chain 5 not found" }

# Feed the flop its own output, as before stitching
set si [$inst findITerm SI]
$si disconnect
$si connect [[$inst findITerm QN] getNet]
puts "Cut chain 5 at $flop"

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(PNR_CASE_NETLIST)

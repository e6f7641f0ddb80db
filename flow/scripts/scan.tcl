# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

open_stage 5_pdn 1
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "port scan_en drives no net" }

# Pick the scan twin of each flop master
set swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        dict lappend swaps $master $inst
    }
}
set twins {}
foreach master [dict keys $swaps] {
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour
    set twin SDFHx${drive}_ASAP7_75t_$flavour
    if {[get_lib_cells -quiet */$twin] eq "" || [$db findMaster $twin] eq "NULL"} {
        error "$master has no scan twin $twin in the approved view"
    }
    dict set twins $master [$db findMaster $twin]
    puts "$master -> $twin: [llength [dict get $swaps $master]]"
}

# Rebuild each flop on its twin under the same name.
# swapMaster refuses a master with more pins (ODB-0045), so the instance is
# destroyed and created again with its nets. SI takes the flop's own QN until
# the chains are stitched, so shift mode holds no floating input.
set count 0
dict for {master insts} $swaps {
    set twin [dict get $twins $master]
    foreach inst $insts {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        if {[dict get $nets QN] ne "NULL"} {
            [$flop findITerm SI] connect [dict get $nets QN]
        }
        incr count
    }
}
puts "Replaced $count flops"

# Refuse flops left without scan
set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { dict incr plain [[$inst getMaster] getName] }
}
if {[dict size $plain] > 0} { error "flops without a scan twin remain: $plain" }

# Connect the new supply pins
global_connect

save_stage 6_scan

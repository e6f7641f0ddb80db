# Count the instances of a database by origin, for the size make-up in the specification.
#
#   INSTANCE_COUNT_ODB=build/pnr/final.odb openroad -exit -no_init scripts/instance_count.tcl
#
# Each instance falls in one class, by its master and by the name that the stage that made it
# gives. Fill cells are counted apart and left out of the total. A flow-made name that no class
# knows goes to its own row, with its prefix, so that nothing is counted silently in another row.
# The script fails if the database cannot be read or holds no instance.

if {![info exists ::env(INSTANCE_COUNT_ODB)] || ![file exists $::env(INSTANCE_COUNT_ODB)]} {
    puts "instance count: FAIL: no database (INSTANCE_COUNT_ODB)"
    exit 1
}
read_db $::env(INSTANCE_COUNT_ODB)
set block [ord::get_db_block]

# Class, title, and the name patterns of the stages that make its cells
set classes {
    synth    "Synthesized cells, flip-flops included, with their resizes"
    tie      "Tie cells copied for each load"
    hold     "Hold buffers (tree, global-route and repair stages)"
    repair   "Slew, capacitance, fanout and timing repair buffers"
    port     "Port buffers"
    clock    "Clock tree buffers, the tree's port buffers and clock-gate delay buffers"
    scan     "Scan input buffers, scan_en buffers and scan_out gates"
    tap      "Tap and row-end cells"
    macro    "SRAM macros"
    other    "Other flow-made cells"
}
set patterns {
    hold    {^hold[0-9]+$}
    repair  {^(wire|load_slew|max_cap|max_length|rebuffer|split|clone|fanout|buffer|rebuf|gate_clone)[0-9]+$}
    port    {^(input|output)[0-9]+$}
    clock   {^(clkbuf_|clkload|delaybuf|clock_gate_delay_|clock_leaf_twin_|clk_port_buffer$|ring_clk_port_buffer$|.*_clock_buffer$|.*_clock_driver$)}
    scan    {^(scan_in_buffer_|scan_out_gate_|scan_out_buffer_|scan_en_gate_buffer$|scan_en_ring_buffer$)}
    tap     {^(TAP_|PHY_EDGE_ROW_)}
}

set count [dict create]
set other [dict create]
set fill 0
set total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller] || [string match "FILLER*" $name]} {
        incr fill
        continue
    }
    incr total
    if {[$master isBlock]} {
        dict incr count macro
        continue
    }
    set class ""
    # repair_tie_fanout gives each load its own tie cell, named after the cell it copies plus _N
    if {[string match "TIE*" [$master getName]] && [regexp {_[0-9]+$} $name]} {
        set class tie
    }
    if {$class eq ""} {
        foreach {c pattern} $patterns {
            if {[regexp $pattern $name]} {
                set class $c
                break
            }
        }
    }
    if {$class eq ""} {
        # Yosys names its cells _N_ and keeps the RTL's dotted names for registers
        if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\[\\]} $name]} {
            set class synth
        } else {
            set class other
            regsub {[0-9]+$} $name "" prefix
            dict incr other $prefix
        }
    }
    dict incr count $class
}
if {$total == 0} {
    puts "instance count: FAIL: no instance in $::env(INSTANCE_COUNT_ODB)"
    exit 1
}

puts "instance count: $::env(INSTANCE_COUNT_ODB)"
set sum 0
foreach {c title} $classes {
    set n [expr {[dict exists $count $c] ? [dict get $count $c] : 0}]
    incr sum $n
    puts [format "instance count: %-80s %7d" $title $n]
}
puts [format "instance count: %-80s %7d" "Total placed" $sum]
puts [format "instance count: %-80s %7d" "Fill cells (not counted)" $fill]
dict for {prefix n} $other {
    puts "instance count: other flow-made cells named ${prefix}N: $n"
}
if {$sum != $total} {
    puts "instance count: FAIL: rows add up to $sum of $total instances"
    exit 1
}

# Hand-off read-back check

set step $::env(HANDOFF_CHECK_STEP)
set corner $::env(HANDOFF_CORNER)
set top lamoni_encap
set reference_file $::env(HANDOFF_REFERENCE)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "HANDOFF FAIL: $::corner: $text"
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc lookup {values key fallback} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return $fallback
}

# Block timing at the port registers, from the routed database and the handed-off parasitics
# Each figure is measured as write_timing_model measures it, from the port at time zero: setup is
# data delay minus capture clock latency plus the library's setup time, hold is clock latency minus
# data delay plus hold time, and clock to output is the arrival at the port. Uncertainty and
# reconvergence credit are left out on both sides.
if {$step eq "block"} {
    set spef [file join $::env(HANDOFF_DIR) ${top}_$corner.spef]
    if {![file readable $spef]} { error "HANDOFF FAIL: $corner: $spef is missing" }

    # Read the corner's cells, the database and the parasitics
    suppress_message STA 1212
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    read_db $::env(HANDOFF_ODB)
    read_spef $spef
    report_parasitic_annotation -report_unannotated
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_BLOCK_SDC)
    puts "check: $corner: block read with $spef"

    set out [open $reference_file.new w]
    puts $out "# kind clock port figure_ps path_delay_ps"

    # Measure setup and hold from every input
    set clock_ports [lmap port [get_ports {clk ring_clk}] { get_full_name $port }]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $clock_ports} { continue }
        foreach side {max min} kind {setup hold} {
            set worst {}
            foreach path_end [find_timing_paths -from $port -path_delay $side \
                    -endpoint_path_count 1 -group_path_count 100000] {
                if {![$path_end is_check] || [$path_end is_path_delay]} { continue }
                set clock [sta::get_name [$path_end target_clk]]
                set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                if {$kind eq "setup"} {
                    set figure [expr {$data - $latency + [$path_end margin]}]
                } else {
                    set figure [expr {$latency - $data + [$path_end margin]}]
                }
                if {![dict exists $worst $clock] || $figure > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $figure [expr {$data + $latency}]]
                }
            }
            dict for {clock figures} $worst {
                lassign $figures figure delay
                puts $out [format "%s %s %s %.2f %.2f" $kind $clock $name [ps $figure] [ps $delay]]
            }
        }
    }

    # Measure clock to output, latest and earliest
    # The arrivals are read at each output from every register, because the path of least slack
    # need not be the latest: its reconvergence credit against the reference register differs.
    set spread 0
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set arrivals {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    lassign [$path tag] index scene mark clock clock_edge
                    if {$clock ni {clk ring_clk} || $clock_edge ne "^"} { continue }
                    set key [list $clock $side]
                    set arrival [$path arrival]
                    if {![dict exists $arrivals $key]
                            || ($side eq "max" && $arrival > [dict get $arrivals $key])
                            || ($side eq "min" && $arrival < [dict get $arrivals $key])} {
                        dict set arrivals $key $arrival
                    }
                }
                $paths finish
            }
        }
        foreach clock {clk ring_clk} {
            if {![dict exists $arrivals [list $clock max]]} { continue }
            set latest [dict get $arrivals [list $clock max]]
            puts $out [format "clock_to_output %s %s %.2f %.2f" $clock $name [ps $latest] [ps $latest]]
            if {[dict exists $arrivals [list $clock min]]} {
                set spread [expr {max($spread, $latest - [dict get $arrivals [list $clock min]])}]
            }
        }
    }
    puts $out [format "output_spread - - %.2f 0" [ps $spread]]
    puts $out "end"
    close $out
    file rename -force $reference_file.new $reference_file
    puts "check: $corner: wrote $reference_file"
    exit 0
}

# Check that every view is there
set dir $::env(HANDOFF_DIR)
foreach name $::env(HANDOFF_FILES) {
    set path [file join $dir $name]
    if {![file exists $path]} {
        fail "$name is missing"
    } elseif {[file size $path] == 0} {
        fail "$name is empty"
    }
}
puts "check: $corner: [llength $::env(HANDOFF_FILES)] views looked for in $dir"

# Read the netlist's ports
proc netlist_ports {path} {
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
            dict set ports $name [list $direction $width]
        } elseif {[dict size $ports] > 0 && [regexp {^\s*(wire|assign|\S+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $file
    return $ports
}

proc port_bits {ports} {
    set bits {}
    dict for {name info} $ports {
        lassign $info direction width
        if {$width == 1 && ![string match *\]* $name]} {
            dict set bits $name $direction
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { dict set bits "$name\[$bit\]" $direction }
        }
    }
    return $bits
}

set netlist [file join $dir $top.v]
set ports {}
if {[file readable $netlist]} { set ports [netlist_ports $netlist] }
if {[dict size $ports] == 0} { fail "no ports read from $netlist" }
set bits [port_bits $ports]

# Compare two port lists, name by name
proc compare_ports {view expected found} {
    set missing {}
    set extra {}
    set wrong {}
    dict for {name info} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $info} {
            lappend wrong "$name ([dict get $found $name], netlist $info)"
        }
    }
    dict for {name info} $found {
        if {![dict exists $expected $name]} { lappend extra $name }
    }
    foreach list {missing extra wrong} text {"missing" "not in the netlist" "differ"} {
        set names [set $list]
        if {[llength $names]} {
            fail "$view: [llength $names] pins $text: [lrange $names 0 4]"
        }
    }
    return [expr {[llength $missing] + [llength $extra] + [llength $wrong] == 0}]
}

# Read the die from the routed DEF
set die {}
set file [open $::env(HANDOFF_DEF)]
set units 0
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        break
    }
}
close $file
if {$die eq ""} { fail "no DIEAREA in $::env(HANDOFF_DEF)" }

# Read the abstract
set lef [file join $dir $top.lef]
read_lef $::env(HANDOFF_TECH_LEF)
set master NULL
if {[file readable $lef] && ![catch {read_lef $lef} message]} {
    set master [[ord::get_db] findMaster $top]
}
if {$master eq "NULL"} {
    fail "$lef has no macro $top"
} else {
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $unit}]
    set height [expr {[$master getHeight] / $unit}]
    lassign $die die_width die_height
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "LEF size $width x $height differs from the die $die_width x $die_height"
    }

    # Compare the signal pins, their layers and their edges
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set power_layers {M8 M9}
    set lef_bits {}
    set power_shapes [dict create M8 {} M9 {}]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                lappend layers $layer
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] \
                        || [$box yMax] >= [$master getHeight]} {
                    set on_edge 1
                }
                if {[$mterm getSigType] in {POWER GROUND} && $layer in $power_layers} {
                    dict lappend power_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$name ni {VDD VSS} || [llength $layers] == 0 || [llength [lsort -unique [concat $layers $power_layers]]] > 2} {
                fail "LEF supply pin $name is on $layers, expected M8 and M9 only"
            }
            continue
        }
        dict set lef_bits $name [string tolower [$mterm getIoType]]
        if {[llength $layers] != 1 || [lindex $layers 0] ni $signal_layers} {
            fail "LEF pin $name is on '$layers', expected one of M1 to M7"
        } elseif {!$on_edge} {
            fail "LEF pin $name does not reach the block's edge"
        }
    }
    foreach supply {VDD VSS} {
        if {[$master findMTerm $supply] eq "NULL"} { fail "LEF has no $supply pin" }
    }
    if {[compare_ports LEF $bits $lef_bits]} {
        puts "check: $corner: LEF pins match the netlist's [dict size $bits] port bits"
    }

    # Check the obstructions: M1 to M7 over the die, M8 and M9 everywhere but the straps
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer $signal_layers {
        if {[list 0 0 [$master getWidth] [$master getHeight]] ni [lookup $obstructions $layer {}]} {
            fail "LEF obstruction on $layer does not cover the die"
        }
    }
    foreach layer $power_layers {
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        set open [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
        set straps [odb::newSetFromRect 0 0 0 0]
        foreach shape [dict get $power_shapes $layer] {
            lassign $shape x0 y0 x1 y1
            set straps [odb::orSet $straps [odb::newSetFromRect $x0 $y0 $x1 $y1]]
            set open [odb::subtractSet $open [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
        }
        set blocked [odb::newSetFromRect 0 0 0 0]
        foreach shape [lookup $obstructions $layer {}] {
            set blocked [odb::orSet $blocked [odb::newSetFromRect {*}$shape]]
        }
        if {[llength [dict get $power_shapes $layer]] == 0} {
            fail "LEF has no supply strap on $layer"
        } elseif {[llength [odb::getRectangles [odb::subtractSet $open $blocked]]] > 0} {
            fail "LEF leaves $layer open outside the straps"
        } elseif {[llength [odb::getRectangles [odb::andSet $blocked $straps]]] > 0} {
            fail "LEF obstruction on $layer covers a supply strap"
        }
    }
    puts "check: $corner: LEF size [format %.3f $width] x [format %.3f $height] um, obstructions checked"
}

# Read the timing view
set lib_file [file join $dir ${top}_$corner.lib]
set cell ""
if {![file readable $lib_file]} {
    fail "$lib_file is missing"
} elseif {[catch {read_liberty $lib_file} message]} {
    fail "$lib_file does not load: $message"
} else {
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} { fail "$lib_file has no cell ${top}_$corner/$top" }
}
if {$cell ne ""} {
    set lib_ports {}
    set supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set width 1
        if {[$port is_bus]} {
            set width 0
            set members [$port member_iterator]
            while {[$members has_next]} { $members next; incr width }
            $members finish
        }
        set name [$port name]
        if {$name in {VDD VSS}} {
            lappend supplies $name
            continue
        }
        dict set lib_ports $name [list [get_property $port direction] $width]
    }
    $iterator finish
    if {[compare_ports Liberty $ports $lib_ports]} {
        puts "check: $corner: Liberty ports match the netlist's [dict size $ports] ports, besides supplies [lsort $supplies]"
    }
}

# Read the block's own figures
set reference {}
set sections {}
set ended 0
if {![file readable $reference_file]} {
    fail "block figures $reference_file are missing"
} else {
    set file [open $reference_file]
    while {[gets $file line] >= 0} {
        if {$line eq "end"} { set ended 1; continue }
        if {[string match "#*" $line]} { continue }
        lassign $line kind clock name figure delay
        dict incr sections $kind
        if {$kind eq "output_spread"} { set spread $figure; continue }
        dict set reference "$kind $clock $name" [list $figure $delay]
    }
    close $file
    if {!$ended} { fail "block figures end early" }
    foreach kind {setup hold clock_to_output output_spread} {
        if {![dict exists $sections $kind]} { fail "block figures have no $kind section" }
    }
}

# Time the view inside a wrapper
# The wrapper links the abstract and the timing view as the top will. Its outputs carry the
# constraints' 5 fF load, at which the view's clock-to-output tables are read.
set model {}
if {$cell ne "" && $master ne "NULL" && [dict size $ports] > 0} {
    set wrapper [file join $::env(HANDOFF_WORK) wrapper_$corner.v]
    set file [open $wrapper w]
    puts $file "module handoff_wrapper ([join [dict keys $ports] {, }]);"
    dict for {name info} $ports {
        lassign $info direction width
        puts $file [expr {$width > 1 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
    puts $file "  $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    if {[catch {read_verilog $wrapper; link_design handoff_wrapper} message]} {
        fail "the abstract and the timing view do not link in a wrapper: $message"
        puts "HANDOFF FAIL: $corner: [llength $failures] problems"
        exit 1
    }
    set_load 5 [all_outputs]
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]

    # Collect the view's arcs from each clock pin
    foreach clock {clk ring_clk} {
        set vertex [lindex [[get_pins u_block/$clock] vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set kind [lookup {setup setup hold hold "Reg Clk to Q" clock_to_output} [$edge role] ""]
            if {$kind eq ""} { continue }
            set name [string range [get_full_name [$edge to_pin]] [string length u_block/] end]
            foreach arc [$edge timing_arcs] {
                set value [ps [tcl::mathfunc::max {*}[$edge arc_delays $arc]]]
                set key "$kind $clock $name"
                if {![dict exists $model $key] || $value > [dict get $model $key]} {
                    dict set model $key $value
                }
            }
        }
        $edges finish
    }
}

# Compare the view with the block
# write_timing_model sets the constraints' derates aside, so the view holds underated delays while
# the block's figures carry the 5% derates on cells and wires. Each block figure must therefore be
# no better than the view's and worse by at most 6% of the delay along its path (5% of an early
# delay is 5.3% of the derated one) plus 2 ps for rounding and the output load's interpolation.
set tolerance_share 0.06
set tolerance_floor 2.0
set compared 0
set worst [dict create]
set least [dict create]
set unmatched {}
dict for {key figures} $reference {
    lassign $figures figure delay
    lassign $key kind clock name
    if {![dict exists $model $key]} {
        lappend unmatched "$kind $name"
        continue
    }
    set difference [expr {$figure - [dict get $model $key]}]
    set allowed [expr {$tolerance_share * $delay + $tolerance_floor}]
    if {$difference < -$tolerance_floor || $difference > $allowed} {
        fail [format "%s %s: block %.1f ps, view %.1f ps, allowed 0 to %.1f ps worse" \
            $kind $name $figure [dict get $model $key] $allowed]
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $name $figure [dict get $model $key]]
    }
    if {![dict exists $least $kind] || $difference < [dict get $least $kind]} {
        dict set least $kind $difference
    }
    incr compared
}
if {[llength $unmatched]} {
    fail "view lacks [llength $unmatched] arcs that the block times: [lrange $unmatched 0 3]"
}
set untimed {}
dict for {key value} $model {
    if {![dict exists $reference $key]} { lappend untimed "[lindex $key 0] [lindex $key 2]" }
}
if {[llength $untimed]} {
    fail "view has [llength $untimed] arcs that the block does not time: [lrange $untimed 0 3]"
}
if {$cell ne "" && $compared == 0} { fail "no figure compared" }
puts "check: $corner: $compared figures compared, block minus view (least, and largest with its port):"
dict for {kind entry} $worst {
    lassign $entry difference name figure value
    puts [format "check: %s:   %-16s %5.1f to %5.1f ps  %-18s block %6.1f ps  view %6.1f ps" \
        $corner $kind [dict get $least $kind] $difference $name $figure $value]
}
if {[info exists spread]} {
    puts [format "check: %s: the view has one clock-to-output arc, the latest; earliest arrivals at an output are up to %.1f ps sooner" $corner $spread]
}

# Report the outcome
if {[llength $failures]} {
    puts "HANDOFF FAIL: $corner: [llength $failures] problems"
    exit 1
}
puts "HANDOFF PASS: $corner"

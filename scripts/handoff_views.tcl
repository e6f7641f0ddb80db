# Hand-off views of one corner

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set start [clock seconds]

proc report_step {text} {
    puts [format "handoff: %s: %s (%d s)" $::corner $text [expr {[clock seconds] - $::start}]]
}

# Read the corner's cells and the routed database
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    if {![file readable $lib]} { error "Liberty file $lib is missing" }
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
report_step "read $odb"

# Write the abstract from the slow corner's session
# write_abstract_lef -bloat_occupied_layers covers the bounding box of the block's shapes on
# every layer, M8 and M9 included, which would keep the top's grid off the block altogether.
# Its obstructions are therefore replaced: M1 to M7 are blocked over the whole die, and M8 and M9
# everywhere but on the block's own straps, which become ports of VDD and VSS. The top can then
# run its power over the block only where it lies on those straps.
proc lef_rect {rect} {
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set die [[ord::get_db_block] getDieArea]
    format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {([$rect xMin] - [$die xMin]) / $unit}] [expr {([$rect yMin] - [$die yMin]) / $unit}] \
        [expr {([$rect xMax] - [$die xMin]) / $unit}] [expr {([$rect yMax] - [$die yMin]) / $unit}]
}

if {$corner eq "SS"} {
    set abstract [file join $work abstract.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    set die [$block getDieArea]

    # Collect the straps on M8 and M9
    set power_lines {}
    set straps [dict create M8 {} M9 {}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "supply net $net_name is missing" }
        set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
        lappend power_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
        foreach layer_name {M8 M9} {
            lappend power_lines "      LAYER $layer_name ;"
            set count 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
                    lappend power_lines [lef_rect $box]
                    dict lappend straps $layer_name $box
                    incr count
                }
            }
            if {$count == 0} { error "$net_name has no strap on $layer_name" }
        }
        lappend power_lines "    END" "  END $net_name"
    }

    # Block M1 to M7 over the die, M8 and M9 between the straps
    set obstruction_lines [list "  OBS"]
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        lappend obstruction_lines "    LAYER $layer_name ;" [lef_rect $die]
    }
    foreach layer_name {M8 M9} {
        set spacing [[$tech findLayer $layer_name] getSpacing]
        set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        foreach rect [dict get $straps $layer_name] {
            set kept [odb::newSetFromRect [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
                [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]
            set free [odb::subtractSet $free $kept]
        }
        lappend obstruction_lines "    LAYER $layer_name ;"
        foreach rect [odb::getRectangles $free] {
            lappend obstruction_lines [lef_rect $rect]
        }
    }
    lappend obstruction_lines "  END"

    # Splice them into the abstract
    set file [open $abstract]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set kept {}
    set skip ""
    foreach line $lines {
        if {$skip ne ""} {
            if {$line eq $skip} { set skip "" }
            continue
        }
        if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} { set skip "  END $name"; continue }
        if {$line eq "  OBS"} { set skip "  END"; continue }
        if {$line eq "END [$block getName]"} {
            lappend kept {*}$power_lines {*}$obstruction_lines
        }
        lappend kept $line
    }
    set lef [file join $out [$block getName].lef]
    set file [open $lef w]
    puts $file [join $kept "\n"]
    close $file
    report_step "wrote $lef"
}

# Extract with the platform's rules
# ASAP7's rules hold one process corner, so every corner's parasitics come from the same model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set spef [file join $out [$block getName]_$corner.spef]
write_spef $spef
report_step "wrote $spef"

# Annotate the timer from the written file
# extract_parasitics fills only the database, and the timer would otherwise see pin loads alone.
read_spef $spef
report_parasitic_annotation
report_step "read back $spef"

# Write the timing view from the constraints without set_driving_cell and set_load
# write_timing_model counts an input's driving cell into every arc from it, the clock port's too,
# which would make hold at the top read better than it is, and it counts the output load twice.
# The top's own constraints give its drivers and loads. The constraints are read after the
# parasitics, because they place the port delays at the mean clock arrival that they measure.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set lib [file join $out [$block getName]_$corner.lib]
write_timing_model -library_name [$block getName]_$corner $lib
report_step "wrote $lib"

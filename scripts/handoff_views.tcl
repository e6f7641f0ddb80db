# Abstract, parasitics and timing view of one corner

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set libs $::env(HANDOFF_LIBS)

puts "handoff: corner $corner from $odb"
foreach lib $libs {
    if {![file readable $lib]} { error "Liberty file $lib is missing" }
    read_liberty $lib
}
read_db $odb

# Write the abstract once, from the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/lamoni_encap.lef
    puts "handoff: wrote $out/lamoni_encap.lef"
}

# Extract with the platform's rules and write the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PNR_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/lamoni_encap_$corner.spef
puts "handoff: wrote $out/lamoni_encap_$corner.spef"

# Write the timing view in a session of its own corner
# The view is written from the functional constraints after the tree, so that its arcs carry
# the propagated clock. One corner is loaded, because with several the fast view gets the slow
# clock-to-output.
# The constraints are read without set_driving_cell: write_timing_model counts an input's
# driving cell into every arc from it, the clock port's too, which makes hold at the top read
# better than it is. The top's own constraints give its drivers.
set ::clock_tree_built 1
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} { incr dropped; continue }
    lappend kept $line
}
if {$dropped == 0} { error "no set_driving_cell found in $::env(HANDOFF_SDC); check the filter" }
set view_sdc [file join $out view_$corner.sdc]
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "handoff: $dropped set_driving_cell lines left out of $view_sdc"
read_sdc $view_sdc
write_timing_model -library_name lamoni_encap_$corner $out/lamoni_encap_$corner.lib
puts "handoff: wrote $out/lamoni_encap_$corner.lib"

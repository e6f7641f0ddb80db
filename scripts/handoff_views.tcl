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
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name lamoni_encap_$corner $out/lamoni_encap_$corner.lib
puts "handoff: wrote $out/lamoni_encap_$corner.lib"

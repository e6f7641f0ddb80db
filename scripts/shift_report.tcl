# Shift-mode timing report

foreach name {SHIFT_REPORT_ODB SHIFT_REPORT_SPEF SHIFT_REPORT_CORNER SHIFT_REPORT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "environment variable $name is not set" }
}
set corner $::env(SHIFT_REPORT_CORNER)
if {![dict exists {slow PNR_LIBS fast PNR_FAST_LIBS} $corner]} { error "corner $corner is neither slow nor fast" }
set libraries [dict get {slow PNR_LIBS fast PNR_FAST_LIBS} $corner]
foreach file [list $::env(SHIFT_REPORT_ODB) $::env(SHIFT_REPORT_SPEF) $::env(SHIFT_REPORT_SDC)] {
    if {![file readable $file]} { error "$file is missing" }
}

# Load one corner with the extracted wires
puts "shift_report: $::env(SHIFT_REPORT_ODB) at the $corner corner"
read_db $::env(SHIFT_REPORT_ODB)
foreach lib $::env($libraries) {
    if {![file readable $lib]} { error "Liberty file $lib is missing" }
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_REPORT_SDC)
read_spef $::env(SHIFT_REPORT_SPEF)

# Report the mode, then scan_en's own paths to the SE pins
set scan_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $scan_enable_pins] == 0} { error "found no SE pins" }
puts "shift_report: [llength $scan_enable_pins] SE pins"
puts [format "Shift mode at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach delay {max min} {
    report_checks -path_delay $delay -from [get_ports scan_en] -to $scan_enable_pins \
        -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay $delay -from [get_ports scan_en] -to $scan_enable_pins \
        -format full_clock_expanded -fields {slew cap fanout}
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Shared stage helpers

source [file join [file dirname [info script]] settings.tcl]
set stage_start [clock seconds]

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc read_libraries {} {
    foreach lib [env_value PNR_LIBS] {
        if {![file readable $lib]} { error "Liberty file $lib is missing" }
        puts "Reading $lib"
        read_liberty $lib
    }
}

proc open_stage {name {with_libraries 0}} {
    set odb [file join [env_value PNR_DIR] $name.odb]
    if {![file readable $odb]} { error "$odb is missing; run the stage before it" }
    puts "Reading $odb"
    read_db $odb
    if {$with_libraries} { read_libraries }
}

proc save_stage {name} {
    set odb [file join [env_value PNR_DIR] $name.odb]
    write_db $odb
    puts "Wrote $odb after [expr {[clock seconds] - $::stage_start}] s"
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stack macro turned upside down

read_db $::env(PNR_CHECK_ODB)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*u_stack1.u_macro} [$inst getName]] && [string match {*0*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus LOCKED
        puts "Turned [$inst getName]"
        incr turned
        break
    }
}
if {$turned != 1} { error "no stack macro found to turn" }
write_db $::env(PNR_CASE_ODB)

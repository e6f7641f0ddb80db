# Clock gate with its test enable on rst

read_db $::env(PNR_CASE_ODB)
set block [ord::get_db_block]

# Move the first clock gate's SE from the scan enable tree to rst
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect [[$block findBTerm rst] getNet]
        puts "Moved SE of [$inst getName] to rst"
        break
    }
}
file mkdir [file dirname $::env(PNR_CASE_STAGE)]
write_db $::env(PNR_CASE_STAGE)

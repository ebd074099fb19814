read_db $::env(FROZEN_TOP_DB)

# the revised channel abstract in place of the frozen one
# each channel instance takes the revised master where it stands; the routed top is unchanged.
# the abstract is read under a library name of its own, since odb keeps the frozen one
set db [ord::get_db]
set block [ord::get_db_block]
set frozen_master [$db findMaster channel]
read_lef -library $::env(REVISED_LEF)
set library [$db findLib [file rootname [file tail $::env(REVISED_LEF)]]]
if {$library eq "NULL"} {
    error "e1c: the revised channel abstract was not read"
}
set revised_master [$library findMaster channel]
set count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $frozen_master} {
        $inst swapMaster $revised_master
        incr count
    }
}
if {$count != 6} {
    error "e1c: $count channel instances found, 6 expected"
}
puts "e1c: $count channels take the revised abstract"

# the frozen abstract goes, or a lookup of the channel master by name would still find it
odb::dbLib_destroy [$frozen_master getLib]
write_db $::env(REVISED_TOP_DB)

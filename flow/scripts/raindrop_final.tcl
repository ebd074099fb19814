source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/7_eco.odb

# net names
# a net named like an instance reads in SPEF as that instance's pin, and its parasitics are
# lost, so such nets get a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# sign-off and hand-off database, netlist and placed view for the stream
write_db build/raindrop/final.odb
write_verilog build/raindrop/final.v
write_def build/raindrop/final.def

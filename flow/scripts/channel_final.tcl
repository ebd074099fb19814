source [file dirname [info script]]/load.tcl
read_db build/channel/8_eco.odb

# sign-off and hand-off database, netlist and placed view for the stream
write_db build/channel/final.odb
write_verilog build/channel/final.v
write_def build/channel/final.def

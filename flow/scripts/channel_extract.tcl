source [file dirname [info script]]/load.tcl
read_db build/channel/7_route.odb

# parasitics of the routed channel for the repair that follows, in a session of its own
# because extraction drops the router's patches from the database in memory
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/channel/7_route.spef

source [file dirname [info script]]/handoff_libs.tcl
read_db $::env(FINISH_DB)
set level $::env(LEVEL)
set mode $::env(MODE)

# constraints as read on the final layout
# with the clock tree built, each port budget takes a register's clock pin as its reference,
# and the written file holds that pin in place of the script that chose it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/${level}_$mode.sdc

source [file dirname [info script]]/handoff_libs.tcl

# routed chip with the parasitics of this corner
read_db $::env(FINISH_DB)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc

# port drivers
# write_timing_model would add the board drivers of the constraints to every arc, so the
# view is written with ideal drive on every input
set_drive 0 [all_inputs]

write_timing_model -library_name raindrop_$corner -cell_name raindrop $::env(VIEW_DIR)/raindrop_$corner.lib

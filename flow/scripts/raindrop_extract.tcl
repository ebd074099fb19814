source [file dirname [info script]]/raindrop_load.tcl
set stage $::env(STAGE)
read_db build/raindrop/$stage.odb

# parasitics of the routed chip for the repair that follows, in a session of its own
# because extraction drops the router's patches from the database in memory
# each corner's capacitance is scaled as sign-off scales the nominal rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/raindrop/${stage}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef build/raindrop/${stage}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef build/raindrop/${stage}_fast.spef

source [file dirname [info script]]/load.tcl
set stage $::env(STAGE)
read_db build/channel/$stage.odb

# parasitics for each corner
# the rules are nominal, and sign-off reads its slow and fast corners at 1.12 and 0.88 times
# their capacitance, so each corner's file is scaled to match. the parasitics are written to
# files and read back by the sessions that time them, since extraction alone does not annotate
# the timer. a session of its own, because extraction drops the router's patches from the
# database in memory
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/channel/${stage}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef build/channel/${stage}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef build/channel/${stage}_fast.spef

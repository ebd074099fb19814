source [file dirname [info script]]/corners.tcl
read_db build/channel/8_eco.odb

# sign-off and hand-off database, netlist and placed view for the stream
write_db build/channel/final.odb
write_verilog build/channel/final.v
write_def build/channel/final.def

# timing with extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report_file build/channel/final_timing.rpt
sta::redirect_file_begin $report_file
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
sta::redirect_file_end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

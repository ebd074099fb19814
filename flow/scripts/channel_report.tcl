source [file dirname [info script]]/corners.tcl
read_db build/channel/final.odb
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
foreach corner {slow fast} {
    read_spef -corner $corner build/channel/final_$corner.spef
}

# timing with extracted parasitics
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

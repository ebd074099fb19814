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

# timing with extracted parasitics
# strobe is judged with one corner loaded, in the sign-off run
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report_file build/raindrop/final_timing.rpt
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

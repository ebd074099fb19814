source [file dirname [info script]]/raindrop_load.tcl
read_db build/raindrop/2_pdn.odb
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
source [file dirname [info script]]/raindrop_scan.tcl

# tie cells
# synthesis leaves one tie cell for each constant, whose net would span the chip;
# each load gets its own beside it
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie_pin]] 0] library]]
    repair_tie_fanout -separation 0 $library/$tie_pin
}

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 25

# test nets
# case analysis hides scan_en and the test mode from repair, so lift it for one more pass
set test_mode [get_pins -hierarchical *u_test_mode_latch*/Q]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode
repair_design -slew_margin 20 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode
global_connect

# detailed placement
# the west end holds the sample path in a short run of rows beside the pads, so its
# cells may have to move further than the placer's default search to find a site
detailed_placement -max_displacement {600 300}
check_placement -verbose
write_db build/raindrop/3_place.odb

# slow corner timing
# the 5% derates and the uncertainties come from the sdc
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

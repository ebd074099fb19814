source [file dirname [info script]]/raindrop_corners.tcl
source [file dirname [info script]]/eco.tcl
read_db build/raindrop/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# closure parameters of a derivative, in the file that CLOSURE_TCL names; release 1.0 repairs
# setup to no margin
set eco_setup_margin 0.0
if {[info exists ::env(CLOSURE_TCL)] && $::env(CLOSURE_TCL) ne ""} {
    source $::env(CLOSURE_TCL)
}

# hold is repaired with a margin for the sign-off corners' spread of wire capacitance; slew and
# capacitance are repaired first with the extracted wires, which global routing underestimated
hold_strobe_data 1
repair_routed [ord::get_db_block] build/raindrop/6_route 0.06 $eco_setup_margin {10 10}
hold_strobe_data 0

# antennas left by detailed routing
# fillers make way for the diodes, and the router then joins them
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -droute_end_iter 64 -verbose 1
}
check_antennas -report_file build/raindrop/7_eco_antenna.rpt
write_db build/raindrop/7_eco.odb

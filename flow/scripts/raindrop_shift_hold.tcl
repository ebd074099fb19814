source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_shift.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift-mode hold
# the chains' paths are timed in this mode alone, since SCD's arcs hold only with scan_en
# high; their hold buffers go in front of SCD pins and scan ports, off every functional path
proc report_shift {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "shift %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
report_shift "before repair"
hold_strobe_data 1
repair_timing -hold -hold_margin 0.08
hold_strobe_data 0
detailed_placement
check_placement -verbose
report_shift "repaired"
write_db build/raindrop/4_2_cts.odb

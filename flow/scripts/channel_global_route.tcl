source [file dirname [info script]]/corners.tcl
read_db build/channel/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# input diodes
# the top sees the channel through an abstract without antenna data, so each input
# gets a diode beside its pin; it guards the gates inside against charge on the top's wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $core_bottom
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
puts "input diodes $diodes"
global_connect
detailed_placement

# global route
# wider margins on the crowded lower layers leave the detailed router room at pins
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file build/channel/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair with routed wires
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/channel/6_congestion_repair.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
write_db build/channel/6_global_route.odb

estimate_parasitics -global_routing
set report_file build/channel/6_global_route_timing.rpt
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
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

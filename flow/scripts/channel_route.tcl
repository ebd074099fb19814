source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco.tcl
read_db build/channel/6_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# filler
# placed before detailed routing so that the router sees the final rows; no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
detailed_route \
    -output_drc build/channel/7_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
repair_routed_antennas
check_antennas -report_file build/channel/7_antenna.rpt
write_db build/channel/7_route.odb

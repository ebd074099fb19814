source [file dirname [info script]]/corners.tcl
read_db build/channel/4_detail_place.odb
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock tree
# the kit's fanout limit of 8 binds the tree too, so leaves are clusters of at most 8 sinks
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -repair_clock_nets

# early code sram clock
# latency balancing ends the sram's branch in a string of single-load delay buffers. the sram's
# read path binds (5.3 ns clock to output at the slow corner), while its inputs have room and
# an early sram clock also eases their 0.7 ns hold time, so the string is taken out
set block [ord::get_db_block]
set sram_clock [[$block findInst u_code_sram.u_macro] findITerm A_CLK]
set delay_buffers {}
set net [$sram_clock getNet]
while {[llength [$net getITerms]] == 2} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match delaybuf_* [$driver getName]]} break
    lappend delay_buffers $driver
    set net [[$driver findITerm A] getNet]
}
if {[llength $delay_buffers] > 0} {
    set string_net [$sram_clock getNet]
    $sram_clock disconnect
    $sram_clock connect $net
    foreach buffer $delay_buffers {
        set output_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
}
puts "sram clock: [llength $delay_buffers] delay buffers removed"
detailed_placement

# constraints again with the tree
# the port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair
# scan_en and test_mode stay held, since their shift-mode paths run at 40 ns
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose
write_db build/channel/5_cts.odb

estimate_parasitics -placement
set report_file build/channel/5_cts_timing.rpt
sta::redirect_file_begin $report_file
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3 -corner fast
report_checks -path_delay max -fields {slew cap fanout} -digits 3
sta::redirect_file_end
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

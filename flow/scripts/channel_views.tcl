set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x16_c2_bm_bist

set_thread_count 4

# one corner a session
# with several corners loaded, every view would get the slow corner's clock-to-output
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_dir/lib/${sram_master}_[dict get $sram_corners $corner].lib

# routed channel with its clock tree
read_db build/channel/final.odb
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
set_propagated_clock [all_clocks]
read_spef build/channel/final_$corner.spef

# clock pin driver
# write_timing_model would add the clock driver's delay to every arc, so the view is
# written with an ideal drive on the clock pin; the top's tree drives it instead
set_drive 0 [get_ports core_clk]

write_timing_model -library_name channel_$corner -cell_name channel build/channel/channel_$corner.lib

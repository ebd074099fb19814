set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

# liberty of one corner
# the kit characterizes the srams at -55 C for the fast corner
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_[dict get $sram_corners $corner].lib
if {$::env(LEVEL) eq "raindrop"} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_[dict get $sram_corners $corner].lib
    read_liberty $io_dir/lib/sg13g2_io_[dict get $io_corners $corner].lib
    read_liberty build/channel/channel_$corner.lib
}

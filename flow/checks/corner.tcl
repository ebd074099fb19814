# liberty of one corner, as the flow reads it: the platform's standard cells, the kit's pads and srams
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
# the kit's fast sram view is characterized at -55 C
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
    puts "FAIL: unknown corner $corner"
    exit 1
}

set corner_libs [list \
    $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_[dict get $sram_corners $corner].lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_[dict get $sram_corners $corner].lib]

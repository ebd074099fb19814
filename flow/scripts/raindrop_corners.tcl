set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set loop_sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set code_sram_master RM_IHPSG13_1P_256x16_c2_bm_bist

set_thread_count 4

# slow and fast corners together
# setup is repaired at the slow corner and hold at both, each against the channel's view of that
# corner; a report of forwarded clocks loads one corner alone (CORNERS), because with several
# loaded a generated clock's latency mixes them
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach {corner cells io sram channel} [list \
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C $::env(CHANNEL_LIB) \
    typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C $::env(CHANNEL_TYP_LIB) \
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C $::env(CHANNEL_FAST_LIB)] {
    if {$corner ni $corners} continue
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $io_dir/lib/sg13g2_io_$io.lib
    read_liberty -corner $corner $sram_dir/lib/${loop_sram_master}_$sram.lib
    read_liberty -corner $corner $channel
}

# channel insertion
# the clock tree path arcs of a channel view, from its clock pin to its flip-flops
proc view_insertion {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first {pin("core_clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set found {}
    foreach {match kind rise fall} [regexp -all -inline \
        {timing_type : (min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
        [string range $text $start $end]] {
        dict set found $kind [list $rise $fall]
    }
    if {![dict exists $found max]} {
        error "$file gives no clock tree path delay on core_clk"
    }
    return $found
}

# forwarded clock
# with two corners loaded, strobe_clk's latency mixes them and strobe shows a false hold miss
# of several ns at the fast corner; its data nets are kept from repair in such a session
proc hold_strobe_data {held} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm strobe] getNet] getITerms] {
        set pad_input [[$iterm getInst] findITerm c2p]
        if {$pad_input ne "NULL"} {
            set net [$pad_input getNet]
        }
    }
    while {1} {
        $net setDoNotTouch $held
        set input [[[$net getFirstOutput] getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}

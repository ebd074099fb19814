source [file dirname [info script]]/raindrop_corners.tcl
set stage $::env(STAGE)
read_db build/raindrop/$stage.odb
set ::clock_tree_built 1
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
read_sdc constraints/raindrop_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
if {[info exists ::env(SPEF)]} {
    read_spef build/raindrop/${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}
set channel_view [dict get [list slow $::env(CHANNEL_LIB) typ $::env(CHANNEL_TYP_LIB) fast $::env(CHANNEL_FAST_LIB)] $corner]
set channel_insertion [lindex [dict get [view_insertion $channel_view] max] 0]

# late and early arrival from the clock port, the pad included
proc clock_arrivals {label pins {added 0.0}} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [expr {[get_property $pin arrival_max_rise] + $added}]
        lappend early [expr {[get_property $pin arrival_min_rise] + $added}]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    return [format "%s: %d, late %.3f to %.3f ns (spread %.3f), early %.3f to %.3f ns (spread %.3f)" $label \
        [llength $late] [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
        [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
}

set lines {}
set top_registers {}
set srams {}
set channel_pins {}
foreach pin [all_registers -clock_pins -clock core_clk -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "channel"} {
        lappend channel_pins $pin
    } elseif {[string match RM_IHPSG13_* $master]} {
        lappend srams $pin
    } else {
        lappend top_registers $pin
    }
}
lappend lines [clock_arrivals "core_clk at $corner, top registers" $top_registers]
lappend lines [clock_arrivals "core_clk at $corner, srams" $srams]
lappend lines [clock_arrivals "core_clk at $corner, channel flip-flops (pin and view)" $channel_pins $channel_insertion]
foreach clock {smp_clk spi_sck} {
    lappend lines [clock_arrivals "$clock at $corner, registers" [all_registers -clock_pins -clock $clock -edge_triggered]]
}
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_ports strobe]] 0]
    lappend lines [format "strobe %s at %s: slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
}
set scene [sta::find_scene $corner]
lappend lines [format "%s %s alone: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner $mode \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

set report_file build/raindrop/${stage}_${mode}_$corner.rpt
sta::redirect_file_begin $report_file
foreach line $lines {
    puts $line
}
report_checks -path_delay min_max -to [get_ports strobe] -format full_clock_expanded -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
foreach line $lines {
    puts $line
}

source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/[expr {$::env(CORNERS) eq "fast" ? "4_2_cts" : "4_cts"}].odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner $::env(CORNERS)

# strobe against its forwarded clock
# the output pad passes a falling strobe faster than a rising strobe_clk, so strobe can change
# ahead of the clock edge at the pins. Delay cells go in front of its pad in the session of the
# fast corner, which sees the shortest paths, until hold there keeps 0.6 ns; the sessions of the
# slow and typical corners then check both sides with the cells in place. The routed chip of
# run 13 came out 0.24 ns earlier on strobe than this estimate from placement at every corner.
# The larger delay cell goes in while more than 0.35 ns is missing, the smaller one after it
set hold_target 0.6
set hold_floor 0.3
set setup_floor 1.5
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm strobe] getNet] getITerms] {
    if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
        set pad_input [[$iterm getInst] findITerm c2p]
    }
}
proc strobe_slack {side} {
    return [get_property [lindex [find_timing_paths -path_delay $side -to [get_ports strobe]] 0] slack]
}
puts [format "strobe at %s: hold slack %.3f ns, setup slack %.3f ns" $corner [strobe_slack min] [strobe_slack max]]

if {$corner eq "fast"} {
    set cells 0
    while {[strobe_slack min] < $hold_target} {
        set master [[ord::get_db] findMaster [expr {[strobe_slack min] < $hold_target - 0.35 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]]
        if {$cells == 8} {
            error "strobe hold at $corner still [format %.3f [strobe_slack min]] ns after $cells delay cells"
        }
        set input [$pad_input getNet]
        set cell [odb::dbInst_create $block $master strobe_delay_$cells]
        set output [odb::dbNet_create $block strobe_delay_${cells}_net]
        [$cell findITerm A] connect $input
        $pad_input disconnect
        $pad_input connect $output
        [$cell findITerm X] connect $output
        $cell setLocation {*}[[[$input getFirstOutput] getInst] getLocation]
        $cell setPlacementStatus PLACED
        estimate_parasitics -placement
        incr cells
    }
    puts [format "strobe delay cells %d: hold slack %.3f ns, setup slack %.3f ns at %s" $cells [strobe_slack min] [strobe_slack max] $corner]
    detailed_placement
    check_placement -verbose
    write_db build/raindrop/4_cts.odb
} else {
    if {[strobe_slack min] < $hold_floor || [strobe_slack max] < $setup_floor} {
        error [format "strobe at %s keeps less than %.1f ns of hold or %.1f ns of setup" $corner $hold_floor $setup_floor]
    }
}

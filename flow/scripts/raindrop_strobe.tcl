source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner $::env(CORNERS)

# strobe against its forwarded clock
# the output pad passes a falling strobe faster than a rising strobe_clk, so strobe can change
# ahead of the clock edge at the pins; delay cells go in front of its pad until hold at this
# corner, which sees the shortest paths, keeps a margin. The routed chip's strobe hold came
# out 0.44 ns below this estimate from placement, so the margin is 0.6 ns
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm strobe] getNet] getITerms] {
    if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
        set pad_input [[$iterm getInst] findITerm c2p]
    }
}
proc strobe_slack {side} {
    return [get_property [lindex [find_timing_paths -path_delay $side -to [get_ports strobe]] 0] slack]
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set cells 0
puts [format "strobe at %s: hold slack %.3f ns, setup slack %.3f ns" $corner [strobe_slack min] [strobe_slack max]]
while {[strobe_slack min] < 0.6} {
    if {$cells == 4} {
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

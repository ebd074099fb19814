source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# diodes at the channels
# the channel's abstract carries no antenna data, so the router cannot see the gates
# behind its inputs; a diode beside each channel input and beside each gate that a
# channel output drives keeps every such net protected whatever its length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y} {
    global diodes
    set diode [odb::dbInst_create $block $master channel_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            set box [$iterm getBBox]
            add_diode $block $diode_master $net [$box xMin] [$box yMin]
        } elseif {$direction eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} continue
                lassign [$sink_inst getLocation] x y
                add_diode $block $diode_master $net $x $y
            }
        }
    }
}
puts "channel diodes $diodes"
global_connect
detailed_placement -max_displacement {600 300}

# channel edges
# the channel's abstract leaves a strip of a few microns free along its outer edges, which the
# router took as a bypass round the spine, through the power channels and back; obstructions
# close each outline up to a band along its port edge, so that only the north pads' nets pass
# between channels
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set port_band [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set bottom [expr {[$box yMin] + $port_band}]
        set top [$box yMax]
    } else {
        set bottom [$box yMin]
        set top [expr {[$box yMax] - $port_band}]
    }
    foreach layer $routing_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $bottom [$box xMax] $top
    }
}

# global route
# the offset srams leave the wires between the bands few ways round them, and with the
# channel's margins (0.65 and 0.5 on Metal2 and Metal3) or with 0.3 the read-return nets took
# detours of millimetres over the pad ring; the top's logic is sparse enough for small margins
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_report_file build/raindrop/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# rows
# a repair buffer over a channel, an sram or a cut in the rows moves to the nearest row before
# any legalization, hold repair's own included, since that row can lie further away than the
# placer searches
proc move_onto_rows {block} {
    set dbu [$block getDbUnitsPerMicron]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_ys [lsort -integer [dict keys $segments]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    set bottom [lindex $row_ys 0]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set row_y [expr {$bottom + round(double($y - $bottom) / $row_height) * $row_height}]
        set inside 0
        if {[dict exists $segments $row_y]} {
            foreach span [dict get $segments $row_y] {
                if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} continue
        set best {}
        dict for {segment_y spans} $segments {
            foreach span $spans {
                set segment_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1] - $width)}]
                set distance [expr {abs($segment_x - $x) + abs($segment_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $segment_x $segment_y]
                }
            }
        }
        puts [format "moved onto rows: %s by %.1f um" [$inst getName] [expr {[lindex $best 0] / double($dbu)}]]
        $inst setLocation [lindex $best 1] [lindex $best 2]
    }
}

# repair with routed wires
# the north pads' nets pass between channels where rows are cut and no repeater can stand,
# so long wires are left to the slew and capacitance repair at their drivers. A repeater that
# repair sets by a north pad lies further from a row than repair's own legalization searches
# once the channels are 767 um tall; it fails with DPL-0036, the repeater is moved onto the
# nearest row, and repair runs again
hold_strobe_data 1
if {[catch {repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 3000} message]} {
    if {![string match *DPL-0036* $message]} {
        error $message
    }
    puts "repair legalization failed: $message"
    move_onto_rows $block
    repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 3000
}
repair_timing -setup -setup_margin 0.02 -repair_tns 100

# rebuffer chains
# setup repair strung forty single buffers in series on a dot-product sum and then missed
# that path by 1.2 ns; where repair ends more than 0.2 ns short, runs of five or more linked
# rebuffer cells are taken out one at a time, since removing a whole list at once crashed in
# the global router's net callback, and the paths are repaired again by sizing. A repair that
# ended at -0.059 ns fell to -0.360 ns with its runs taken out, so a near miss keeps them
set repaired_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "setup after repair: %.3f ns" $repaired_slack]
proc rebuffer_runs {block} {
    set links {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                dict lappend links [$inst getName] [[$iterm getInst] getName]
                dict lappend links [[$iterm getInst] getName] [$inst getName]
            }
        }
    }
    set chained {}
    set seen {}
    foreach name [dict keys $links] {
        if {[dict exists $seen $name]} continue
        set run {}
        set pending [list $name]
        while {[llength $pending] > 0} {
            set pending [lassign $pending next]
            if {[dict exists $seen $next]} continue
            dict set seen $next 1
            lappend run $next
            lappend pending {*}[dict get $links $next]
        }
        if {[llength $run] >= 5} {
            lappend chained {*}$run
        }
    }
    return $chained
}

proc remove_runs {block chained} {
    # an empty argument would strip every buffer, the clock trees too
    foreach name $chained {
        if {[$block findInst $name] eq "NULL"} {
            error "rebuffer cell $name is gone before its removal"
        }
        remove_buffers [get_cells $name]
    }
    repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 3000
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering
}

set chained {}
if {$repaired_slack < -0.2} {
    set chained [rebuffer_runs $block]
}
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained] > 0} {
    remove_runs $block $chained
}
move_onto_rows $block
repair_timing -hold -hold_margin 0.08
hold_strobe_data 0

# a repeater on a wire between channels stands where no row is, and takes the nearest site
global_route -start_incremental
detailed_placement -max_displacement {2000 1000}
global_route -end_incremental -congestion_report_file build/raindrop/5_congestion_repair.rpt

# rebuffer chains once legalized
# repair can stack a run's buffers on one spot, where they read fast, and legalization then
# spreads them: the spare base's repair ended at -0.031 ns, and forty buffers in series on an
# adder's carry took the legalized and routed design to -1.122 ns. Where the routed design ends
# more than 0.2 ns short, its runs are taken out as above, and the cells that the repair
# changed are legalized and routed again
estimate_parasitics -global_routing
set routed_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "setup once legalized and routed: %.3f ns" $routed_slack]

# repair once legalized
# a derivative's settings, in the file that GLOBAL_ROUTE_TCL names, may ask for rounds of setup
# repair on the legalized and routed design ahead of taking its rebuffer runs out; release 1.0
# and the spare base run none
set legalized_repair_rounds 0
if {[info exists ::env(GLOBAL_ROUTE_TCL)] && $::env(GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(GLOBAL_ROUTE_TCL)
}
for {set round 1} {$round <= $legalized_repair_rounds && $routed_slack < -0.2} {incr round} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
    move_onto_rows $block
    global_route -start_incremental
    detailed_placement -max_displacement {2000 1000}
    global_route -end_incremental -congestion_report_file build/raindrop/5_congestion_round$round.rpt
    estimate_parasitics -global_routing
    set routed_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    puts [format "setup after legalized repair round %d: %.3f ns" $round $routed_slack]
}
set chained {}
if {$routed_slack < -0.2} {
    set chained [rebuffer_runs $block]
}
puts "rebuffer chains once routed: [llength $chained] buffers removed"
if {[llength $chained] > 0} {
    remove_runs $block $chained
    move_onto_rows $block
    global_route -start_incremental
    detailed_placement -max_displacement {2000 1000}
    global_route -end_incremental -congestion_report_file build/raindrop/5_congestion_chains.rpt
}

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
write_db build/raindrop/5_global_route.odb

estimate_parasitics -global_routing
set report_file build/raindrop/5_global_route_timing.rpt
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
report_checks -path_delay min -fields {slew cap fanout} -digits 3
sta::redirect_file_end
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

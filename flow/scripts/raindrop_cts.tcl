source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/3_place.odb
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_pin {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set found [[$iterm getInst] findITerm $pin]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "no pad with pin $pin on port $port"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# channel insertion
foreach {corner view} [list slow $::env(CHANNEL_LIB) fast $::env(CHANNEL_FAST_LIB)] {
    set insertion [view_insertion $view]
    puts [format "channel insertion at the %s corner: min %s, max %s ns (rise fall)" $corner \
        [dict get $insertion min] [dict get $insertion max]]
}

# forwarded clock
# the strobe_clk pad leaves the smp_clk root net while the trees are built, and takes a
# branch of its own from the smp_clk pad afterwards
set strobe_clk_input [pad_pin $block strobe_clk c2p]
set smp_root [$strobe_clk_input getNet]
$strobe_clk_input disconnect

# channel clock pins
# they leave the core_clk root net too and get a tree of their own, so that the two trees can be
# balanced against each other with the channel's insertion; the tree builder's own balancing
# left the channels' flip-flops 0.9 ns behind the top's registers
set core_root [[pad_pin $block core_clk p2c] getNet]
set channel_clocks {}
foreach iterm [$core_root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] findITerm scan_in] ne "NULL"} {
        lappend channel_clocks $iterm
    }
}
foreach iterm $channel_clocks {
    $iterm disconnect
}

# the test mode latch's enable is a clock on the rst_n net, which needs no tree
set_cts_config -skip_nets [get_full_name [get_nets -of_objects [get_property [get_clocks test_mode_gate] sources]]]

# clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaves are clusters of at most 8 sinks
# and the long root wires from the pads get a buffer every 100 um
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -repair_clock_nets

# fanout of the tree's buffers
# the tree builder puts no buffer on an H-tree level shorter than the buffer distance, so the
# root buffer of a small gated region can drive every leaf buffer of it (in the eight-channel
# derivative, the obs_rdata_clk gate's 64 flip-flops in 180 x 80 um: one buffer drove 16 leaves
# of 4). Liberty's fanout limit binds, so such a buffer's loads are split along the longer side
# of their extent into even groups of at most the limit, each behind a buffer of the same master
# at the group's centre; legalized with the rest below. Release 1.0's trees have no such buffer
proc split_clock_fanout {block limit} {
    set crowded {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads > $limit} {
            lappend crowded $inst
        }
    }
    foreach inst $crowded {
        set net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[pin_center $iterm]]
            }
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
        set size [expr {int(ceil(double([llength $loads]) / $groups))}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach load $group {
                set x [expr {$x + [lindex $load 1] / [llength $group]}]
                set y [expr {$y + [lindex $load 2] / [llength $group]}]
            }
            set name [$inst getName]_split_$g
            set buffer [odb::dbInst_create $block [$inst getMaster] $name]
            set output [odb::dbNet_create $block [$net getName]_split_$g]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
        }
        puts [format "tree fanout: %s drove %d loads, now %d buffers of at most %d" \
            [$inst getName] [llength $loads] $groups $size]
    }
    puts [format "tree fanout: %d tree buffers over the limit of %d split" [llength $crowded] $limit]
}
split_clock_fanout $block 8

# channel tree
# a buffer at the pad starts one chain for each column of channels, to a buffer between the
# column's two clock pins in the middle of the spine; every chain has the same number of buffers,
# spaced evenly along its own route, so that the columns see nearly the same delay
set buffer16 [[ord::get_db] findMaster sg13g2_buf_16]
set buffer8 [[ord::get_db] findMaster sg13g2_buf_8]
proc clock_buffer {block master name input location} {
    set core [$block getCoreArea]
    lassign $location x y
    set location [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}
set root_location [pin_center [$core_root getFirstOutput]]
set channel_net [clock_buffer $block $buffer16 core_clk_channel_root $core_root $root_location]
set channel_root [[$channel_net getFirstOutput] getInst]

set columns {}
foreach iterm $channel_clocks {
    lassign [pin_center $iterm] x y
    dict lappend columns $x $iterm
}
set spine_middle 0
foreach iterm $channel_clocks {
    set spine_middle [expr {$spine_middle + [lindex [pin_center $iterm] 1] / [llength $channel_clocks]}]
}
lassign $root_location root_x root_y
set longest 0
dict for {x pins} $columns {
    set longest [expr {max($longest, abs($x - $root_x) + abs($spine_middle - $root_y))}]
}
set chain_buffers [expr {int(ceil(double($longest) / (300 * $dbu)))}]
dict for {x pins} $columns {
    set run [expr {abs($x - $root_x)}]
    set length [expr {$run + abs($spine_middle - $root_y)}]
    set previous $channel_net
    for {set k 1} {$k <= $chain_buffers} {incr k} {
        set along [expr {$length * $k / $chain_buffers}]
        if {$along <= $run} {
            set location [list [expr {$root_x + ($x >= $root_x ? $along : -$along)}] $root_y]
        } else {
            set location [list $x [expr {$root_y + ($spine_middle >= $root_y ? 1 : -1) * ($along - $run)}]]
        }
        set previous [clock_buffer $block $buffer8 core_clk_column_${x}_$k $previous $location]
    }
    foreach iterm $pins {
        $iterm connect $previous
    }
}
puts [format "channel tree: %d columns, %d buffers in each chain" [dict size $columns] $chain_buffers]

# strobe_clk branch
# buffers every 300 um from the smp_clk pad along the strobe data path (its flip-flop and
# repeaters) to the strobe_clk pad, so that the forwarded clock and strobe take the same route
set points [list [pin_center [$smp_root getFirstOutput]]]
set data_points {}
set net [[pad_pin $block strobe c2p] getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    set data_points [linsert $data_points 0 [$driver getLocation]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
}
lappend points {*}$data_points [pin_center $strobe_clk_input]

set spacing [expr {300 * $dbu}]
set previous $smp_root
set travelled 0
set next_buffer [expr {10 * $dbu}]
set branch_buffers 0
for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x0 y0
    lassign [lindex $points $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next_buffer <= $travelled + $length} {
        set along [expr {$next_buffer - $travelled}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? $along - $run : $run - $along)}]
        }
        set previous [clock_buffer $block $buffer8 strobe_clk_branch_$branch_buffers $previous [list $x $y]]
        incr branch_buffers
        set next_buffer [expr {$next_buffer + $spacing}]
    }
    set travelled [expr {$travelled + $length}]
}
$strobe_clk_input connect $previous
puts [format "strobe_clk branch: %d buffers over %.0f um" $branch_buffers [expr {double($travelled) / $dbu}]]

# test mode latch
# its enable is a clock pin on the far end of the rst_n repeaters, and their slew there broke
# the clock slew limit; a buffer of its own beside the latch drives that pin alone
set latch_enable [sta::sta_to_db_pin [get_pins -hierarchical *u_test_mode_latch*/GATE_N]]
set enable_net [clock_buffer $block [[ord::get_db] findMaster sg13g2_buf_4] test_mode_gate_buffer [$latch_enable getNet] [[$latch_enable getInst] getLocation]]
$latch_enable disconnect
$latch_enable connect $enable_net
puts "test mode latch: GATE_N on its own buffer"
global_connect
detailed_placement

# constraints again with the tree
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# delay cells go in front of the earlier branch, one at a time and largest first; a cell that
# overshoots by more than 30 ps is taken out again and a smaller one tried
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc delay_branch {block name source loads lead} {
    set location [[[lindex $loads 0] getInst] getLocation]
    set count 0
    set offset [uplevel #0 $lead]
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} {
        while {$offset > 0.03} {
            incr ::balance_cells
            set cell_name core_clk_balance_$::balance_cells
            set output [clock_buffer $block [[ord::get_db] findMaster $master] $cell_name $source $location]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            estimate_parasitics -placement
            set next [uplevel #0 $lead]
            if {$next > -0.03 && $next < $offset} {
                set source $output
                set offset $next
                incr count
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $source
            }
            odb::dbInst_destroy [$block findInst $cell_name]
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
    }
    puts [format "balance %s: %d delay cells, %+.3f ns left (slow corner, late)" $name $count $offset]
}
set ::balance_cells 0

# the clock pins of the top's registers, with or without a clock gate on their way to the pad
proc gated_clock {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        return 1
    }
    if {[string match sg13g2_IOPad* $master]} {
        return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        error "clock net [[$iterm getNet] getName] is driven by $master"
    }
    return [gated_clock $input]
}
set free_registers {}
set gated_registers {}
foreach pin [all_registers -clock_pins -clock core_clk -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[gated_clock $iterm]} {
        lappend gated_registers $pin
    } else {
        lappend free_registers $pin
    }
}
set top_registers [concat $free_registers $gated_registers]
set channel_pins [get_pins -of_objects [get_cells -filter "ref_name == channel" *] -filter "lib_pin_name == core_clk"]
set channel_insertion [lindex [dict get [view_insertion $::env(CHANNEL_LIB)] max] 0]

# gated registers
# the tree builder puts the clock gates on the tree of the srams, which it leaves ahead of
# the register tree; delay at the earlier root brings the gated registers to the free ones
set macro_root {}
set register_root {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $channel_root} continue
    if {[string match *_regs [[[[$iterm getInst] findITerm X] getNet] getName]]} {
        lappend register_root $iterm
    } else {
        lappend macro_root $iterm
    }
}
proc gate_lead {sign} {
    expr {$sign * ([mean_arrival $::free_registers] - [mean_arrival $::gated_registers])}
}
if {[gate_lead 1] > 0} {
    delay_branch $block "gated registers" $core_root $macro_root {gate_lead 1}
} else {
    delay_branch $block "free registers" $core_root $register_root {gate_lead -1}
}

# columns
# the channel chains differ in length, so the earlier columns get delay ahead of their
# last buffer, whose output runs to the column's two clock pins
set column_pins {}
foreach pin $channel_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend column_pins [lindex [pin_center $iterm] 0] $pin
}
proc column_lead {latest x} {
    expr {[mean_arrival [dict get $::column_pins $latest]] - [mean_arrival [dict get $::column_pins $x]]}
}
set latest ""
dict for {x pins} $column_pins {
    if {$latest eq "" || [mean_arrival $pins] > [mean_arrival [dict get $column_pins $latest]]} {
        set latest $x
    }
}
dict for {x pins} $columns {
    if {$x == $latest} continue
    set last [[[lindex $pins 0] getNet] getFirstOutput]
    set input [[$last getInst] findITerm A]
    delay_branch $block "column at x = [expr {$x / $dbu}] um" [$input getNet] [list $input] [list column_lead $latest $x]
}

# channels against the top's registers
# the channel's flip-flops see its pin's late arrival plus the late clock tree path of its view
set top_root {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $channel_root} {
        lappend top_root $iterm
    }
}
proc channel_lead {sign} {
    expr {$sign * ([mean_arrival $::channel_pins] + $::channel_insertion - [mean_arrival $::top_registers])}
}
puts [format "channel flip-flops against the top's registers: %+.3f ns (slow corner, late)" [channel_lead 1]]
if {[channel_lead 1] > 0} {
    delay_branch $block "top registers" $core_root $top_root {channel_lead 1}
} else {
    delay_branch $block "channels" $core_root [list [$channel_root findITerm A]] {channel_lead -1}
}
detailed_placement
estimate_parasitics -placement

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
report_corners "tree"
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3
    report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 3
}

# timing repair
# setup at the slow corner and hold at both; scan_en and the test mode stay held, since
# their shift-mode paths run at 40 ns
hold_strobe_data 1
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08
hold_strobe_data 0
detailed_placement
check_placement -verbose
write_db build/raindrop/4_1_cts.odb

# report
estimate_parasitics -placement
set report_file build/raindrop/4_1_cts_timing.rpt
sta::redirect_file_begin $report_file
report_design_area
report_corners "repaired"
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3
    report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 3 -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -digits 3 -scenes fast
report_checks -path_delay min -group_path_count 5 -format end -digits 3 -scenes slow
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scenes fast
sta::redirect_file_end
report_design_area
report_corners "repaired"

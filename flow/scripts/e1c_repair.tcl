source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco.tcl

read_db $::env(EDIT_DB)
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# repair of the added logic with the extracted parasitics of the edited channel
# frozen cells and nets are left as they are, so repair sizes and buffers the new cells and nets only
set block [ord::get_db_block]
set before [dict create]
set frozen_status [dict create]
set frozen_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name 1
    if {![string match eco_* $name] && ![string match u_b1_code.eco_* $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch true
        dict set frozen_status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![string match eco_* [$net getName]] && ![string match u_b1_code.eco_* [$net getName]]} {
        $net setDoNotTouch true
        lappend frozen_nets $net
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EDIT_SPEF_PREFIX)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# an edit that meets timing and the electrical limits with its own wires is kept as routed
set electrical [sta::max_slew_violation_count][sta::max_capacitance_violation_count]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $electrical eq "00"} {
    puts "e1c: the edit meets timing with its extracted parasitics, no repair"
    foreach inst [$block getInsts] {
        $inst setDoNotTouch false
        if {[dict exists $frozen_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
        }
    }
    foreach net $frozen_nets {
        $net setDoNotTouch false
    }
    write_db $::env(ECO_DB)
    exit
}

# the global router's own usage, with the frozen flow's layer margins, for the incremental route
# of the repair's new nets
remove_fillers
set snapshot [placement_snapshot $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.06

# frozen paths that the edit's wires slowed
# the frozen gates on such a path abut their neighbours, so none can grow where it stands. a net
# whose frozen driver is slow gets a buffer beside that driver instead, which takes all its loads;
# the frozen cells stay as they are and where they are
set dbu [$block getDbUnitsPerMicron]
set path_buffers 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.8} continue
        set driver [sta::sta_to_db_pin $pin]
        set net [$driver getNet]
        if {[$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch] || [string match eco_* [[$driver getInst] getName]]} continue
        set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
        set pinned [lmap iterm [$net getITerms] {$iterm getInst}]
        $net setDoNotTouch false
        foreach inst $pinned {
            $inst setDoNotTouch false
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
            -buffer_name eco_path_buffer_$path_buffers
        foreach inst $pinned {
            $inst setDoNotTouch true
        }
        $net setDoNotTouch true
        puts "e1c: [$net getName] buffered beside [[$driver getInst] getName]"
        incr path_buffers
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
detailed_placement

# nets of the new and resized cells
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "e1c: [dict size $changed_nets] nets rerouted after repair"

global_route -end_incremental -allow_congestion

# antenna diodes may join frozen nets, so the nets are released before routing
foreach net $frozen_nets {
    $net setDoNotTouch false
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count 8
detailed_route -droute_end_iter 64 -verbose 1
repair_routed_antennas
check_placement -verbose

# repair cells take the prefix too
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [string match eco_* $name] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    $inst rename eco_$name
    incr renamed
}
puts "e1c: $renamed repair cells added"
foreach inst [$block getInsts] {
    $inst setDoNotTouch false
    if {[dict exists $frozen_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
    }
}
check_antennas -report_file $::env(ECO_DIR)/e1c_repair_antenna.rpt
write_db $::env(ECO_DB)

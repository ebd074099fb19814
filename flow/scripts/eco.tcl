# the last timing repair on a routed database, with extracted parasitics
# cells that the repair leaves alone are locked while the new and resized ones are legalized,
# and only the nets whose pins moved lose their wires before the incremental route

proc placement_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}

proc repair_routed {block spef_prefix hold_margin setup_margin {design_margins {}} {before_repair {}}} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    remove_fillers
    set before [placement_snapshot $block]

    global_route -start_incremental

    # a caller's own edit of cells in place
    if {$before_repair ne ""} {
        {*}$before_repair $block
    }

    if {[llength $design_margins] == 2} {
        repair_design -slew_margin [lindex $design_margins 0] -cap_margin [lindex $design_margins 1]
        buffer_slew_misses $block
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    # legalize new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets of the changed cells
    set changed_nets {}
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
    puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets rerouted"
    global_route -end_incremental

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -droute_end_iter 64 -verbose 1
    repair_routed_antennas
    check_placement -verbose
}

# slew misses that repair leaves
# a driver with a single size (a22oi) cannot be strengthened, and repair left its long wire to
# an sram pin over the limit; a buffer beside the driver takes the wire. Pad pins are left out,
# since their Liberty limits lie below any board load
proc buffer_slew_misses {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        if {[string match */pad $name]} continue
        set net [get_nets -of_objects [get_pins $name]]
        set driver [[sta::sta_to_db_pin [get_pins -of_objects $net -filter direction==output]] getInst]
        set location [lmap value [$driver getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name eco_slew_buffer_$count
        puts "eco: [get_full_name $net] buffered beside [$driver getName]"
        incr count
    }
}

# antennas left by detailed routing
# fillers make way for the diodes, and the router then joins them
proc repair_routed_antennas {} {
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        remove_fillers
        repair_antennas -iterations 5 -ratio_margin 30
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -droute_end_iter 64 -verbose 1
    }
}

source [file dirname [info script]]/raindrop_corners.tcl
source [file dirname [info script]]/eco.tcl
read_db build/raindrop/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# closure parameters of a derivative, in the file that CLOSURE_TCL names; release 1.0 repairs
# setup to no margin
set eco_setup_margin 0.0
set eco_sram_slew_margin 0.0
set eco_scan_hold_margin 0.0
if {[info exists ::env(CLOSURE_TCL)] && $::env(CLOSURE_TCL) ne ""} {
    source $::env(CLOSURE_TCL)
}

# capacitance misses that repair leaves
# on the routed chip repair_design judges a net by its pins (EST-0027: no estimated parasitics),
# so a driver whose extracted wire takes it over its limit stays as it was. At the top each such
# miss gets a buffer beside its driver, as a slew miss does, and pad pins are left out for the
# reason given there. The channels' repair keeps the shared procedure as it is
proc buffer_cap_misses {block} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        if {[string match */pad $name]} continue
        set net [get_nets -of_objects [get_pins $name]]
        set driver [[sta::sta_to_db_pin [get_pins -of_objects $net -filter direction==output]] getInst]
        set location [lmap value [$driver getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name eco_cap_buffer_$count
        puts "eco: [get_full_name $net] buffered beside [$driver getName] for capacitance"
        incr count
    }
    puts "eco: $count capacitance misses buffered"
}

# sram inputs near their slew limit
# the final route also moves the wires of nets beside the ones that it reroutes, so an sram
# input close to its own Liberty limit, far below the cells', can end over it. Where a chip gives
# a margin, every sram input above that share of the limit gets a buffer beside its driver, as
# a miss does. The limit is held on the whole design for the report, and lifted after it
proc sram_slew_limit {} {
    set handle [open $::sram_dir/lib/${::loop_sram_master}_slow_1p08V_125C.lib]
    set text [read $handle]
    close $handle
    set limits [lmap {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text] {set value}]
    return [tcl::mathfunc::min {*}$limits]
}

proc buffer_sram_slew_margin {block margin} {
    if {$margin <= 0.0} return
    set limit [expr {(1.0 - $margin) * [sram_slew_limit]}]
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 100.0 [current_design]

    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        if {[llength [get_pins -quiet $name]] == 0} continue
        set load [sta::sta_to_db_pin [get_pins $name]]
        if {![string match RM_IHPSG13* [[[$load getInst] getMaster] getName]]} continue
        if {[$load getIoType] ne "INPUT" || [string match *CLK [[$load getMTerm] getName]]} continue
        set net [get_nets -of_objects [get_pins $name]]
        set driver [[sta::sta_to_db_pin [get_pins -of_objects $net -filter direction==output]] getInst]
        set location [lmap value [$driver getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name eco_sram_buffer_$count
        puts "eco: [get_full_name $net] buffered beside [$driver getName] for $name above [format %.4f $limit] ns"
        incr count
    }
    puts "eco: $count sram inputs buffered within the slew margin"
}

rename buffer_slew_misses buffer_slew_misses_alone
proc buffer_slew_misses {block} {
    buffer_slew_misses_alone $block
    buffer_cap_misses $block
    buffer_sram_slew_margin $block $::eco_sram_slew_margin
}

# delay cells on the scan inputs
# scan_in's functional bound ignores clock latency, while a channel view folds the channel's own
# clock insertion (about 2 ns at the slow corner) into its setup arc. This session therefore reads
# that much more setup slack at a channel's scan_in pin than flat timing gives, and hold repair can
# leave more delay on the pad's path than the bound allows. Where a chip gives a hold margin, a
# scan input whose setup slack at the channel pin, less the view's clock insertion, falls short of
# the setup margin has delay cells made buffers, one at a time, each time the cell and size that
# gain the most setup while hold stays above the margin at both corners. Cells keep their places
# and nets, so the extracted wires still hold here. Shift mode holds these inputs 2 ns later, so
# the functional hold binds
proc scan_pin_slack {pin kind scene} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $kind -scenes $scene -digits 3 -format end
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco: no $kind path to [get_full_name $pin] at the $scene corner"
    }
    return $slack
}

proc scan_pin_slacks {pin} {
    return [list [scan_pin_slack $pin max slow] [scan_pin_slack $pin min slow] [scan_pin_slack $pin min fast]]
}

proc swap_scan_delay_cells {block} {
    set insertion [tcl::mathfunc::max {*}[dict get [view_insertion $::env(CHANNEL_LIB)] max]]
    set swapped 0
    foreach port [get_ports scan_in*] {
        sta::redirect_string_begin
        report_checks -from $port -path_delay min -scenes fast -digits 3
        set text [sta::redirect_string_end]
        if {![regexp -line {^\s*[-0-9.]+\s+[-0-9.]+ [\^v] (\S+/scan_in) \(channel\)$} $text -> pin_name]} {
            error "eco: no channel scan_in pin behind [get_full_name $port]"
        }
        set pin [get_pins $pin_name]
        set cells [lmap {match name} [regexp -all -inline -line {^\s*[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/X \(sg13g2_dlygate\S+\)$} $text] {set name}]

        lassign [scan_pin_slacks $pin] setup
        while {$setup - $insertion < $::eco_setup_margin} {
            set best {}
            foreach name $cells {
                set master [get_property [get_cells $name] ref_name]
                foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
                    replace_cell $name $size
                    lassign [scan_pin_slacks $pin] new_setup hold_slow hold_fast
                    replace_cell $name $master
                    if {$hold_slow < $::eco_scan_hold_margin || $hold_fast < $::eco_scan_hold_margin} continue
                    if {$best eq "" || $new_setup > [lindex $best 2]} {
                        set best [list $name $size $new_setup $hold_slow $hold_fast]
                    }
                }
            }
            if {$best eq ""} {
                puts "eco: [get_full_name $port] keeps its delay cells, setup slack less insertion [format %.3f [expr {$setup - $insertion}]] ns"
                break
            }
            lassign $best name size new_setup hold_slow hold_fast
            replace_cell $name $size
            set cells [lsearch -all -inline -not -exact $cells $name]
            puts "eco: [get_full_name $port] delay cell $name made $size, setup slack less insertion [format %.3f [expr {$setup - $insertion}]] to [format %.3f [expr {$new_setup - $insertion}]] ns, hold $hold_slow ns slow and $hold_fast ns fast"
            set setup $new_setup
            incr swapped
        }
    }
    puts "eco: $swapped delay cells on the scan inputs made buffers"
}

# clock gating checks
# repair_timing leaves the setup checks of the clock gates' enables (GATE) as they are, though
# sign-off times them, and a gate sits early on its tree, so that its enable has less time than a
# flip-flop's input. Each gate whose enable falls short of the setup margin at the slow corner has
# the cells of its worst path made stronger, one at a time, each time the cell and size that gain
# the most, until the margin is met or no size gains. Cells keep their places and nets
proc gating_slack {pin} {
    return [scan_pin_slack $pin max slow]
}

proc combinational {master} {
    return [expr {![regexp {^sg13g2_(s?df|s?dl|s?lgcp|sighold|antenna|IOPad)} $master]}]
}

proc gating_path_cells {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -scenes slow -digits 3
    set text [sta::redirect_string_end]
    set cells {}
    foreach {match name} [regexp -all -inline -line {^\s*[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/[A-Z0-9_]+ \(sg13g2_[a-z0-9]+_[0-9]+\)$} $text] {
        if {[lsearch -exact $cells $name] < 0 && [combinational [get_property [get_cells $name] ref_name]]} {
            lappend cells $name
        }
    }
    return $cells
}

proc stronger_sizes {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
        return {}
    }
    set sizes {}
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $drive && [lsearch -exact $sizes $name] < 0} {
            lappend sizes $name
        }
    }
    return $sizes
}

proc repair_gating_checks {block margin} {
    set resized 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_1"] -filter "lib_pin_name == GATE"] {
        set slack [gating_slack $pin]
        set start $slack
        while {$slack < $margin} {
            set best {}
            foreach name [gating_path_cells $pin] {
                set master [get_property [get_cells $name] ref_name]
                foreach size [stronger_sizes $master] {
                    replace_cell $name $size
                    set new_slack [gating_slack $pin]
                    replace_cell $name $master
                    if {$new_slack > $slack + 0.001 && ($best eq "" || $new_slack > [lindex $best 2])} {
                        set best [list $name $size $new_slack $master]
                    }
                }
            }
            if {$best eq ""} break
            lassign $best name size new_slack master
            replace_cell $name $size
            puts "eco: [get_full_name $pin] gating setup [format %.3f $slack] to [format %.3f $new_slack] ns, $name $master made $size"
            set slack $new_slack
            incr resized
        }
        if {$start < $margin} {
            puts "eco: [get_full_name $pin] gating setup [format %.3f $start] ns before, [format %.3f $slack] ns after"
        }
    }
    puts "eco: $resized cells on clock gates' enable paths resized"
}

# each chip's own edits ahead of the timing repair
proc before_timing_repair {block} {
    repair_gating_checks $block $::eco_setup_margin
    if {$::eco_scan_hold_margin > 0.0} {
        swap_scan_delay_cells $block
    }
}

# the strobe nets are held from timing repair (hold_strobe_data) but not from the antenna repair
# that repair_routed runs after detailed routing: a diode changes no cell of their hold fix, and
# a dont_touch net takes no diode (ODB-0373), so the hold is lifted for that step alone
rename repair_routed_antennas repair_routed_antennas_all
proc repair_routed_antennas {} {
    hold_strobe_data 0
    repair_routed_antennas_all
    hold_strobe_data 1
}

# hold is repaired with a margin for the sign-off corners' spread of wire capacitance; slew and
# capacitance are repaired first with the extracted wires, which global routing underestimated
hold_strobe_data 1
repair_routed [ord::get_db_block] build/raindrop/6_route 0.06 $eco_setup_margin {10 10} before_timing_repair
hold_strobe_data 0

# antennas left by detailed routing
# fillers make way for the diodes, and the router then joins them
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -droute_end_iter 64 -verbose 1
}
check_antennas -report_file build/raindrop/7_eco_antenna.rpt
write_db build/raindrop/7_eco.odb

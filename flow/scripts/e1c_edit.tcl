source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco.tcl
package require json

read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

remove_fillers

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set max_fanout 8

# odb keeps the brackets of a bit name escaped
proc bit_name {name index} {
    return "$name\\\[$index\\\]"
}

proc frozen_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "e1c: frozen net $name is missing"
    }
    return $net
}

proc frozen_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "e1c: frozen cell $name is missing"
    }
    return $inst
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "e1c: the frozen database differs from the one this edit was written for: $message"
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# frozen nets of the edit
# register outputs are found by register name; the other anchors are checked against their
# drivers and loads, so that a rebuilt frozen database with other names stops here
set register_outputs [dict create]
foreach inst [$::block getInsts] {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [regexp {^(.*)\$_DFF[A-Z0-9_]*$} [$inst getName] -> register]} {
        dict set register_outputs $register [$q getNet]
    }
}

# a register that resets to 1 holds its complement in a flip-flop that resets to 0, so the added
# logic reads it through an inverter of its own
set ::inverters {}
proc register_output {name} {
    if {![dict exists $::register_outputs $name]} {
        error "e1c: frozen register $name is missing"
    }
    set net [dict get $::register_outputs $name]
    set flop [[net_driver $net] getInst]
    if {![string match {*$_DFF*_PN1*} [$flop getName]]} {
        return [$net getName]
    }
    set count [llength $::inverters]
    set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] eco_register_inverter_$count]
    set output [odb::dbNet_create $::block eco_register_inverter_net_$count]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    $inverter setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
    lappend ::inverters $inverter
    return [$output getName]
}

set frozen_ports [dict create \
    cfg_sel [register_output cfg_sel_q] cfg_we [register_output cfg_we_q] cfg_re [register_output cfg_re_q] \
    advance b1_advance \
    arm_chip_set [register_output u_b1_code.arm_chip_set] arm_chip_next [register_output u_b1_code.arm_chip_next]]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set frozen_ports cfg_addr\[$bit\] [register_output [bit_name cfg_addr_q $bit]]
}
for {set bit 0} {$bit < 25} {incr bit} {
    dict set frozen_ports cfg_wdata\[$bit\] [register_output [bit_name cfg_wdata_q $bit]]
}
# the upper chip index bits are the fetch address register, which synthesis named after its port
for {set bit 0} {$bit < 12} {incr bit} {
    if {$bit < 4} {
        dict set frozen_ports ahead_chip\[$bit\] [register_output [bit_name u_b1_code.ahead_chip $bit]]
    } else {
        dict set frozen_ports ahead_chip\[$bit\] [register_output [bit_name fetch_address [expr {$bit - 4}]]]
    }
    dict set frozen_ports set_chip\[$bit\] [register_output [bit_name b1_set_chip $bit]]
    dict set frozen_ports code_len\[$bit\] [register_output [bit_name b1_code_len $bit]]
}

# the arm pulse: epoch, arm bit and arm ready, one nor3 that also selects the window's arm chips
set arm_net [frozen_net _03633_]
set arm_driver [net_driver $arm_net]
expect {[[[$arm_driver getInst] getMaster] getName] eq "sg13g2_nor3_1"} "arm pulse driver"
set window_d [[frozen_inst {u_b1_code.window_plus$_DFFE_PN0P_}] findITerm D]
set window_gate [[net_driver [$window_d getNet]] getInst]
expect {[[$window_gate getMaster] getName] eq "sg13g2_a221oi_1"} "window_plus input gate"
expect {[[[net_driver [[$window_gate findITerm A2] getNet]] getInst] getName] eq "place2289"} "arm select of window_plus"
expect {[[[net_driver [[[frozen_inst place2289] findITerm A] getNet]] getInst] getName] eq "place2290"} "arm buffer chain"
expect {[[[net_driver [[[frozen_inst place2290] findITerm A] getNet]] getInst] getName] eq [[$arm_driver getInst] getName]} "arm buffer chain"
dict set frozen_ports arm [$arm_net getName]

# the 16-to-1 chip select ahead of window_plus, the one net of the read-data register's bits
# that the window takes on an advance
set select_net [frozen_net _02396_]
expect {[llength [net_loads $select_net]] == 1} "chip select fanout"
set select_load [lindex [net_loads $select_net] 0]
expect {[[$select_load getInst] getName] eq "_17810_" && [[$select_load getMTerm] getName] eq "B"} "chip select load"
expect {[[[net_driver [[$window_gate findITerm C1] getNet]] getInst] getName] eq "_17810_"} "chip select path"
dict set frozen_ports selected_chip [$select_net getName]

# read-data register inputs
set read_d_pins {}
for {set bit 0} {$bit < 25} {incr bit} {
    set d [[frozen_inst "[bit_name u_regs.read_data $bit]\$_DFFE_PN0P_"] findITerm D]
    expect {[llength [net_loads [$d getNet]]] == 1} "read_data\[$bit\] input fanout"
    lappend read_d_pins $d
}

# arm chips
# each prefetch register holds its chip through an enable loop of its own, so only the gates that
# put it into the window take the product: the nand2 with the arm pulse for w[-1] and w[0], and
# the window_plus input gate, which reads the inverted chip
set arm_set_loads [net_loads [frozen_net [dict get $frozen_ports arm_chip_set]]]
set arm_set_window {}
foreach iterm $arm_set_loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_nand2_1" && [[[$iterm getInst] findITerm A] getNet] eq $arm_net} {
        lappend arm_set_window $iterm
    }
}
expect {[llength $arm_set_window] == 1} "arm_chip_set window gate"
set arm_next_window [$window_gate findITerm A1]
set arm_next_inverter [[net_driver [$arm_next_window getNet]] getInst]
expect {[[$arm_next_inverter getMaster] getName] eq "sg13g2_inv_1"} "arm_chip_next inverter"
expect {[[[$arm_next_inverter findITerm A] getNet] getName] eq [dict get $frozen_ports arm_chip_next]} "arm_chip_next inverter input"

set moved_loads [dict create \
    arm_chip_set_product $arm_set_window \
    arm_chip_next_product_n [list $arm_next_window] \
    selected_product [list $select_load]]

# added logic
set netlist [json::json2dict [read [open $::env(ECO_LOGIC_JSON)]]]
set module [dict get $netlist modules e1c_added_logic]
set bit_nets [dict create]
dict for {port info} [dict get $module ports] {
    set bits [dict get $info bits]
    set width [llength $bits]
    for {set index 0} {$index < $width} {incr index} {
        set name [expr {$width > 1 ? "$port\[$index\]" : $port}]
        set db_name [expr {$width > 1 ? [bit_name $port $index] : $port}]
        set id [lindex $bits $index]
        if {[dict exists $bit_nets $id]} {
            error "e1c: port bit $name is wired straight to another port"
        }
        if {$port in {clk rst_n}} {
            dict set bit_nets $id $port
        } elseif {[dict get $info direction] eq "input"} {
            dict set bit_nets $id [frozen_net [dict get $frozen_ports $name]]
        } else {
            set net [odb::dbNet_create $::block eco_$db_name]
            dict set bit_nets $id $net
            dict set ::output_nets $name $net
        }
    }
}

# register names of the patched rtl
set register_names {
    b1_sec_code eco_b1_sec_code b1_sec_len eco_b1_sec_len b1_set_sec eco_b1_set_sec
    sec_index u_b1_code.eco_sec_index ahead_index_q u_b1_code.eco_ahead_index sec_chip_q u_b1_code.eco_sec_chip
    arm_index_next_q u_b1_code.eco_arm_index_next arm_set_chip_q u_b1_code.eco_arm_set_chip
    arm_next_chip_q u_b1_code.eco_arm_next_chip
}
set scan_master [$::db findMaster sg13g2_sdfrbpq_1]
set new_insts {}
set new_flops {}
set gate_count 0
dict for {cell_name cell} [dict get $module cells] {
    set type [dict get $cell type]
    if {$type eq "sg13g2_dfrbpq_1"} {
        if {![regexp {^([a-z_0-9]+)(.*)$} $cell_name -> register suffix] || ![dict exists $register_names $register]} {
            error "e1c: register $cell_name has no name in the patched rtl"
        }
        regsub -all {\[|\]} $suffix {\\&} suffix
        set inst [odb::dbInst_create $::block $scan_master [dict get $register_names $register]$suffix]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $::block [$::db findMaster $type] eco_gate_$gate_count]
        incr gate_count
    }
    lappend new_insts $inst
    dict for {pin bits} [dict get $cell connections] {
        set id [lindex $bits 0]
        if {![dict exists $bit_nets $id]} {
            dict set bit_nets $id [odb::dbNet_create $::block eco_net_$id]
        }
        set net [dict get $bit_nets $id]
        if {$net in {clk rst_n}} {
            continue
        }
        [$inst findITerm $pin] connect $net
    }
}

# flop outputs carry the register names too
foreach inst $new_flops {
    set net [[$inst findITerm Q] getNet]
    regsub {\$_DFF.*$} [$inst getName] {} register_bit
    $net rename $register_bit
}

# frozen loads onto the new nets
dict for {name loads} $moved_loads {
    set net [dict get $::output_nets $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# read-back terms
# each term joins its read_data input through an or2 that stands at the flip-flop, so the frozen
# read path gains one gate and no wire
set ::anchored [dict create]
set moved_d_pins {}
for {set bit 0} {$bit < 25} {incr bit} {
    set d [lindex $read_d_pins $bit]
    set gate [odb::dbInst_create $::block [$::db findMaster sg13g2_or2_1] eco_read_term_or_$bit]
    set output [odb::dbNet_create $::block eco_read_next_eco_$bit]
    [$gate findITerm A] connect [$d getNet]
    [$gate findITerm B] connect [dict get $::output_nets read_term\[$bit\]]
    $d disconnect
    $d connect $output
    [$gate findITerm X] connect $output
    dict set ::anchored [$gate getName] [iterm_location $d]
    lappend new_insts $gate
    lappend moved_d_pins $d
}
set new_insts [concat $new_insts $::inverters]
puts "e1c: [llength $new_insts] cells added, [llength $new_flops] of them scan flip-flops"

# placement
# every new cell starts at the mean of the pins on its nets; frozen pins stay where they are,
# so a few rounds spread the new cells between the frozen cells they join
set frozen_pins {}
foreach net [dict values $frozen_ports] {
    set iterm [net_driver [frozen_net $net]]
    if {$iterm ne "NULL"} {
        lappend frozen_pins [iterm_location $iterm]
    }
}
set sum_x 0
set sum_y 0
foreach location $frozen_pins {
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
}
set start [list [expr {$sum_x / [llength $frozen_pins]}] [expr {$sum_y / [llength $frozen_pins]}]]
set ::new_set [dict create]
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
    dict set location [$inst getName] $start
}
dict for {name point} $::anchored {
    dict set location $name $point
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $::anchored [$inst getName]]} continue
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_set [$other_inst getName]]} {
                    set point [dict get $location [$other_inst getName]]
                } else {
                    set point [iterm_location $other]
                }
                incr xs [lindex $point 0]
                incr ys [lindex $point 1]
                incr count
            }
        }
        if {$count > 0} {
            dict set location [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}

set frozen_status [dict create]
foreach inst [$::block getInsts] {
    if {[dict exists $new_set [$inst getName]]} {
        set point [dict get $location [$inst getName]]
        $inst setLocation [lindex $point 0] [lindex $point 1]
        $inst setPlacementStatus PLACED
    } else {
        dict set frozen_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# a site of padding on each side of the new cells leaves the router room at their pins among the
# frozen cells; without it the routing of the edit took three times as many passes
set_placement_padding -instances [get_cells {eco_* u_b1_code.eco_*}] -left 1 -right 1
detailed_placement

# frozen nets that the added logic reads
# each reaches the new loads through one buffer beside its driver, so that the frozen paths on it
# see one pin more and no new wire. the product gates and the read-back or2s sit in frozen
# single-cycle paths and take the frozen nets directly, as do the register inverters
set direct [dict create]
foreach name {arm_chip_set_product arm_chip_next_product_n selected_product} {
    dict set direct [[net_driver [dict get $::output_nets $name]] getInst] 1
}
foreach inst [concat $::inverters [lmap name [dict keys $::anchored] {$::block findInst $name}]] {
    dict set direct $inst 1
}
set tap_count 0
foreach net [$::block getNets] {
    set frozen_name [$net getName]
    if {[string match eco_* $frozen_name] || [string match u_b1_code.eco_* $frozen_name]} continue
    set frozen_loads {}
    set eco_loads {}
    foreach iterm [net_loads $net] {
        if {[dict exists $direct [$iterm getInst]]} continue
        if {[dict exists $::new_set [[$iterm getInst] getName]]} {
            lappend eco_loads $iterm
        } else {
            lappend frozen_loads $iterm
        }
    }
    if {[llength $eco_loads] == 0} continue

    # a full net gives the buffer one frozen load as well: its scan input, or else the load
    # with the most setup slack; antenna diodes stay with the net they protect
    if {[llength $frozen_loads] >= $max_fanout} {
        set spare NULL
        set spare_slack 0
        foreach iterm $frozen_loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            set slack [expr {[[$iterm getMTerm] getName] eq "SCD" ? 1e9 : [get_property $pin slack_max]}]
            if {$spare eq "NULL" || $slack > $spare_slack} {
                set spare $iterm
                set spare_slack $slack
            }
        }
        lappend eco_loads $spare
        puts "e1c: [[$spare getInst] getName]/[[$spare getMTerm] getName] follows the added logic's buffer on $frozen_name"
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco_tap_$tap_count]
    set tap_net [odb::dbNet_create $::block eco_tap_net_$tap_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    foreach iterm $eco_loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "e1c: frozen net $frozen_name has no driver"
    }
    $buffer setLocation {*}[iterm_location $driver]
    $buffer setPlacementStatus PLACED
    dict set ::new_set [$buffer getName] 1
    lappend new_insts $buffer
    incr tap_count
}
detailed_placement
puts "e1c: $tap_count frozen nets reach the added logic through a buffer"

# clock, reset and scan enable
# each new flip-flop joins the nearest frozen net of its kind with fanout to spare: a leaf of the
# channel's ungated register tree, a branch of the channel reset (every register but the reset
# register's own) and one of scan_en, so that it stands at the depth of its neighbours
proc spare_nets {kind} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::new_set $name]} continue
        switch $kind {
            clock {
                if {![string match clkbuf_leaf_*_core_clk_regs $name]} continue
                set net [[$inst findITerm X] getNet]
            }
            reset {
                if {![string match {*$_DFF*} $name] || [string match reset_register* $name]} continue
                set net [[$inst findITerm RESET_B] getNet]
            }
            scan_enable {
                if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
                set net [[$inst findITerm SCE] getNet]
            }
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc attach {inst pin nets} {
    set location [iterm_location [$inst findITerm $pin]]
    set best NULL
    set best_distance 0
    foreach net $nets {
        if {[llength [net_loads $net]] >= $::max_fanout} continue
        set driver [net_driver $net]
        set far [distance $location [iterm_location $driver]]
        if {$best eq "NULL" || $far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        error "e1c: no $pin net with fanout to spare for [$inst getName]"
    }
    [$inst findITerm $pin] connect $best
    dict set ::changed_nets [$best getName] $best
    return $best
}
set ::max_fanout $max_fanout
set ::changed_nets [dict create]
set clock_nets [spare_nets clock]
set reset_nets [spare_nets reset]
set scan_enable_nets [spare_nets scan_enable]
set clock_branches {}
foreach inst $new_flops {
    lappend clock_branches [[attach $inst CLK $clock_nets] getName]
    attach $inst RESET_B $reset_nets
    attach $inst SCE $scan_enable_nets
}
set clock_branches [lsort -unique $clock_branches]
puts "e1c: clock branches joined: [join $clock_branches { }]"

# scan chain
# the new flip-flops go into the chain between two frozen register-tree flip-flops near them,
# in nearest-neighbour order from the first
set centre {0 0}
foreach inst $new_flops {
    set point [iterm_location [$inst findITerm Q]]
    lset centre 0 [expr {[lindex $centre 0] + [lindex $point 0] / [llength $new_flops]}]
    lset centre 1 [expr {[lindex $centre 1] + [lindex $point 1] / [llength $new_flops]}]
}
set leaf_names [dict create]
foreach net $clock_nets {
    dict set leaf_names [$net getName] 1
}
set link_scd NULL
set link_distance 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [dict exists $new_set [$inst getName]]} continue
    set scd [$inst findITerm SCD]
    set source [net_driver [$scd getNet]]
    if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q"} continue
    set previous [$source getInst]
    if {![dict exists $leaf_names [[[$inst findITerm CLK] getNet] getName]]} continue
    if {![dict exists $leaf_names [[[$previous findITerm CLK] getNet] getName]]} continue
    set far [expr {[distance $centre [iterm_location $scd]] + [distance $centre [iterm_location $source]]}]
    if {$link_scd eq "NULL" || $far < $link_distance} {
        set link_scd $scd
        set link_distance $far
    }
}
set chain_net [[net_driver [$link_scd getNet]] getNet]
set point [iterm_location [net_driver $chain_net]]
set remaining $new_flops
set order {}
while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        set far [distance $point [iterm_location [[lindex $remaining $index] findITerm SCD]]]
        if {$best_distance < 0 || $far < $best_distance} {
            set best $index
            set best_distance $far
        }
    }
    set inst [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $inst
    [$inst findITerm SCD] connect $chain_net
    dict set ::changed_nets [$chain_net getName] $chain_net
    set chain_net [[$inst findITerm Q] getNet]
    set point [iterm_location [$inst findITerm Q]]
}
set old_scd_net [$link_scd getNet]
dict set ::changed_nets [$old_scd_net getName] $old_scd_net
$link_scd disconnect
$link_scd connect $chain_net
puts "e1c: [llength $order] flip-flops stitched ahead of [[$link_scd getInst] getName]"

# repair of the new and changed nets
# frozen cells and nets are left as they are; new buffers and sizes go on the new nets only.
# every net takes placement estimates, since extracted parasitics exist for the frozen nets only
# and a net without them would be timed without its wire
set frozen_nets {}
foreach inst [$::block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        $inst setDoNotTouch true
    }
}
foreach net [$::block getNets] {
    if {![string match eco_* [$net getName]] && ![string match u_b1_code.eco_* [$net getName]]} {
        $net setDoNotTouch true
        lappend frozen_nets $net
    }
}
read_sdc constraints/channel_func.sdc
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco_gate_*/*] -digits 3
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.06
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins eco_*/*] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair cells take the prefix too
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_set $name] || [dict exists $frozen_status $name]} continue
    $inst rename eco_$name
    dict set new_set eco_$name 1
    lappend new_insts $inst
}
foreach inst [$::block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        $inst setDoNotTouch false
    }
}
foreach net $frozen_nets {
    $net setDoNotTouch false
}
detailed_placement

# incremental route of the changed nets
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set ::changed_nets [$net getName] $net
        }
    }
}
foreach iterm [concat {*}[dict values $moved_loads] $moved_d_pins] {
    set net [$iterm getNet]
    dict set ::changed_nets [$net getName] $net
}
foreach name {arm_chip_set selected_chip} {
    set net [frozen_net [dict get $frozen_ports $name]]
    dict set ::changed_nets [$net getName] $net
}
set net [[$arm_next_inverter findITerm Y] getNet]
dict set ::changed_nets [$net getName] $net

set rewired 0
dict for {name net} $::changed_nets {
    if {[$net getName] ne $name} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "e1c: [llength $new_insts] cells added, $rewired routed nets rerouted"

# global route of the whole channel, with the frozen flow's layer margins
# the incremental router, which counts the routed wires as usage without those margins, sent
# new nets of 130 um round the channel for 2 mm; the routed nets keep their wires
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair with global-route parasitics, new cells and nets only
foreach inst [$::block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        $inst setDoNotTouch true
    }
}
foreach net $frozen_nets {
    $net setDoNotTouch true
}
# global-route parasitics read about 0.9 ns better than the routed edit's on the added logic, so
# repair keeps that margin. pins are not swapped and gates are not cloned, since either would
# move a pin on a frozen net
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.9 -repair_tns 100 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.06
detailed_placement
global_route -end_incremental -allow_congestion
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_set $name]} {
        $inst setDoNotTouch false
        if {![dict exists $frozen_status $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
            $inst rename eco_$name
            dict set new_set eco_$name 1
        }
    }
}
foreach net $frozen_nets {
    $net setDoNotTouch false
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count 8
detailed_route -output_drc $::env(ECO_DIR)/e1c_route_drc.rpt -droute_end_iter 64 -verbose 1
repair_routed_antennas
check_placement -verbose
check_antennas -report_file $::env(ECO_DIR)/e1c_antenna.rpt

# frozen cells stay locked through routing and antenna repair, whose diodes would push them aside
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
    } elseif {![dict exists $new_set [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        $inst rename eco_[$inst getName]
    }
}
write_db $::env(ECO_DB)

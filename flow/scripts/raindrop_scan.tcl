# scan chains
# one chain for each scan_in pad. The rtl runs one chain through each column of two channels,
# and the top's flip-flops nearest the lower channel's scan_out pin follow them here. With fewer
# columns than pads, as with six channels, the last chain takes the rest of the top's flip-flops,
# one clock domain after the other. With a column for every pad, the sample domain follows the
# west column's core flip-flops and the spi domain the east column's, behind lockup latches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_core_net {block port core_pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm $core_pin]
        if {$pad_pin ne "NULL"} {
            return $pad_pin
        }
    }
    error "no pad with pin $core_pin on port $port"
}

# the clock port that a clock pin is fed from, through clock gates and buffers
proc clock_source {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return [clock_source $input]
}

# a flip-flop whose output feeds one flip-flop's data pin and nothing else, as the first stage
# of a synchronizer does; no chain may leave the top's flip-flops from such a stage
proc feeds_one_flop {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"}]
}

proc safe_last {order} {
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        if {![feeds_one_flop [lindex $order $k]]} {
            return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }
    }
    error "every flip-flop of a chain segment is a synchronizer's first stage"
}

# placement order: down and up strips of the given width, west to east
proc strip_order {insts width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {$x / $width}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# the channel's own chain, counted in its floorplan
set channel_db [odb::dbDatabase_create]
odb::read_db $channel_db $::env(CHANNEL_DB)
set channel_flops 0
foreach inst [[[$channel_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr channel_flops
    }
}
odb::dbDatabase_destroy $channel_db

# top flip-flops by clock domain, channels by column
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
}
set scan_enable [[pad_core_net $block scan_en p2c] getNet]
set tie_high "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set tie_high [[$inst findITerm L_HI] getNet]
    }
}
if {$tie_high eq "NULL"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high]
    set tie_high [odb::dbNet_create $block scan_tie_high_net]
    [$tie findITerm L_HI] connect $tie_high
    $tie setLocation {*}[[lindex [dict get $domains core_clk] 0] getLocation]
    $tie setPlacementStatus PLACED
}

set upper {}
set lower {}
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in] ne "NULL"} {
        lassign [$inst getLocation] x y
        if {$y > $middle} {
            lappend upper [list $x $inst]
        } else {
            lappend lower [list $x $inst]
        }
    }
}
set upper [lmap entry [lsort -integer -index 0 $upper] {lindex $entry 1}]
set lower [lmap entry [lsort -integer -index 0 $lower] {lindex $entry 1}]
set columns [llength $upper]
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
    incr chains
}
if {$columns > $chains} {
    error "$columns channel columns for $chains scan_in pads"
}
set shared [expr {$columns == $chains}]
if {!$shared} {
    set chains [expr {$columns + 1}]
}

set top_flops [concat {*}[dict values $domains]]
set total [expr {[llength $top_flops] + 2 * $columns * $channel_flops}]
set chain_length [expr {round(double($total) / $chains)}]
set column_share [expr {$chain_length - 2 * $channel_flops}]
if {$column_share < 0} {
    error "two channel chains of $channel_flops flops exceed a balanced chain of $chain_length"
}

# the sample and spi domains' places when every chain runs through a column
set column_domains [dict create]
if {$shared} {
    dict set column_domains 0 smp_clk [dict get $domains smp_clk]
    dict lappend column_domains [expr {$columns - 1}] spi_sck [dict get $domains spi_sck]
    foreach domain [dict keys $domains] {
        if {$domain ni {core_clk smp_clk spi_sck}} {
            error "no chain for the top's flip-flops of clock $domain"
        }
    }
}

# column chains
# each takes the core_clk flip-flops nearest its lower channel's scan_out pin
set strip_width [expr {round(30.0 * $dbu)}]
set free [dict get $domains core_clk]
set segments {}
for {set k 0} {$k < $columns} {incr k} {
    set channel [lindex $lower $k]
    set pin [[$channel findITerm scan_out] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set ranked {}
    foreach inst $free {
        lassign [$inst getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set share $column_share
    set other {}
    if {$shared} {
        if {[dict exists $column_domains $k]} {
            set other [dict get $column_domains $k]
        }
        foreach {domain members} $other {
            set share [expr {$share - [llength $members]}]
        }
        if {$k == $columns - 1} {
            set share [llength $ranked]
        }
    }
    set taken [lmap entry [lrange $ranked 0 [expr {$share - 1}]] {lindex $entry 1}]
    set free [lmap entry [lrange $ranked $share end] {lindex $entry 1}]
    set order [safe_last [strip_order $taken $strip_width]]
    foreach {domain members} $other {
        lappend order lockup {*}[safe_last [strip_order $members $strip_width]]
    }
    lappend segments [list [lindex $upper $k] $channel {*}$order]
}

# domain chain
# the sample domain from the west end, the rest of the core domain, then the spi domain; every
# change of clock is then between core_clk and an asynchronous clock, whose paths the
# functional constraints already bound
if {!$shared} {
    set order {}
    foreach domain {smp_clk core_clk spi_sck} {
        set members [expr {$domain eq "core_clk" ? $free : [dict get $domains $domain]}]
        lappend order {*}[safe_last [strip_order $members $strip_width]] lockup
    }
    lappend segments [lrange $order 0 end-1]
}

# stitching
set lockups 0
set released {}
for {set k 0} {$k < $chains} {incr k} {
    set previous [[pad_core_net $block scan_in\[$k\] p2c] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_core_$k]
        [pad_core_net $block scan_in\[$k\] p2c] connect $previous
    }
    set last_clock "NULL"
    set last_inst "NULL"
    set flops 0
    foreach element [lindex $segments $k] {
        if {$element eq "lockup"} {
            # open while the launching clock is low, so a bit launched on its rising edge
            # is held through the high phase for the next domain's capture
            set name scan_lockup_$lockups
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
            set output [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $last_clock
            [$latch findITerm RESET_B] connect $tie_high
            [$latch findITerm Q] connect $output
            $latch setLocation {*}[$last_inst getLocation]
            $latch setPlacementStatus PLACED
            set previous $output
            incr lockups
        } elseif {[[$element getMaster] isBlock]} {
            # the rtl wires the channels into their chains, so this only confirms the order
            set input_net [[$element findITerm scan_in] getNet]
            if {$input_net ne $previous} {
                error "chain $k reaches [$element getName] on [$previous getName], but its scan_in is on [$input_net getName]"
            }
            set previous [[$element findITerm scan_out] getNet]
            incr flops $channel_flops
        } else {
            [$element findITerm SCE] connect $scan_enable
            [$element findITerm SCD] connect $previous
            set output [$element findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$element getName]_scan]
            }
            set previous [$output getNet]
            set last_clock [[$element findITerm CLK] getNet]
            set last_inst $element
            incr flops
        }
    }
    set scan_out [pad_core_net $block scan_out\[$k\] c2p]
    lappend released [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan chain $k: $flops flops"
}
puts "scan lockup latches: $lockups"

# the rtl held the last chain's scan output low; a tie cell left without load goes
set removed 0
foreach net [lsort -unique $released] {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "tie cells removed: $removed"

source [file dirname [info script]]/raindrop_load.tcl

# views and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $io_dir/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$loop_sram_master.lef
read_lef $sram_dir/lef/$code_sram_master.lef
read_lef $::env(CHANNEL_LEF)
read_verilog build/raindrop/synth.v
link_design raindrop
read_sdc constraints/raindrop_func.sdc
source $platform/setRC.tcl

# abc buffers
remove_buffers

# scan flops
# replaced before the power grid is built, because scan_replace crashes once it exists
scan_replace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# start utilization
# every standard cell of the chip, the channels' own included, and every sram over the core
set top_cell_area 0.0
set top_sram_area 0.0
set channels {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isCore]} {
        set top_cell_area [expr {$top_cell_area + $area}]
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
        set top_sram_area [expr {$top_sram_area + $area}]
    } elseif {[$master getName] eq "channel"} {
        lappend channels $inst
    }
}

set channel_db [odb::dbDatabase_create]
odb::read_db $channel_db $::env(CHANNEL_DB)
set channel_cell_area 0.0
set channel_sram_area 0.0
foreach inst [[[$channel_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isCore]} {
        set channel_cell_area [expr {$channel_cell_area + $area}]
    } elseif {[$master isBlock]} {
        set channel_sram_area [expr {$channel_sram_area + $area}]
    }
}
odb::dbDatabase_destroy $channel_db

set channel_count [llength $channels]
set cell_area [expr {$top_cell_area + $channel_count * $channel_cell_area}]
set sram_area [expr {$top_sram_area + $channel_count * $channel_sram_area}]
set start_utilization 0.52
set area_side [expr {sqrt(($cell_area + $sram_area) / $start_utilization)}]

# channel field
# half the channels above the spine and half below, with 20 um power channels between them
set channel_master [[lindex $channels 0] getMaster]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set channels_per_row [expr {$channel_count / 2}]
set power_channel 20.0
set field_width [expr {$channels_per_row * $channel_width + ($channels_per_row - 1) * $power_channel}]

# spine
# two interface bands, the two offset 64x64 srams with their halos, and rows for the
# engines between them where the srams overlap
set sram_master [[ord::get_db] findMaster $loop_sram_master]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set band_height 40.32
if {[info exists ::env(OUTLINE_TCL)]} {
    source $::env(OUTLINE_TCL)
    set band_height $interface_band
}
set sram_halo 10.08
set engine_rows 120.96
set spine_min [expr {2 * ($band_height + $sram_height + $sram_halo) + $engine_rows}]

set core_side [expr {max($area_side, $field_width, 2 * $channel_height + $spine_min)}]
if {$core_side > $area_side} {
    puts [format "the channel outline sets the core: %.2f um against %.2f um from the area alone" $core_side $area_side]
}

# frozen outline
# the core keeps the size that the netlists of the rtl freeze gave at 52%, as the specification's
# floorplan states; later rtl changes move the start utilization a little instead
set core_width 1866.24
set core_height 1867.32
if {[info exists ::env(OUTLINE_TCL)]} {
    source $::env(OUTLINE_TCL)
    lassign $core_outline core_width core_height
}
if {$field_width > $core_width || 2 * $channel_height + $spine_min > $core_height} {
    error [format "the channels and the spine need %.2f x %.2f um, over the frozen core" $field_width [expr {2 * $channel_height + $spine_min}]]
}
puts [format "core start utilization %.2f%% of the frozen outline" \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# die
# core ring room, pads and bond pads, then the seal ring; the die is set by the core
set ring_room 35.0
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set io_offset [expr {$bondpad_size + $sealring_offset}]
set die_side [expr {ceil($core_height + 2 * ($ring_room + $io_length + $io_offset))}]
set pads_per_side 14
set pad_width 80.0
set pad_side [expr {$pads_per_side * $pad_width + 2 * $io_length + 2 * $io_offset}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# routing tracks
# the tracks follow the cells' pitch of 0.48 um across and 0.42 um up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
# a pad's instance name gives its side and its position in the pinout table, which counts
# counter-clockwise: from the north on the west side, the west on the south side, the south on
# the east side and the east on the north side. place_pads fills a row from its low end
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_ioSite -offset $io_offset
foreach side {west east north south} {
    set order {}
    foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPad*" u_pad_${side}_*] {
        set name [get_full_name $pad]
        regexp "^u_pad_${side}_(\\d+)_" $name -> index
        lappend order [list [scan $index %d] $name]
    }
    set direction [expr {$side in {west north} ? "-decreasing" : "-increasing"}]
    set names {}
    foreach pair [lsort -integer $direction -index 0 $order] {
        lappend names [lindex $pair 1]
    }
    place_pads -row IO_[string toupper $side] {*}$names
}
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
set pads [lmap pad [get_cells -filter "ref_name =~ sg13g2_IOPad*" u_pad_*] {get_full_name $pad}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
place_io_terminals IO_BOND_*/pad
remove_io_rows

# every signal port must sit on a bond pad
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pad in the ring"
    }
}

# core frame
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# channels
# upper row R0 with its ports on the south edge, lower row MX with its ports on the north
# edge, both facing the spine; the field is centred so that both ends keep logic rows
set channel_names [lsort -dictionary [lmap inst $channels {$inst getName}]]
set field_left [snap [expr {$core_left + ($core_right - $core_left - $field_width) / 2}] $site_width]
set upper_y [expr {$core_top - $channel_height}]
set lower_y $core_bottom
set spine_bottom [expr {$lower_y + $channel_height}]
set spine_top $upper_y
foreach name $channel_names {
    set inst [$block findInst $name]
    set k [lsearch -exact $channel_names $name]
    set column [expr {$k % $channels_per_row}]
    set x [snap [expr {$field_left + $column * ($channel_width + $power_channel)}] $site_width]
    if {$k < $channels_per_row} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# loop sram
# under the upper interface band, pins south toward the tracking engine below it; the
# west end of the spine stays open from band to band for the sample path
set west_end 150.0
set east_end 150.0
set loop_sram [$block findInst [get_full_name [get_cells -filter "ref_name == $loop_sram_master" *u_loop_sram*]]]
set loop_x [snap [expr {$core_left + $west_end}] $site_width]
set loop_y [expr {floor(($spine_top - $band_height - $sram_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_macro -macro_name [$loop_sram getName] -location [list $loop_x $loop_y] -orientation R0 -exact
$loop_sram setPlacementStatus FIRM

# observable sram
# over the lower interface band, MX with its pins north toward the observable engine above
# it; the east end of the spine stays open from band to band for the host interface
set obs_sram [$block findInst [get_full_name [get_cells -filter "ref_name == $loop_sram_master" *u_obs_sram*]]]
set obs_x [expr {floor(($core_right - $east_end - $sram_width) / $site_width) * $site_width}]
set obs_y [expr {ceil(($spine_bottom + $band_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_macro -macro_name [$obs_sram getName] -location [list $obs_x $obs_y] -orientation MX -exact
$obs_sram setPlacementStatus FIRM

# rows
# the channel halo closes the power channels between channels to cells, and the
# sram halo leaves routing room at their ends and along their pin edges
cut_rows -halo_width_x [expr {$power_channel / 2}] -halo_width_y $sram_halo

# interface bands
# soft blockages keep the placer's logic out of the bands along both port edges, so that
# the broadcast, configuration and dump buses run in them; repair buffers may still land there
proc band_blockage {block dbu left bottom right top} {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}
band_blockage $block $dbu $core_left [expr {$spine_top - $band_height}] $core_right $spine_top
band_blockage $block $dbu $core_left $spine_bottom $core_right [expr {$spine_bottom + $band_height}]

# report
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "standard cells %.0f um2 (top %.0f, %d channels of %.0f), srams %.0f um2" \
    $cell_area $top_cell_area $channel_count $channel_cell_area $sram_area]
puts [format "core %.2f x %.2f um, %.1f%% at the start; die %.0f um, pad ring alone needs %.0f um" \
    $core_width $core_height [expr {100 * ($cell_area + $sram_area) / $core_area}] $die_side $pad_side]
puts [format "channels %.2f x %.2f um, spine %.2f um from y = %.2f" \
    $channel_width $channel_height [expr {$spine_top - $spine_bottom}] $spine_bottom]
set top_region [expr {$core_area - $channel_count * $channel_width * $channel_height}]
puts [format "top logic %.0f um2 and srams %.0f um2 in %.0f um2 outside the channels, %.1f%% at the start" \
    $top_cell_area $top_sram_area $top_region [expr {100 * ($top_cell_area + $top_sram_area) / $top_region}]]
if {$pad_side > $die_side} {
    error "the pad ring needs $pad_side um, more than the core-limited die of $die_side um"
}

write_db build/raindrop/1_floorplan.odb

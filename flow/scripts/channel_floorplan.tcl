source [file dirname [info script]]/load.tcl

# views and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_verilog build/channel/synth.v
link_design channel
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl

# abc buffers
remove_buffers

# scan flops
# replaced before the power grid, because scan_replace crashes on a database that has one
set_dft_config -max_chains 1 -clock_mixing no_mix
scan_replace

# outline
# sized together with the top, three channels across its core and two rows about the spine
set die_width 590.4
set die_height 635.04
if {[info exists ::env(OUTLINE_TCL)]} {
    source $::env(OUTLINE_TCL)
    lassign $channel_outline die_width die_height
}
set core_margin_x 4.8
set core_margin_y 7.56
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# routing tracks
# the tracks follow the cells' pitch of 0.48 um across and 0.42 um up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# code sram
# on the north edge, R0, so that its pins on the bottom edge face the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78
set site_width 0.48
set sram [lindex [get_cells -filter "ref_name == $sram_master" u_code_sram*] 0]
set sram_name [get_full_name $sram]
set sram_inst [$block findInst $sram_name]
set sram_width [expr {[[$sram_inst getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram_inst getMaster] getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram_x [expr {$core_left + round(($core_right - $core_left - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$core_bottom + floor(($core_top - $core_bottom - $sram_height) / $row_height) * $row_height}]
place_macro -macro_name $sram_name -location [list $sram_x $sram_y] -orientation R0 -exact
$sram_inst setPlacementStatus FIRM

# rows around the sram
# the halo leaves room below the sram for the routes to its bottom-edge pins
set sram_halo 10.08
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# room for the pilot code
# kept free beside the sram's data pins for the later change that adds logic at its read data
set eco_room_height 11.34
set eco_room_top [expr {$sram_y - $sram_halo}]
set eco_room [odb::dbBlockage_create $block \
    [expr {round($sram_x * $dbu)}] [expr {round(($eco_room_top - $eco_room_height) * $dbu)}] \
    [expr {round(($sram_x + $sram_width) * $dbu)}] [expr {round($eco_room_top * $dbu)}]]

# signal pins
# one row on the south edge, toward the spine, with the clock pin in the middle
proc ports_in_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set bits [get_ports $pattern]
        set names {}
        foreach port $bits {
            set name [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend names [list $index $name]
        }
        foreach pair [lsort -integer -index 0 $names] {
            lappend ports [lindex $pair 1]
        }
    }
    return $ports
}

proc place_pin_row {ports x pitch} {
    foreach port $ports {
        place_pin -pin_name $port -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

set pin_pitch [expr {3 * $site_width}]
set group_gap [expr {4 * $pin_pitch}]
set configuration_ports [ports_in_order {cfg_sel cfg_we cfg_re cfg_addr[*] cfg_wdata[*] cfg_rdata[*]}]
set test_ports [ports_in_order {scan_in scan_en test_mode core_clk rst_n scan_out}]
set data_ports [ports_in_order {bc_valid bc_epoch bc_l1[*] bc_l5[*] dmp_sel dmp_addr[*] dmp_data[*]}]
set clock_x [expr {round($die_width / 2 / $site_width) * $site_width}]
set test_x [expr {$clock_x - [lsearch $test_ports core_clk] * $pin_pitch}]
set configuration_x [expr {$test_x - $group_gap - [llength $configuration_ports] * $pin_pitch}]
place_pin_row $configuration_ports $configuration_x $pin_pitch
set data_x [expr {[place_pin_row $test_ports $test_x $pin_pitch] + $group_gap}]
place_pin_row $data_ports $data_x $pin_pitch

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set macro_area [expr {$sram_width * $sram_height}]
puts [format "outline %.2f x %.2f um, core %.0f um2" $die_width $die_height $core_area]
puts [format "standard cells %.0f um2, sram %.0f um2" $cell_area $macro_area]
puts [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db build/channel/1_floorplan.odb

source [file dirname [info script]]/raindrop_load.tcl
read_db build/raindrop/1_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core supply pads
set power_pads [lmap pad [get_cells -filter "ref_name == sg13g2_IOPadVdd" u_pad_*] {get_full_name $pad}]
set ground_pads [lmap pad [get_cells -filter "ref_name == sg13g2_IOPadVss" u_pad_*] {get_full_name $pad}]

# core ring and straps
# the ring takes the eight VDD and VSS pads on both top metals; straps on TopMetal1 stop at
# the channels, whose own TopMetal1 straps are their supply pins, while TopMetal2 crosses them.
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um need 5 um between
# them (TM2.bR), so the ring's pairs and the TopMetal2 strap pairs stand 5 um apart
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2} \
    -power_pads $power_pads -ground_pads $ground_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# loop and observable srams
# their supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1
define_pdn_grid -name sram -macro -cells $loop_sram_master -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# channels
define_pdn_grid -name channel -macro -cells channel -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

pdngen

# a derivative's additions to the grid, in the file that GRID_TCL names; release 1.0 has none
if {[info exists ::env(GRID_TCL)] && $::env(GRID_TCL) ne ""} {
    source $::env(GRID_TCL)
}

# checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/raindrop/2_pdn.odb

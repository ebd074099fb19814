source [file dirname [info script]]/load.tcl
read_db build/channel/2_pdn.odb
read_sdc constraints/channel_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# global placement
global_placement -timing_driven -routability_driven -density 0.62

# scan chain
# stitched in placement order, up the west half and down the east half in bands of rows,
# so that every link is short and the chain starts and ends near its pins on the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(4 * 3.78 * $dbu)}]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set east [expr {$x >= $middle}]
    set band_key [expr {$east ? -$band : $band}]
    set x_key [expr {($band % 2) == $east ? $x : -$x}]
    lappend flops [list $east $band_key $x_key $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set scan_enable [[$block findBTerm scan_en] getNet]
set previous [[$block findBTerm scan_in] getNet]
foreach entry $flops {
    set inst [lindex $entry 3]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
    }
}

# the rtl ties scan_out low until the chain exists, so its tie cell goes with the old net
set scan_out [$block findBTerm scan_out]
set tied [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous
foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] eq "sg13g2_tielo" && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
    }
}
if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
}
puts "scan chain of [llength $flops] flops"

# tie cells
# one for each load, beside it, in place of the single tie cell of synthesis
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# port buffers
# every port meets a buffer, so that its pin sees one known cell; the outputs drive the
# top's wires along the spine
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# electrical repair
# scan_en and test_mode are freed for the repair alone, so that their nets get buffer trees,
# and held again for timing in the functional mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_connect

report_design_area
report_worst_slack -max
report_tns

write_db build/channel/3_global_place.odb

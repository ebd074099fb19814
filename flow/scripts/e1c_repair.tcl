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
set frozen_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name 1
    if {![string match eco_* $name] && ![string match u_b1_code.eco_* $name]} {
        $inst setDoNotTouch true
    }
}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && ![string match u_b1_code.eco_* [$net getName]]} {
        $net setDoNotTouch true
        lappend frozen_nets $net
    }
}
repair_routed $block $::env(EDIT_SPEF_PREFIX) 0.06 0.05 {10 10}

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
}
foreach net $frozen_nets {
    $net setDoNotTouch false
}
check_antennas -report_file $::env(ECO_DIR)/e1c_repair_antenna.rpt
write_db $::env(ECO_DB)

# flat setup and hold of the chip with every channel copy read from the channel's own netlist and parasitics
# usage: sta -no_init -exit flow/checks/flat_timing.tcl, with MODE, CORNER, TOP_LAYOUT and CHANNEL_LAYOUT set
# to sign-off runs' folders, and FLAT_SDC in place of the mode's constraints
source [file dirname [info script]]/corner.tcl
set mode $::env(MODE)
set corner_name [dict get $cell_corners $corner]
set top_netlist $::env(TOP_LAYOUT)/layout/final.v
set top_spef $::env(TOP_LAYOUT)/parasitics/$corner_name.spef
set channel_netlist $::env(CHANNEL_LAYOUT)/layout/final.v
set channel_spef $::env(CHANNEL_LAYOUT)/parasitics/$corner_name.spef
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/raindrop_$mode.sdc"}]
set label "$mode $corner"

foreach path [concat $corner_libs [list $top_netlist $top_spef $channel_netlist $channel_spef $sdc]] {
    if {![file exists $path]} {
        puts "FLAT FAIL ($label): no file $path"
        exit 1
    }
}

foreach lib $corner_libs {
    read_liberty $lib
}
read_verilog $channel_netlist
read_verilog $top_netlist
link_design raindrop

set channels [get_cells -filter "ref_name == channel"]
if {[llength $channels] == 0} {
    puts "FLAT FAIL ($label): no channel instance in raindrop"
    exit 1
}

# constraints before parasitics, because a load set after read_spef is timed wrongly
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics of the top, then the channel's for each copy
read_spef $top_spef
foreach channel $channels {
    read_spef -path [get_full_name $channel] $channel_spef
}

# every driver with a load must carry parasitics; a pad's board side and a pin left open need none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] eq ""} {
            puts "FLAT FAIL ($label): unparsed annotation line: $line"
            exit 1
        }
        continue
    }
    if {[catch {get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"} loads] || $loads eq ""} {
        continue
    }
    incr unannotated
    if {$unannotated <= 5} {
        puts "no parasitics: [get_full_name $pin]"
    }
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
if {$setup_wns < 0} {
    report_checks -path_delay max -digits 3
}
if {$hold_wns < 0} {
    report_checks -path_delay min -digits 3
}

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s (%s): %d channel copies, setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns, %d loaded drivers without parasitics" \
    $verdict $label [llength $channels] $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
exit [expr {$verdict ne "PASS"}]

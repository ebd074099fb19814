# smp_clk insertion delay from its pad to every flip-flop that it clocks, and their spread, at one corner
# usage: openroad -no_init -exit flow/checks/smp_clock.tcl, with DB, LAYOUT (a sign-off run's folder),
# CORNER and CHANNEL_VIEWS set
set max_insertion 3.5
set max_skew 0.5

source [file dirname [info script]]/corner.tcl
set channel_lib $::env(CHANNEL_VIEWS)/channel_$corner.lib
set spef $::env(LAYOUT)/parasitics/[dict get $cell_corners $corner].spef
foreach path [concat $corner_libs [list $::env(DB) $spef $channel_lib]] {
    if {![file exists $path]} {
        puts "SMP_CLK FAIL ($corner): no file $path"
        exit 1
    }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_liberty $channel_lib
read_db $::env(DB)
read_sdc constraints/raindrop_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
# the arrival properties need a timed graph
worst_slack -max

# arrivals
# late arrivals of the rising edge with the constraints' 5% derate, counted from the pad's
# outer pin so that the board's driver is left out; skew is the spread of those arrivals
set pad_pins {}
foreach pin [get_pins -of_objects [get_nets smp_clk]] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pad_pins $pin
    }
}
if {[llength $pad_pins] != 1} {
    puts "SMP_CLK FAIL ($corner): smp_clk reaches [llength $pad_pins] pins, not one pad"
    exit 1
}
set origin [get_property $pad_pins arrival_max_rise]
set clock_pins [all_registers -clock smp_clk -edge_triggered -clock_pins]
if {[llength $clock_pins] == 0} {
    puts "SMP_CLK FAIL ($corner): no flip-flop is clocked by smp_clk"
    exit 1
}
set earliest ""
set latest ""
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "SMP_CLK FAIL ($corner): no arrival at [get_full_name $pin]"
        exit 1
    }
    set insertion [expr {$arrival - $origin}]
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
        set earliest [list $insertion [get_full_name $pin]]
    }
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
        set latest [list $insertion [get_full_name $pin]]
    }
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "pad pin %s, arrival %.3f ns" [get_full_name $pad_pins] $origin]
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "latest   %.3f ns at %s" {*}$latest]
set verdict [expr {[lindex $latest 0] <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
puts [format "SMP_CLK %s (%s): %d flip-flops, insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $verdict $corner [llength $clock_pins] [lindex $earliest 0] [lindex $latest 0] $max_insertion $skew $max_skew]
exit [expr {$verdict ne "PASS"}]

source [file dirname [info script]]/raindrop_corners.tcl
read_db build/raindrop/5_global_route.odb

# detailed routing is most of the top's run time, so it takes eight threads, fixed so that a
# rebuild routes exactly the same
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# filler
# placed before detailed routing so that the router sees the final rows; no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# closure parameters of a derivative, in the file that CLOSURE_TCL names; release 1.0 routes to
# the router's 64 iterations (its top has no violation left after the 13th)
set route_end_iter 64
if {[info exists ::env(CLOSURE_TCL)] && $::env(CLOSURE_TCL) ne ""} {
    source $::env(CLOSURE_TCL)
}

# detailed route
detailed_route \
    -output_drc build/raindrop/6_route_drc.rpt \
    -droute_end_iter $route_end_iter \
    -verbose 1
check_antennas -report_file build/raindrop/6_antenna.rpt
write_db build/raindrop/6_route.odb

# closure parameters of the spare base's post-route ECO alone
source [file join [file dirname [info script]] closure.tcl]

# setup margin of the post-route ECO
# the repair times each net that it changes without wires until the final extraction, and the
# rerouted nets of resized drivers come back slower than it read them. The margin covers that loss
# beside the 0.1 ns that the base keeps for a metal-only revision
set eco_setup_margin 0.3

# hold margin of the scan inputs' delay cells
# it keeps the ECO's own 0.06 ns hold margin and leaves room for the rerouted wire
set eco_scan_hold_margin 0.1

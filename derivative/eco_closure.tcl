# closure parameters of the eight-channel chip's post-route ECO alone
source [file join [file dirname [info script]] closure.tcl]

# setup margin of the post-route ECO
# the repair times each net that it changes without wires until the final extraction, and the
# rerouted nets of resized drivers come back slower than it read them. The margin covers that loss
set eco_setup_margin 0.25

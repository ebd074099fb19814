# closure parameters of the eight-channel chip's post-route ECO alone
source [file join [file dirname [info script]] closure.tcl]

# setup margin of the post-route ECO
# the repair times each net that it changes without wires until the final extraction, and the
# rerouted nets of resized drivers come back slower than it read them. The margin covers that loss
set eco_setup_margin 0.25

# slew margin of the sram inputs in the post-route ECO
# the final route lengthened a wire to an engine sram's data input that the repair had left at
# 94% of its limit, and sign-off read it 0.1 ps over
set eco_sram_slew_margin 0.1

# closure parameters of the eight-channel chip's post-route ECO alone
source [file join [file dirname [info script]] closure.tcl]

# setup margin of the post-route ECO
# the repair times each net that it changes without wires until the final extraction, so the
# resized drivers' rerouted nets came back slower: run 64 repaired to +0.120 ns and the extracted
# chip read -0.016 ns at u_core.dmp_rdata[22], behind an a22oi_1 with one size. The margin covers
# that loss, read before its rerouting
set eco_setup_margin 0.25

# closure parameters of the spare base's post-route ECO alone
source [file join [file dirname [info script]] closure.tcl]

# setup margin of the post-route ECO
# the repair times each net that it changes without wires until the final extraction: run 65
# repaired to +0.140 ns and the extracted base read -0.024 ns at u_core.dmp_rdata[22]. The margin
# covers that loss beside the 0.1 ns that the base keeps for a metal-only revision
set eco_setup_margin 0.3

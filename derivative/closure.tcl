# closure parameters of the eight-channel derivative, read by the top's post-route ECO

# setup margin of the post-route ECO
# run 32 repaired setup on the routed database to no margin, as release 1.0 does; rerouting the
# changed nets then left u_obs_engine.phase_change_held[7] at -0.004 ns in the final extraction
# and at sign-off (run 34). The margin covers that spread of the ECO's own rerouting
set eco_setup_margin 0.03

# closure parameters of the eight-channel derivative, read by the top's detailed route and post-route ECO

# setup margin of the post-route ECO
# run 32 repaired setup on the routed database to no margin, as release 1.0 does; rerouting the
# changed nets then left u_obs_engine.phase_change_held[7] at -0.004 ns in the final extraction
# and at sign-off (run 34). The margin covers that spread of the ECO's own rerouting
set eco_setup_margin 0.03

# iterations of the top's detailed route
# run 40's route left two Metal2 markers after the 12th iteration (a short and a spacing between
# the output of place8690 and the clock net clknet_0_u_core.u_host_if.fit_r0_clk at 1608.5
# 1514.9 um), which stayed through the 15th, each stubborn iteration taking about 3 min, while
# the router's schedule runs to the 64th. The post-route ECO routes again over the whole die with
# the markers left, as it does with the nets that it changes, so the route stops after 20
# iterations rather than 64 (run 43, on the same global route, ended clean at the 16th)
set route_end_iter 20

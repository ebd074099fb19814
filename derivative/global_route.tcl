# global-route parameters of the eight-channel derivative

# setup repair once legalized
# the repair at global route placed its buffers where legalization then spread them: with the
# top-level mends the derivative read +0.002 ns after repair, -0.985 ns once legalized and
# routed, and -2.383 ns once its 55 rebuffer cells in runs were taken out and the paths sized
# (run 60's first pass). Two rounds of repair on the legalized design come first
set legalized_repair_rounds 2

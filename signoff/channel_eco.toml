include = "signoff/channel.limits.toml"
# the E1C pilot revision of the channel, an edit of the frozen routed channel
design = "designs/channel_eco.json"

[files]
synth = "build/eco/tree/build/channel/synth.v"
odb = "build/eco/tree/build/channel/final.odb"
gds = "build/eco/tree/build/channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc"]

# port budgets of the plan: inputs arrive by half the period, outputs are valid 30% into it
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# pads of the top-level bench that tests the channel
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the top's engine memory, met only in the top-level bench that tests the channel
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement, and the RTL ties scan_out low until then"

# the frozen channel
# only the added cells, which all carry the eco_ prefix, may differ; the clock tree changes by
# the added flip-flops on its leaves
[frozen]
start = "build/channel/final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["eco_*", "u_b1_code.eco_*"]
reason = "the revision adds registers, gates and buffers with the eco_ prefix, and its flip-flops join leaves of the register clock tree that have fanout to spare; no frozen cell is moved, removed or resized"

# frozen cells moved, removed and resized, at most 5% of the frozen channel's 12,283
# standard cells (fillers and antenna diodes aside): 614
[[goal]]
figure = "frozen_cells_changed"
value = "cells_moved + cells_removed + cells_resized"
max = 614

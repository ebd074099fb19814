include = "signoff/raindrop.limits.toml"
design = "design.json"
# the chip's decks and extraction take several times as long as a block's
patience = 4

[files]
synth = "build/raindrop/synth.v"
odb = "build/raindrop/final.odb"
gds = "build/raindrop/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raindrop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raindrop_shift.sdc"]

# pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# hardened channel and memories
[[macro]]
name = "channel"
lef = "build/channel/channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/channel/channel_slow.lib", typical = "build/channel/channel_typ.lib", fast = "build/channel/channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# board load on the output pads
[[timing.macro_pin]]
name = [
    "u_pad_east_03_strobe/pad",
    "u_pad_east_04_strobe_clk/pad",
    "u_pad_east_07_irq/pad",
    "u_pad_east_08_spi_miso/pad",
    "u_pad_north_09_scan_out0/pad",
    "u_pad_north_10_scan_out1/pad",
    "u_pad_north_11_scan_out2/pad",
    "u_pad_north_12_scan_out3/pad",
]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit, though within the range of their delay tables"

# tester budgets in the shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "smp_data*"
modes = ["shift"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "strobe"
modes = ["shift"]
output_ns = [0.0, 6.4]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL runs three chains from the scan_in pads through a column of two channels each to the scan_out pads; the flow stitches the top's scan flip-flops behind the channels of each column and into the fourth chain, whose scan_out the RTL ties low, with two lockup latches; scan_en is low in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low, where a chain passes from one clock domain to the next"

[[allow]]
what = "latch"
names = ["u_core.u_reset_ctrl.u_test_mode_latch.u_cell"]
reason = "the test mode latch, open while rst_n is low, holds scan_en from the end of reset"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "station 1PPS, an outside pin asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spi_miso_core", "*u_host_if.frame_*", "*u_spi_slave.*"]
modes = ["func"]
reason = "the SPI domain takes rst_n directly; rst_n rises only while spi_cs_n is high and spi_sck is idle"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_core.u_chan[*].u_channel.scan_in"]
modes = ["func"]
reason = "the scan_in pads reach the first channel of chains 0 to 2, whose scan_in pin feeds only the SCD pin of the channel's first chain flip-flop; scan_en is low in functional use, so no flip-flop takes it, and shift mode times it against core_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core_clk and smp_clk leave reset through their own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds rst_n high while the chains shift"

# fifo
[[crossing]]
scheme = "synchroniser"
from = ["*u_smp_fifo.write_gray", "*u_smp_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "qualified"
from = ["*u_smp_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_smp_fifo.overflow_request", "*u_smp_fifo.overflow_acknowledge"]
reason = "overflow count toggle handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_smp_fifo.overflow_held"]
reason = "overflow count, held while its toggle request crosses"

# timebase settings and 1PPS tag
[[crossing]]
scheme = "synchroniser"
from = ["*u_smp_frontend.load_toggle", "*u_smp_frontend.tag_toggle"]
reason = "timebase load and tag toggles"

[[crossing]]
scheme = "qualified"
from = ["*.epoch_words", "*.epochs_per_sec", "*.strobe_words"]
reason = "timebase settings, held in the register file and copied on the synchronized load toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_smp_frontend.held_valid", "*u_smp_frontend.held_double", "*u_smp_frontend.held_offset"]
reason = "1PPS tag, held and taken on the synchronized tag toggle"

# host interface
[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave.frame_toggle", "*u_host_if.answer_toggle"]
reason = "SPI frame and answer toggles"

[[crossing]]
scheme = "qualified"
from = ["*u_host_if.frame_write", "*u_host_if.frame_addr", "*u_host_if.frame_wdata"]
reason = "SPI frame, held from its last edge and taken on the synchronized frame toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_host_if.answer_data"]
reason = "read data, held until the frame ends and taken on the synchronized answer toggle"

# soft resets
[[crossing]]
scheme = "synchroniser"
from = ["*u_reset_ctrl.crossing_request", "*.ctrl_smp_reset", "*u_reset_ctrl.core_reset_alone", "*u_reset_ctrl.smp_running", "*u_reset_ctrl.smp_crossing_request"]
reason = "soft reset requests and acknowledges between the core and sample domains"

[[timing.clock]]
name = "test_mode_gate"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

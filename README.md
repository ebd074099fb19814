# RAINDROP-TTR

RAINDROP-TTR is the baseband of a common-view GNSS time-transfer receiver in
IHP SG13G2. It takes 2-bit IF samples of the L1/E1 and L5/E5a bands from an RF
front end at 70 Mwords/s, tracks one satellite per channel on both bands with
carrier and code loops closed every epoch, forms ionosphere-free,
Hatch-smoothed code, subtracts the host's modeled range and the station 1PPS
tag each second, and fits a quadratic over each 780 s track. The host reads
results over SPI. The core runs at 140 MHz; the chip has six hardened copies of
the `channel` partition, eight SRAMs (a 256x16 code memory in each channel
and two 64x64 engine memories) and a 56-pad ring.

![frozen chip, routed](runs/raindrop_routed.png)

The picture is release 1.0's frozen chip from run 59, routed, sealed and
filled (six channels as hardened blocks, the two engine SRAMs in the spine,
the 56-pad ring), reduced in size.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## State

Commit 4931a22 mends four faults at the chip's ports, in top-level units that
every chip shares (`obs_engine`, `smp_frontend`, `reset_ctrl`), and the
floorplan now places the pads in the order of the specification's pinout
table; the bonding list carries each package pin and is checked against that
table. Each fault has a test that fails before the mend
(`runs/top-mends.rst`). Every chip was then laid out again from synthesis,
each release in a fresh clone with an empty build folder and the folder of
locked limits beside it: run 59 (release 1.0), run 60 (release 1.1), run 61
(release 1.2's base) and run 62 (its metal-only revision). Their layout
stages ran at ca72990 (run 60's from its global route on at 0ffba6e, which
adds the derivative's repair rounds). The clones were then brought to
46bb0e0, which
changes no input of a layout stage that had run, and the remaining steps of
each release's make target ran one by one, every sign-off run starting once
its level was built. The channels contain none of the changed units, and
the hand-off files of `channel` and `channel8_spare` equal those of the
channels before the mends.

Figures in this file come from runs 59 to 62. The layouts and sign-off runs
before the mends (runs 1 to 58 in `runs/index.rst`, and the records in
`runs/`) no longer describe the RTL.

**The design is not signed off.**

| chip | run | sign-off | own checks | hand-off |
|---|---|---|---|---|
| `channel` (release 1.0) | 59 | SIGNOFF PASS, 28 checks; setup +0.445 ns, hold +0.070 ns, the figures of run 28 | scan 1,737 flops | built; its 12 files equal the list before the mends |
| `raindrop` (release 1.0) | 59 | SIGNOFF FAIL: 28 pass; `electrical` fails on one pin (304.5 fF against 300 fF at `place8934/X`), `routing` open on the tool row; setup +0.284 ns, hold +0.073 ns, IR 0.63%, DRC and LVS pass | all pass: 4 chains of 3,686 flops, flat timing, smp_clk 1.203 to 1.247 ns (skew 0.044 ns), utilization 52.17%, EM 37.3%, signal layers | built (views, bonding list with package pins); 12 files differ from the list before the mends, which stays |
| `channel_eco`, `raindrop_eco` (release 1.0) | 59, stopped | not run on the mended RTL | not run | not built |
| `channel8` (release 1.1) | 60 | SIGNOFF PASS, 28 checks; setup +0.086 ns, hold +0.078 ns, the figures of run 45 | not run | not built |
| `raindrop8` (release 1.1) | 60, stopped | not run: the run stopped in the post-route ECO (routed clean, setup repaired to +0.120 ns) | not run | not built |
| `channel8_spare` (release 1.2) | 61 | SIGNOFF PASS, 28 checks; setup +0.040 ns, hold +0.070 ns | not run | built; its 12 files equal release 1.2's list before the mends |
| `raindrop8_spare` (release 1.2) | 61 | not finished at the landing: 17 checks had passed (`electrical`, `slack`, `corners`, `crossings`, `clocks` among them) and `routing` was open on the tool row; no verdict | not run | built from a run of the `parasitics` check alone; 25 files listed anew in `runs/release-1.2-base.sha256` |
| `raindrop8_metal` (release 1.2) | 62 | not finished at the landing: 9 checks had passed (`frozen` and `lvs` among them); no verdict | not run | not built |

The runs had to share one machine within this landing, so two were stopped
before sign-off: release 1.0's E1C revision in its channel edit stage, and
release 1.1's chip in its post-route ECO stage. Neither is signed off on the
mended RTL.

Open:

* `raindrop:electrical` (release 1.0's frozen chip, run 59): one pin over
  the capacitance limit, 304.5 fF against 300 fF at `place8934/X` (a
  `buf_1` on `cfg_wdata[41]` to channels 4 and 5) in both modes at the slow
  corner. The post-route ECO repairs capacitance with a 10% margin on the
  flow's nominal extraction, and sign-off's slow corner takes the wires at
  1.12 times it. The mend and a new run are not done.
* Release 1.0's E1C revision and release 1.1's chip were stopped before
  sign-off (rows `channel_eco:*`, `raindrop_eco:*` and `raindrop8:*` in
  `signoff/pending`); their last sign-off runs (runs 28 and 45) are of the
  chips before the mends.
* Release 1.2's two chips: their sign-off runs were not finished at this
  landing, and their own checks, own gate-level runs (`make spare-gates`,
  `make metal-gates`), second hand-off comparison and the revision's hand-off
  and mask list were not run.
* `runs/release-1.0.sha256` and `runs/release-1.1.sha256` list the hand-off
  of the chips before the mends, so `make signoff` and `make derivative`
  fail their last comparison until complete runs write new lists. Against
  them, run 59's frozen hand-off differs in the top's 12 files, and its
  channel's 12 files are equal.
* `raindrop:routing`, `raindrop8_spare:routing` and `raindrop8_metal:routing`
  are the tool row of release 1.0: sign-off counts the 28 signal ports on the
  kit's bond pads (TopMetal2) as nets above Metal5, while no signal wire is
  routed above Metal5 (own check `make signal-layers` stands in). The locked
  `top_layer` limit, which counts ports, misstates the requirement that puts
  pad straps on the top metals.
* `raindrop8_metal:gatesim:synth/test=workload` stays a tool row (class 6 in
  `runs/spare.rst`) until a sign-off run of the mended revision shows
  otherwise.
* Two mutants survive at the top of run 59 (`cfg_read_chan[2]` stuck at 0 in
  `raindrop_core.sv`, an inverted `pass_busy && phase == 3'd3` in
  `track_engine.sv`); the check passes with them, and no test was added.
* CI (`make test`) takes about 25 minutes on an idle machine against the 20
  that it aims at. At fc83eb3 in a fresh clone, beside the runs above, its 11
  steps passed (`bonding` and `bonding-test` among them) in 58 minutes.

## Release 1.0

Release 1.0 is the frozen six-channel chip (`channel`, `raindrop`) and its
E1C pilot revision (`channel_eco`, `raindrop_eco`), built as an ECO on the
frozen databases: `eco/rtl.patch` and `eco/tb.patch` patch a copy of the
RTL and bench in `build/eco/tree`, and `flow/scripts/e1c_edit.tcl` and
`e1c_repair.tcl` place and route the added logic in the frozen routed
channel; the revised chip keeps the frozen top layout with the revised
channel in place. `make signoff` builds both chips from a checkout, signs
off all four levels, runs the own checks and the hand-off, and compares the
hand-off with `runs/release-1.0.sha256`. That list holds the checksums of
the chips before the mends (run 44), so the comparison fails on the mended
chips until a complete run writes a new list with `make handoff-sums`.
`runs/eco-e1c.rst` records the ECO's method and `runs/release-1.0.rst` the
release before the mends.

## Release 1.1: eight-channel derivative

Release 1.1 is the chip that the requirements plan: eight channels, sixteen
correlators and ten SRAMs, with the E1C secondary code in the channel's
source, in an outline of its own (channel 498.72 x 767.34 um, die 2,816 um
square). Its levels are `channel8` and `raindrop8`. `make derivative` builds
both in a tree under `build/derivative`, made from the released RTL by the
E1C patches and `derivative/rtl.patch` and `derivative/tb.patch`, signs
them off, runs the own checks and the hand-off and compares it with
`runs/release-1.1.sha256` (the list of the chip before the mends, run 45).
Its global-route stage adds two rounds of setup repair on the legalized
design (`derivative/global_route.tcl`), which run 60 needed with the mends.
The specification's section "Eight-channel derivative" gives its sizes,
outlines, bus depths and chains, and `runs/derivative.rst` its runs before
the mends.

## Release 1.2: spare cells and a metal-only revision

Release 1.2 is a base of the eight-channel chip with spare cells in both
levels (`channel8_spare`, `raindrop8_spare`) and its first metal-only
revision (`raindrop8_metal`), which adds `CTRL.IRQ_LOW`, a selectable
polarity of `irq`, in spare cells and changes only metal and via masks. The
specification's section "Spare cells and metal-only revisions (release 1.2)"
gives the groups, outlines, grid, closure margin and the revision's method,
`doc/interface.rst` the bit, and `runs/spare.rst` the method's runs and
misses by class before the mends.

`make spare` builds the base from a checkout (sources in `build/spare/tree`,
made from the released RTL by release 1.1's patches), signs off both levels,
runs the own checks and the hand-off and compares the hand-off with
`runs/release-1.2-base.sha256`, the base's 25 hand-off checksums, written by
`make spare-sums` at the base's freeze (run 61). `make metal` makes the
revision on the base's final database once that comparison passes:
`spare/metal_edit.tcl` takes spare cells of one group into use by the edit
list `spare/irq_edit.tcl`, and `spare/metal_route.py` routes the changed
nets alone with every other signal net's wires and patches held; a group
whose nets keep route markers gives way to the next nearest. The revision's
tree (`build/spare/metal/tree`, patched by `spare/irq_rtl.patch` and
`spare/irq_tb.patch`) then runs the release's final, stream, seal ring and
fill steps, sign-off, own checks and hand-off, and `make metal-masks` lists
the layers that differ from the base's GDS (`spare/masks.py`; only metal
and via layers may). `make spare-pictures` and `make metal-picture` draw the
pictures in `runs/`.

![spare base, routed](runs/raindrop8_spare_routed.png)

The picture is `raindrop8_spare` of run 61, routed, sealed and filled (two
rows of four channels about the spine, the engine SRAMs offset along it,
pad ring), reduced in size.

## RTL freeze

The RTL was frozen at commit 9643c5a; the bench,
constraints and flow go on changing. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here. The die and core
outline derived from the frozen netlists is in the Floorplan section of the
specification, and the floorplan script keeps it for later changes.

| commit | change | reason |
|---|---|---|
| 33ee7cd | host register read in two held steps, one `core_clk` cycle more before the answer (`doc/interface.rst`) | run 13 setup -1.137 ns from the request address through the flat read mux to `answer_data` |
| 33ee7cd | channel scan chains wired in the RTL, upper to lower channel of each column | run 13 equivalence: the channels' `scan_in` pins rewired by the flow |
| 33ee7cd | dot product: bit 48 of the third held row, a constant 1, no longer held | run 13 rtl check: synthesis replaced that register by its constant |
| 4931a22 | residual limited from the low 48 bits of S - `MODEL` - tag; timebase-load and 1PPS-tag crossings cleared by `rst_n` alone; `SMP_RESET` released while `CORE_RESET` is held (`obs_engine`, `smp_frontend`, `reset_ctrl`) | bench runs `residual_wrap`, `core_timebase`, `core_tag` and `smp_release` fail on the RTL before it (`runs/top-mends.rst`) |

## Targets and measured results

Figures are sign-off's or the own checks', at the specification's
uncertainties with 5% derates and extracted parasitics, from run 59 (the
frozen chip of release 1.0 with the mends). No other chip has a finished
sign-off run on the mended RTL at this landing. `runs/index.rst` lists every
run, and `runs/top-mends.rst` records runs 59 to 62.

| target | specification | frozen chip, run 59 | state |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top +0.284 ns (slow corner) | met |
| hold, slow and fast corners | no violation | channel +0.070 ns; top +0.073 ns (fast) | met |
| strobe against strobe_clk | 6.4 ns output delay, 10 pF | setup +4.058 ns, hold +1.510 ns (slow); setup +6.137 ns, hold +0.291 ns (fast) (flow's final report) | met |
| sustained sample rate, FIFO overflows | 99.9% at least, 0 | 100%, 0 (`bench_sample_rate_pct`, `bench_fifo_overflows`) | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, matched by the model bit for bit | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.203 to 1.247 ns, skew 0.044 ns (slow) | met |
| starting utilization | 52%, square core | 52.17%, core 1,866.24 x 1,867.32 um | met |
| die | core-limited with seal ring and fill | 2,578 um square; sealed and filled, DRC passes | met |
| signal layers | Metal1 to Metal5 | wires on Metal1 to Metal5 only (own check); ports on the bond pads' TopMetal2 | tool row open |
| slew, capacitance, fanout | Liberty limits | one pin over: 304.5 fF against 300 fF at `place8934/X` (slow corner) | missed |
| static IR drop | 3% (1% channel, 2% top) | channel 0.060%, top 0.628% | met |
| DC electromigration | technology limits | 11.6% (channel), 37.3% (top) of the limit | met |
| power, workload | none set | 116.9 mW: six channels of 11.29 mW (typical corner) | measured |
| cells | about 31,000 (ceilings 20,000 a channel, 44,000 top) | 25,919 top + 6 x 10,952 channel (synthesized) | within the ceilings |

## Use

    make test          # continuous integration (what .ci/run calls)
    make bench         # signoff run --only lock,design,bench on the top
    make place         # synthesis, floorplan, power grid and placement of both levels
    make bonding       # bonding list of the 56 package pins, checked against the pinout table
    make bonding-test  # the bonding script failing on a table with two pins swapped (CI)
    make final-channel fill-channel views-channel   # routed, filled channel and its views
    make final-raindrop fill-raindrop               # routed top, seal ring and fill
    make own-checks    # scan shift, flat timing, smp_clk tree, utilization, current density, signal layers
    make handoff       # hand-off views of both levels in build/handoff/
    make eco           # the E1C pilot revision on the frozen databases, in build/eco/tree
    make revision-mutants   # the revision's bench, coverage and mutants on its patched RTL
    make signoff       # every level to GDS, sign-off runs, own checks and hand-off, then the revision (hours)
    make handoff-compare    # holds a rebuild's hand-off files to release 1.0's checksums
    make derivative-bench   # the eight-channel derivative's bench (CI)
    make derivative-depth   # its register, contention and tracking runs with each bus one stage deeper
    make derivative    # the derivative's levels to GDS, sign-off runs, own checks and hand-off (hours)
    make spare         # release 1.2's base with spare cells: levels, sign-off, own checks, hand-off (hours)
    make metal         # its metal-only revision on the base's final database, sign-off, hand-off, mask list
    make metal-bench   # the revision's bench (CI); make metal-mutants adds coverage and mutants
    make masks-test    # the mask list's own test (CI)
    make spare-gates metal-gates   # both chips' netlists through every bench run from random starts, initial edges on
    make gates-test    # that check failing on a netlist with a channel's reset pin tied high
    make spare-pictures metal-picture   # the release 1.2 pictures in runs/ (ImageMagick)

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

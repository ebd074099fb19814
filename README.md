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

The picture is release 1.0's frozen chip from run 76, routed, sealed and
filled (six channels as hardened blocks, the two engine SRAMs in the spine,
the 56-pad ring), reduced in size.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## State

**The design is not signed off.** No top level gives SIGNOFF PASS:
`routing` stays open on a tool row at every top, and `gatesim` on tool rows
at the eight-channel chip, the spare base and the metal-only revision. Every channel gives
SIGNOFF PASS, and every own check passes on every chip (the revision's gate-level runs on its final netlist had not ended at this landing).

Every chip is laid out on the top grid whose TopMetal2 ring and strap pairs
stand 5 um apart (kit rule TM2.bR), each release from an empty build folder
in a fresh clone: release 1.0 in run 76, release 1.1 in run 77 and release
1.2's base in run 78 up to detailed routing. At add982e the post-route ECO
of every top repairs the clock gates' enable checks first and takes the
strobe nets into its antenna repair; releases 1.0 and 1.1 need neither, and
their ECO stages, run again there, wrote their databases byte for byte as
before (run 79). Release 1.2's base went on from its ECO stage at add982e
(run 80), and its metal-only revision was made on that base at 9fac625
(run 81). Each hand-off list in `runs/` is written from these runs, and the
figures below come from them; `runs/index.rst` lists every run and
`runs/grid-spacing.rst` records runs 76 to 81. Every ECO step and grid
addition in the tree acts on at least one of these layouts (capacitance
buffers at the frozen chip and the base, slew buffers and the SRAM slew
margin at the eight-channel chip, the scan inputs' delay cells and the
clock gates' enable repair at the base, strap extensions at both
eight-channel chips and joined gaps at the base), so none stands outside
the build.

| chip | run | sign-off | own checks | hand-off |
|---|---|---|---|---|
| `channel` (release 1.0) | 76 | SIGNOFF PASS, 28 checks; setup +0.445 ns, hold +0.070 ns | scan, 1 chain of 1,737 flops | built |
| `raindrop` (release 1.0) | 76 | SIGNOFF OPEN: 29 pass, `routing` open on the tool row; setup +0.199 ns, hold +0.071 ns, IR 0.63%, 116.9 mW; TM2.bR 0 markers (scratch script) | all pass: 4 chains of 3,686 flops, flat timing (setup +0.199 ns, hold +0.064 ns), smp_clk 1.207 to 1.254 ns (skew 0.047 ns), utilization 52.17%, EM 37.3%, signal layers | built, with the bonding list; equals `runs/release-1.0.sha256` (50 files) |
| `channel_eco` (release 1.0) | 76 | SIGNOFF PASS, 30 checks (`frozen`, `goals` among them); setup +0.057 ns, hold +0.068 ns | scan, 1 chain of 1,790 flops | built |
| `raindrop_eco` (release 1.0) | 76 | SIGNOFF OPEN: 30 pass, `routing` open on the tool row; setup +0.199 ns, hold +0.071 ns, IR 0.64%; TM2.bR 0 markers (scratch script) | all pass: chains of 3,686 to 3,792 flops, flat timing (setup +0.057 ns), EM 38.2% | built; equals the list |
| `channel8` (release 1.1) | 77 | SIGNOFF PASS, 28 checks; setup +0.086 ns, hold +0.078 ns | scan, 1 chain of 1,790 flops | built |
| `raindrop8` (release 1.1) | 77, 79 | SIGNOFF OPEN: 28 pass, `routing` and `gatesim` open on tool rows; setup +0.231 ns, hold +0.078 ns, IR 0.84%, 141.9 mW; TM2.bR 0 markers (scratch script) | all pass: 4 chains of 4,663 to 4,665 flops, flat timing (setup +0.082 ns, hold +0.074 ns), smp_clk 1.135 to 1.306 ns (skew 0.171 ns), utilization 51.93%, EM 29.7%, signal layers; gate-level runs 69 of 69 on each netlist | built; `runs/release-1.1.sha256` written from it (25 files, the top's 9 new) |
| `channel8_spare` (release 1.2) | 78 | SIGNOFF PASS, 28 checks; setup +0.040 ns, hold +0.070 ns | scan, 1 chain of 1,806 flops | built |
| `raindrop8_spare` (release 1.2) | 80 | SIGNOFF OPEN: 28 pass, `routing` and `gatesim` open on tool rows; setup +0.005 ns, hold +0.071 ns, IR 0.75%, 143.8 mW; TM2.bR 0 markers (scratch script) | all pass: 4 chains of 4,707 to 4,709 flops, flat timing (setup +0.005 ns, hold +0.058 ns), smp_clk 1.149 to 1.329 ns (skew 0.181 ns), utilization 51.97%, EM 46.9%, signal layers; gate-level runs 69 of 69 on each netlist | built; `runs/release-1.2-base.sha256` written from it (25 files, the top's 9 new) |
| `raindrop8_metal` (release 1.2) | 81 | SIGNOFF OPEN: 29 pass (`frozen` and `goals` among them, 20 nets rerouted), `routing` and `gatesim` open on tool rows; setup +0.003 ns, hold +0.071 ns; TM2.bR 0 markers (scratch script) | all pass: flat timing (setup +0.003 ns, hold +0.058 ns), chains of 4,707 to 4,709 flops, EM 46.9%; gate-level runs 65 of 65 on the synthesized netlist (the final netlist's runs had not ended at this landing) | built; spare_g19 with 8 cells (spare_g11 left 1 marker and 1 antenna net); mask list: only metal and via layers differ from the base |

Open:

* `raindrop:routing`, `raindrop_eco:routing`, `raindrop8:routing`,
  `raindrop8_spare:routing` and `raindrop8_metal:routing` are the tool row
  of every top: sign-off counts the 28 signal ports on the kit's bond pads
  (TopMetal2) as nets above Metal5, while no signal wire is routed above
  Metal5 (own check `make signal-layers` stands in). The locked `top_layer`
  limit, which counts ports, misstates the requirement that puts pad straps
  on the top metals. Runs 76 to 81 tried the row again with signoff 1.6d,
  with the same result.
* `raindrop8:gatesim:final/test=workload`,
  `raindrop8_spare:gatesim:final/test=workload` and
  `raindrop8_metal:gatesim:synth/test=workload` are tool rows: sign-off's
  gate-level runs start the hardened channels, which it runs from their RTL,
  in Verilator's two-state random state, where a channel reset that is low
  from time 0 gives no falling edge and leaves flip-flops on gated clocks at
  their random start (channel 4's `EPOCH_COUNT` at 24,242 and channel 6's at
  14,495 against the model's 52). Sign-off's own builds of the final
  netlists of runs 77 and 80, made again with Verilator's
  `--x-initial-edge` as the only change, pass the seeds that failed; `make
  derivative-gates`, `make spare-gates` and `make metal-gates` stand in.
* Two mutants survive at the six-channel tops of run 67 (`cfg_read_chan[2]`
  stuck at 0 in `raindrop_core.sv`, an inverted `pass_busy && phase ==
  3'd3` in `track_engine.sv`); the check passes with them, and the
  eight-channel tops kill every mutant drawn. Neither can change what the
  ports show, by the arguments in `runs/top-mends.rst`, which rest on
  reading the RTL and on bench runs, not on a proof; no test was added.
* Release 1.2's base closes at +0.005 ns of setup (run 80, `dmp_rdata[22]`,
  whose path holds a hold-delay cell and an `a22oi_1` that has one size),
  not at the plan's 0.1 ns kept for later metal-only revisions; the
  post-route repair worked to 0.3 ns in its own view, and the rerouted,
  extracted wires took the rest. A later revision that loads that path has
  no setup to spend there.
* Sign-off's `drc` check does not report TM2.bR, and no script of the
  project checks it; the figures above come from a scratch KLayout script,
  outside the repository, that CI does not run (`runs/grid-spacing.rst`).
* The stages of release 1.2's base up to detailed routing come from run 78
  at f954719; the later commits change no input of those stages, so a build
  from an empty folder at the present commit runs them again with the same
  inputs, but no such build was run.
* CI (`make test`) takes more than the 20 minutes that it aims at: at
  28c02c0, in a fresh clone with an empty home folder and beside two
  sign-off runs, its 11 steps passed in 37 minutes (2,230 s); the later
  commits change the run records, the README and the pending list only.

## Release 1.0

Release 1.0 is the frozen six-channel chip (`channel`, `raindrop`) and its
E1C pilot revision (`channel_eco`, `raindrop_eco`), built as an ECO on the
frozen databases: `eco/rtl.patch` and `eco/tb.patch` patch a copy of the
RTL and bench in `build/eco/tree`, and `flow/scripts/e1c_edit.tcl` and
`e1c_repair.tcl` place and route the added logic in the frozen routed
channel; the revised chip keeps the frozen top layout with the revised
channel in place. `make signoff` builds both chips from a checkout, signs
off all four levels, runs the own checks and the hand-off, and compares the
hand-off with `runs/release-1.0.sha256`, the list that `make handoff-sums`
wrote from run 76. `runs/eco-e1c.rst` records the ECO's method and
`runs/release-1.0.rst` the release before the mends.

## Release 1.1: eight-channel derivative

Release 1.1 is the chip that the requirements plan: eight channels, sixteen
correlators and ten SRAMs, with the E1C secondary code in the channel's
source, in an outline of its own (channel 498.72 x 767.34 um, die 2,816 um
square). Its levels are `channel8` and `raindrop8`. `make derivative` builds
both in a tree under `build/derivative`, made from the released RTL by the
E1C patches and `derivative/rtl.patch` and `derivative/tb.patch`, signs
them off, runs the own checks and the hand-off and compares it with
`runs/release-1.1.sha256`, written by `make derivative-sums` from runs 77 and 79.
Its global-route stage adds two rounds of setup repair on the legalized
design (`derivative/global_route.tcl`), and its post-route ECO reads
`derivative/eco_closure.tcl`: a setup margin of 0.25 ns and a slew margin
of 10% at the engine SRAMs' inputs.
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
made from the released RTL by release 1.1's patches), with the closure
margins of `spare/closure.tcl` and `spare/eco_closure.tcl` (the latter also
makes delay cells on a scan input's path buffers where the channel views
hide a flat setup miss, as the specification's section "Closure margin"
gives), signs off both levels,
runs the own checks and the hand-off and compares the hand-off with
`runs/release-1.2-base.sha256`, the base's 25 hand-off checksums, written by
`make spare-sums` from run 80. `make metal` makes the
revision on the base's final database once that comparison passes:
`spare/metal_edit.tcl` takes spare cells of one group into use by the edit
list `spare/irq_edit.tcl`, and `spare/metal_route.py` routes the changed
nets alone with every other signal net's wires and patches held; a group
whose nets keep route markers or a net over the antenna ratio gives way to
the next nearest. The revision's
tree (`build/spare/metal/tree`, patched by `spare/irq_rtl.patch` and
`spare/irq_tb.patch`) then runs the release's final, stream, seal ring and
fill steps, sign-off, own checks and hand-off, and `make metal-masks` lists
the layers that differ from the base's GDS (`spare/masks.py`; only metal
and via layers may). `make spare-pictures` and `make metal-picture` draw the
pictures in `runs/`.

![spare base, routed](runs/raindrop8_spare_routed.png)

The picture is `raindrop8_spare` of run 80, routed, sealed and filled (two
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
uncertainties with 5% derates and extracted parasitics, from run 76 (the
frozen chip of release 1.0). The State table above gives the other chips'
figures, `runs/index.rst` lists every run, `runs/top-mends.rst` records
runs 59 to 75 and `runs/grid-spacing.rst` runs 76 to 81.

| target | specification | frozen chip, run 76 | state |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top +0.199 ns (slow corner) | met |
| hold, slow and fast corners | no violation | channel +0.070 ns; top +0.071 ns (fast) | met |
| strobe against strobe_clk | 6.4 ns output delay, 10 pF | setup +4.071 ns, hold +1.499 ns (slow); setup +6.140 ns, hold +0.289 ns (fast) (flow's final report) | met |
| sustained sample rate, FIFO overflows | 99.9% at least, 0 | 100%, 0 (`bench_sample_rate_pct`, `bench_fifo_overflows`) | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, matched by the model bit for bit | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.207 to 1.254 ns, skew 0.047 ns (slow) | met |
| starting utilization | 52%, square core | 52.17%, core 1,866.24 x 1,867.32 um | met |
| die | core-limited with seal ring and fill | 2,578 um square; sealed and filled, DRC passes; TM2.bR 0 markers (scratch script) | met |
| signal layers | Metal1 to Metal5 | wires on Metal1 to Metal5 only (own check); ports on the bond pads' TopMetal2 | tool row open |
| slew, capacitance, fanout | Liberty limits | no pin over (`electrical`, 19 items) | met |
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
    make derivative-gates spare-gates metal-gates   # each eight-channel chip's netlists through every bench run from random starts, initial edges on
    make gates-test    # that check failing on a netlist with a channel's reset pin tied high
    make spare-pictures metal-picture   # the release 1.2 pictures in runs/ (ImageMagick)

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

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

Commit 4931a22 mends four faults at the chip's ports, in top-level units that
every chip shares (`obs_engine`, `smp_frontend`, `reset_ctrl`), and the
floorplan now places the pads in the order of the specification's pinout
table; the bonding list carries each package pin and is checked against that
table. Each fault has a test that fails before the mend
(`runs/top-mends.rst`). The top's post-route ECO now also buffers the
capacitance misses that the extracted wires leave, and the eight-channel
chips repair setup with a margin for the nets that the ECO reroutes.

Every chip was then built again from an empty build folder, each release in
a fresh clone with the folder of locked limits beside it, at c278002: run
67 (release 1.0 with its E1C revision), run 68 (release 1.1), run 69
(release 1.2's base) and run 70 (its metal-only revision). Run 68's chip
went on from its post-route ECO at 21c8adb, which gives the eight-channel
chip a slew margin at the engine SRAMs' inputs, after its first sign-off
run found one of them 0.1 ps over its limit.

Release 1.2's base then went on from its post-route ECO at 156bb6a (run
72), which makes delay cells on a scan input's path buffers where the
channel views hide a flat setup miss, and its revision was made again on
that base at ce35db6 (run 74), whose edit list gives the group's diode to
the new net into `irq_core`. Releases 1.0 and 1.1 leave the new ECO step
off: in the clones of runs 67 and 68 their ECO stages ran again at 156bb6a
and wrote the same databases, their bonding lists were made again at
ce35db6, and the hand-offs equal their committed lists byte for byte (run
75).

Commit f954719 spaces the VDD and VSS lines of the top's core ring and
TopMetal2 straps 5 um apart (4 um before), as the kit's rule TM2.bR asks of
lines wider than 5 um; every top shares that grid. Sign-off's `drc` check
does not report the rule, so the layouts were checked with a scratch
KLayout script (`runs/grid-spacing.rst`): 33 markers on the old grid, none
on the new one. Each release was built again at f954719, with the bench of
7f82ab9. Release 1.0 (run 76) closes as before, and its hand-off list is
written anew. Release 1.1 (run 77) fails sign-off's `gatesim` on its final
netlist and its own current-density check, and release 1.2's base (run 78)
stops in its post-route ECO, so neither list was written again and both
still describe the layouts of runs 68 and 72, with the old grid. Commit
7f82ab9 also adds a bench check of the phase dump words at the arm mark.

Figures in this file come from run 76 for release 1.0 and from runs 68,
72 and 74 for releases 1.1 and 1.2 (the base's channel from run 69), whose
layouts have the old grid; the other runs in `runs/index.rst` and the
records in `runs/` describe earlier states.

**The design is not signed off.** No top level gives SIGNOFF PASS, since
`routing` stays open on the tool row below at every top, and `gatesim` on
another at the metal-only revision. Release 1.1's rebuild on the new grid
fails `gatesim` and one own check, and release 1.2's stops in its ECO (run
78). Every own check passes on release 1.0 (run 76).

| chip | run | sign-off | own checks | hand-off |
|---|---|---|---|---|
| `channel` (release 1.0) | 76 | SIGNOFF PASS, 28 checks; setup +0.445 ns, hold +0.070 ns | scan, 1 chain of 1,737 flops | built; its files unchanged in the new list |
| `raindrop` (release 1.0) | 76 | SIGNOFF OPEN: 29 pass, `routing` open on the tool row; setup +0.199 ns, hold +0.071 ns, IR 0.63%, 116.9 mW, DRC and LVS pass; TM2.bR 0 markers (scratch script) | all pass: 4 chains of 3,686 flops, flat timing (setup +0.199 ns, hold +0.064 ns), smp_clk 1.207 to 1.254 ns (skew 0.047 ns), utilization 52.17%, EM 37.3%, signal layers | built, with the bonding list; `runs/release-1.0.sha256` written from it (50 files, the tops' 18 new) |
| `channel_eco` (release 1.0) | 76 | SIGNOFF PASS, 30 checks (`frozen`, `goals` among them); setup +0.057 ns, hold +0.068 ns | scan, 1 chain of 1,790 flops | built |
| `raindrop_eco` (release 1.0) | 76 | SIGNOFF OPEN: 30 pass, `routing` open on the tool row; setup +0.199 ns, hold +0.071 ns, IR 0.64%; TM2.bR 0 markers (scratch script) | all pass: chains of 3,686 to 3,792 flops, flat timing (setup +0.057 ns), EM 38.2% | built; the hand-off equals the new list |
| `channel8` (release 1.1) | 68 | SIGNOFF PASS, 28 checks; setup +0.086 ns, hold +0.078 ns | scan, 1 chain of 1,790 flops | built; its 12 files equal the list before the mends |
| `raindrop8` (release 1.1) | 68 | SIGNOFF OPEN: 29 pass, `routing` open on the tool row; setup +0.193 ns, hold +0.066 ns, IR 0.84%, 141.9 mW | all pass: 4 chains of 4,663 to 4,665 flops, flat timing (setup +0.082 ns, hold +0.066 ns), smp_clk 1.136 to 1.307 ns (skew 0.171 ns), utilization 51.93%, EM 41.2%, signal layers | built; `runs/release-1.1.sha256` written from it (the top's 12 files new) |
| `channel8_spare` (release 1.2) | 69 | SIGNOFF PASS, 28 checks; setup +0.040 ns, hold +0.070 ns | scan, 1 chain of 1,806 flops | built; its 12 files equal release 1.2's list before the mends |
| `raindrop8_spare` (release 1.2) | 72 | SIGNOFF OPEN: 29 pass, `routing` open on the tool row; setup +0.113 ns, hold +0.074 ns, IR 0.76%, 143.8 mW | all pass: 4 chains of 4,707 to 4,709 flops, flat timing (setup +0.040 ns, `scan_in[1]` +0.307 ns, hold +0.058 ns), smp_clk skew 0.174 ns, utilization 51.97%, EM 47.0%, signal layers; gate-level runs 69 of 69 on each netlist | built; 25 files listed in `runs/release-1.2-base.sha256` (9 of the top's files new) |
| `raindrop8_metal` (release 1.2) | 74 | SIGNOFF OPEN: 29 pass (`frozen` and `goals` among them), `routing` and `gatesim` open on tool rows; setup +0.114 ns, hold +0.074 ns | all pass: flat timing (setup +0.040 ns), chains of 4,707 to 4,709 flops; gate-level runs 65 of 65 on each netlist | built; spare_g19 with 8 cells; mask list: only Metal1 to Metal5 and Via1 to Via4 differ from the base |

Open:

* `raindrop:routing`, `raindrop_eco:routing`, `raindrop8:routing`,
  `raindrop8_spare:routing` and `raindrop8_metal:routing` are the tool row
  of every top: sign-off counts the 28 signal ports on the kit's bond pads
  (TopMetal2) as nets above Metal5, while no signal wire is routed above
  Metal5 (own check `make signal-layers` stands in). The locked `top_layer`
  limit, which counts ports, misstates the requirement that puts pad straps
  on the top metals. Runs 67 to 74 tried the row again with signoff 1.6d,
  with the same result.
* `raindrop8_metal:gatesim:synth/test=workload` stays a tool row (class 6 in
  `runs/spare.rst`): seed 3 fails in the same way in runs 70 and 74 and in
  a run of that check alone on run 70's revision (channel 6's `EPOCH_COUNT`
  at 14,495 against the model's 52), and `make metal-gates` stands in.
* Two mutants survive at the six-channel tops of run 67 (`cfg_read_chan[2]`
  stuck at 0 in `raindrop_core.sv`, an inverted `pass_busy && phase ==
  3'd3` in `track_engine.sv`); the check passes with them, and the
  eight-channel tops kill every mutant drawn. Neither can
  change what the ports show, by the arguments in `runs/top-mends.rst`,
  which rest on reading the RTL and on bench runs, not on a proof; no test
  was added.
* Release 1.1 rebuilt on the new grid (run 77) fails sign-off: `gatesim`
  fails on the final netlist's workload run from seeds 1 and 3 (second arm,
  channel 4 dump word 2), and the own check `electromigration-raindrop`
  fails with 6 VDD current segments not found in the layout. Both stand in
  `signoff/pending` and are not diagnosed. Its committed list and the
  figures above are run 68's, with the old grid.
* Release 1.2's base stops at f954719 in its post-route ECO (run 78,
  ODB-0373 on the dont_touch net `strobe_core`), so `make spare` and `make
  metal` fail there; the row stands in `signoff/pending`. Its list and the
  figures above are runs 72 and 74's, with the old grid, which breaks
  TM2.bR.
* Sign-off's `drc` check does not report TM2.bR, and no script of the
  project checks it; the markers in `runs/grid-spacing.rst` come from a
  scratch KLayout script that CI does not run.
* CI (`make test`) takes more than the 20 minutes that it aims at. At
  cd6354d in a fresh clone with an empty home folder, on an idle machine,
  its 11 steps passed in 27 minutes (at ce35db6, beside runs 74 and 75, in
  30, and at 156bb6a, beside runs 72 to 75, in 34). At bf26794, which
  holds the new grid and bench, its 11 steps passed in 34 minutes (2,020 s)
  on an idle machine; the later commits change the pending list and the
  README only.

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
`runs/release-1.1.sha256`, written by `make derivative-sums` from run 68.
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
`make spare-sums` from run 72. `make metal` makes the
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

The picture is `raindrop8_spare` of run 72, routed, sealed and filled (two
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
runs 59 to 75 and `runs/grid-spacing.rst` runs 76 to 78.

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

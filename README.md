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

![revised chip](runs/raindrop_eco_routed.png)

The picture is the routed E1C revision of the chip from run 28 (six channels
as hardened blocks, the two engine SRAMs in the spine, pad ring), from `make
eco`, reduced in size. The frozen chip's top layout is the same.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## Release 1.0

Release 1.0 is the frozen chip and its E1C pilot revision, built as an ECO
on the frozen databases. Its figures come from run 28: `make signoff` at
commit e3b334e in a fresh clone with an empty build folder, which rebuilt
every level of both chips, ran sign-off, the own checks and the hand-off,
and ended with status 0 (`runs/release-1.0.rst`). Later commits change
documents, the wording of `signoff/pending`, and shared flow scripts for the
derivative: a tree-fanout split that finds nothing to split in release 1.0's
trees, and parameters (ECO setup margin, grid hook, route iterations) that
release 1.0 leaves at its values. Run 36 rebuilt the frozen chip unchanged
with the first two; run 44 covers the rest and was still running at this
commit.

**The design is not signed off.** Both channels are SIGNOFF PASS, and both
chips are SIGNOFF OPEN on one tool row, as below.

| configuration | run 28 | `signoff run --release` |
|---|---|---|
| `channel` | SIGNOFF PASS, 28 checks (27 and lock) | SIGNOFF PASS, 29 checks |
| `raindrop` | SIGNOFF OPEN: 29 checks pass (28 and lock), `routing` open (tool row) | SIGNOFF FAIL: 30 checks pass, `routing` fails |
| `channel_eco` | SIGNOFF PASS, 30 checks (29 and lock) | SIGNOFF PASS, 31 checks |
| `raindrop_eco` | SIGNOFF OPEN: 30 checks pass (29 and lock), `routing` open (tool row) | SIGNOFF FAIL: 31 checks pass, `routing` fails |

The counts include the `lock` check, which `signoff` makes only where the
folder of locked limits lies beside the checkout, as it did for run 28. A
clean checkout without it gives one check fewer at each level, with `lock`
not applicable: 27, 28, 29 and 29 checks (run 29 gave 27 and 28 for the
frozen levels).

The release runs read the databases of runs 22, 24 and 27, which run 28
rebuilt byte for byte.

Closed:

* Both channels signed off; every other sign-off check of both chips
  passes, including DRC and LVS with seal ring and fill, timing in every
  mode and corner, IR drop, bench, gate level, coverage and mutants.
* The ECO changes none of the 614 frozen cells that the goal counts
  (518 cells added), and the revised chip keeps the frozen top's netlist,
  outline, pins, placement and clock tree (`frozen` check).
* Every own check passes on both chips (scan shift, flat timing, smp_clk
  tree, utilization, electromigration, signal layers), and the hand-off
  views and bonding lists of both are built (`make handoff`, `make
  revision-handoff`).

Open:

* `raindrop:routing` and `raindrop_eco:routing` are tool rows: sign-off
  counts the 28 signal ports that stand on the kit's bond pads (TopMetal2)
  as signal nets above Metal5, while no signal wire is routed above Metal5
  (own check `make signal-layers` stands in). The locked `top_layer` limit,
  which counts ports, misstates the requirement that puts pad straps on the
  top metals. signoff 1.6d gives the same result. A release run allows no
  open item, so `--release` fails both chips on this row alone.

| item | state | where |
|---|---|---|
| specification, interface, arithmetic, review table | written | `doc/` |
| RTL of every unit at full size, `NUM_CHANNELS` = 6 | frozen at 9643c5a, three changes since (below) | `rtl/` |
| reference model and top-level bench, 17 runs at the top | all pass (runs 17 and 28) | `tb/` |
| gate-level runs from random starts | channel 24 of 24, top 24 of 24 (runs 16, 17 and 28) | sign-off |
| mutants | pass at both levels (runs 16 and 17); CI runs them | `make mutants` |
| coverage | passes at both levels (runs 16 and 17) | CI |
| channel: tree, routing, ECO, fill, GDS, views | setup +0.445 ns, hold +0.070 ns; DRC, LVS, antenna, IR pass | runs 16 and 28 |
| channel size | 10,952 synthesized cells against 20,000 | passes |
| top: scan, trees, routing, ECO, seal ring, fill | setup +0.048 ns, hold +0.054 ns; DRC and LVS pass | runs 18 and 28 |
| scan shift simulation | passes: channel 1,737 flops; top 4 chains of 3,684 to 3,686 | `make scan-shift`, run 28 |
| flat timing | passes: func setup +0.048 ns, hold +0.054 ns; shift hold +0.054 ns | `make flat-timing`, run 28 |
| smp_clk insertion and skew | passes: 1.095 to 1.253 ns, skew 0.158 ns (slow) | `make smp-clock`, run 28 |
| starting utilization | passes, 52.18% of the frozen core | `make utilization` |
| DC electromigration | passes: channel 11.6%, top 40.5% of the limit | `make electromigration`, run 28 |
| signal layers | passes: no routed signal wire above Metal5 at either level | `make signal-layers`, run 28 |
| hand-off views | `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, bonding list) | `doc/integration.rst` |
| E1C revision: bench, coverage, mutants on the patched RTL | pass at the channel (runs 24 and 28) and at the top (`make revision-mutants`, CI) | `eco/` |
| E1C revision of the channel | SIGNOFF PASS: setup +0.057 ns, hold +0.068 ns, 0 frozen cells changed | `make eco`, runs 24 and 28 |
| E1C revised chip | SIGNOFF OPEN: 30 checks pass, only the `routing` tool row open | runs 27 and 28 |
| E1C own checks and hand-off | pass: scan shift (channel 1,790 flops; top 4 chains of 3,684 to 3,792), flat timing, smp_clk, utilization, EM, signal layers; views and bonding list built | `make revision-own-checks revision-handoff`, run 28 |

## Release 1.1: eight-channel derivative (in progress)

Release 1.1 is the chip that the requirements plan: eight channels, sixteen
correlators and ten SRAMs, with the E1C secondary code in the channel's
source, in an outline of its own (channel 498.72 x 767.34 um, core 2,104.32 x
2,105.46 um at 51.95%, die 2,816 um square). Its levels are `channel8` and
`raindrop8`. `make derivative` builds both from a checkout, outside `make
signoff`, in a tree under `build/derivative` made from the released RTL by
the E1C patches and `derivative/rtl.patch` and `derivative/tb.patch`; release
1.0's sources stay as they are. The specification's section "Eight-channel
derivative" gives its sizes, outlines, bus depths and chains, and
`runs/derivative.rst` its runs.

![eight-channel chip, routed](runs/raindrop8_routed.png)

The picture is `raindrop8` routed, sealed and filled in run 43 (two rows of
four channels about the spine, the engine SRAMs offset along it, the grid's
TopMetal2 straps joined to the core ring, pad ring), reduced in size.

**Release 1.1 is not signed off, and `make derivative` has not yet been run
from a clean checkout to its end.** State at this commit:

| item | state | run |
|---|---|---|
| first synthesis | `channel8` 10,508 logic cells of 23,100; `raindrop8` top 23,816 of 56,000 | specification |
| bench on `raindrop8`, 12 runs and release 1.0's 6 extra runs | all pass; sample rate 100%, no FIFO overflow; 58 to 61 s against the 40 s that sign-off advises | `make derivative-bench`, CI; runs 35, 37, 43 |
| bus depths | release 1.0's depth kept; each depth raised by one passes the register, contention and tracking runs (9 of 9) | `make derivative-depth`, run in a clone at the committed patches |
| `channel8` sign-off | **SIGNOFF PASS, 28 checks**: setup +0.086 ns, hold +0.078 ns, 11.52 mW, IR 0.08%, bench, gate level, coverage, mutants, DRC, LVS; a clean `make derivative` gave the same figures and databases (27 checks, no lock folder beside it) | runs 37, 42 |
| `raindrop8` placed, trees, routed, ECO, seal ring, fill | four scan chains of 4,664 flops; no tree buffer over fanout 8; grid straps joined to the core ring (26 VDD, 42 VSS); detailed route clean; flow's final setup +0.034 ns, hold +0.016 ns | run 43 |
| `raindrop8` sign-off | SIGNOFF FAIL: 28 checks pass (levels, goals with the die-area goal, IR with VDD 0.63% and VSS 0.82%, LVS, bench, gate level, mutants, coverage, crossings, power 141.95 mW among them); setup +0.034 ns, hold +0.024 ns; **`drc` fails**: 780 TopMetal2 and TopVia2 markers where the grid's joins meet the pads' own ring connections (cause in `runs/derivative.rst`, class 5; `derivative/grid.tcl` now keeps the joins clear of those connections: 12 VDD and 26 VSS joins, no marker from the kit's TopVia2 and TopMetal2 tables on the grid stage, and on run 43's chip with the new joins sign-off's `ir` gives VDD 0.88% and VSS 0.84%, EM 91.3% (run 46); the chip is not yet rebuilt with it); `routing` open on release 1.0's tool row | run 43 |
| own checks on run 43's chip | all pass: scan shift through four chains of 4,664 flops, flat timing (setup +0.034 ns, hold +0.034 ns), smp_clk (1.236 to 1.322 ns, skew 0.087 ns), utilization 51.95%, EM 16.5% (`channel8`) and 51.5% (`raindrop8`), signal layers | `make derivative-own-checks`, run 43 |
| bonding list | built, the 56 pads in release 1.0's order on the larger die | runs 35, 43 |
| release runs | `channel8 --release`: SIGNOFF PASS, 29 checks; `raindrop8 --release` not run | run 39 |
| hand-off views, `make derivative` from a clean checkout | not run to the end: run 42 (clean, at 345f1c6) passed `channel8` and was stopped in the top's route, whose stubborn markers led to the route's iteration cap (class 4); run 45, a clean `make derivative` at 0436e52 with the grid fix, was building `channel8` at this commit | runs 42, 45 |
| release 1.0 rebuilt unchanged with the changed flow scripts | frozen chip: yes at 49f44c8 (run 36: all 25 hand-off files and the main databases equal run 29's); run 44, a clean `make signoff` at f302eda covering the grid hook and the route's iteration parameter, was signing off the frozen chip at this commit | runs 36, 44 |

## RTL freeze

The RTL is frozen at commit 9643c5a, the last change to `rtl/`; the bench,
constraints and flow go on changing. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here. The die and core
outline derived from the frozen netlists is in the Floorplan section of the
specification, and the floorplan script keeps it for later changes.

| commit | change | reason |
|---|---|---|
| 33ee7cd | host register read in two held steps, one `core_clk` cycle more before the answer (`doc/interface.rst`) | run 13 setup -1.137 ns from the request address through the flat read mux to `answer_data` |
| 33ee7cd | channel scan chains wired in the RTL, upper to lower channel of each column | run 13 equivalence: the channels' `scan_in` pins rewired by the flow |
| 33ee7cd | dot product: bit 48 of the third held row, a constant 1, no longer held | run 13 rtl check: synthesis replaced that register by its constant |

## Targets and measured results

Figures are sign-off's or the own checks', at the specification's
uncertainties with 5% derates and extracted parasitics. Both columns come
from run 28, `make signoff` at commit e3b334e from a clean clone, which
reproduced the frozen chip of runs 19 and 22 and the revision of runs 24 and
27 byte for byte. `runs/index.rst` lists every run.

| target | specification | frozen chip, run 28 | E1C revision, run 28 | state |
|---|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top +0.048 ns (slow corner) | channel +0.057 ns; top +0.048 ns | met |
| hold, slow and fast corners | no violation | channel +0.070 ns; top +0.054 ns | channel +0.068 ns; top +0.054 ns | met |
| strobe against strobe_clk | 6.4 ns output delay, 10 pF | setup +4.28 ns, hold +1.357 / +0.620 / +0.255 ns (slow, typ, fast) | setup +4.279 ns, hold +1.356 / +0.620 / +0.246 ns (flow's final report) | met |
| sustained sample rate | 99.9% at least | 100.000% (`bench_sample_rate_pct`) | 100% | bench passes |
| FIFO overflows in the workload | 0 | 0 (`bench_fifo_overflows`) | 0 | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, matched by the model bit for bit | unchanged | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.095 to 1.253 ns, skew 0.158 ns (slow) | 1.095 to 1.253 ns, skew 0.158 ns (slow) | met |
| starting utilization | 52%, square core | 52.18%, core 1,866.24 x 1,867.32 um | same floorplans | met |
| die | core-limited with seal ring and fill | 2,578 um square; sealed and filled, DRC passes | same top layout | met; chip DRC passes with the revised channel |
| signal layers | Metal1 to Metal5 | wires on Metal1 to Metal5 only; ports on the bond pads' TopMetal2 | wires on Metal1 to Metal5 only (own check); ports as frozen | tool row open |
| slew, capacitance, fanout | Liberty limits | within the limits at both levels | within the limits at both levels | met |
| static IR drop | 3% (1% channel, 2% top) | channel 0.06%, top 0.63% | channel 0.06%; top 0.64% | met |
| DC electromigration | technology limits | 11.6% (channel), 40.5% (top) of the limit | 12.7% (channel), 41.2% (top) of the limit | met |
| frozen cells changed by the ECO | under 5% (614 of 12,283) | -- | 0 (518 cells added) | met |
| power, workload | none set | 117.7 mW: six channels of 11.3 mW (typical corner) | channel 11.73 mW; chip 120.3 mW | measured |
| cells | about 31,000 (ceilings 20,000 a channel, 44,000 top) | 26,001 top + 6 x 10,952 channel (synthesized) | channel 11,531 synthesized (patched RTL) | within the ceilings |

## Use

    make test          # continuous integration (what .ci/run calls)
    make bench         # signoff run --only lock,design,bench on the top
    make place         # synthesis, floorplan, power grid and placement of both levels
    make bonding       # bonding list of the 56 pads, build/raindrop/bonding.csv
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

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

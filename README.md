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

![routed chip](runs/raindrop_routed.png)

The picture is the routed top level of run 17 (six channels as hardened
blocks, the two engine SRAMs in the spine, pad ring), from `make
image-raindrop`, reduced in size. The revised chip of run 24 has the same
top database, so the picture shows it too.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## Status

The design is not signed off, and release 1.0 is not made yet. The frozen
chip and the E1C pilot revision, built on it as an ECO, stand as below,
each with the run and commit that its figures come from.

* **Frozen chip, run 22**: `make signoff` at commit 10397a1 in a fresh
  checkout with an empty build folder, on a new machine, built both levels
  and gave `channel` **SIGNOFF PASS** (28 checks) and `raindrop` SIGNOFF
  OPEN, 29 checks passed and only the tool row below open; every own check
  passed and the hand-off views and bonding list were built. Every figure
  equals run 19's, a clean-checkout `make signoff` of commit 0e7062a. The
  run was stopped at the revision's edit, whose scripts were then changed.
* `raindrop:routing` is a tool row: sign-off counts the 28 signal ports that
  stand on the kit's bond pads (TopMetal2) as signal nets above Metal5,
  while the final database has no routed signal wire above Metal5 (own check
  `make signal-layers`). The locked `top_layer` limit, which counts ports,
  misstates the requirement that puts pad straps on the top metals.
* **E1C pilot revision, run 24** (`make eco` at commit e11ff39 on run 22's
  frozen databases, in the working checkout; see `doc/integration.rst`,
  section ECO flow, and `runs/eco-e1c.rst`): the revised channel
  `channel_eco` is **SIGNOFF PASS** (30 checks): setup +0.057 ns, hold
  +0.068 ns, no frozen cell moved, removed or resized (goal 0 of 614), 518
  cells added, equivalence against the resynthesized patched RTL, DRC, LVS,
  bench, gate level, coverage and mutants.
* **Revised chip, run 27** (commit 2477899, the same working checkout):
  `raindrop_eco` SIGNOFF OPEN, 30 checks passed and only the tool row
  `raindrop_eco:routing` open: setup +0.048 ns, hold +0.054 ns, the frozen
  check against the frozen top (netlist, outline, pins, pin order,
  placement, clock tree), the revised channel abstract, DRC and LVS of the
  chip with the revised channel, bench, gate level, coverage, mutants, IR.
  The revision's top is the frozen routed top with the revised channel
  abstract on each channel where it stands (`flow/scripts/e1c_top.tcl`);
  runs 25 and 26 failed on the way there (`runs/eco-e1c.rst`).
* The revision's own checks pass on runs 24, 25 and 27 (scan shift through the
  longer chains, flat timing, smp_clk, utilization, EM, signal layers), and
  its hand-off views and bonding list are built (`make revision-handoff`).
* `signoff run --release`: `channel` SIGNOFF PASS (29 checks, after run
  22); `channel_eco` SIGNOFF PASS (31 checks, after run 24); `raindrop` and `raindrop_eco` not run,
  since a release allows no open item and their tool row stands open.
* Not yet run: a clean-checkout `make signoff` that includes the revision
  (runs 24 to 27 reused run 22's frozen databases and run 23's edit
  database, whose inputs had not changed).

![revised channel](runs/channel_eco_routed.png)

The picture is the revised channel of run 24 (`make revision-channel`),
reduced in size; the added cells sit among the frozen logic.

| item | state | where |
|---|---|---|
| specification, interface, arithmetic, review table | written | `doc/` |
| RTL of every unit at full size, `NUM_CHANNELS` = 6 | frozen at 9643c5a, three changes since (below) | `rtl/` |
| reference model and top-level bench, 17 runs at the top | all pass (run 17) | `tb/` |
| gate-level runs from random starts | channel 24 of 24 (run 16); top 24 of 24 (run 17) | sign-off |
| mutants | pass at both levels (runs 16 and 17); CI runs them | `make mutants` |
| coverage | passes at both levels (runs 16 and 17) | CI |
| channel: tree, routing, ECO, fill, GDS, views | setup +0.445 ns, hold +0.070 ns; DRC, LVS, antenna, IR pass | run 16 |
| channel size | 10,952 synthesized cells against 20,000 | passes |
| top: scan, trees, routing, ECO, seal ring, fill | setup +0.048 ns, hold +0.066 ns; DRC and LVS pass | run 17 |
| scan shift simulation | passes: channel 1,737 flops; top 4 chains of 3,684 to 3,686 | `make scan-shift`, run 17 |
| flat timing | passes: func setup +0.048 ns, hold +0.064 ns; shift hold +0.064 ns | `make flat-timing`, run 17 |
| smp_clk insertion and skew | passes: 1.095 to 1.253 ns, skew 0.158 ns (slow) | `make smp-clock`, run 17 |
| starting utilization | passes, 52.18% of the frozen core | `make utilization` |
| DC electromigration | passes: channel 11.6%, top 40.5% of the limit | `make electromigration`, runs 16 and 17 |
| signal layers | passes: no routed signal wire above Metal5 at either level | `make signal-layers`, run 17 |
| hand-off views | `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, bonding list) | `doc/integration.rst` |
| E1C revision: bench, coverage, mutants on the patched RTL | pass at the channel (run 24) and at the top (`make revision-mutants`, CI) | `eco/` |
| E1C revision of the channel | SIGNOFF PASS: setup +0.057 ns, hold +0.068 ns, 0 frozen cells changed | `make eco`, run 24 |
| E1C revised chip | SIGNOFF OPEN: 30 checks pass, only the `routing` tool row open | run 27 |
| E1C own checks and hand-off | pass: scan shift (channel 1,790 flops; top 4 chains of 3,684 to 3,792), flat timing, smp_clk, utilization, EM, signal layers; views and bonding list built | `make revision-own-checks revision-handoff` |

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
uncertainties with 5% derates and extracted parasitics. The frozen chip's
come from run 22 (commit 10397a1), which reproduced runs 16 to 19 exactly;
the revision's from runs 24 (channel, commit e11ff39) and 27 (chip, commit 2477899), in the working checkout. `runs/index.rst` lists every
run.

| target | specification | frozen chip, run 22 | E1C revision, runs 24 and 27 | state |
|---|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top +0.048 ns (slow corner) | channel +0.057 ns; top +0.048 ns | met |
| hold, slow and fast corners | no violation | channel +0.070 ns; top +0.054 ns | channel +0.068 ns; top +0.054 ns | met |
| strobe against strobe_clk | 6.4 ns output delay, 10 pF | setup +4.28 ns, hold +1.357 / +0.620 / +0.255 ns (slow, typ, fast) | setup +4.279 ns, hold +1.356 / +0.620 / +0.246 ns (flow's final report) | met |
| sustained sample rate | 99.9% at least | 100.000% (`bench_sample_rate_pct`) | 100% | bench passes |
| FIFO overflows in the workload | 0 | 0 (`bench_fifo_overflows`) | 0 | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, matched by the model bit for bit | unchanged | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.095 to 1.253 ns, skew 0.158 ns (slow) | 1.095 to 1.253 ns, skew 0.158 ns (slow) | met |
| starting utilization | 52%, square core | 52.18%, core 1,866.24 x 1,867.32 um | same floorplans | met |
| die | core-limited with seal ring and fill | 2,578 um square; sealed and filled, DRC passes | same top layout | met; chip DRC passes with the revised channel (run 24) |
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

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

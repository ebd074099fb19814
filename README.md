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
image-raindrop`, reduced in size.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## Status

The design is not signed off, and release 1.0 is not made yet. The frozen
chip and the E1C pilot revision of the channel, built on it as an ECO,
stand as below, each with the run and commit that its figures come from.

* **Frozen chip, run 19**: one `make signoff` from a clean checkout of
  commit 0e7062a (empty build folder) rebuilt both levels bit for bit and
  gave `channel` **SIGNOFF PASS** (27 checks) and `raindrop` SIGNOFF OPEN,
  28 checks passed and only the tool row below open; every own check passed
  and the hand-off views and bonding list were built.
* `raindrop:routing` is a tool row: sign-off counts the 28 signal ports that
  stand on the kit's bond pads (TopMetal2) as signal nets above Metal5,
  while the final database has no routed signal wire above Metal5 (own check
  `make signal-layers`). The locked `top_layer` limit, which counts ports,
  misstates the requirement that puts pad straps on the top metals.
* **E1C pilot revision, run 20** (`make eco`, see `doc/integration.rst`,
  section ECO flow; built in the working build folder, not yet from a clean
  checkout): the edited channel passes equivalence against the
  resynthesized patched RTL, the frozen check (no frozen cell moved, removed
  or resized: goal 0 of 614), structure, crossings, bench, gate level, DRC,
  LVS, antenna, grid, power, IR and electrical checks, and **misses setup by
  1.122 ns** at the slow corner on the added logic's arm-index path and on
  the read-back terms into `read_data` (`channel_eco:slack` in
  `signoff/pending`; causes, the four edits and the next step in
  `runs/eco-e1c.rst`). Its coverage and mutants pass at the channel
  (after the configuration fix recorded there) and at the top, on the
  patched RTL (`make revision-mutants`).
* The revised chip (`signoff/raindrop_eco.toml`) has no valid run: run 21
  took a channel that make had rebuilt from the frozen floorplan, was
  stopped and is not counted, and the fault is fixed in `flow/eco.mk`. The
  revision's own checks, hand-off views and `signoff run --release` were not
  run. The frozen chip (run 19) is signed off but for the tool row; the
  revision is open.

![revised channel](runs/channel_eco_routed.png)

The picture is the revised channel of run 20 (`make revision-channel`),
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

Channel figures are sign-off's from run 16, top figures sign-off's or the own
checks' from run 17 (`runs/index.rst`); run 19, one clean `make signoff` of
commit 0e7062a, reproduced them exactly. The revision's figures are in
`runs/eco-e1c.rst` (run 20). All are at the specification's
uncertainties with 5% derates and extracted parasitics.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top +0.048 ns (slow corner) | met |
| hold, slow and fast corners | no violation | channel +0.070 ns; top +0.054 ns in both modes (run 18) | met |
| strobe against strobe_clk | 6.4 ns output delay, 10 pF | setup +4.28 ns, hold +1.357 / +0.620 / +0.255 ns (slow, typ, fast) | met |
| sustained sample rate | 99.9% at least | 100.000% (`bench_sample_rate_pct`) | bench passes |
| FIFO overflows in the workload | 0 | 0 (`bench_fifo_overflows`) | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, specified and matched by the model bit for bit | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.095 to 1.253 ns, skew 0.158 ns (slow); 0.468 to 0.532 ns (fast) | met |
| starting utilization | 52%, square core | 52.18%, core 1,866.24 x 1,867.32 um (frozen outline) | met |
| die | core-limited with seal ring and fill | 2,578 um square, 6,646,084 um2 against 6,646,100; sealed and filled, DRC passes | met |
| signal layers | Metal1 to Metal5 | wires on Metal1 to Metal5 only; ports on the bond pads' TopMetal2 | tool row open |
| slew, capacitance, fanout | Liberty limits | both levels within the limits (runs 16 and 18) | met |
| static IR drop | 3% (1% channel, 2% top) | sign-off's ir passes at both levels | met |
| DC electromigration | technology limits | 11.6% (channel), 40.5% (top) of the limit | met |
| power, workload | none set | 117.7 mW: top 50.0 mW and six channels of 11.3 mW (typical corner) | measured |
| cells | about 31,000 (ceilings 20,000 a channel, 44,000 top) | 26,001 top + 6 x 10,952 channel (synthesized) | within the ceilings |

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

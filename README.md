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

The picture is the routed top level of run 13 (six channels as hardened
blocks, the two engine SRAMs in the spine, pad ring), from `make
image-raindrop`, reduced in size.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have been routed to GDS and run
through `signoff run` in full.

* `channel`: SIGNOFF OPEN in run 14 (commit 5ec0204, filled GDS), 27 checks
  passed and only its size open against the old ceiling of 9,000 cells; under
  the specification's present ceiling of 20,000 the size check passes
  (10,952 synthesized cells).
* `raindrop`: SIGNOFF FAIL in its first full run (run 13), whose scripts
  differ in two fixes from commit 5ec0204 and whose GDS had no seal ring or
  fill. The misses are listed by class in `runs/raindrop-first-pass.rst` and
  with their figures in `signoff/pending`. The committed top flow has not yet
  been run through detailed routing.

| item | state | where |
|---|---|---|
| specification, interface, arithmetic, review table | written | `doc/` |
| RTL of every unit at full size, `NUM_CHANNELS` = 6 | frozen at 9643c5a | `rtl/` |
| reference model and top-level bench, 12 runs | all pass; 19.0 s together in sign-off's build, within the 40 s budget | `tb/` |
| gate-level runs from random starts | channel: 24 of 24 (run 14); top: 20 of 24 in run 13, whose bench predates the FIFO tests' fix | top open |
| mutants | 29 of 30 caught (needs 26), 19 of 20 in control logic; CI on commit 6dbae2a passes bench, coverage and mutants | `make mutants` |
| coverage | lines 99.7%, branches 99.2% at the top; 100% and 99.5% in the channel | CI |
| channel: tree, routing, ECO, fill, GDS, views | done; setup +0.445 ns, hold +0.070 ns, DRC, LVS, antenna, IR clean | runs 11 to 14 |
| channel size | 10,952 synthesized cells against 20,000 | passes |
| top: scan, trees, routing, ECO, GDS | routed, 0 DRC markers in the router; setup -1.137 ns, hold -1.973 ns (shift mode) | run 13, open |
| top: seal ring and fill | built on run 13's database; LVS passes, DRC leaves M2Fil.h and M3Fil.h in one window each (run 15) | `runs/raindrop-first-pass.rst` |
| scan shift simulation | passes: channel 1,737 flops; top 4 chains of 3,654 to 3,655 | `make scan-shift` |
| flat timing | fails on run 13: setup -1.137 ns, hold -0.076 ns (func), -1.973 ns (shift) | open, `signoff/pending` |
| smp_clk insertion and skew | passes at every corner | `make smp-clock` |
| starting utilization | passes, 51.95% | `make utilization` |
| DC electromigration | passes: channel 11.6%, top 24.1% of the limit | `make electromigration` |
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

Channel figures are sign-off's from run 14, top figures sign-off's or the own
checks' from run 13 (`runs/index.rst`). All are at the specification's
uncertainties with 5% derates and extracted parasitics.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel +0.445 ns; top -1.137 ns on 10 host read-mux endpoints (slow corner) | channel met; top open |
| hold, slow and fast corners | no violation | channel +0.070 ns; top: strobe output -0.076 ns (fast), shift mode -1.973 ns (slow) | channel met; top open |
| sustained sample rate | 99.9% at least | 100.000% (`bench_sample_rate_pct`) | bench passes |
| FIFO overflows in the workload | 0 | 0 (`bench_fifo_overflows`) | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, specified and matched by the model bit for bit | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | 1.078 to 1.217 ns, skew 0.138 ns (slow); 0.457 to 0.525 ns, 0.068 ns (fast) | met |
| starting utilization | 52%, square core | 51.95%, core 1,866.24 x 1,867.32 um, from the frozen netlists | met |
| die | core-limited with seal ring and fill | 2,578 um square; the pad ring alone needs 1,760 um | built; 2 density windows open (run 15) |
| signal layers | Metal1 to Metal5 | channel Metal2 to Metal5; top: 28 pad nets on TopMetal2 | top open |
| static IR drop | 3% (1% channel, 2% top) | sign-off's ir passes at both levels | met |
| DC electromigration | technology limits | 11.6% (channel), 24.1% (top) of the limit | met |
| cells | about 31,000 (ceilings 20,000 a channel, 44,000 top) | 22,008 top + 6 x 10,144 channel (first synthesis) | within the ceilings, `runs/sizing.rst` |
| die area | 6,646,100 um2 at most | 2,578 um square, 6,646,084 um2 | met |

## Use

    make test          # continuous integration (what .ci/run calls)
    make bench         # signoff run --only lock,design,bench on the top
    make place         # synthesis, floorplan, power grid and placement of both levels
    make bonding       # bonding list of the 56 pads, build/raindrop/bonding.csv
    make final-channel fill-channel views-channel   # routed, filled channel and its views
    make final-raindrop fill-raindrop               # routed top, seal ring and fill
    make own-checks    # scan shift, flat timing, smp_clk tree, utilization, current density
    make handoff       # hand-off views of both levels in build/handoff/
    make signoff       # every level to GDS, sign-off runs, own checks and hand-off (hours)

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

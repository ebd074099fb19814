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

![placed chip](runs/raindrop_placed.png)

The picture is the placed top level (six channels as hardened blocks, the two
engine SRAMs in the spine, pad ring), from `make place-raindrop image-raindrop`.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(the plan, floorplan and clocking), `doc/interface.rst` (ports, registers and
their timing), `doc/processing.rst` (arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.

## Status

The design is **not signed off**. The `channel` partition is routed to GDS,
and `signoff run signoff/channel.toml` gives SIGNOFF OPEN with 27 checks
passed and only its size open (run 12, commit 62f523e). The top level is being taken through its clock trees and
routing; its full sign-off run is not done yet.

| item | state | where |
|---|---|---|
| specification, interface, arithmetic, review table | written | `doc/` |
| RTL of every unit at full size, `NUM_CHANNELS` = 6 | written | `rtl/` |
| reference model and top-level bench, 12 runs | all pass; 19.0 s together in sign-off's build (`rtl_simulation_s`), within the 40 s budget | `tb/` |
| gate-level runs from random starts | channel: 24 of 24 pass on its synthesized and final netlists (run 12) | top not run yet |
| mutants | top: 29 of 30 caught (needs 26), 19 of 20 in control logic | `make mutants` |
| coverage | lines 99.7%, branches 99.2% at the top; lines 100%, branches 99.5% in the channel | `make mutants` |
| channel: tree, routing, ECO, GDS, views | done; sign-off setup +0.445 ns, hold +0.070 ns, DRC, LVS and antenna clean | run 11, `runs/channel-routing.rst` |
| channel size | 9,991 logic cells against 9,000 | open, `signoff/pending` |
| top: scan, trees, routing, GDS | in progress | open |
| scan shift simulation, flat timing, smp_clk tree check, utilization, EM check | being written | open, `signoff/pending` |

## RTL freeze

The RTL is frozen at commit 9643c5a, the last change to `rtl/`; the bench,
constraints and flow go on changing. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here. The die and core
outline derived from the frozen netlists is in the Floorplan section of the
specification.

## Targets and measured results

Channel figures are sign-off's from run 12 (commit 62f523e, `runs/index.rst`).
Top figures are from placement runs 6 to 8 (ideal clocks, placement
parasitics), so they are not sign-off figures.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | channel: setup +0.445 ns at the slow corner, extracted, 5% derates; top: placed WNS +0.50 ns | channel met; top open |
| hold, slow and fast corners | no violation | channel: +0.070 ns (fast corner); top: not measured with a tree | channel met; top open |
| sustained sample rate | 99.9% at least | 100.000% (`bench_sample_rate_pct`) | bench passes |
| FIFO overflows in the workload | 0 | 0 (`bench_fifo_overflows`) | bench passes |
| tracking latency | 20 core cycles at most | 16 cycles, specified and matched by the model bit for bit | bench passes |
| smp_clk insertion and skew | 3.5 ns, 0.5 ns | not measured (no top tree yet) | open |
| starting utilization | 52%, square core | 52.0%, core 1,866.24 x 1,867.32 um, from the frozen netlists | floorplan |
| die | core-limited with seal ring | 2,578 um square; the pad ring alone needs 1,760 um | floorplan |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | checked |
| static IR drop | 3% (1% channel, 2% top) | channel: passes sign-off's ir check (run 11); top not measured | channel met |
| power | none set | channel 11.29 mW in the workload (run 12) | -- |
| cells | about 31,000 | 22,008 top + 6 x 10,144 channel (first synthesis) | see `runs/sizing.rst` |

## Use

    make test          # continuous integration (what .ci/run calls)
    make bench         # signoff run --only lock,design,bench on the top
    make place         # synthesis, floorplan, power grid and placement of both levels
    make bonding       # bonding list of the 56 pads, build/raindrop/bonding.csv

`build/` holds every generated file and is not committed. Each flow stage is
redone when the content of its inputs changes (content hashes, not dates).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed
off; open items are listed in `signoff/pending`.

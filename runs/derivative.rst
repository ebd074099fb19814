Eight-channel derivative
========================

The derivative's levels were built with the release's flow in the tree that
``make derivative-sources`` makes under ``build/derivative``, with
``OUTLINE_TCL=derivative/outline.tcl``, on 4 threads a tool. The first
synthesis and the outlines are in the specification's section on the
derivative.

Run 30: channel8
----------------

The channel was hardened in its outline of 498.72 x 767.34 um at commit
dc924b0 (the channel's inputs have not changed since). It started at 59.4%,
and the flow's own reports gave:

=================== ============ ==========
stage               setup WNS ns hold WNS ns
=================== ============ ==========
detailed placement  +0.261       --
clock tree          +0.082       +0.073
global route        +0.100       +0.080
routed, before ECO  -0.040       +0.055
final               +0.086       +0.068
=================== ============ ==========

The post-route ECO changed 9 cells and rerouted 22 nets. Sign-off
(``signoff run signoff/channel8.toml -j 4``) passed lock, size, structure,
placement, equivalence, design, crossings, antenna, parasitics, electrical,
slack, corners, grid, routing, LVS, DRC, exceptions, clocks, constrained,
SDC, RTL, power, macros and IR. The bench failed one run of 15, and coverage
could not run because of it:

::

    fail run/test=eco_wrap: BENCH FAIL, after: ERROR at 467086.9 ns, word 32700:
      wrap: channel 7 dump word 0 is 0x000005ffff77, model 0xfffeb9ffff9f
    note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow

The run was stopped before gate-level simulation and mutants, since both
need every bench run to pass. The failing run uses channel 7, which release
1.0 does not have. The bench gave channel 7 a start chip of 7 on a code of 7
chips, outside the code, so the fault was the bench's. The derivative's bench
patch gives every channel a start chip inside its code, and the bench check
of ``raindrop8`` then passed all 12 runs (``make derivative-bench``, commit
d3c9858: sample rate 100%, no FIFO overflow, 58 s for all runs against the
40 s that sign-off advises).

Run 31: raindrop8, interface bands of 40.32 um
----------------------------------------------

The chip was placed at commit 2c45e29 with release 1.0's spine layout
(bands of 40.32 um). The picture showed the planned floorplan: two rows of
four channels, the loop SRAM under the upper band from 150 um east of the
core's west edge and the observable SRAM over the lower band ending 150 um
from its east edge. The scan stage built four chains of 4,664 flip-flops
with two lockup latches.

At placement (ideal clocks) the worst setup path was inside the observable
engine's 64-bit adder, -0.14 ns, and every path to and from the channel pins
had at least 3.65 ns of slack: the top's inputs reached the farthest
channels' pins by 2.74 ns against the 3.571 ns budget. The buses therefore
keep release 1.0's depth.

Global routing then gave -2.964 ns on the dump return, and the repair after
it stopped:

::

    worst slack max -2.964
    [INFO DPL-0035]  wire12650
    [ERROR DPL-0036] Detailed placement failed.

The worst path ran from channel 0's ``dmp_data[41]`` through a return
multiplexer gate whose output net had 0.487 pF and a 6.3 ns slew. Its route
guide showed the cause. A return net from a gate in the upper band at
x = 1,249 um to a gate under the loop SRAM, 140 um away, ran west along the
band to the power channel at x = 893 um, up it to the core's north edge,
east over channel 1, down the next power channel and back, about 2.2 mm,
because the band's horizontal tracks above the SRAM's east end were full. The
band there carries the broadcast and the returns of the two upper channels
that stand over the SRAM. Repair set a repeater on that wire by the core's
north edge, 614 um from the nearest row, and its own legalization, which
searches 100 rows, could not place it.

Run 32: raindrop8, interface bands of 60.48 um
----------------------------------------------

Both bands were raised to 60.48 um for the derivative (commit 796d2ec, with
the bus-depth parameters of commit 6c58977 in the RTL). Global routing now
repairs a repeater that lands out of reach by moving it onto the nearest row
and running repair again, but no such repeater was set in this run.

=============================== =============== ===============
figure (slow corner)            run 31 (40.32)  run 32 (60.48)
=============================== =============== ===============
placed setup WNS, ideal clocks  -0.14 ns        +0.12 ns
clock tree, repaired            -0.811 ns       +0.219 ns
hold, one corner a session      --              +0.018 ns (fast)
global route, before repair     -2.964 ns       -0.807 ns
global route, after repair      not reached     -0.134 ns
global route overflow           0               0
=============================== =============== ===============

Detailed routing ended with no violation, and the post-route ECO changed 36
cells, rerouted 71 nets and cleared the router's 42 antenna pins. The flow's
final report, one corner a session, gave setup -0.004 ns at the slow corner on
one endpoint (``u_obs_engine.phase_change_held[7]``, the next +0.045 ns),
hold +0.161 ns (slow) and +0.059 ns (fast), and shift mode met at both. The
chip was then sealed, filled and streamed, and its bonding list built.

In run 31 the clock-tree repair had also strung 41 single buffers in series
on an adder output of the observable engine, a path that neither corner
needs for hold when loaded alone. That chain did not form in run 32.

Run 33: channel8 sign-off
-------------------------

``signoff run signoff/channel8.toml -j 4`` at commit d3c9858, on run 30's
layout, gave 28 checks passed, among them the bench (15 runs), gate-level
simulation (24 of 24), coverage, mutants, equivalence, DRC, LVS, antenna, IR
drop and slack in every mode and corner (setup +0.086 ns, hold +0.078 ns,
power 11.52 mW). One check failed:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for channel8: run once with --record, and commit it

The figures were then recorded by a run of the checks that give them
(``--record --only``), since ``make derivative`` records them in its own run.

Run 34: raindrop8 sign-off
--------------------------

``signoff run signoff/raindrop8.toml -j 6`` on run 32's chip was still
running when this record was written. By then lock, design, size,
placement, antenna, structure, grid, crossings, equivalence, parasitics and
corners had passed, and two checks had failed first:

::

    FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_host_if.obs_rdata_clk/X 16 (at most 8)
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.00405 ns (at least 0), u_core.u_obs_engine.state[23]$_DFFE_PN0P_/Q
             to u_core.u_obs_engine.phase_change_held[7]$_DFFE_PP_/D; 1 of 9602 endpoints miss

Routing then failed on the tool row that release 1.0's chip has (``top_layer``
counts the 28 signal ports on the bond pads' TopMetal2), and LVS passed with
the channel taken from run 33's passing LVS.

The fanout miss is the root buffer of the tree under the observable read-data
clock gate in the host interface, which drives all 16 of its leaves. The
setup miss is the endpoint that the flow's final report gave. Both stand in
``signoff/pending`` for the next closure run. The levels check is expected
to stay open until ``channel8`` has a full run that passes.

Run 37: channel8 sign-off, passing
----------------------------------

``signoff run signoff/channel8.toml -j 4 --record`` at commit 49f44c8, on
run 30's layout (unchanged since), gave ``SIGNOFF PASS channel8: 28 passed``
in 7,117 s, with the lock folder beside the checkout; ``frozen``,
``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` were not
applicable. Its figures equal run 33's and the recorded rows (setup +0.086
ns and hold +0.078 ns, both modes; power 11.52 mW; IR drop 0.08%; 12,980
placed cells at 67.9% of the core), so ``runs/signoff.csv`` did not change.
The bench took 59 s against the 40 s that sign-off advises (a note, not a
fail). This is the passing ``channel8`` run that the top's ``levels`` check
reads.

Run 35: raindrop8 closure, by class
-----------------------------------

Run 34's two misses of ``raindrop8`` were fixed at their causes at commit
49f44c8, and the chip was built again from the clock-tree stage in the
working tree (``make derivative-raindrop``; floorplan, grid and placement
unchanged), then signed off (``signoff run signoff/raindrop8.toml -j 8
--record``).

Class 1, clock buffer fanout. Run 34's line:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_host_if.obs_rdata_clk/X 16 (at most 8)

Cause: the tree builder's log for that gated net (64 flip-flops, 180 x 80 um)
shows an H-tree of four levels whose segments are 2, 1, 1 and 1 units of
18 um, all shorter than the buffer distance of 100 um, so it buffered only
the leaves: the root buffer drove all 16 leaf buffers of four flip-flops.
Release 1.0's taller region got three buffered levels. Fix: the top's tree
stage now splits the loads of any tree buffer over Liberty's fanout limit
into even groups along the longer side of their extent, each behind a buffer
of the same master at the group's centre, before legalization. On release
1.0's tree it finds no such buffer (checked on run 29's tree and final
databases: 0 split), so release 1.0's build is unchanged, which run 36
tests.

Class 2, setup on one endpoint. Run 34's line:

::

    fail setup/func/slow_1p08V_125C: -0.00405 ns (at least 0), u_core.u_obs_engine.state[23]$_DFFE_PN0P_/Q
         to u_core.u_obs_engine.phase_change_held[7]$_DFFE_PP_/D; 1 of 9602 endpoints miss

Cause: the post-route ECO repaired setup on the routed extraction to no
margin, as release 1.0's does; rerouting its changed nets then moved this
endpoint by a few ps in the final extraction. Fix: the post-route ECO takes
its setup margin from the derivative's closure file, 0.03 ns for
``raindrop8``; release 1.0 keeps no margin.

The rebuilt chip:

================================= ======================== ========================
figure                            run 32 / 34              run 35
================================= ======================== ========================
tree buffers over fanout 8        1 (16 loads)             0 (split into 2 x 8)
tree, repaired (slow, setup)      +0.219 ns                +0.219 ns
global route, before/after repair -0.807 / -0.134 ns       -0.807 / -0.139 ns
detailed route violations         0                        0
post-route ECO                    36 cells, 71 nets        40 cells, 79 nets
antenna after ECO                 0                        0
flow's final setup (slow)         -0.004 ns                +0.034 ns
flow's final hold (fast, func)    +0.059 ns                +0.016 ns
sign-off setup (slow)             -0.004 ns, 1 endpoint    +0.034 ns
sign-off hold (fast)              passes                   +0.025 ns
sign-off ``electrical``           fails (fanout 16)        passes
sign-off ``slack``                fails (1 endpoint)       passes
================================= ======================== ========================

The sign-off run reported ``electrical`` and ``slack`` as failing only
because their pending rows no longer had anything to cover ("nothing fails
under the pending row ... remove the row"), and the rows were removed. The
worst hold path is ``scan_in[3]`` into channel 3's ``scan_in`` pin at the fast
corner, +0.025 ns.

The full sign-off of run 35 ended:

::

    SIGNOFF FAIL raindrop8 (not signed off): 26 passed; failed: ir, slack, electrical; open: routing;
    not applicable: frozen, rebuilt, faults, record

``slack`` and ``electrical`` failed only on their stale pending rows, as
above. Among the 26 passes are ``levels`` (run 37's passing ``channel8``),
``goals`` (the die area of 7,929,856 um2 against the goal's 7,929,900),
``lvs``, ``drc``, ``bench`` (17 runs), ``gatesim`` (24 of 24), ``mutants``,
``coverage``, ``crossings`` and ``power`` (131 mW on VDD, each channel
counted with the 11.52 mW of its own run). ``routing`` stays open on release
1.0's tool row. The five worst paths of each level and mode are in
``derivative-paths.txt`` (``make derivative-paths`` on runs 37 and 35).

Class 3, IR drop, new in run 35 (run 34 stopped before ``ir``):

::

    fail drop/VDD: 2.5981 % (at most 2), 31.2 mV at u_core.u_chan[4].u_channel (628.26, 738.908)

VSS dropped 12.1 mV (1.01%). A map of sign-off's node voltages, worst
node in each of 12 x 12 tiles, put every VDD node of the core at about
three times release 1.0's: the spine 12 to 19 mV (release 1.0: 4 to 6), the
upper channels 21 mV and the lower ones 31 mV (release 1.0: 6 mV), while the
ring itself stayed within 4 mV as in release 1.0. The chip draws 131 mW on
VDD against release 1.0's 106 mW, which accounts for a quarter more, not
three times. The grids have the same straps at the same pitch (35 VDD straps
on TopMetal2 here, 31 in release 1.0). The difference is at their ends:
in the derivative's database only one of the 35 VDD straps on TopMetal2
reaches the core ring (on the east side) and none reaches the west ring;
each ends at the outermost channel pin or spine strap that it joins, 45 to
75 um short of the ring. In release 1.0 several straps reach both rings
(for example at y = 442 and 502 um). The grid generator dropped the rest of
each extension without a message; on at least one strap a VSS pad's
connection on TopMetal2 lies across the extension's path. The core's VDD
therefore enters mainly through one strap and the ring's corners.

The fix, made after this run (runs 41 and 43): every core strap joined to its ring on both sides,
where another net's shape does not stand in the way, for the derivative only
(release 1.0's grid stays as it is), then the top rebuilt from the grid stage
and signed off. The row ``raindrop8:ir`` in ``signoff/pending`` held the
miss until run 43's IR passed.

Runs 36 and 38 to 40
--------------------

* Run 36 is a clean ``make signoff`` of release 1.0 at 49f44c8 in a fresh
  clone with no lock folder beside it, to show that the changed tree and ECO
  scripts leave release 1.0's build unchanged; it is recorded in the release
  record.
* Run 38, a clean ``make derivative`` at 49f44c8 in a fresh clone, passed
  ``channel8``'s sign-off (``SIGNOFF PASS channel8: 27 passed``, ``lock`` not
  applicable without the lock folder) and was stopped during the top's
  detailed routing to free cores for the sign-off of run 35. It is not
  counted as the derivative's clean run.
* Run 39, ``signoff run signoff/channel8.toml --release -j 4`` at f5f66cf on
  run 30's layout, gave ``SIGNOFF PASS channel8: 29 passed`` (``record``
  among them, with run 37's rows), with ``frozen``, ``rebuilt``, ``levels``,
  ``goals`` and ``faults`` not applicable.
* Run 40 rebuilds ``raindrop8`` from the grid stage at 0ae1bcf with the
  straps joined to the ring: 26 VDD and 42 VSS extensions were added, and 43
  VDD extensions were left out where a VSS pad's connection to its ring
  stands on TopMetal2. A scratch analysis (OpenROAD's grid analysis on run
  35's routed database, with the top's power spread by cell area and 11.52
  mW for each channel, not sign-off's currents) gave a worst VDD drop of
  70.6 mV without the extensions and 20.2 mV with them; its absolute figures
  are not sign-off's.
* Run 41 tried the joins with sign-off's own drop analysis: run 35's routed
  database with ``derivative/grid.tcl`` applied to it (the same 26 VDD and
  42 VSS extensions, on TopMetal2 only, where no signal wire runs), under a
  copy of ``signoff/raindrop8.toml`` that names that database, with
  ``--only ir``. It passed:

  ============ ===================== =====================
  rail         run 35                run 41 (joined)
  ============ ===================== =====================
  VDD          2.60% (31.2 mV)       0.63% (7.6 mV)
  VSS          1.01% (12.1 mV)       0.82% (9.8 mV)
  ============ ===================== =====================

  Run 41 ran no other check on that database (DRC and LVS among them), so
  it stands for the grid's effect only; the chip of run 40, built with the
  joins from the grid stage on, is the one to sign off.
* A run of ``--only electrical,slack,ir`` on run 35's chip after its pending
  rows were removed was stopped to free cores for run 41; run 35's full run
  already shows both checks failing only on those rows.

Own checks of the derivative on run 35
--------------------------------------

``make derivative-own-checks`` on run 35's chip (sign-off files of runs 37
and 35) gave:

=================== ======================================================
check               result
=================== ======================================================
scan shift          channel8 1 chain of 1,790 flops; raindrop8 4 chains of
                    4,664 flops, 27,986 bits each, no mismatch: pass
flat timing         8 channel copies; func setup +0.034 ns, hold +0.034 ns
                    (fast); shift setup +5.298 ns, hold +0.068 ns: pass
smp_clk             insertion 1.236 to 1.322 ns, skew 0.087 ns (slow): pass
utilization         51.95% of the square core: pass
electromigration    channel8 16.5% of the limit: pass; raindrop8 **218.6%**
                    on VDD Metal1 at (375.47, 1537.83) um, 286 segments over
                    their limit: fail
signal layers       no signal wire above Metal5 at either level: pass
=================== ======================================================

The electromigration miss has the IR drop's cause: with the VDD straps cut
short of the ring, the core's VDD ran from the west ring along the Metal1
rails, which reach the ring. The same check on run 41's currents (the
joined grid) gave 51.5% of the limit on VDD Metal1 at the same place and
no segment over its limit (``make electromigration-raindrop`` in the tree,
with ``RAINDROP_SIGNOFF`` naming run 41's folder). It is to be run again on
run 40's chip.


Runs 42 and 43: a clean run, and the route's stubborn markers
-------------------------------------------------------------

Run 42 is ``make derivative`` at 345f1c6 in a fresh clone with an empty
build folder and no lock folder beside it. From this commit on ``make
derivative`` runs ``channel8``'s sign-off (4 jobs) beside the top's flow,
which only reads ``channel8``'s views. ``channel8`` gave ``SIGNOFF PASS
channel8: 27 passed`` (``lock`` not applicable without the lock folder), with
run 37's figures: setup +0.086 ns, hold +0.078 ns, 11.52 mW, IR 0.08%, the
bench in 58 s. Its ``final.odb``, ``final.gds`` and ``final.v`` equal those
of the working tree's ``channel8``, on which run 43 builds. Run 42 was
stopped in the top's detailed route, for the reason below; it is not the
derivative's clean run.

Class 4, detailed-route run time. Run 40's route log:

::

    [INFO DRT-0195] Start 12th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer      Metal2
    Metal Spacing        2

A scratch copy of run 40's route (the same global-route database, filler and
eight threads, with a DRC report after each iteration) located the two
markers, a short and a spacing on Metal2 between ``net8690``, the output of
the placement buffer ``place8690`` (``sg13g2_buf_1`` at 1607.04, 1512.00
um), and the clock net ``clknet_0_u_core.u_host_if.fit_r0_clk``, which passes
over that pin at (1608.5, 1514.9) um. They stayed from the 12th iteration
through the 15th, each stubborn iteration taking about 3 min, and the router
goes on to its 64th: up to about 2.5 h more for two markers, in a run that
has to fit one session. Run 35's route, on the same placement without the
grid's joins, had ended clean.

Cause: a pin-access conflict between a signal pin and a clock trunk in one
gcell, which the router's repair iterations revisit with the same guides.
Fix: the top's route takes its iteration count from the closure file
(``route_end_iter``, 20 for the derivative; release 1.0 keeps 64, its top
being clean after the 13th); markers left after the 20th go to the
post-route ECO, whose detailed route works over the whole die again with
the nets that it changed, as it does in every run.

Run 43 rebuilt ``raindrop8`` in the working tree from the route stage at
f302eda. The route ended clean at the 16th iteration, below the cap, so the
cap was not reached in this run:

================================= ======================== ========================
figure                            run 35                   run 43
================================= ======================== ========================
grid joins (VDD, VSS)             none                     26, 42 (43 VDD left out)
detailed route violations         0                        0 (16th iteration)
route antenna nets                50, then 0 after the ECO 50, then 0 after the ECO
post-route ECO                    40 cells, 79 nets        40 cells, 79 nets
flow's final setup (slow)         +0.034 ns                +0.034 ns
flow's final hold (fast, func)    +0.016 ns                +0.016 ns
================================= ======================== ========================

Run 43's sign-off (``signoff run signoff/raindrop8.toml -j 8 --record`` at
e794763, with the ``raindrop8:ir`` pending row taken out beforehand):

::

    SIGNOFF FAIL raindrop8 (not signed off): 28 passed; failed: drc; open: routing;
    not applicable: frozen, rebuilt, faults, record

``ir`` passes with run 41's figures, VDD 0.63% (7.57 mV) and VSS 0.82%
(9.83 mV), so the row stays out. Setup +0.034 ns and hold +0.024 ns, 141.95
mW in all; ``levels``, ``goals``, ``lvs``, ``bench`` (17), ``gatesim`` (24
of 24), ``mutants``, ``coverage``, ``crossings`` and ``power`` pass;
``routing`` is open on release 1.0's tool row. The rows that ``--record``
wrote to ``runs/signoff.csv`` equal run 35's.

Class 5, DRC of the grid's joins, new in run 43:

::

    fail rule/TM2.b: 30 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (344.68, 379.15) in raindrop, (344.68, 679.15) in raindrop, (330.68, 628.33) in raindrop and 27 more
    fail rule/TV2.a: 435 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2481.08, 2363.15) in raindrop, (2483.04, 2363.15) in raindrop, (2485.00, 2363.15) in raindrop and 432 more
    fail rule/TV2.b: 315 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2488.92, 1464.13) in raindrop, (2485.00, 1464.13) in raindrop, (2483.04, 1464.13) in raindrop and 312 more

Cause, read from run 43's grid database at the first markers: the joins
were kept clear of other nets' TopMetal2 only, while the pads' own
connections to the ring of the same net also stand on TopMetal2 at the
ring. At (2485.0, 2363.15) um the VDD join (y 2362.32 to 2368.32 um) and its
via of 3 x 5 cuts overlap a VDD pad connection (y 2353.33 to 2366.66 um) and
that connection's via of 6 x 5 cuts on the same ring spot, so the two cut
arrays fall on each other out of step (TV2.a, TV2.b). At (344.68, 379.15)
um a VSS join ends 1.67 um from a VSS pad connection, and at (330.68,
628.33) um a VDD join ends 0.01 um from one, each a notch under TopMetal2's
2.0 um (TM2.b). Fix, made after run 43 and built in run 45: a join keeps TopMetal2's
spacing from the same net's pad connections (the shorter TopMetal2 shapes
of the net that reach into a ring) as well; where it overlaps one, it takes
no via of its own, since that connection's via already joins the spot to the
ring. A scratch run of the top's grid stage with it, on run 43's floorplan,
gave::

    grid: VDD straps on TopMetal2, 12 extensions to the ring added (12 on a pad's connection, without a via of their own), 43 left out where another net's shape stands, 14 where a pad's connection of the net is nearer than the spacing
    grid: VSS straps on TopMetal2, 26 extensions to the ring added (25 on a pad's connection, without a via of their own), 0 left out where another net's shape stands, 16 where a pad's connection of the net is nearer than the spacing

with both rails connected. The kit's DRC deck, run alone with its TopVia2
and TopMetal2 tables on a stream of each grid stage (pads, macros, channels
and the grid; cells not yet placed left out), gave for run 43's grid TV2.a
435, TV2.b 315 and TM2.b 90 markers (sign-off's TV2 counts; sign-off gave
30 for TM2.b, and the two lists were not compared), and none for the new grid. That is a scratch check of two
tables, not sign-off's DRC, which passed on the rebuilt chip in run 45. The
new grid has 12 VDD joins where run 43 had 26. Run 46 tried it with
sign-off's drop analysis as run 41 did: run 43's routed database with its 68
joins and their 68 vias taken out and the new ``derivative/grid.tcl``
applied (the same 12 VDD and 26 VSS joins), under a scratch copy of
``signoff/raindrop8.toml`` that names that database, with ``--only ir``:

============ ===================== ===================== =====================
figure       run 35 (no joins)     run 43 (old joins)    run 46 (new joins)
============ ===================== ===================== =====================
VDD drop     2.60%                 0.63%                 0.88%
VSS drop     1.01%                 0.82%                 0.84%
EM, top      218.6%                51.5%                 91.3% (VDD Metal1)
============ ===================== ===================== =====================

The EM figure is the own check ``make electromigration-raindrop`` on run
46's currents; it passes with less margin than run 43's, since fewer VDD
straps reach the ring. The joins left out for a pad connection within the
spacing (14 VDD, 16 VSS) could be kept by closing the gap to that
connection instead; that was not tried. Run 46 checked no other figure on
that database.

Own checks of ``raindrop8`` on run 43 (``make derivative-own-checks``, with
run 37's ``channel8`` sign-off files): all pass. Scan shift through four
chains of 4,664 flops (channel8 1,790); flat timing func setup +0.034 ns and
hold +0.034 ns, shift hold +0.068 ns; smp_clk 1.236 to 1.322 ns with 0.087
ns skew (slow); utilization 51.95%; electromigration 16.5% (channel8) and
51.5% (raindrop8) of the limit, where run 35 gave 218.6%; no signal wire
above Metal5.

A clean ``make derivative`` at 0407bee (the closure file's comment
corrected) was started in a fresh clone and stopped in ``channel8``'s
routing once run 43's DRC miss was known, since its chip would carry the
same joins. Run 44, a clean ``make signoff`` of release 1.0 at f302eda, is
recorded in the release record.

Run 45: a clean make derivative
-------------------------------

Run 45 is ``make derivative`` at 0436e52 in a fresh clone with an empty
build folder and no lock folder beside it, the flow on 4 threads (8 for
detailed routing) and sign-off at 4 jobs for ``channel8`` and 8 for
``raindrop8``. It was started at 13:34 and stopped by the end of the session
in ``channel8``'s detailed route. It was started again at 14:27 in the same
clone with the same command. The stages that had ended before kept their
results, since each stage is redone only when the content of its inputs
changes, and the run went on from ``channel8``'s detailed route to its end.

============================ ============================== ==============================
item                         ``channel8``                   ``raindrop8``
============================ ============================== ==============================
sign-off                     SIGNOFF PASS, 27 checks; lock  SIGNOFF OPEN, 28 checks pass;
                             not applicable                 ``routing`` open (tool row);
                                                            lock not applicable
setup, slow corner           +0.086 ns                      +0.034 ns
hold, worst corner           +0.078 ns                      +0.024 ns
power, workload              11.52 mW                       141.95 mW
IR drop                      0.08%                          VDD 0.88%, VSS 0.84%
DRC                          passes                         passes (run 43: 780 markers)
flow's final report          --                             setup +0.034 ns, hold +0.016 ns;
                                                            ECO 40 cells, 79 nets
============================ ============================== ==============================

The top's detailed route was clean at its 16th iteration, as in run 43, and
the global route's figures equal run 42's, since the new joins lie on
TopMetal2 only. Every check of ``raindrop8`` but ``routing`` passes, DRC
and IR among them, so class 5 is closed. ``routing`` fails on
``top_layer`` alone, on the 28 signal ports that stand on the kit's bond
pads, as in release 1.0 (tool row ``raindrop8:routing``). ``--record`` left
``runs/signoff.csv`` unchanged, so both levels' figures equal the rows of
runs 35 and 37.

Own checks (``make derivative-own-checks``): all pass.

==================== ============================================================
check                run 45
==================== ============================================================
scan shift           ``channel8`` one chain of 1,790 flops; ``raindrop8`` four
                     chains of 4,664, 27,986 bits each, no mismatch
flat timing          func setup +0.034 ns (slow), hold +0.034 ns (fast); shift
                     hold +0.068 ns
smp_clk              1.236 to 1.322 ns, skew 0.087 ns (slow)
utilization          51.95% of the core
static IR drop       sign-off's at each level, within the shares of 1% and 2%;
                     summed 0.08% + 0.88% = 0.96% against 3%
electromigration     16.5% (``channel8``) and 91.3% (``raindrop8``, VDD on
                     Metal1) of the limit
signal layers        no signal wire above Metal5 at either level
==================== ============================================================

The electromigration figure of the top is run 46's, with less margin than
run 43's 51.5%, since fewer VDD straps reach the ring (class 5).

``make derivative-handoff`` built both levels' views (GDS, LEF, netlists,
Liberty and SPEF of each corner, SDC of each mode) and the bonding list, and
``make derivative-paths`` wrote ``runs/derivative-paths.txt`` unchanged from
run 35's, the committed excerpt. ``make derivative`` ended with status 0. Run 47, ``signoff run --release``
on ``raindrop8`` (12 jobs, its own output folder) on run 45's layout, gave
SIGNOFF FAIL: 29 checks pass, ``record`` among them, and ``routing`` fails
on ``top_layer`` alone, since a release run allows no open item. Release
1.0's chips fail their release runs on the same row.

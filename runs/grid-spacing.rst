TopMetal2 spacing of the top grid
=================================

The top's grid put the VDD and VSS lines of the core ring (10 um wide) and
of each TopMetal2 strap pair (6 um wide) 4 um apart. The kit asks 5 um
beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um (rule TM2.bR). Release 1.0's chip of commit 6d484bd broke the rule 33
times, once for each strap pair and once for each side of the ring that
runs on TopMetal2, at (1288.80, 337.32), (1291.14, 380.32), (1288.80,
440.32) and 30 more. Every top shares the grid script, so the eight-channel
chips carried the same fault. Sign-off's ``drc`` check passed on those
layouts (runs 67 to 74).

Fix
---

Commit f954719 sets the ring's spacing and the TopMetal2 straps' spacing to
5 um in ``flow/scripts/raindrop_pdn.tcl``. Widths and the 60 um pitch stay
as they were, and the outer lines of the ring move out by 1 um.

Check
-----

The kit's own rule does not show the fault. Its topmetal2 table, run by
the kit's ``run_drc.py`` on the grid's TopMetal2 shapes alone, gave no
marker on either grid. The rule separates TopMetal2 from its own wide part
with a two-layer check, and on a test layout of two 6 um lines 4 um apart
over 200 um that check gave no marker either, while a space check did.
The grid was therefore checked with a scratch KLayout script, outside the
repository, that takes the TopMetal2 lines wider than 5 um and checks their
space to each other and to narrower TopMetal2 shapes, under 5 um over a
projected run of more than 50 um:

::

    wide = tm2.sized(-2.5.um).sized(2.5.um)
    narrow = tm2 - wide
    wide.space(5.0.um, projection, projection_limits(50.001.um, nil))
    wide.sep(narrow, 5.0.um, projection, projection_limits(50.001.um, nil))

=================================================== ==========
layout                                              markers
=================================================== ==========
grid of commit 6d484bd on run 76's floorplan         33
grid of commit f954719 (run 76's power grid stage)  0
``raindrop`` final GDS, run 76                      0
``raindrop_eco`` final GDS, run 76                  0
``raindrop8`` final GDS, run 77                     0
=================================================== ==========

The 33 markers of the old grid lie at the places given above (the edge
pair between the ring's lines, for example, has its middle at x = 1288.80
um). No script of the project checks this rule, and CI does not run the
scratch script.

Runs 76 to 78
-------------

Each release was built again from an empty build folder, each in a fresh
clone or checkout, release 1.0 at f954719 with the bench of 7f82ab9, the
others at f954719 with 7f82ab9 pulled before their sign-off runs.

Run 76, release 1.0. The channel's figures are run 67's. The top's
post-route ECO changed 12 cells and rerouted 22 nets (run 67: 8 and 16),
buffering ``u_core.chan_rst_n[3]`` twice beside the two capacitance
buffers of run 67. Sign-off of both chips gives SIGNOFF OPEN with only the
routing tool row open. The own checks pass at both chips, and the hand-off
list ``runs/release-1.0.sha256`` is written again from this run: the 18
files of both tops differ, the channels' 32 files are unchanged.

============================ =================== ===================
figure (raindrop)            run 67              run 76
============================ =================== ===================
setup, slow                  +0.284 ns           +0.199 ns
hold, fast                   +0.073 ns           +0.071 ns
static IR drop               0.628%              0.628%
power, workload              116.9 mW            116.9 mW
EM, top                      37.3%               37.3%
smp_clk insertion (slow)     1.203 to 1.247 ns   1.207 to 1.254 ns
TM2.bR markers (scratch)     33 (at 6d484bd)     0
============================ =================== ===================

Run 77, release 1.1. ``channel8`` gives SIGNOFF PASS with run 68's
figures. ``raindrop8`` gives SIGNOFF FAIL: 28 pass, routing on the tool row,
and ``gatesim`` fails on the final netlist's workload run from seeds 1 and
3:

::

    ERROR at 1266789.9 ns, word 88686: second arm: channel 4 dump word 2 is 0xffff_60ffffa0, model 0x0000660000ce

Setup is +0.231 ns, hold +0.078 ns and IR drop 0.836%. The own check
``electromigration-raindrop`` fails on VDD with 6 current segments not
found in the layout (worst 29.6% of the limit). Neither miss was
diagnosed in this run. The hand-off differs from ``runs/release-1.1.sha256``,
which is left as run 68 wrote it.

Run 78, release 1.2. ``channel8_spare`` gives SIGNOFF PASS with run 69's
figures. The base's post-route ECO stopped:

::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net strobe_core
    Error: raindrop_eco.tcl, 161 ODB-0373

The base was not signed off and the revision was not made, so
``runs/release-1.2-base.sha256`` is left as run 72 wrote it, and ``make
spare`` and ``make metal`` stop at that stage at f954719.

Mends of runs 77 and 78
-----------------------

Each miss of runs 77 and 78 was traced to its cause before any layout was
run again.

The eight-channel chip's ``gatesim`` miss comes from the simulation's start,
not from the netlist. Seed 1 fails on channel 4 (wrong dump words from the
second arm on, and ``EPOCH_COUNT`` at 24,242 where the model counts 52) and
seed 3 on channel 6 (``EPOCH_COUNT`` 14,495), the figures of the
metal-only revision's tool row. Sign-off's own build of run 77's final
netlist (its ``flat.sv``, its models and the channel RTL, with its own
Verilator command) was made again in a scratch folder with
``--x-initial-edge`` as the only change, and the workload then passed from
seeds 1, 2 and 3 and from all ones (29,354 checks, 0 errors each). The row
``raindrop8:gatesim:final/test=workload`` in ``signoff/pending`` now gives
that run under ``tool:``, and ``make derivative-gates``, the project's
gate-level check from random starts with initial edges, stands in: 69 of 69
runs passed on the synthesized netlist and 69 of 69 on the final netlist of
run 77.

The current-density check failed on 6 VDD TopVia2 segments of run 77 where
a core strap reaches the ring across a pad's connection of VDD and the only
array at the crossing is the connection's. The check now also matches a via
segment to the arrays that join the two shapes holding its nodes
(commit 50e8b40; ``runs/own-checks.rst``, Current density, gives the case,
the figures and two bad inputs). On run 77's current files it passes at
29.7% of the limit.

The spare base's ECO stopped because ``repair_routed`` runs its antenna
repair while the strobe nets are held ``dont_touch`` from timing repair.
Commit 60e50c5 lifts that hold for the antenna step alone; the base's ECO
then found 34 antenna nets and left none.

The base's final report of that ECO then showed u_alpha_gate's enable
(a clock gate's GATE check) at -0.004 ns, and the revision on it at
-0.134 ns: ``repair_timing`` leaves the clock gates' enable checks as they
are, and the check read -0.191 ns after routing. Commit add982e repairs
those checks first in every top's ECO, making the cells of the worst path
stronger up to the chip's setup margin; in the base ``_22665_`` became a
``nor2_2`` and the check read +0.943 ns in the ECO's view. Release 1.0's
gates stand at +0.171 ns or more after routing and release 1.1's at +0.292
ns or more, above their margins of 0 and 0.25 ns, so the step changes
neither.

The revision's routing stage, at twenty iterations a group, left the same
Metal2 spacing marker with every spare group: the new access of
``u_core.u_host_if.register[0]`` to pin B of ``_22677_`` (a ``nand2``), an
existing load of that changed net, lay too near the held wire of that
cell's output net ``_03408_``. Commit d10991b routed such a held net again
with the changed nets; the revision so made (21 nets rerouted) failed
sign-off's ``goals`` check (``nets_rerouted`` 21, at most 20), and the plan
holds every net but the changed ones, so commit 9fac625 takes that out.
The same stage with 64 iterations, on the same base, routed
``spare_g19``'s 20 changed nets clean with every other net held, and
commit 9fac625 makes 64 the stage's count.

Runs 79 to 81
-------------

Run 79, releases 1.0 and 1.1 at add982e. The ECO stages of ``raindrop``
(in run 76's build folder) and of ``raindrop8`` (in run 77's) ran again on
the new ECO script and wrote their databases byte for byte as before
(``eco: 0 cells on clock gates' enable paths resized`` in both), so no
later stage ran again. Release 1.0's hand-off still equals
``runs/release-1.0.sha256`` (50 files). Release 1.1 was signed off again
with the pending list of this commit, and its own checks, gate-level check
and hand-off were run on run 77's layout: sign-off gives SIGNOFF OPEN: 28 pass, and
``routing`` and ``gatesim`` (seed 1 and seed 3 of the final netlist's
workload, as in run 77) open on their tool rows, with run 77's figures
(setup +0.231 ns, hold +0.078 ns, IR drop 0.836%, 141.9 mW). Every own
check passes (current density 29.7% of the limit), ``make
derivative-gates`` passes 69 of 69 runs on each netlist, and
``runs/release-1.1.sha256`` is written anew from this hand-off: the top's
9 files of its layout, netlists, timing views and parasitics are new, its
LEF, bonding list and SDCs and the channel's 12 files are as before.

Run 80, release 1.2's base. The base's stages up to detailed routing are
run 78's, from an empty build folder at f954719; the ECO and later stages
ran at add982e. The ECO made ``_22665_`` a ``nor2_2`` for
u_alpha_gate's enable (-0.191 to +0.943 ns in its view), the scan input
delay cell ``hold12569`` a ``buf_4`` and buffered one capacitance miss,
and its antenna repair left no antenna net. The first sign-off run gave
SIGNOFF FAIL on ``gatesim`` alone beside the routing tool row: the final
netlist's workload from seed 1 fails on channel 4 as run 77's chip did
(``EPOCH_COUNT`` 24,242 against 52). Sign-off's own build of that netlist
with ``--x-initial-edge`` as the only change passed seeds 1, 2 and 3 and
all ones, ``make spare-gates`` passed 69 of 69 runs on each netlist, and
the row ``raindrop8_spare:gatesim:final/test=workload`` went into
``signoff/pending`` under ``tool:`` (commit e58edb9). The second sign-off
run gives SIGNOFF OPEN: 28 pass, ``routing`` and ``gatesim`` on tool rows.
Setup is +0.005 ns at the slow corner (``dmp_rdata[22]``, whose path holds
the hold-delay cell ``hold12416`` and the single-size ``a22oi_1``
``_24383_``; the ECO's own view read +0.313 ns), hold +0.071 ns, IR drop
0.755% and power 143.8 mW. Every own check passes (flat timing +0.005 ns
setup and +0.058 ns hold, chains of 4,707 to 4,709 flops, utilization
51.97%, current density 46.9%). ``runs/release-1.2-base.sha256`` is
written anew from this hand-off: the top's 9 files of its layout,
netlists, timing views and parasitics are new, the rest as before, and
the hand-off made again from the second sign-off run equals it.

Run 81, the metal-only revision on run 80's base, at 9fac625. With 64 routing iterations
``spare_g11`` left 1 route marker and 1 net over the antenna ratio, and
``spare_g19`` routed its 20 changed nets clean with every other net held.
Sign-off gives SIGNOFF OPEN: 29 pass, ``frozen`` and ``goals`` among them
(20 nets rerouted, at most 20), and ``routing`` and ``gatesim``
(``synth/test=workload``, the existing tool row) open. Setup is +0.003 ns
and hold +0.071 ns; the own checks pass, the mask list shows only metal and
via layers differing from the base, and ``make metal-gates`` passed 65 of
65 runs on the synthesized netlist; its runs on the final netlist had not
ended at this record's commit.

TM2.bR on the final GDS of each chip, by the scratch script above:

=================================================== ==========
layout                                              markers
=================================================== ==========
``raindrop8`` final GDS, run 77                     0
``raindrop8_spare`` final GDS, run 80               0
``raindrop8_metal`` final GDS, run 81               0
=================================================== ==========

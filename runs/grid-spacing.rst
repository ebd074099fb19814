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

Release 1.2: spare cells and the metal-only revision
====================================================

Release 1.2 is a base of the eight-channel chip with spare groups in both
levels (``channel8_spare``, ``raindrop8_spare``) and its first metal-only
revision (``raindrop8_metal``), which adds ``CTRL.IRQ_LOW``. The
specification's section "Spare cells and metal-only revisions (release 1.2)"
gives the groups, outlines, grid and closure margin. This record gives the
runs and the misses by class.

Runs
----

Runs 48 to 50 first ran at 123968b and c550ab8 on a machine that was then
replaced, with its build folders; none of them finished. They were started
again on the new machine from empty build folders at 3700f30:

* Run 48 is ``make signoff`` in a fresh clone, to show that release 1.0
  rebuilds unchanged after the shared flow changes of this release (the
  checksum macros, the global-route stage's second look for rebuffer runs
  and the channel's routed repair margins, which release 1.0 does not set).
* Run 50 is ``make derivative`` in a fresh clone, to show that release 1.1
  rebuilds unchanged by its checksum list.
* Run 51 is ``make spare``, the base, in the working checkout with an empty
  build folder.

The three ran side by side, each pinned to its own cores (run 51 on nine,
runs 48 and 50 on three each); their thread counts are those of their
targets.

Run 51: the base
----------------

``make spare`` at 3700f30 with an empty build folder. Both levels were
built from synthesis; the channel's layout equals run 49's second pass
(flow setup +0.040 ns, hold +0.063 ns), and the top's global route ended at
-0.030 ns (TNS -0.099 ns) with no rebuffer run to take out. The top's
detailed route reached 0 markers, and its ECO changed 31 cells and rerouted
56 nets to 0 markers again.

=========================== =========================================== ===========================================
item                        ``channel8_spare``                          ``raindrop8_spare``
=========================== =========================================== ===========================================
sign-off                    SIGNOFF PASS, 28 checks                     SIGNOFF OPEN: 29 pass; ``routing`` open on
                                                                        release 1.0's tool row (``top_layer``, the
                                                                        28 signal ports on the bond pads)
setup (slow)                +0.040 ns                                   +0.241 ns (func), +5.289 ns (shift)
hold (worst corner)         +0.070 ns (fast)                            +0.069 ns (fast)
static IR drop              VDD 0.053%, VSS 0.051% (limit 1%)           VDD 0.70%, VSS 0.75% (limit 2%)
electrical                  passes; the code SRAM's ``A_DIN[10]`` at    passes
                            0.533 ns against 0.595 ns (class 3 gone)
power, workload (typical)   11.7 mW                                     143.8 mW
DRC, LVS, antenna           pass                                        pass (DRC with density)
goals                       --                                          die area 7,991,929 um2 (goal at most 7,992,000),
                                                                        sample rate 100%, no FIFO overflow
=========================== =========================================== ===========================================

The own checks passed: one channel chain of 1,806 flip-flops (16 spares) and
four top chains of 4,708 (48 spares at the top) shifted, flat timing over
the eight channel copies at +0.040 ns setup and +0.058 ns hold, the
``smp_clk`` tree of 531 flip-flops at 1.148 to 1.336 ns with 0.188 ns of
skew (slow), 51.99% utilization, electromigration 12.2% (channel) and 47.0%
(top) of the limit, and no signal wire above Metal5 at either level. The
top's closure margin (M2) is met: 0.241 ns of setup and 0.069 ns of hold
beyond the uncertainties, against 0.1 and 0.05 ns.

The hand-off ran, and its comparison failed only because no list existed
yet. ``make spare-sums`` then wrote ``runs/release-1.2-base.sha256`` from
this build (25 files), and ``make spare-compare`` passed on it. With one
line appended to the hand-off's ``channel_func.sdc`` it failed
(``HANDOFF FAIL: the rebuild differs``, naming that file), and passed again
once the file was restored (M1).

Class 1: a run of forty rebuffer cells at the top's global route
-----------------------------------------------------------------

Run 49's first global route ended at -1.122 ns setup (TNS -2.18 ns) on
``u_obs_engine.carrier[4]`` and ``code[4]``, where release 1.1 ended at
-0.139 ns. The path from ``alu_augend[0]`` ran through forty ``buf_1``
rebuffer cells in series on one adder carry, 5.4 ns in all. Setup repair had
read -0.031 ns with the run in place, because its buffers were stacked on
one spot; the legalization after repair spread them, and the routed design
then read -1.122 ns. The stage looked for such runs only after repair, where
the slack was too good to start the removal. Repair with buffering on the
routed stage reached only -0.609 ns (scratch run).

Fix: the stage looks for runs again once the repaired cells are legalized
and routed, and takes them out where the design then ends more than 0.2 ns
short, repairs the paths by sizing and routes the changed cells again. A
scratch run of the changed stage on run 49's tree database ended at
+0.024 ns with TNS 0; the rerun in the tree gave the same. Release 1.0 and
1.1 end their global route at -0.107 and -0.139 ns, so the new step takes
nothing out of them (runs 48 and 50).

Class 2: spare supply pins on no net
------------------------------------

``channel8_spare``'s first sign-off (run 49, first pass) failed ``grid``
and ``ir``: 304 supply pins of spare cells were on no net. The groups' gates
and ties are don't-touch, and global connection passes over don't-touch
cells, so only the 16 spare flip-flops had their supplies joined.

Fix: the groups' stage joins every spare cell's ``VDD`` and ``VSS`` to the
supply nets when it makes the cell, making the nets if the floorplan has none
yet. A scratch run of the stage on release 1.1's floorplans left no spare
supply pin open. The rebuild (run 49) shows it at sign-off.

Class 3: input slew of the code SRAM
------------------------------------

The same run failed ``electrical``: the code SRAM's ``A_DIN[11]`` had a
0.658 ns transition against its 0.595 ns limit in both modes at the slow
corner, driven by an ``o21ai_1`` about 60 um from the pin. The routed
channel's repair works on timing alone, so a slew that the extracted wires
raise stays. The nearest spare groups stood to the sides of the SRAM, not
under the pin, so they are not taken as the cause.

First fix, withdrawn: the routed channel's repair took slew and capacitance
margins from the closure file (10% each, as the top uses; none for release
1.0 and 1.1, whose channels are unchanged). On the rebuilt channel (run 49,
second pass) that repair inserted three buffers, among them
``fanout3968``, a ``buf_1`` that then drove 0.151 pF at a 0.954 ns
transition on the broadcast path, and the channel's final report missed
setup by 0.308 ns at ``u_b2_code.generator[14]`` (TNS -1.965 ns), where the
route had ended at -0.327 ns on one endpoint that the repair mended. The
closure file now gives no margins, so the channel's routed repair is
release 1.1's again; the parameter stays, unset. Groups are also kept 30 um
from any macro, so that none stands in the way of the wires to its pins.
The rebuilt channel of run 51 passes ``electrical`` in both modes, with no
repair margins, so the miss did not come back there.

Class 4: spare outputs under held wires
---------------------------------------

A trial of the revision's two stages on a routed top with spare groups (the
spare top's netlist with release 1.1's channel views, routed to
``6_route.odb`` in a scratch folder) took seven cells of the group 132 um
from the tapped registers and changed 20 nets. The routing stage held 31,901
nets as 1,029,939 fixed shapes and routed the 20 nets, but left 16 markers
after three iterations and 8 after thirteen: shorts at the outputs of the
``and2``, ``nor2`` and ``a21o`` spares with held Metal2 wires, and spacing at
the tapped registers' pins. With the held vias
kept as vias rather than as their boxes (518,153 fixed shapes), three
iterations left 10 markers: 6 at the same spare outputs, 3 at the pins of
the tapped ``register[0]`` and ``register[1]`` flip-flops, and one between
two held-in-place neighbours of a rerouted net. A count on the same top
found 6 to 13 of each group's 13 open gate outputs within 0.3 um of another
net's Metal2. The base router had been free to run other nets over outputs
with no net. The markers at the tapped registers' pins, whose whole wires
the edit takes off, are not explained yet.

Fix, not yet tried on a routed base: the base keeps routing blockages on
Metal2 to Metal4 over each open gate output and diode pin and 0.5 um along
it, and the revision's edit lifts those of the pins that it connects. The
blockages are not drawn, so no mask differs. The first try put them over
each pin's whole outline; run 49's channel route then stayed at 50 Metal2
markers (32 shorts, 18 spacing) from its fourth iteration on and was
stopped. A NAND's output outline wraps round one of its inputs, so the ties
could not reach such inputs; that is the likely cause, though the markers'
places were not read. The blockages now cover only the pin's tallest
rectangle, which leaves about 0.2 um to the inputs beside it. With them the
channel's route ended clean after its sixth iteration (23 Metal2 spacing
markers at the fourth and fifth). The top's route with them, and the
revision's routing on the rebuilt base, are not yet run.

Run 51's top routed clean with the blockages (0 markers after its route and
again after its ECO). The revision's two stages were then tried on its final
database in a scratch folder, with a checksum list written there for that
database alone, and ten routing iterations:

* Nearest group ``spare_g11`` (120 um from the tapped registers' centre),
  held boxes as written before: 5 markers from the seventh iteration on.
  Three lay 0.1 um beyond the end of a held Metal2 wire (at the next scan
  link's ``SCD`` pin, and at two loads of ``register[2]``, whose wire the
  edit lays again). The router's reading of a special wire box whose shape
  type is ``NONE`` was read in its source: it takes the box as a path
  extended by half its width at both ends, so that every held wire looked
  0.1 um longer at each end than the base had drawn it, and a rerouted net
  met those ends. Held boxes of any other shape type read as the boxes
  themselves.
* A variant that kept the old wires of the eight nets that only gain loads,
  with the same held boxes, left 31 markers; it was not tried again with the
  fix and is not used.
* Fix: the routing stage writes the held boxes with shape type ``STRIPE``.
  The same group then left 2 markers, both a short between the ``xor2``
  output's new net and ``u_core.chan_reset[0]``, whose held Metal2 wire runs
  over the output's lower foot. The blockage covers only the output's
  tallest rectangle, which lies off the Metal2 tracks, and the router
  reached the pin on the foot.
* Fix: the groups are tried nearest first, and a group whose changed nets
  keep route markers gives way to the next, up to the fourth; the record
  lists the groups tried. The second nearest, ``spare_g12`` (144 um), routed
  clean after four iterations, with no antenna fault.

The revision's make target runs the same loop with twenty iterations a
group.

Run 52: the revision
--------------------

``make metal`` after the base's freeze, in the same checkout. Its edit
found the base database's netlist equal to the listed hand-off netlist
(M1), tried ``spare_g11`` (2 route markers left after twenty iterations, at
its ``xor2`` output as in the trial) and took seven cells of ``spare_g12``.
The routed revision's final report gave setup +0.241 ns and hold +0.072 ns,
as the base's, and the mask list showed Metal1 to Metal5 and Via1 to Via4
changed and no base layer. The edit was also run once by hand against
release 1.1's checksum list, and refused the base (the netlist's checksum is
not the listed one).

First pass, at ce7a14f: SIGNOFF FAIL, 28 checks pass, among them
``frozen`` (``base_layers``, ``outline``, ``pins``, ``pin_order`` and
``clock_tree`` unchanged), ``goals`` (20 nets rerouted against 20), LVS,
antenna, IR (VDD 0.70%, VSS 0.75%), bench, coverage and mutants (30 of 30,
19 of 20 control). The own checks passed on it, with the base's figures.

Class 5: patches of held nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drc`` failed on two Metal2 spacing faults (M2.b), between a changed net
and a held one, at (1293.60, 1364.37) and (1362.78, 1434.53) um; sign-off's
router-rule count gave the same two. The router had ended clean. The held
net ``_03437_`` has a Metal2 patch (``RECT``) at x 1293.5 to 1293.7 um and
y 1363.74 to 1364.31 um, just below the first place. The routing stage had held each net's paths and vias
from the path iterator, which gives no patch, so the router did not see the
54,216 patches of the held nets. Fix: the stage reads each held net's patches
from the edit stage's DEF (each relative to its statement's point, with
non-default-rule nets' ``TAPER`` read too) and holds them as well; a patch
that cannot be read stops it. A trial with the fix on the same edit routed
clean after four iterations. The second pass carries it.

Class 6: one gate-level run of the resynthesized revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gatesim`` failed on ``synth/test=workload`` with ``seed1``: channel 4's
dump words, two NCO registers and ``EPOCH_COUNT`` (24,242 against the
model's 52) differ, and the sample rate reads 83.3%. Seeds 2 and 3 and
``ones`` pass on the same netlist, all four pass on the revision's layout
netlist, the RTL bench passes, and the base's synthesized netlist passed all
four in run 51; ``rtl`` and ``equiv`` pass. The seeds set the starting state
of the flip-flops that have no reset (1,532 of 4,337 at the top, their
``RESET_B`` tied high). A probe then ran the base's gate-level
benches of run 51 (the same binaries that sign-off built) on ``workload``
with seeds 1 to 24: the base's synthesized netlist failed with seed 23
(channels 2 and 4, sample rate 66.7%), and the base's layout netlist with
seeds 9, 21 and 23 (channels 3, 0 and 4). Every failure starts at the
``second arm`` step, at dump word 2 of one channel, and the first arm of
each channel matches the model. So the sensitivity is the base's, not the
revision's: some state that the second arm reads is set neither by reset
nor by arming, and its starting value reaches the dump words, where the
model and the RTL bench (which starts from zeros) assume it cleared. The
register was not found in that session; releases 1.0 and 1.1 were not
probed with more seeds. It was listed as a weakness of the channel, and the
revision's failing run stays in as a listed miss.

The cause, found in the next session: no register is left out of reset.
Every flip-flop of the channel has an asynchronous reset, and the dump words,
the epoch count and the channel's configuration registers (``B2_*`` among
them) are clocked through clock gates that stay shut while the channel is in
reset. Sign-off's ``gatesim`` runs the hardened channels from their RTL.
Verilator starts two-state, with random values: a net that starts low gives
no falling edge, so a reset held low from time 0 never acts on a flip-flop
that gets no clock edge during reset. Sign-off's models of the netlist's own
flip-flops have a power-on event for this; the channel's RTL has none. Each
channel's reset is the top's ``core_por_n & ~chan_hold[n]``, drawn from
registers of random start, so some channel's reset can be low from time 0
and then never falls (which register held it low was not traced): a probe (a scratch copy of the bench that prints channel
4's reset and epoch count, built by the revision's ``gatesim`` command line
for the synthesized netlist) showed channel 4's ``EPOCH_COUNT`` at its random
start of 24,190 at 4 ns, never cleared, and 24,242 at the end, the model's 52
epochs later; channel 3 started from 0. The same probe built with
Verilator's ``--x-initial-edge``, which triggers edges on the initial values
as a four-state start from X does, cleared channel 4 at 4 ns and gave BENCH
PASS on the same seed. Silicon holds such a flip-flop by the reset's level,
so this is a fault of the simulation, not of the channel; it depends on the
random start alone, which is why it moved from seed to seed and channel to
channel. It strikes release 1.0's and 1.1's chips in the same way: a probe
ran their sign-off-built gate-level benches (runs 56 and 50) on the workload
with seeds 4 to 24; release 1.1's synthesized netlist failed on seed 23
(channels 2 and 4) and its final netlist on none, release 1.0's synthesized
netlist on seed 23 (channels 2 and 4) and its final netlist on seeds 19 and
20 (channels 1, 2 and 5), each at dump word 2 of the second arm. Their
sign-off draws (seeds 1 to 3 and all ones) pass. The own check below, run
with seed 23 alone on release 1.1's and on release 1.0's synthesized
netlist, passed on both.

So ``raindrop8_metal:gatesim:synth/test=workload`` is a ``tool:`` row in
``signoff/pending``, and an own check stands in: ``tests/gates/run.sh``
(``make spare-gates``, ``make metal-gates``) builds the chip's synthesized
or final netlist with the channels' RTL, cell models from the typical
Liberty and the design's bench, with ``--x-initial-edge``, and runs every
bench run from seeds 1 to 3 and all ones, and the workload from seeds 4 to 24
as well (65 runs a netlist). ``make gates-test`` shows it failing on the
revision's synthesized netlist with channel 4's reset pin tied high: 17 of its
25 workload runs (seeds 1 to 24 and all ones) failed, and the check with
them; the other eight passed from random starts that were not traced
further.

``make metal-gates`` on run 52's netlists passed 65 of 65 runs on the
synthesized netlist (``seed1`` of the workload among them, the run that
sign-off fails) and 65 of 65 on the final netlist.

Class 7: the revision's hand-off remade the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's tree links the base's channel files. Its hand-off wanted
the top's timing views, which depend on the channel's Liberty views, whose
rule depends on the channel's databases that the tree does not have, so
make began to rebuild the channel from synthesis in the revision's tree.
The run was stopped there. Fix: the revision's make calls mark every linked
channel file as not to be remade.

Second pass, at 129b05e, with the held patches (class 5) and the kept
channel files (class 7): the edit again tried ``spare_g11`` (2 markers) and
routed ``spare_g12`` clean after four iterations, holding 524,189 fixed
shapes and 54,216 patches. SIGNOFF FAIL: 29 checks pass, among them ``drc``
(863 KLayout rules with density, no fault), ``frozen`` with all five items
unchanged, ``goals`` (20 nets rerouted against 20), LVS, antenna, IR (VDD
0.70%, VSS 0.75%), ``slack`` (+0.241 ns setup, +0.070 ns hold), bench,
coverage and mutants; ``gatesim`` fails on the same seed as the first pass
(class 6), and ``routing`` is open on release 1.0's tool row alone, its
router-rule count now 0.

The second pass's own checks passed with the base's figures, and its
hand-off (``build/handoff/metal``: the chip's views of each corner and mode,
its bonding list, the mask list and the spare-cell record) was built. The
mask list (``make metal-masks``, a layer-by-layer XOR of the two sealed and
filled GDS) names these layers and no other:

============== ========= ============== ==========
layer          datatype  XOR polygons   XOR um2
============== ========= ============== ==========
Metal1         drawing   8              0.085
Via1           drawing   30             0.585
Metal2         drawing   711            114.658
Via2           drawing   152            5.487
Metal3         drawing   505            321.028
Via3           drawing   70             2.527
Metal4         drawing   184            60.296
Via4           drawing   43             1.552
Metal5         drawing   69             135.882
Metal2 to 5    filler    83 to 406      107 to 663
============== ========= ============== ==========

The metal fill is drawn again by the release's fill step round the new
wires; it lies on the metal masks. The record lists seven cells of
``spare_g12`` taken, 20 nets changed, 17 spares left in each other group and
10 in ``spare_g12``, and the two groups tried.

Releases 1.0 and 1.1 rebuilt
----------------------------

Run 50 (``make derivative`` at 3700f30 in a fresh clone) gave run 45's
figures: ``channel8`` SIGNOFF PASS with 27 checks (setup +0.086 ns, hold
+0.078 ns), ``raindrop8`` SIGNOFF OPEN on the tool row alone with 28 checks
passing (setup +0.034 ns, hold +0.024 ns), the own checks passing (EM 16.5%
and 91.3%), and ``HANDOFF PASS: 25 files equal their release 1.1
checksums``. Release 1.1 is unchanged by this release's shared flow changes.

Run 48 (``make signoff`` at 3700f30 in a fresh clone) ran on three cores
shared with the other runs. Its channel signed off (SIGNOFF PASS, 27 checks)
and its top's global route ended at -0.107 ns (TNS -1.187 ns), release
1.0's figures, but the chip's sign-off, the revision and the checksum
comparison had not run when that session ended. Run 56 repeated it to the
end (below).

Release runs
------------

Run 53, ``signoff run signoff/channel8_spare.toml --release -j 3`` on run
51's layout, gave SIGNOFF PASS with 29 checks, ``record`` among them. Run
54, the same on ``raindrop8_spare`` (``-j 6``), was started after run 50
ended, and run 55 on ``raindrop8_metal`` (``-j 8``) after run 52. Run 54
gave SIGNOFF FAIL with 30 checks passing, ``record`` among them, and
``routing`` failing on the tool row alone; run 55 gave SIGNOFF FAIL with 30
passing, ``record`` among them, and ``gatesim`` (class 6) and ``routing``
(the tool row) failing. A release run allows no open item, so neither chip
can pass one while the tool row stands.

Runs 56 to 58: class 6 found, the tool rows tried again
-------------------------------------------------------

The next session found its build folder intact, with runs 51 and 52's
databases, and ran at b0cca4e:

* Run 56: ``make signoff`` in a fresh clone with an empty build folder,
  release 1.0's clean rebuild that run 48 did not finish, pinned to five
  cores and then ten.
* Run 57: ``make spare`` in the working checkout. Every stage of the base was
  up to date, so it ran the sign-off of both levels again on run 51's
  databases, then the own checks, the hand-off and the comparison with
  ``runs/release-1.2-base.sha256``.
* Run 58: ``signoff run signoff/raindrop8_metal.toml -j 5 --record`` on run
  52's databases with the new ``gatesim`` row, then ``make metal-own-checks
  metal-handoff metal-paths``; ``make metal-gates`` ran before it on the same
  netlists. ``make metal`` was not run as a whole, since its first steps would
  have run in the base's tree beside run 57.

Both sign-off runs of the base gave run 51's verdicts and figures:
``channel8_spare`` SIGNOFF PASS with 28 checks, ``raindrop8_spare`` SIGNOFF
OPEN with 29 passing and ``routing`` open on the tool row alone, which
signoff 1.6d still fails on the 28 signal ports on the bond pads (setup
+0.241 ns, hold +0.069 ns, IR 0.75%, power 143.8 mW). The own checks passed
with run 51's figures (chains 1 x 1,806 and 4 x 4,708, flat timing +0.040 ns
and +0.058 ns, smp_clk 1.148 to 1.336 ns with 0.188 ns of skew, utilization
51.99%, EM 12.2% and 47.0%, no signal wire above Metal5), and ``HANDOFF
PASS: 25 files equal their release 1.2's base checksums``. ``make
spare-gates`` passed 69 of 69 runs on each of the base's netlists.

Run 58 gave SIGNOFF OPEN for ``raindrop8_metal``: 29 checks pass, ``frozen``
with ``base_layers`` and ``goals`` (20 nets rerouted) among them, and only
the two tool rows are open, ``gatesim`` on ``synth/test=workload`` (``seed1``,
class 6) and ``routing`` on the bond-pad ports (setup +0.241 ns, hold
+0.070 ns, IR 0.75%, power 143.8 mW, run 52's figures).
Its own checks passed with the base's figures (flat timing +0.040 ns setup
and +0.058 ns hold, no signal wire above Metal5), the hand-off was built
again, and the mask list again names Metal1 to Metal5 and Via1 to Via4 alone
(``MASKS PASS: only metal and via masks differ``, 57 layers compared).

Run 56 ended with status 0 and gave run 28's figures: ``channel`` SIGNOFF
PASS (27 checks, setup +0.445 ns, hold +0.070 ns), ``raindrop`` SIGNOFF OPEN
on the tool row alone (28 pass, setup +0.048 ns, hold +0.054 ns),
``channel_eco`` SIGNOFF PASS (29 checks, setup +0.057 ns, hold +0.068 ns),
``raindrop_eco`` SIGNOFF OPEN on the tool row alone (29 pass), the own
checks of both chips passing, and ``HANDOFF PASS: 50 files equal their
release 1.0 checksums``. With run 50 for release 1.1, both earlier releases
rebuild unchanged from this release's commits.

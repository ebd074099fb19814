E1C pilot revision of the channel
=================================

The revision adds the band-1 secondary code (``B1_SEC_CODE``,
``B1_SEC_LEN``, ``B1_SET_SEC``) to the frozen routed channel by an edit of
its database (``make eco``; the steps are in the section ECO flow of
:doc:`../doc/integration`). The frozen channel is run 16's, rebuilt bit for
bit by run 19.

Added logic
-----------

The added logic was synthesized alone for area: 53 flip-flops (25 + 5 + 5
registers, the secondary index, the registered index and secondary chip of
the chip that enters next, and the registered index and secondary chips of
an arm) and about 340 gates. The edit taps frozen register outputs by name
and three anchors checked by their drivers and loads: the arm pulse, the
chip select of the window (one load, the window_plus input gate) and the
read-data register's D nets. Ten frozen nets would have passed the fanout
limit of 8 and reach the added logic through one buffer each; where such a
net was full, its scan-input load follows the buffer.

Edit runs
---------

**Edit A.** The secondary chips of an arm were formed in the arm's cycle, as
the specification then said. The routed channel missed setup by 2.968 ns:

::

    u_b1_sums.early_late_i[2]$_DFF_PN0_/D   8.082   11.050   -2.968 (VIOLATED)
    eco_b1_set_sec[1]$_DFFE_PN0P_/Q ... eco_gate_158/Y (xnor2) ... _11131_/Y (nand2)

The arm pulse selects the arm chips straight into the correlator sums, so
the whole new index logic (compare, step, 25-to-1 select) lay in a frozen
single-cycle path. The review of the changed plan had raised the same path
(finding F4). Fix: the arm's secondary chips and index are registered every
cycle, and the specification now says that an arm takes the registers of
the cycle before it.

**Edit B.** The arm path was registered, but the routed channel missed by
3.896 ns on the new register-to-register paths, with slews near 1.3 ns on
new x1 gates driving wires of 0.07 to 0.11 pF. The edit's own repair had
seen +0.149 ns: it read the frozen parasitics after estimating the new
nets, which left the new nets without wire. Sign-off's frozen check also
found three frozen cells moved by the antenna repair's legalization, and
equivalence found 12 registers different: a frozen register that resets to
1 holds its complement, and the edit had read those Q nets as true values.
Fixes: every net takes placement estimates in the edit, a second repair
runs on the routed edit with its extracted parasitics, registers that reset
to 1 are read through an added inverter, and frozen cells stay locked
through routing and antenna repair.

**Edit C.** With those fixes the routed edit missed by 3.753 ns, again on
new nets: one net of 130 um half-perimeter had 0.21 pF and a slew of
3.1 ns. Its global-route guides ran round the channel for about 2 mm. The
incremental global router counts the routed wires as usage without the
frozen flow's layer margins, found the gcells round the edit full, and
detoured. A full global route of the unrouted nets with the frozen flow's
margins (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) routed the same net
within its neighbourhood. Fix: the edit and the repair route the new nets
that way, and repair once more at global route with its parasitics.

**Edit D.** At global route, before repair: setup -0.556 ns; after repair
+0.103 ns, hold -0.003 ns (fast). Routed and extracted, the edit missed by
1.275 ns, now without detours: the arm's next-index path runs through 17
levels of the area-mapped added logic, most of them x1 cells on 30 to 70 fF.
The repair stage on the extracted edit (sizing and buffering of new cells
only, frozen cells and nets held) reached -0.798 ns in its own estimate and
-1.122 ns in the frozen flow's final report of the repaired channel:

::

    u_b1_code.eco_arm_next_chip$_DFF_PN0_/D   8.001    9.122   -1.122 (VIOLATED)
    u_regs.read_data[8]$_DFFE_PN0P_/D         8.125    8.914   -0.789 (VIOLATED)
    u_regs.read_data[2]$_DFFE_PN0P_/D         8.124    8.847   -0.723 (VIOLATED)
    worst slack min 0.061

The second class is the read-back: the frozen read path into ``read_data``
had 0.64 ns to spare, and its D pins now take an AND-OR term placed beside
the new registers, away from the flip-flop.

=============== ========== ========== ======================================================= ==================================
edit            setup ns   hold ns    cause found                                             fix in the next edit
=============== ========== ========== ======================================================= ==================================
A               -2.968     +0.061     arm cone in a single-cycle path                         arm chips registered
B               -3.896     +0.061     new nets timed without wire; set registers inverted     estimates, inverters
C               -3.753     +0.061     2 mm global-route detours                               full global route with margins
D, repaired     -1.122     +0.061     17 levels of x1 gates; read-back term far from its flop selects last, or2 at the flip-flop
=============== ========== ========== ======================================================= ==================================

The next step that the paths justified was to shorten the added logic, to
place each read-back term at its ``read_data`` flip-flop, and, failing
those, to split the arm's next-index logic over two registered cycles.
Edits E to G below did the first two, so the arm rule of the specification
stands as it is.


Run 20: sign-off of the revised channel
---------------------------------------

``signoff run signoff/channel_eco.toml --record`` on edit D after its repair
stage, built in the working build folder with the flow of commit b41cdeb and
the repair stage's changes of the next commit (the global router's state set
up before repair, no fanout count in the skip test). Its checks read the layout that the run exported at its start.

=================== ================================================================
check               result
=================== ================================================================
slack               FAIL: setup -1.122 ns (slow, func), 21 of 3,629 endpoints,
                    TNS -8.808 ns; hold +0.068 ns
frozen              PASS, 6 items: outline, pins, pin order, placement and clock
                    tree unchanged but for the ``eco_`` cells
goals               PASS: ``frozen_cells_changed`` = 0 (limit 614)
equiv               PASS: the edited netlist against the resynthesized patched RTL
rtl, bench, gatesim PASS (15 bench items, 24 gate-level runs)
drc, lvs, antenna   PASS
electrical, clocks  PASS
power, ir           PASS: 11.73 mW; IR within the channel's 1%
coverage, mutants   ERROR in this run: the extra bench of the six other frozen runs did
                    not build at the channel level, which lacks the 64x64 memory's
                    model; the extra bench was removed from the channel's
                    configuration, and coverage and mutants then passed
                    (``--only coverage,mutants`` on the same build)
=================== ================================================================

The revision's bench, coverage and mutants at the top (``make
revision-mutants``: 17 bench items, the 12 runs of the design file and the
other six frozen runs as an extra bench) pass on the patched RTL.

Run 21: the revised chip, not counted
-------------------------------------

The top's final step in the revision's tree ran without the option that
keeps the channel's databases as they are, so make rebuilt the channel there
from its frozen floorplan (the frozen netlist, about 12 minutes), and the
top took that channel's views and layout. Its sign-off run was stopped and
is not counted, and the revision's channel databases in the tree were
deleted. ``flow/eco.mk`` now passes the same list of kept databases to every
make of the tree. The revision's own checks (scan shift through the longer
chains, flat timing, smp_clk, EM) and its hand-off views were not run; the
chain lengths after the edit are therefore not yet measured (expected: the
channel's chain 1,737 + 53 = 1,790 flip-flops, the three top chains through
channels 3,684 + 106).


Edits E to G: shorter logic, read-back at the flip-flops, routing
------------------------------------------------------------------

These edits ran on the frozen channel of run 22 (the same database as run
16's), in a scratch tree with the scripts of the next commit, outside make.

**Logic.** The added logic was rewritten so that every candidate index and
secondary chip of an arm and of the entering chip is formed from the
registers in parallel, and the chip-index compares select among them last.
A step of the index then needs no adder ahead of the 25-to-1 select, since
chip i + 1 is chip i of the code shifted by one. The function is the patched
RTL's for every register value; a scratch equivalence run of the old and new
added logic (Yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct``, the
registers paired by name) proved all 101 compared signals. Mapped for delay
with the frozen channel's ABC script it took 564 cells against 385 mapped for
area, with no shorter path in a timing run of the logic alone, so it stays
mapped for area. Each read-back term now enters its ``read_data`` input
through an added or2 that starts at the flip-flop and is never moved by the
spreading of the other new cells.

**Edit E** (logic mapped for delay, changed nets routed among the frozen
wires): the detailed router came down to 2 violations on Metal2 after
25 passes and then stood there, each pass over the whole channel taking
about five minutes. It was stopped after about 80 minutes. The same edit
mapped for area reached 0 violations after 27 passes (about 80 minutes)
and then stopped on a script error in its last step, a stale block handle
that the script now fetches again.

**Edit F** (every signal net routed again from a fresh global route, the
clock tree's wires kept): the router finished in 12 passes, but the frozen
paths lost up to 1.24 ns, because the frozen channel's last repair had been
fitted to its own wires:

::

    b1_code_word[18]$_DFF_PN0_/D   7.929   8.721   -0.792 (VIOLATED)   67 endpoints
    _11695_/Y (sg13g2_nand2_1)  0.129 pF  slew 1.328   (a frozen x1 gate on a longer wire)

Frozen cells may not be resized under the ``[frozen]`` table, so this way
was dropped.

**Edit G, first try** (changed nets only, a site of padding each side of
every new cell): the router reached 0 violations in 16 passes (about 30
minutes), padding having given it room at the new cells' pins. Extracted,
setup missed by 0.088 ns at four endpoints and hold passed (+0.058 ns):

::

    u_b1_code.eco_arm_index_next[1]$_DFF_PN0_/D   8.074   8.162   -0.088 (VIOLATED)
    b1_code_word[25]$_DFF_PN0_/D                  8.035   8.069   -0.034 (VIOLATED)
    u_regs.read_data[10]$_DFFE_PN0P_/D            8.126   8.137   -0.011 (VIOLATED)

The first path runs through new x1 gates on 40 to 90 fF (a nor3 with eight
loads had a slew of 1.75 ns); global-route parasitics had put every path of
the added logic above +0.9 ns, so the repair at global route did nothing.
The second is frozen: against run 22 its launch register
``cfg_addr_q[6]`` carried one more load and 27 fF more wire (+0.09 ns), its
leaf of the clock tree one more flip-flop (+0.04 ns), and two frozen nets
near the edit more coupling (+0.31 ns). The repair stage on the extracted
edit then stopped with ODB-0372: ``repair_timing`` tried to swap the input
pins of a read-back or2, which would move a pin on a frozen net.

Fixes in the second try: every frozen net that the added logic reads reaches
it through one buffer beside the net's driver (66 nets; the product gates,
the read-back or2s and the register inverters keep their frozen nets), so a
frozen path sees one pin more and no new wire; repair runs without pin swaps
and gate cloning; repair at global route keeps a margin of 0.9 ns.

**Run 23** (commit 9aa8ce7, ``make eco`` in the working checkout, whose
frozen databases are run 22's): the edit routed as in the scratch tree, and
its repair stage fixed the added logic (two cells upsized, 8 nets routed
again). The frozen path stayed, since repair may not touch frozen cells.
Sign-off of the revised channel, stopped after its first checks to make
room for the next fix:

::

    OPEN  slack   41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.084357 ns, cfg_addr_q[6]$_DFF_PN0_/Q to
          b1_code_word[25]$_DFF_PN0_/D; 2 of 3629 endpoints miss, by 0.1016 ns in all
    PASS  frozen  6 of 6 items passed (clock_tree: frozen.except allows 53 changes)

The frozen flow's final report on the same database read -0.084 ns, TNS
-0.102 ns, hold +0.062 ns. On the failing path two frozen x1 gates drive
their nets with slews of 1.26 and 0.89 ns (``_11692_``, a nor2 on 98 fF,
and ``_11695_``, a nand2 on 74 fF). Neither can take the next size where it
stands: each abuts its right-hand neighbour. The repair stage therefore
buffers a frozen net on a failing frozen path, where its frozen driver's
slew is above 0.8 ns, with a buf_4 beside the driver that takes every load.
The frozen cells keep their sizes and places, and the channel's ``[frozen]``
table does not keep the netlist. In the scratch tree this put two buffers on
``cfg_addr_q[6]`` and ``_04831_``, and the extracted edit read setup
+0.057 ns and hold +0.062 ns.


Run 24: the revision signed off at the channel
----------------------------------------------

Commit e11ff39 (the scripts of 5b12a75 and the pending list without the
channel's slack row), ``make eco`` in the working checkout on run 22's
frozen databases: the edit database of run 23 was kept, since its inputs
had not changed, and the repair stage and every later stage ran again.
Then ``signoff run`` with ``--record`` on both configurations. The repair
stage buffered ``cfg_addr_q[6]`` and ``_04831_`` beside their frozen drivers
and routed 22 nets again; the frozen flow's final report then read setup
+0.057 ns, hold +0.062 ns, TNS 0.

``channel_eco``: **SIGNOFF PASS**, 30 checks.

=================== ================================================================
item                result
=================== ================================================================
slack               setup +0.057 ns (slow, func), hold +0.068 ns, every mode and corner
frozen, goals       outline, pins, pin order, placement and clock tree unchanged but
                    for the ``eco_`` cells (53 clock-tree changes allowed by
                    ``except``); ``frozen_cells_changed`` 0 of 614; 518 cells added,
                    1,103 nets with new wires
equiv               the edited netlist against the resynthesized patched RTL
bench, gatesim      15 bench items, 24 gate-level runs
coverage, mutants   pass on the patched RTL
drc, lvs, antenna   pass, 0 DRC markers
power, ir           11.73 mW (run 22: 11.29 mW); drop 0.06%, within the channel's 1%
=================== ================================================================

============================ =========== =========== ===========
figure                       run 20 (D)  run 23 (G)  run 24 (G)
============================ =========== =========== ===========
setup, slow corner (ns)      -1.122      -0.084      +0.057
TNS (ns)                     -8.808      -0.102      0.000
hold (ns)                    +0.068      +0.062      +0.068
frozen cells changed         0           0           0
cells added                  --          516         518
============================ =========== =========== ===========

.. image:: channel_eco_routed.png

The revised channel of run 24 (``make revision-channel``), reduced in size.
The added cells sit among the frozen logic.

``raindrop_eco``: SIGNOFF FAIL, 28 checks passed; open: ``routing`` (the
tool row of the frozen chip); failed: ``frozen`` and ``macros``.

=================== ================================================================
item                result
=================== ================================================================
slack               setup +0.048 ns (slow, func), hold +0.054 ns (fast), both modes
drc, lvs            pass on the chip's GDS with the revised channel's filled layout
bench, gatesim      17 bench items; gate level passes
coverage, mutants   pass on the patched RTL
power, ir           120.3 mW (run 22: 117.7 mW); drop 0.64%, within the top's 2%
levels, goals       pass, with the revised channel's run as its sign-off
frozen              ERROR: the start database cannot be read, see below
macros              FAIL: the channel abstract differs from the one in the layout
=================== ================================================================

Both failures have one cause. The top's final step in the revision's tree
reads the frozen routed top, and that database carries the channel
abstract that the top was built with, so the revised chip's top database is
byte for byte the frozen one (``cmp`` of ``build/raindrop/final.odb`` and
the revision's ``final.odb``). Sign-off refuses that database as the
frozen start:

::

    ERROR frozen   error run: frozen.start is the final layout itself

and the frozen DEF, the configuration's start, stops on the pad and
bond-pad cells, whose LEFs the configuration does not load:

::

    [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70) ...
    [ERROR ODB-0421] DEF parser returns an error!

The revised channel's abstract, written from its routed database, has its
obstructions on Metal1 to TopMetal1 from x = 1.295 um instead of 2.735 um:

::

    FAIL  macros   fail lef/channel: 6 differences from the LEF that the layout was
                   made with: the obstructions on Metal1, ... on Metal5 and 1 more

Pins and size agree, and the chip's DRC, which reads the revised channel's
layout itself, passes. The fix, not yet made, is to build the revised top
from the frozen top's DEF and the revised channel abstract, so that its
database carries the abstract it is signed off with and differs from the
frozen start only in that cell. Both items stand in ``signoff/pending``.

The revision's own checks (``make revision-own-checks``, after both sign-off
runs) passed, and ``make revision-handoff`` built its views and bonding
list in ``build/handoff/eco/``:

=================== ================================================================
check               result
=================== ================================================================
scan shift          channel chain 1,790 flip-flops (1,737 + 53); top chains 3,792,
                    3,792, 3,792 (3,686 + 106 each) and 3,684, 0 mismatches
flat timing         func slow setup +0.048 ns, func fast hold +0.054 ns; shift passes
smp_clk             1.095 to 1.253 ns, skew 0.158 ns (slow), as frozen
utilization         52.18%, the frozen floorplans
electromigration    12.7% (channel) and 41.2% (top) of the limit
signal layers       no signal wire above Metal5 at either level
=================== ================================================================

Not run: ``signoff run --release`` on the four configurations, and a
clean-checkout ``make signoff`` that includes the revision.


Run 26: the revised chip with the revised abstract
--------------------------------------------------

The fix of run 25 was made: ``flow/scripts/e1c_top.tcl`` reads the frozen
routed top, reads the revised channel abstract under a library of its own
and puts it on the six channel instances where they stand; the top's final
step, stream, seal ring and fill then ran again in the revision's tree
(``make revision-raindrop``), and the revised chip was signed off again with
``--record``, followed by the revision's own checks and hand-off. The two
pending rows of run 25 were removed before the run, since a ``--only
frozen`` run on the new database had passed all six kept items.

Run 26 (commit c9261ba): ``raindrop_eco`` SIGNOFF FAIL, with
``frozen`` now passing all six kept items (netlist, outline, pins, pin
order, placement and clock tree against the frozen final database) and
``macros`` still failing with the same six differences. odb keeps the
frozen abstract's library beside the revised one, and a lookup of the
channel master by name finds the frozen one first. Every other check passed
as in run 25 (slack, DRC, LVS, bench, gate level, coverage, mutants, IR).
The next commit removes the frozen library once every channel instance has
the revised master, which a scratch read-back of the database confirmed.

Run 27 (commit 2477899, the same steps as run 26 with the frozen library
removed): ``raindrop_eco`` passes ``frozen`` (6 items) and ``macros`` (11
items, the channel abstract now the revised one) with every other check of
run 26; only the tool row ``routing`` stays open. The verdict is SIGNOFF OPEN, 30 checks passed:

::

    SIGNOFF OPEN raindrop_eco (not signed off): 30 passed; open: routing; not applicable:
    rebuilt, faults, record

The revision now stands where the frozen chip stands: the channel signed off,
the chip open on the tool row alone.

The revision's own checks and hand-off ran again after run 27 and passed
with the figures of the table above (scan chains 1,790 and 3,684 to 3,792,
flat timing, smp_clk, utilization, EM 12.7% and 41.2%, signal layers).
``signoff run --release`` on ``channel`` gave SIGNOFF PASS (29 checks);
the one on ``channel_eco`` gave SIGNOFF PASS (31 checks). Neither was run
on ``raindrop`` or ``raindrop_eco``, whose tool row stands open.

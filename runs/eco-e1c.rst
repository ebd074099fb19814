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

=============== ========== ========== ============ =====================
edit            setup ns   hold ns    cause found  fix in the next edit
=============== ========== ========== ============ =====================
A               -2.968     +0.061     arm cone in a single-cycle path  arm chips registered
B               -3.896     +0.061     new nets timed without wire; set registers inverted  estimates, inverters
C               -3.753     +0.061     2 mm global-route detours  full global route with margins
D, repaired     -1.122     +0.061     17 levels of x1 gates; read-back term far from its flip-flop  not made
=============== ========== ========== ============ =====================

Not closed. The next step that the paths justify is to map the added logic
for delay as the frozen channel is (its script gave 473 cells instead of
395), to place each read-back term at its ``read_data`` flip-flop, and to
split the arm's next-index logic over two registered cycles; the last
changes the arm rule of the specification from the cycle before the arm to
two cycles before it, and the bench with it. Hold, the frozen check and the
5% goal are judged by the revision's sign-off run below.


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

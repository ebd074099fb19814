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
+0.103 ns, hold -0.003 ns (fast). @EDITD@

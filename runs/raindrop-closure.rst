Top level: closure pass
=======================

Run 17 rebuilt the top from committed files (commit 79dd782), from
synthesis to the sealed and filled GDS, after the fixes below, each taken
from run 13's sign-off reports, and ran ``signoff run
signoff/raindrop.toml --record`` in full. The channel under it is run 16's,
whose own sign-off run passed on the same channel GDS. Flow steps used 4
threads, detailed routing 8 (26 minutes to 0 markers).

Host register read
------------------

Run 13's one functional setup miss of weight:

::

    fail setup/func/slow_1p08V_125C: -1.1365 ns, u_core.u_host_if.register[1]$_DFF_PN0_/Q to
         u_core.u_host_if.answer_data[4]$_DFF_PN0_/D; 10 of 9115 endpoints miss, by 1.414 ns in all

The other nine endpoints were ``code_error`` bits of the tracking engine at
-0.04 ns. The path ran from the request address (``register`` is
``request_addr[5:0]``) through the address decode and a 40-way AND-OR tree
of the global registers to ``answer_data``. Those registers sit beside the
units that they drive, from the sample front end at the west end to the
engines in the spine, so the tree's gates drove long wires: an a221oi_1 into
59 fF took 0.93 ns and two nand4_1 into 31 and 50 fF took 0.98 ns each. The
channels' read return (``cfg_return``) did not miss.

The read is now taken in two held steps: in the execute cycle each group of
sixteen addresses is selected by ``address[3:0]`` into a register of its
own, and in a new answer cycle ``address[5:4]`` picks the held group. The
answer reaches the SPI domain one ``core_clk`` cycle later, far inside the
frame's turnaround (``doc/interface.rst``). The bench passed all 17 runs
with the change, and the mutants and coverage of CI passed.

Shift-mode hold
---------------

Run 13 missed shift-mode hold by -1.973 ns on 115 endpoints. An STA session
on run 13's database and sign-off parasitics with the shift constraints
listed every one of them: all are D pins of ``core_clk`` flip-flops launched
from ``spi_sck`` or ``smp_clk`` flip-flops, the functional crossings into the
core domain, which shift mode times as one clock:

======================================================= =========
path (bits)                                             endpoints
======================================================= =========
``frame_wdata`` to ``request_wdata``                    32
``held_offset`` to ``tag_offset``                       27
``overflow_held`` to ``fifo_overflows``                 16
``frame_addr`` to ``request_addr`` and ``register``     15
FIFO ``storage`` to the sample broadcast split          10
Gray pointer, toggles and handshakes to synchronizers   15
======================================================= =========

None lies on a chain: while ``scan_en`` is high every scan flip-flop
captures SCD, and the chains change clock only through the two lockup
latches into SCD pins. The kit's Liberty gives D's hold arc no condition on
SCE, so the timer checks it in shift mode too. The shift constraints now
leave hold unchecked from ``smp_clk`` and ``spi_sck`` to the D pins of
``core_clk`` registers, with that reason in the SDC; the same session then
found no violating endpoint in shift mode. The flow also repairs shift-mode
hold after the functional repair at the tree stage, in a session with the
shift constraints.

Strobe output hold
------------------

Run 13 balanced ``strobe`` against the forwarded ``strobe_clk`` at the fast
corner alone, to 0.6 ns at placement, and sign-off read hold -0.076 ns at
the fast corner, +0.133 ns typical and +0.594 ns slow, with setup 4.31 ns at
slow. Small delay cells added 0.11 ns each at the fast corner, so eight of
them reached only +0.77 ns. The tree stage now puts the larger delay cell in
front of the pad while more than 0.35 ns is missing at the fast corner, to
0.6 ns there, and sessions of the slow and typical corners then require at
least 0.3 ns of hold and 1.5 ns of setup.

Test-mode latch enable
----------------------

``GATE_N`` of the test-mode latch sat at the end of the ``rst_n``
repeaters, 311 ps of slew against the 150 ps clock limit. The tree stage
gives it a buffer of its own beside the latch.

Capacitance
-----------

Run 13 left 5 pins over the capacitance limit at the slow corner, worst
``u_core.dmp_rdata[5]`` Q at 323 fF against 300. Global routing had
repaired with a 10% margin, while sign-off's slow corner scales the
extracted capacitance by 1.12. The margin is now 25% at placement, the tree
and global routing, and the last repair on the routed chip repairs slew and
capacitance with the extracted parasitics before timing.

Crossings
---------

Two entries named registers that the netlist does not have under those
names (the frame toggle lies in ``u_spi_slave``; no crossing reaches the
test-mode latch), and ``frame_addr``'s qualified entry failed only because
its synchronizer was not listed. With the names mended the check passed 18
of 18 items on run 13's netlist. ``frame_addr`` keeps its scheme.

Equivalence and the rtl check
-----------------------------

Equivalence found the channels' ``scan_in`` pins driven differently from
the synthesized netlist, since the flow rewired them. The RTL now wires each
column's two channels into chains 0 to 2, from the ``scan_in`` pad to the
upper channel and on to the lower one, and the flow appends the top's
flip-flops behind the lower channel (3,686, 3,686, 3,686 and 3,684
flip-flops, two lockup latches).

The rtl check found the next states of ``first_sum_row[48]`` and
``high_sum_row[24]`` of the dot product different from the RTL, and
``held_rows[146]`` without a partner. ``held_rows[146]`` is bit 48 of the
third held row. No partial product reaches bit 48, so that row takes the sign
correction row's 1 there for every operand pair; Yosys proved it constant
(``sat -prove level3[146] 1``: SUCCESS, while a proof of 0 fails) and
replaced the register by its constant, which the check does not follow.
The RTL no longer holds that bit.

Routing layers
--------------

The 28 nets that ``top_layer`` counts on TopMetal2 are the signal pads'
nets. The own check ``signal-layers`` read run 13's final database: 30,876
routed signal nets with wires on Metal1 to Metal5 only, and 56 chip port
pins on TopMetal2, where the ports stand on the kit's bond pads. No wire is
moved; the item stays open as a tool row.

Density
-------

The two 800 um windows of run 15 under 25% lay over channels. The channel's
fill now reaches 27.7% on Metal2 and 29.5% on Metal3 (``fill``), and the
channel signs off on it (run 16).

Flow faults met on the way
--------------------------

Removing 34 rebuffer cells at once after setup repair at global routing
crashed OpenROAD (signal 11 in ``GlobalRouter::removeNet``). Runs of five
or more are now removed one cell at a time, and only where repair ends more
than 0.2 ns short: with them removed a repair that had reached -0.059 ns
fell to -0.360 ns. A wire repeater that repair put on the ``scan_in[3]``
net over the upper channels could not be legalized (DPL-0036, inside hold
repair); repair buffers outside every row segment now move to the nearest
row first (505 um for that one).

Sign-off of run 17
------------------

::

    FAIL  crossings    16 of 17 items passed
            fail unlisted/func: 3 crossings with no [[crossing]] entry: scan_in[2] (asynchronous)
            to u_core.u_chan[2].u_channel.scan_in (core_clk)
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
            u_core.u_track_engine.u_loop_sram.u_macro/A_DIN[31] 0.6329 ns (at most 0.5952)
    OPEN  routing      5 of 6 items passed (top_layer, the tool row)
    SIGNOFF FAIL raindrop (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings,
            drc, slack, clocks, levels, record; open: routing, electrical
    figures: synth_cells=26001 cell_area_um2=5.4492e+05 power_mw=117.74
             setup_slack_ns=0.047753 hold_slack_ns=0.065737

Every failure but the crossing was of the kind "nothing fails under the
pending row": slack, clocks, equivalence, the rtl check, gate-level runs
(24 of 24 from random starts on both netlists), DRC with the chip's fill
(the density windows included), levels and record passed, and their rows
left ``signoff/pending``. The power figure now counts the six channels
(6 x 11.3 mW) beside the top's own 50.0 mW.

============================ ============================ ================================
item                         run 13                       run 17
============================ ============================ ================================
setup, slow                  -1.137 ns (10 endpoints)     +0.048 ns
hold, func, fast             -0.076 ns (strobe)           +0.066 ns; strobe +0.255 ns
strobe hold slow, typ, fast  +0.594, +0.133, -0.076 ns    +1.357, +0.620, +0.255 ns
strobe setup slow            +4.31 ns                     +4.28 ns
hold, shift                  -1.973 ns (115 endpoints)    +0.066 ns
capacitance                  5 pins, 323 fF over 300      none
slew                         none                         1 pin, 0.633 ns over 0.595
clock slew                   311 ps at GATE_N             within 150 ps
crossings                    13 of 17                     16 of 17 (scan_in to the channels)
equivalence, rtl             fail, fail                   pass, pass
DRC                          no fill (run 15: 2 windows)  pass
============================ ============================ ================================

The crossing is the ``scan_in`` pads' new path into the channels' chains,
which now has an entry of its own for functional mode (the check passed 18
of 18 items on run 17's netlist). The slew miss is an a22oi_1, a cell of one
size, driving a 470 um wire into the loop SRAM's data pin; repair_design
found it on the routed chip and could not mend it. The ECO stage now puts a
buffer beside such a driver, and run 18 is that ECO on run 17's routed
database.

Run 18
------

The ECO stage with the slew buffer, on run 17's routed database, then final,
seal ring, fill and a full sign-off run with ``--record``:

::

    eco: u_core.u_track_engine.memory_din[31] buffered beside _24083_
    eco: 11 cells changed, 22 nets rerouted
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row raindrop:electrical: remove the row
    OPEN  routing      5 of 6 items passed (top_layer, the tool row)
    SIGNOFF FAIL raindrop (not signed off): 28 passed; failed: electrical; open: routing
    figures: setup_slack_ns=0.047737 hold_slack_ns=0.05371 power_mw=117.74

With the electrical row removed, the only item left is the tool row of
``top_layer``, so the top is not signed off (SIGNOFF OPEN at best) while
that row stands.

Run 19: one make signoff from a clean checkout
----------------------------------------------

Commit 0e7062a was cloned into an empty folder with an empty build folder,
and ``make signoff`` was run once, from synthesis of both levels through the
sign-off runs, the own checks and the hand-off views, at the flow's pinned
thread counts. It took about three hours. Every database matched the working
build bit for bit (the channel netlist and views, the top's synthesized
netlist and routed database were compared), and ``--record`` left
``runs/signoff.csv`` unchanged.

=================== ============================================================
item                result
=================== ============================================================
``channel``         SIGNOFF PASS, 27 checks (``lock`` not applicable: the clone
                    has no lock folder beside it; run 16 passed it)
``raindrop``        SIGNOFF OPEN, 28 checks pass; open: ``routing`` (tool row)
flat timing         func slow setup +0.048, hold +0.054 (fast); shift passes
smp_clk             1.095 to 1.253 ns, skew 0.158 ns (slow)
scan shift          channel 1,737 flops; top 4 chains of 3,684 to 3,686
utilization, EM     52.18%; 11.6% and 40.5% of the limit
signal layers       no signal wire above Metal5 at either level
hand-off            every view and the bonding list built
=================== ============================================================

Run 22: the frozen chip rebuilt on a new machine
------------------------------------------------

``make signoff`` was started at commit 10397a1 in a fresh checkout with an
empty build folder on a machine that had none of the earlier builds. It
built both levels from synthesis, ran their sign-off with ``--record``,
the own checks and the hand-off views, and was stopped at the start of the
revision's edit, whose scripts were being changed (see
:doc:`eco-e1c`). The frozen part took about two hours. Every figure below
equals run 19's, and ``runs/signoff.csv`` was left unchanged.

=================== ============================================================
item                result
=================== ============================================================
``channel``         SIGNOFF PASS, 28 checks (``lock`` included); setup +0.445 ns,
                    hold +0.070 ns
``raindrop``        SIGNOFF OPEN, 29 checks pass; open: ``routing`` (tool row);
                    setup +0.048 ns, hold +0.054 ns
flat timing         func slow setup +0.048, hold +0.054 (fast); shift passes
smp_clk             1.095 to 1.253 ns, skew 0.158 ns (slow)
scan shift          channel 1,737 flops; top 4 chains of 3,684 to 3,686
utilization, EM     52.18%; 11.6% and 40.5% of the limit
signal layers       no signal wire above Metal5 at either level
hand-off            every view and the bonding list built
=================== ============================================================

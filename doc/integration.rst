Integration
===========

RAINDROP-TTR is integrated at two levels. ``channel`` is hardened once and
placed six times in ``raindrop``, which adds the spine logic, the two
engine memories and the pad ring. These notes cover what a chip integrator
and the author of the host software need beyond :doc:`specification` and
:doc:`interface`.

Channel placement
-----------------

The three channels above the spine are placed R0 with their ports on the
south edge, and the three below it MX with their ports on the north edge.
Only these two orientations are used, so the code SRAM always lies on the
outer edge of the core and every port faces an interface band. The channel
outline (590.40 x 635.04 um), its pin positions and its pin layers are taken
from its LEF. Neighbouring channels are 20 um
apart, and that gap carries power only.

Every channel port is registered within about 30 um of its pin, and the
top's buses reach the port edge straight from the interface band, with
repeater registers equally deep for every channel. The partition pin budgets
are given in the section Timing budgets of :doc:`specification`.

Views and corners
-----------------

make builds these views for each level: GDS, LEF, Liberty, the netlist, SPEF
and the SDC of each mode. The top is timed with the channel's Liberty and
SPEF. Sign-off uses three corners, each with its own RC extraction.

=================== === =======================
corner              RC  checks
=================== === =======================
``slow_1p08V_125C`` max setup with 5% OCV, hold
``typ_1p20V_25C``   nom reported only
``fast_1p32V_m40C`` min hold
=================== === =======================

The kit characterizes the SRAMs at 1.32 V and -55 C, not at -40 C. The
fast corner therefore uses the -55 C Liberty for the SRAMs, and SRAM timing
at that corner is an approximation.

Power connection
----------------

A channel's supply pins are VDD and VSS stripes on TopMetal1. The top
connects them from its TopMetal2 straps, which cross every channel, and
places no TopMetal1 of its own over a channel. The static IR drop is checked
per level against its own share of the 3% limit (1% inside a channel from
its pins, 2% from the pads to the channel pins), given in the section Power
grid of :doc:`specification`. A change to the top grid must therefore keep
every channel pin within 2% of the supply.

Clock insertion
---------------

The channel's Liberty gives the insertion delay from its ``core_clk`` pin to
its flip-flops at each corner. The top's clock tree takes that delay as the
latency of the channel clock pin, so that the top's flip-flops and those
inside the channels see the same mean arrival, from which the partition pin
budgets are counted. When a channel's views change, the top is timed again
with the new insertion. The ECO keeps the channel's clock root, and the top
tree is not changed for it.

Reset and test mode
-------------------

Test mode is latched from ``scan_en`` while ``rst_n`` is low, and held while
``rst_n`` is high. Functional start-up:

1. Hold ``rst_n`` low with ``scan_en`` low and ``spi_cs_n`` high, with
   ``core_clk`` and ``smp_clk`` running, for at least the minimum reset
   length given in :doc:`interface`. Test mode latches 0.
2. Raise ``rst_n`` while ``spi_cs_n`` is high. Both clock domains make their
   first register update at their third rising edge after ``rst_n`` rises.
3. Start SPI frames. ``STATUS[1:0]`` read 0 once both domains have left
   reset.

Scan test:

1. With ``rst_n`` low, set ``scan_en`` high. Test mode latches 1.
2. Raise ``rst_n``. Test mode stays 1, and every reset synchronizer and
   channel reset register is bypassed to ``rst_n``.
3. Shift with ``scan_en`` high, pulsing ``core_clk``, ``smp_clk`` and
   ``spi_sck`` in phase at 40 ns. A load takes as many pulses as the
   longest chain holds flip-flops, as given in the section Scan of
   :doc:`specification`.
4. Lower ``scan_en`` for the capture pulses and raise it again to unload.
   A shifted reset value does not act, because test mode is held.
5. To leave test mode, lower ``rst_n`` with ``scan_en`` low. Test mode
   latches 0, and the functional start-up above follows.

Lowering ``rst_n`` during a test resets every flip-flop that has a reset at
once and reopens the latch.

Bonding list
------------

``make bonding`` writes ``build/raindrop/bonding.csv`` from the pad ring of
the layout. It lists the 56 package pins in order, each with its package pin
number, pad instance, signal or supply, side, position and the centre of its
bond pad, following the order given in the section Pad ring of
:doc:`specification`. The script reads the pinout table from that section
and fails if a pin's signal differs from the table or if the bond pads do not
follow the pin numbers counter-clockwise. The list is built for the frozen
chip and again for the ECO, and both must be identical.

Hand-off
--------

``make handoff-channel`` and ``make handoff-raindrop`` (``make handoff``
for both) gather the views of each level into ``build/handoff/channel/``
and ``build/handoff/raindrop/``. Each view is written from the final
database of its level or copied from the stage that made it.

============ ============================================ ============================================
view         ``channel``                                  ``raindrop``
============ ============================================ ============================================
layout       ``channel.gds``, with fill                   ``raindrop.gds``, with seal ring and fill
abstract     ``channel.lef``                              ``raindrop.lef``
timing       ``channel_slow.lib``, ``channel_typ.lib``,   ``raindrop_slow.lib``, ``raindrop_typ.lib``,
             ``channel_fast.lib``                         ``raindrop_fast.lib``
netlist      ``channel.v``, ``channel_pg.v``              ``raindrop.v``, ``raindrop_pg.v``
parasitics   ``channel_slow.spef``, ``channel_typ.spef``, ``raindrop_slow.spef``, ``raindrop_typ.spef``,
             ``channel_fast.spef``                        ``raindrop_fast.spef``
constraints  ``channel_func.sdc``, ``channel_shift.sdc``  ``raindrop_func.sdc``, ``raindrop_shift.sdc``
bonding      none                                         ``bonding.csv``
============ ============================================ ============================================

The corners ``slow``, ``typ`` and ``fast`` are those of the section Views
and corners above.

Layout
    The routed database is streamed with the PDK's cell layouts, and the
    chip's stream takes in the filled channel layout as the channel's cell.
    Fill is then added to each level and the seal ring to the chip, as
    described below.

Abstract
    ``write_abstract_lef`` writes the outline, the pins and every occupied
    layer as an obstruction. The channel's abstract is the one the top was
    built with.

Timing
    The channel's views are the ones the top was built with. The chip's
    views are written by ``write_timing_model`` in one session for each
    corner, from the routed chip with that corner's parasitics and the
    functional constraints, and with ideal drive on every input, because
    the model would otherwise count the board drivers of the constraints
    into every arc.

Netlist
    ``write_verilog`` from the final database. The ``_pg`` netlists carry
    the supply connections. The chip's netlist refers to ``channel`` as a
    cell.

Parasitics
    Each corner's file is the one extracted by the level's last sign-off
    run, in ``build/signoff/<level>/parasitics/`` or the folder that
    ``CHANNEL_SIGNOFF_DIR`` or ``RAINDROP_SIGNOFF_DIR`` names, so that the
    hand-off holds the parasitics that were signed off. The flow's
    extraction rules hold one process model only, and sign-off takes
    maximum RC at the slow corner and minimum RC at the fast from its
    capacitance times 1.12 and 0.88. make stops when that file is missing
    or older than the layout.

Constraints
    Each mode's constraints are read on the final database at the slow
    corner with the clock tree built and written again by ``write_sdc``.
    Every port budget then names the register clock pin that the budget
    script chose as its reference, and the file needs no script of the
    project to be read. The reasons for the exceptions stay in the sources
    under ``constraints/``.

Bonding list
    A copy of the list made by ``make bonding``.

The chip's views are built from ``build/raindrop/final.odb`` and
``final.def``. The abstract, netlists and constraints need only the
database, and the layout needs the channel's filled layout as well.

Seal ring and fill
~~~~~~~~~~~~~~~~~~

The seal ring is made by the PDK's KLayout seal ring generator, with its
EdgeSeal boundary sized to the die outline of the routed database. The
generator's width runs along y and its height along x, so it is given the
die's height as its width and the die's width as its height. It places the ring
as a cell of its own with two text labels. The fill step flattens the ring
into the chip's top cell without the labels and stops unless the ring's
boundary is exactly the die outline. The ring metal lies 32.2 to 36.4 um
from the die edge, inside the 70 um between the die edge and the bond
pads.

Sign-off reads each level's own layout, the channel's at its own sign-off
and again as the channel's cell in the chip, and accepts fill only in the
top cell of a design and no device layer over a cell. The channel is
therefore filled inside its own outline, in its top cell, on every layer
but TopMetal2, which the chip's straps cross. The chip is filled inside the
seal ring and outside every channel. The fill is the project's own script,
because the PDK's filler flattens every front-end shape of the chip and
places Activ over cells.

Fill shapes use datatype 22 of each layer. On each layer, square tiles are
first laid on a grid from the die's lower left corner, where they keep the
space below to every keep-out and 5 um to the seal ring (Seal.b asks
4.9 um). On Metal1 to Metal5, strips 1 um wide along the routing direction
then fill the gaps left between wires, with a grid of their own in each
gap. Two strips of neighbouring gaps that come closer than the fill space
are both dropped. Metal2, whose pin access and routing leave the least
room, takes the shortest strips at the smallest spaces of the rules.

============ ============= ========= ============== ========== ============ ============
layer        tile (um)     pitch     space to       gap strip  strip space  strip space
                           (um)      keep-out (um)  (um)       to drawn     to fill (um)
                                                               metal (um)
============ ============= ========= ============== ========== ============ ============
Activ        4.6 x 4.6     5.8       1.1            none
GatPoly      4.98 x 4.98   5.8       1.1            none
Metal1       4.0 x 4.0     5.0       1.0            1 x 4      0.5          0.6
Metal2       4.0 x 4.0     5.0       1.0            1 x 2      0.42         0.42
Metal3 to    4.0 x 4.0     5.0       1.0            1 x 4      0.5          0.6
Metal5
TopMetal1,   6.5 x 6.5     10.0      3.0            none
TopMetal2
============ ============= ========= ============== ========== ============ ============

GatPoly tiles lie on the Activ grid and overlap each Activ tile by 0.19 um
on every side (GFil.j asks 0.18 um). For Activ and GatPoly, the keep-out is
the outline of every placed cell (standard cells with the filler cells,
SRAMs, channels, pads, I/O fillers, bond pads and via cells) and the
front-end layers drawn in the top cell, grown by 1.1 um, the largest of
AFil.c, AFil.d, AFil.e and GFil.d to GFil.f. For a metal, the keep-out is
the layer's shapes in standard cells, vias and the routing, the whole
outline of each macro that holds the layer (any cell taller than 10 um),
and the no-fill marks.

The fill is not in the databases, so neither the extracted parasitics nor
the sign-off timing include it. The coupling that this leaves out is
largest on Metal2, where strips come within 0.42 um of signal wires.

The density rules of the PDK are judged on the chip. The channel alone
misses the chip-wide minimum of 35% on Metal2 to Metal4, and has no
TopMetal2 of its own. Its figures from the PDK's density deck on the
filled layout of the routed channel of commit bd1c4c6, from the run record
Fill density of the routed channel and chip:

========== ======== ==============
layer      density  chip minimum
========== ======== ==============
Activ      35.9%    35%
GatPoly    21.0%    15%
Metal1     36.6%    35%
Metal2     25.7%    35%
Metal3     25.0%    35%
Metal4     31.4%    35%
Metal5     45.6%    35%
TopMetal1  31.8%    25%
TopMetal2  0%       25%
========== ======== ==============

Host software
-------------

**Global settings.** Before ``CTRL.OBS_EN`` is set, the host writes the
timebase (and ``TIMEBASE_LOAD`` if the defaults change), ``TRACK_SECONDS``,
``HATCH_SHIFT`` and the coefficients ``KC1`` to ``WORD_TU``. The reset
values of ``KC1`` to ``BETA`` suit L1/E1 and L5/E5a, and that of
``WORD_TU`` a word rate of exactly 70 MHz. ``IFC1`` and ``IFC2`` reset to 0
and must be set to the nominal intermediate frequencies of the front end,
in units of 2^-5 cycles per second.

**Starting a channel.** For a new satellite on channel n (correlators
j = 2n and 2n+1), the host proceeds in this order:

1. Clear ``TRACK_EN`` bits 2n and 2n+1.
2. Load the band-1 code into ``CODE[0..255]`` and set the band-1 code
   length, the band-2 code registers and the band-2 secondary code.
3. Write the four frequency words ``B1_CARR_FREQ`` to ``B2_CODE_FREQ``.
4. Write loop words 3j and 3j+1 of both correlators through ``LOOP_ADDR``,
   ``LOOP_WDATA_LO``, ``LOOP_WDATA_HI`` and ``LOOP_CMD``. Word 3j holds the
   starting code and carrier words and word 3j+1 the gains. Wait for
   ``STATUS[2]`` to clear after each command, because a command sent while
   one is pending is dropped.
5. Write the starting chips (``B1_SET_CHIP``, ``B2_SET_*``) and set
   ``B1_ARM`` and ``B2_ARM`` in the channel's ``CTRL``, with ``BOC_EN`` for
   Galileo E1. The arm is applied at the next epoch mark, and the ARM bits
   then read 0. A mark that comes less than 10 cycles after the ``CTRL``
   write reaches the channel's pins can leave the arm to the mark after it
   (see :doc:`processing`, section Correlators, Arm timing).
6. Set ``TRACK_EN`` bits 2n and 2n+1 after the ARM bits read 0, so that the
   first tracking pass uses sums of the armed replica.

**Each second.** ``IRQ_STATUS.SECOND`` marks the end of an observable pass.
The host then reads each channel's residual (observable word 6n+2) and
writes the modeled range for the next second, modulo 2^48 tu, into
``MODEL_LO`` and ``MODEL_HI``. Both halves must be written well away from the second mark,
because the value latched at that mark's epoch is the one used.

**Each track.** ``IRQ_STATUS.TRACK`` marks a track's last pass. The fit
terms in observable words 6n+3 to 6n+5 stay only until the next track's
first pass, one second later. Each ``FIT_R`` register with its shift is set
to 1 over the sum of squares of its polynomial, which depends on M
(``TRACK_SECONDS``). The largest shift that keeps ``FIT_R`` below 2^24 gives
the best precision. For M = 780:

==== =================== ===== ==========
term sum of squares      shift FIT_R
==== =================== ===== ==========
c0   780                 33    11,012,737
c1   158,183,740         51    14,235,343
c2   230,972,051,234,496 63    39,933
==== =================== ===== ==========

The 6-bit shift limits ``FIT_R2`` to 16 bits at this M, a relative error
below 4 x 10^-6 in c2.

ECO flow
--------

The late change described in the section Late change provisions of
:doc:`specification`, E1C pilot tracking, is built as an ECO on the frozen
database. The frozen RTL, bench and flow scripts stay as they are, so that
make rebuilds the frozen databases unchanged. ``make eco`` builds the
revision from them:

1. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of ``rtl/``
   and ``tb/`` in ``build/eco/tree/``, a tree whose other folders link to
   the project's and whose ``build/`` holds the revision's databases. The
   patched RTL is synthesized there with the frozen script, for
   equivalence.
2. The added logic alone (``eco/e1c_added_logic.sv``: the three registers,
   the secondary index, the registered secondary chips of an arm and of the
   chip that enters the window next, the decode and the read-back terms) is
   synthesized for area. It forms every candidate index and chip from the
   registers in parallel and selects among them last, which is the patched
   RTL's function in fewer levels.
3. ``flow/scripts/e1c_edit.tcl`` reads the frozen routed channel, checks
   each frozen net that it taps against its driver and loads, instantiates
   the added cells with the ``eco_`` prefix and the patched RTL's register
   names, and moves three kinds of frozen loads to the new nets: the window
   input gate's chip-select input, the window gates of the two arm chips,
   and the D pins of the read-data register's bits 0 to 24. Each of those
   D pins takes an added or2 of the frozen input and the read-back term,
   placed at its flip-flop. These or2s and the product gates take their
   frozen nets directly, and every other frozen net that the added logic
   reads reaches it through one buffer beside the net's driver.
   The new cells are placed with every frozen cell locked, the new
   flip-flops are scan flip-flops on leaves of the register clock tree,
   branches of the channel reset and of ``scan_en`` that have fanout to
   spare, and they are stitched into the channel's chain. New cells are
   placed with a site of padding on each side, which leaves the router room
   at their pins. Repair sizes and buffers new cells and nets only, and the
   changed nets are routed again among the frozen wires.
4. ``flow/scripts/e1c_repair.tcl`` repairs the added logic once more with
   the edited channel's extracted parasitics.
5. The frozen final, extraction, fill, view and picture steps then run
   unchanged in the revision's tree, and so do the top's final step,
   stream, seal ring and fill with the revised channel. The top's routed
   database is the frozen one, in which ``flow/scripts/e1c_top.tcl`` puts
   the revised channel abstract in place of the frozen one on each channel
   instance where it stands.

``signoff/channel_eco.toml`` and ``signoff/raindrop_eco.toml`` hold the same
limits as the frozen levels, the resynthesized patched RTL for
equivalence, and a ``[frozen]`` table against the frozen final database.
``make revision-own-checks`` and ``make revision-handoff`` run the own
checks and gather the hand-off views of the revision into
``build/handoff/eco/``, with the same files as the frozen chip. The bonding
list is the frozen one, built again from the frozen floorplan.

The revised chip's top layout is the frozen one. Its database differs from
the frozen chip's only in the channel abstract, whose obstructions start
1.44 um further west, and its hand-off views are those of the frozen top
with the revised channel's layout, netlist, parasitics and timing views.

Open items
----------

Both chips are handed over from their best routed databases, and neither is
signed off at the chip level. Sign-off of ``raindrop`` and ``raindrop_eco``
stays open on one item of its routing check, which counts a signal net as
routed above Metal5 when its chip port stands on a bond pad. The 28 signal
ports of the chip lie on the kit's bond pads, which are TopMetal2, while no
routed signal wire lies above Metal5 (own check ``make signal-layers``). The
item is listed in ``signoff/pending`` as a fault of the command. Everything
else in both chips' sign-off passes, and both channels are signed off.

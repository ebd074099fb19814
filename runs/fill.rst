Fill density of the routed channel and chip
===========================================

The fill was first tried on the routed channel of commit bd1c4c6 with square
tiles alone on a fixed grid, 1 um from every drawn shape. Activ, GatPoly,
Metal5 and TopMetal1 reached the PDK's minimum densities, but Metal1 to
Metal4 did not. A 3 um tile on a 4.2 um grid needs a free square of 5 um, and
the routing leaves few of those on Metal2 and Metal3. Smaller tiles placed in
the gaps between wires were added, first squares of 2 um and then strips of
1 x 4 um along each layer's routing direction, with a grid of their own in
each gap. The regular tiles on Metal2 to Metal5 were also enlarged to 4 um on
a 5 um grid, the pitch already used on Metal1, for the open areas of the chip.

============================================ ======= ======= ======= ======= =======
channel fill                                 Metal1  Metal2  Metal3  Metal4  Metal5
============================================ ======= ======= ======= ======= =======
tiles only, 3 um on 4.2 um (Metal1 4 on 5)   30.4%   14.9%   17.0%   19.4%   29.1%
tiles and 2 um gap squares                   40.6%   22.4%   23.7%   28.7%   39.0%
4 um tiles and 1 x 4 um gap strips           36.6%   22.5%   25.0%   31.4%   45.6%
Metal2 strips 1 x 2 um at 0.42 um            36.6%   25.7%   25.0%   31.4%   45.6%
============================================ ======= ======= ======= ======= =======

The first two rows are the coverage that ``fill.py`` prints; the last two
are from the PDK's density deck, which gave the same figures to 0.1%. The
channel cannot reach the chip-wide minimum of 35% on Metal2 and Metal3 by
fill. Those minimums are judged on the chip, where the open areas around the
core raise the total.

Fill-to-fill space
------------------

The PDK's DRC runner (main rules, density and the extra rules) found ten fill
markers of the extra rules on the third fill, all of the fill-to-fill space:

::

    Violated rules are : {'metal1_pin_Offgrid', 'M4.j', 'M2.j', 'M3Fil.b', 'M2Fil.b', 'M4Fil.b', 'M5Fil.b', 'TM2.c', 'M3.j'}

Each gap has a grid of its own, so strips of two gaps that lie close together
could come within 0.42 um. Such pairs are now both dropped, and the next run
found no fill marker.

Metal2 on the chip
------------------

The routed chip (the top's detailed routing, before its final stage, with
its filler cells) was streamed with the filled channel, sealed and filled.
The density deck met every chip-wide minimum, Metal2 at 35.35%, but seven
800 um windows over the core held 22.5% to 24.5% of Metal2 against the 25%
of M2Fil.h:

::

    'M2Fil.h' window_bbox_um : (1200.000,1200.000) - (2000.000,2000.000)  ratio_percent : 22.510

The Metal2 strips were shortened to 1 x 2 um and set at the rules' spaces of
0.42 um to drawn metal and to other fill. A scratch run with 1 x 2 um strips
0.5 um from drawn metal left one window at 24.82%.

=================================== ========== =============== =================
chip, routed                        Metal2     M2Fil.h markers worst window
=================================== ========== =============== =================
1 x 4 um strips, 0.5 and 0.6 um     35.35%     7               22.51%
1 x 2 um strips, 0.5 and 0.42 um    37.04%     1               24.82%
1 x 2 um strips, 0.42 and 0.42 um   37.23%     0
=================================== ========== =============== =================

In the last run every density rule passed: Activ 40.2%, GatPoly 19.6%,
Metal1 44.7%, Metal3 45.9%, Metal4 48.9%, Metal5 54.9% (maximum 60%),
TopMetal1 47.8% and TopMetal2 48.4%. The chip's fill took 200 s, the density
deck 271 s with 2 threads.

Rule checks
-----------

On the final fill of the channel, the PDK's runner with the main rules,
density and the extra rules (886 s, 1 thread) left:

============================ ======= ===============================================
rule                         markers cause
============================ ======= ===============================================
metal1_pin_Offgrid           8       inside the PDK's SRAM cell RM_IHPSG13_1P_BLDRV
M2.j, M3.j, M4.j             1 each  chip-wide minimum of 35%, see above
TM2.c                        1       the channel has no TopMetal2; the chip's straps
                                     and fill provide it
fill widths and spaces       0
============================ ======= ===============================================

On the same layout, ``signoff run signoff/channel.toml --only drc,lvs``
passed both checks (drc 478 s, lvs 123 s, 2 cores), with the note that
density is not checked at the channel. It had also passed on the earlier
fill with 1 x 4 um strips on every metal.

The placed chip of commit bd1c4c6 (no routing of the top and no filler cells
yet) was also streamed, sealed and filled with that fill. The PDK's runner
with the main rules and density (extra rules left out) took 1,349 s on it
and found no marker of the fill or the seal ring. Sign-off's own check,
``signoff run signoff/raindrop.toml --only drc`` with the placed database as
``files.odb``, took 806 s. It held the layout to the database (no shape
missing, no cell differing, so the flattened seal ring and the fill in the
top cell are accepted), ran the main rules with density, and failed only on
NW.b (2,268) and pSD.b (28), both between standard cells of the spine, whose
rows hold no filler cells before routing. It counted no Pad.fR marker.

Not run: the extra rules on the chip, any rule check of the routed chip but
density, and sign-off's drc and lvs on the chip's final layout.

Channel fill raised on Metal2 and Metal3
----------------------------------------

Run 15 left one 800 um window under 25% on each of Metal2 and Metal3, both
over channels, whose own fill stopped at 25.5% and 24.4% on those layers.
``fill.py`` now places the regular Metal2 and Metal3 tiles 0.42 um from
drawn metal, the rules' fill-to-metal space, gives Metal3 the 1 x 2 um gap
strips at 0.42 um that Metal2 already had, and adds on Metal2 a second set of
strips across the first in the space that remains. The figures are the
coverage that ``fill.py`` prints on the routed channel:

================================= ======= =======
channel fill                      Metal2  Metal3
================================= ======= =======
run 14                            25.5%   24.4%
tiles at 0.42 um, Metal3 strips   26.0%   29.5%
and Metal2 crossing strips        27.7%   29.5%
================================= ======= =======

The channel's sign-off run on that fill (run 16, commit 006a72c) passed
every check, DRC with the density and fill rules included. The chip's
windows are judged on the top's next filled GDS.

Release 1.0
===========

Release 1.0 is the frozen chip and its E1C pilot revision as run 28 built
them. Run 28 is ``make signoff`` at commit e3b334e in a fresh clone of the
repository with an empty build folder. It rebuilt the frozen channel and
top from synthesis, signed them off with ``--record``, ran the own checks
and the hand-off, then built the revision (``make eco``), signed off both
revised levels and ran the revision's own checks and hand-off. The frozen
part took 2 hours 11 minutes and the revision 1 hour 28 minutes, on 4 threads
a tool.

Run 28
------

=================== ====================================== ======================================
item                frozen chip                            E1C revision
=================== ====================================== ======================================
channel             SIGNOFF PASS, 28 checks; setup         SIGNOFF PASS, 30 checks; setup
                    +0.445 ns, hold +0.070 ns              +0.057 ns, hold +0.068 ns; 0 of 614
                                                           frozen cells changed, 518 added
chip                SIGNOFF OPEN, 29 checks pass; open:    SIGNOFF OPEN, 30 checks pass; open:
                    ``routing`` (tool row); setup          ``routing`` (tool row); setup
                    +0.048 ns, hold +0.054 ns              +0.048 ns, hold +0.054 ns
flat timing         func setup +0.048 ns, hold +0.054 ns   the same
                    (fast); shift hold +0.054 ns
smp_clk             1.095 to 1.253 ns, skew 0.158 ns       the same
scan shift          channel 1,737 flops; top 4 chains of   channel 1,790 flops; top 4 chains of
                    3,684 to 3,686                         3,684 to 3,792
utilization         52.18%                                 52.18%
electromigration    11.6% (channel), 40.5% (top) of the    12.7% (channel), 41.2% (top) of the
                    limit                                  limit
signal layers       no signal wire above Metal5            no signal wire above Metal5
hand-off            every view and the bonding list        every view and the bonding list,
                                                           which equals the frozen chip's
=================== ====================================== ======================================

``make signoff`` ended with status 0, and ``runs/signoff.csv`` was left
unchanged by ``--record``. The frozen chip's layouts, DEF and fast channel
view are byte-identical to run 22's (SHA-256 compared), and so are the
revised channel's DEF and GDS and the revised chip's GDS to those of runs 24
and 27, which were built in the working checkout on run 22's databases.
Every sign-off figure equals those runs'. The revised chip's power is 120.3
mW and its IR drop 0.64%, against 117.7 mW and 0.63% for the frozen chip.

Release runs
------------

``signoff run --release`` was run on each configuration. ``channel`` and
``channel_eco`` were run on run 22's and run 24's databases, which run 28
rebuilt unchanged, and ``raindrop`` and ``raindrop_eco`` on run 22's and run
27's.

================ ================================================================
configuration    verdict
================ ================================================================
``channel``      SIGNOFF PASS, 29 checks
``channel_eco``  SIGNOFF PASS, 31 checks
``raindrop``     SIGNOFF FAIL: 30 checks pass, ``routing`` fails on ``top_layer``
``raindrop_eco`` SIGNOFF FAIL: 31 checks pass, ``routing`` fails on ``top_layer``
================ ================================================================

A release run allows no open item, so the tool row ``routing`` fails both
chips there. The requirements let a fault of the command stand with its
figure and cause, and the release goes on from these databases. Neither
chip is signed off.

The tool row again
------------------

``signoff run signoff/raindrop.toml --only routing`` with signoff 1.6d on
run 22's top gave the same result as earlier versions:

::

    fail top_layer: 28 nets above Metal5: core_clk on TopMetal2 at 105.000 1486.000 um,
    irq on TopMetal2 at 2473.000 1352.000 um, pps_in on TopMetal2 at 105.000 414.000 um ...
    pass opens: 0 of 31220 signal nets open
    figures: ... wire_length_TopMetal1_um=0 wire_length_TopMetal2_um=0

The 28 nets are those of the signal pads, whose chip ports stand on the
kit's bond pads. No signal wire is routed on TopMetal1 or TopMetal2, and own
check ``make signal-layers`` stands in.

Antenna probe at the chip
-------------------------

The channel abstract carries no antenna data, so sign-off's antenna check
at the top cannot see the gates behind a channel's inputs, and the kit's
antenna deck counts a diode that only a higher metal joins. The kit's deck
was therefore run on the revised chip's final GDS of run 27 in a copy that
counts a diode only from the layer at which it joins the net (KLayout, 13
minutes). It reported no violation, and neither did it on the frozen
chip's final GDS of run 28. With the 1,110 diodes of the top cell removed
from a copy of the revised chip's GDS, the same deck reported 914 items
(ratios above 200 on Metal2 to TopMetal2, 194 on each layer from Metal4
up), so the probe sees the nets that the top's diodes protect. The probe
is not part of ``make signoff``.

Run 29: a rebuild without the lock folder
-----------------------------------------

Run 29 is ``make signoff`` at commit cf0ff24 (run 28's sources, with
documents and the checksum targets added) in a fresh clone with an empty
build folder and no folder of locked limits beside it, on 4 threads a tool.
It gave the same figures as run 28 for the frozen chip, with one check
fewer at each level, since ``lock`` is not applicable without that folder:

=================== ======================================================
item                run 29, frozen chip
=================== ======================================================
channel             SIGNOFF PASS: 27 passed; lock not applicable
chip                SIGNOFF OPEN: 28 passed, ``routing`` open (tool row);
                    lock not applicable
flat timing         func setup +0.048 ns, hold +0.054 ns (fast)
smp_clk             1.095 to 1.253 ns, skew 0.158 ns (slow)
scan shift          channel 1,737 flops; top 4 chains of 3,684 to 3,686
utilization         52.18%
electromigration    11.6% (channel), 40.5% (top) of the limit
signal layers       no signal wire above Metal5
=================== ======================================================

The hand-off files of the frozen chip have the SHA-256 sums of a rebuild
made elsewhere from the same sources:

============================ ================================================================
file under build/handoff     SHA-256
============================ ================================================================
channel/channel.gds          fd53b6d40aa83520379ac2252a0cb2ef86b15f5b1b033c0bc808eeff1b2ba9a7
raindrop/raindrop.gds        f957641a867aa6ec72508a5679d90eefb67af7423109130e5894ddb61cea80fe
channel/channel.v            e453be34b442025882df2b94cc73bc616e20ef0bf0b49068e4beb26bdfd90143
raindrop/raindrop.v          5410f4bba4521eea2328bf7ac5312e9ce2129324e699128381919fe6e01adebc
raindrop/bonding.csv         faa2d1409bbb728181bdd2aba64b4bf70b7570b1a3884108e5fab24dbe832124
============================ ================================================================

Of the hand-off files only the SPEF files carry a date (``*DATE``), so
``make handoff-sums`` leaves that line out of their sums and ``make
handoff-compare`` does the same. The comparison was seen to fail on a
changed file, a missing file and an unlisted file in a hand-off folder made
for the purpose. At the time of this record run 29 was still building the
revision, so the list ``runs/release-1.0.sha256`` is not committed yet.

Run 36: a rebuild with the derivative's script changes
------------------------------------------------------

Commit 49f44c8 changed two scripts that ``make signoff`` runs: the top's
tree stage splits the loads of any tree buffer over Liberty's fanout limit,
and the top's post-route ECO takes its setup margin from a derivative's
closure file (none for release 1.0). Run 36 is ``make signoff`` at 49f44c8 in
a fresh clone with an empty build folder and no lock folder beside it,
with the flow's 4 threads, on the same machine as runs 29 and 35.

Frozen part, to the hand-off:

=================== ======================================================
item                run 36, frozen chip
=================== ======================================================
channel             SIGNOFF PASS: 27 passed; lock not applicable
chip                SIGNOFF OPEN: 28 passed, ``routing`` open (tool row);
                    lock not applicable
flat timing         func setup +0.048 ns (slow)
smp_clk             1.095 to 1.253 ns, skew 0.158 ns (slow)
scan shift          channel 1,737 flops; top 4 chains of 3,684 to 3,686
utilization         52.18%
electromigration    11.6% (channel), 40.5% (top) of the limit
signal layers       no signal wire above Metal5
=================== ======================================================

The tree stage's log reads ``tree fanout: 0 tree buffers over the limit of
8 split``. The five hand-off files of a clean rebuild of 1ea405e made elsewhere have their
sums again, and all 25 hand-off files of the frozen chip (GDS, netlists,
LEF, Liberty and SPEF of each corner without its date line, SDC of each mode,
bonding list) equal run 29's. So do the databases compared: the channel's
``final.odb`` and ``final.def``, and the top's ``2_pdn.odb``, ``4_cts.odb``,
``7_eco.odb``, ``final.odb``, ``final.def`` and ``final.gds``. The top's
``sealed.gds``, the seal step's intermediate stream, has the same size and
differs in 2,256 bytes; the first of them are the date fields of its
library and structure headers, and the rest were not examined. It is not a
hand-off file, and the filled ``final.gds`` made from it is equal.

At this record run 36 was building the revision (``make eco``), so the
revision's hand-off and the full list ``runs/release-1.0.sha256`` are still
to come. Commit 0ae1bcf after it added the grid hook (``GRID_TCL``, unset
for release 1.0) to the top's grid stage, which a later clean run has to
cover too.


Run 44: a rebuild with the grid hook and the route's iteration parameter
------------------------------------------------------------------------

After run 36, commit 0ae1bcf added the grid hook (``GRID_TCL``) to the top's
grid stage and f302eda the route's iteration count (``route_end_iter``, 64
unless a closure file sets it) to the top's detailed route; release 1.0 sets
neither, and its top's route is clean after its 13th iteration (run 36's
log). Run 44 is ``make signoff`` at f302eda in a fresh clone with an empty
build folder and no lock folder beside it, with the flow's 4 threads; a first
start at 345f1c6 was stopped in the top's clock-tree stage when f302eda
changed the route script. The end of a session stopped run 44 in the frozen
chip's sign-off, after the channel's. It was taken up again in the same
clone with the rest of ``make signoff``'s recipe, from ``make final-raindrop
fill-raindrop image-raindrop`` (nothing left to do) and the chip's sign-off
on, followed by ``make handoff-sums``. The recipe ended with status 0.

=================== ====================================== ======================================
item                frozen chip                            E1C revision
=================== ====================================== ======================================
channel             SIGNOFF PASS: 27 passed                SIGNOFF PASS: 29 passed
chip                SIGNOFF OPEN: 28 passed, ``routing``   SIGNOFF OPEN: 29 passed, ``routing``
                    open (tool row)                        open (tool row)
setup, hold         channel +0.445 / +0.070 ns; chip       channel +0.057 / +0.068 ns; chip
                    +0.048 / +0.054 ns                     +0.048 / +0.054 ns
flat timing         func setup +0.048 ns, hold +0.054 ns   the same
                    (fast); shift hold +0.054 ns
smp_clk             1.095 to 1.253 ns, skew 0.158 ns       the same
scan shift          channel 1,737 flops; top 4 chains of   channel 1,790 flops; top 4 chains of
                    3,684 to 3,686                         3,684 to 3,792
utilization         52.18%                                 52.18%
electromigration    11.6% (channel), 40.5% (top)           12.7% (channel), 41.2% (top)
signal layers       no signal wire above Metal5            no signal wire above Metal5
=================== ====================================== ======================================

``lock`` was not applicable at each level, since no lock folder lay beside
the clone, so the counts are one lower than run 28's. ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure equals run 28's.
``routing`` fails on ``top_layer`` alone at both chips, with the same 28
signal ports as before, while its own figures put no signal wire on TopMetal1
or TopMetal2 (``wire_length_TopMetal2_um`` = 0), so signoff 1.6d still counts
ports as wires and the tool row stands.

``make handoff-sums`` listed 50 files: GDS, LEF, netlist and the power
netlist, Liberty and SPEF of each corner, SDC of each mode, and the bonding
list, for the frozen chip and the revision. The frozen chip's 25 equal run
36's, and the ten entries of a clean rebuild of 1ea405e made elsewhere (the
GDS and netlists of both levels of both chips and the two bonding lists)
have exactly its sums. The list is committed as ``runs/release-1.0.sha256``,
and ``make signoff`` now ends with ``make handoff-compare``, which gave
``HANDOFF PASS: 50 files equal their release 1.0 checksums`` on run 44's
hand-off folder. So release 1.0 rebuilds unchanged with every shared flow
change up to f302eda, on this machine and at the flow's 4 threads.

The project's own checks
========================

Each check that the project writes was run once on a bad input and seen to
fail. Commands run from the project's root.

Floorplan and scan targets
--------------------------

``flow/checks/floorplan_targets.tcl`` holds a placed level to the floorplan
and scan targets: starting utilization, macro orientations and edges,
keep-outs around the code SRAM and the room beside its data pins, pin sides
and layers, scan replacement and the channel's chain from ``scan_in`` to
``scan_out``, and the routing layers of the placement settings. On the
channel's global placement, whose cells are not yet legal, it failed:

::

    FAIL  no cell within the 10 um keep-out around the code sram
    FAIL  empty room kept beside the code sram's data pins
    2 failed

On the detailed placement of commit 352a918 it passes at both levels (11
items in the channel, 15 at the top). Continuous integration runs it on the
detailed placements. The top's chains are not stitched yet, so the check
holds the top's flip-flops only to scan replacement.

Four-state simulation
---------------------

``tests/xprop/run.sh`` simulates the chip in Icarus Verilog with its four
states and checks that ``spi_miso``, ``irq``, ``strobe`` and ``strobe_clk`` are
never unknown after reset. In a scratch copy whose strobe register was reset
to X instead of 0 it failed:

::

    XPROP FAIL: 18 of 3800 samples unknown

On the RTL of commit f885c7f it passes (``XPROP PASS: 3800 samples``).

Testbench
---------

The bench's checks were each run once against a deliberately wrong model
(for example a wrong mixing cosine value gave 60 dump mismatches in the
workload run).

GDS stream
----------

``flow/scripts/stream_gds.py`` streams a level's DEF to GDS with the kit's
layer map and cell layouts, and merges each hardened block's own GDS as the
cell of its LEF macro. It fails, and leaves no output file, when a component's
master has no LEF macro or no layout, when the instance count of a master or
of a via differs between the DEF and the written GDS, when a block or a kit
file brings a cell whose geometry differs from the cell of that name already
read, or when the top cell is not the level's name. It was run on the
channel's detailed placement and on the top's placement (written from its
database by ``write_def``), with the channel's stream standing in for the
routed channel:

::

    read .../4_detail_place.def: 11295 components, 9399 vias, 41 masters
    checked .../channel_standin.gds.part: 11295 instances of 41 cells, 9399 vias of 7 kinds
    read .../raindrop_3_place.def: 28796 components, 29637 vias, 62 masters
    merged .../channel_standin.gds as channel
    checked .../raindrop_3_place.gds.part: 28796 instances of 62 cells, 29637 vias of 24 kinds

Bad inputs, each of which failed with exit status 1:

======================================================= =============================================================
input                                                   result
======================================================= =============================================================
top without the channel's GDS                           ``no layout for channel (6 instances)``
top without the channel's LEF                           ``channel has no LEF macro`` (the reader only warns)
top streamed under the name ``raindrop_chip``           ``the DEF's design is raindrop, expected raindrop_chip``
copy of the script without the standard cell GDS        ``no layout for sg13g2_a21o_1 (71 instances)``, 40 masters
channel DEF with one via definition removed             ``via via5_6_2200_2000_1_2_840_840: 0 in the GDS, 80 in the DEF``
channel GDS whose top cell was renamed                  ``top cell channel_block is not a component of raindrop``
channel GDS with a rectangle added to ``sg13g2_inv_1``  ``sg13g2_inv_1 differs from the kit's cell``
======================================================= =============================================================

Neither DEF has signal routing yet. The via count on signal nets was tried on a
scratch copy of the channel's DEF with one net routed by hand through
``Via1_YX_s``, ``Via1_XX`` and ``Via2_YX_s``: it passed with 9402 vias, and
failed when one of them was renamed to a via that the technology LEF does not
define. The script has not yet run on a routed DEF.

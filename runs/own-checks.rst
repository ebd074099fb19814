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
=======
Checks added later were each seen to fail on a mutant of sign-off's draw
(``+signoff_mutant=N`` on the mutated build of ``signoff run --only mutants``)
or on a scratch copy of the RTL holding one fault, switched on by a plusarg of
the copy. The copies were built outside the repository, and ``rtl/`` was not
changed. Every run below failed, and passes without the fault.

=============================== ============= ================================================
check                           run           bad input
=============================== ============= ================================================
second arm of every channel     workload      mutant 10, code NCO advance ignores the arm
second arm of every channel     workload      mutant 27, band-2 arm chip c + 1 inverted
complementary code words        workload      mutant 29, channel 2 ``cfg_wdata_q[60]`` at 1
fetch contention sweep          contention    deferred host write not written
fetch contention sweep          contention    deferred host read not carried out
write frame of 63 edges         registers     write taken at edge 62
frames of 67 edges              registers     edges after the 64th taken as edge 63
CHAN_RESET through CORE_RESET   registers     refusal of a held channel window ignored
OBS_EN set again in a pass      observe       restart request not kept
irq as rst_n falls              reset_alone   irq register reset only at a clock edge
test mode release               reset_alone   test mode latch output held at 0
strobes per second              timebase      strobe never falls
odd epoch length                timebase      epoch length taken as even
drop on the aimed word          fifo_overflow FIFO full one word early at one pointer value
rst_n with both soft resets     reset_min     CTRL not cleared by rst_n
=============================== ============= ================================================

The first line of each failing run, in the order of the table:

::

    ERROR ...: second arm: channel 4 dump word 2 is 0x0000_abffff99, model 0xffff5900001d
    ERROR ...: second arm: channel 3 dump word 2 is 0x0000_e400006a, model 0xffffcc000072
    ERROR ...: workload: channel 2 dump word 2 is 0xfffe_89ffffab, model 0xffff9c0000b4
    ERROR ...: code word 4 reads 0xc787 after writing 0x1c0a, step 3
    ERROR ...: code word 4 reads 0x0000 after writing 0x1c0a, step 3
    ERROR ...: write frame of 63 edges discarded: register 0x0004 read 0x0000002d, expected 0x00000000
    ERROR ...: write frame of 67 edges: register 0x0004 read 0x0000002f, expected 0x000000a5
    ERROR ...: CHAN_RESET held through CORE_RESET: register 0x1407 read 0x00000000, expected 0xffffffff
    ERROR ...: TRACK_SECOND 1, model 0
    ERROR ...: irq still high 1 ns after rst_n fell
    ERROR ...: test mode: first mark at word 50974, expected 50972
    ERROR ...: 0 strobes over two seconds
    ERROR ...: EPOCH_SAMPLES 3200 after the load
    ERROR ...: extra word aimed at word 18296 dropped word 18303
    ERROR ...: rst_n 4 cycles after SMP_RESET and CORE_RESET: register 0x0001 read 0x00000003, expected 0x00000000

The faults of the 63-edge frame and of the held channel window also break
the frames before their checks, so each was switched on at a fixed time
shortly before its check.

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

======================================================= ======================================================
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

Checks added later were each seen to fail on a mutant of sign-off's draw
(``+signoff_mutant=N`` on the mutated build of ``signoff run --only mutants``)
or on a scratch copy of the RTL holding one fault, switched on by a plusarg of
the copy (for the last row, edited into ``carrier_nco.sv`` of the copy, line
20: ``arm ? 16'd1`` in place of ``arm ? 16'd0``). The copies were built
outside the repository, and ``rtl/`` was not changed. Every run below failed,
and passes without the fault.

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
phases at the arm mark          workload      carrier NCO fraction 1 at an arm, in place of 0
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
    ERROR ...: arm mark: channel 0 dump word 5 is 0x0000_00000001, model 0x000000000000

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

The via count on signal nets was tried on a scratch copy of the channel's
placed DEF with one net routed by hand through ``Via1_YX_s``, ``Via1_XX``
and ``Via2_YX_s``: it passed with 9402 vias, and failed when one of them
was renamed to a via that the technology LEF does not define.

Scan shift simulation
---------------------

``tests/scan/run.sh`` (``make scan-channel``, ``make scan-raindrop``) traces
every chain of a final netlist from its ``scan_in`` port to its ``scan_out``
port with ``tests/scan/chains.py``, through buffers, delay cells, inverters,
lockup latches, pads and the channels' own chains, and fails on a chain that
breaks, forks, ends at another port or leaves a flip-flop out. It then
simulates the netlist in Verilator with cell models written by Yosys from the
typical Liberty (the clock gates, which that leaves out, are modelled in
``tests/scan/cells.v``) and the kit's SRAM models, from a random start state.
The test mode is latched with ``rst_n`` low and ``scan_en`` high, and the
clocks are then pulsed in phase at 25 MHz. Every chain is flushed with 0s,
1s, alternating bits and a pattern of its own, followed by one capture cycle
and a second stream, and every bit at ``scan_out`` is compared. Each reset or
set pin that falls after the reset is released counts as a failure.

On the channel's final netlist of run 12 it passed:

::

    chain scan_in scan_out flops 1737 latches 0 inverted 0
    chain 0: 1737 flops, 10424 bits checked, 0 mismatches
    reset or set pins leaving 1 after reset release: 0
    SCAN PASS: 1 chains of 1737 to 1737 flops, no reset during shift and capture

On the routed top (``6_route.odb``, written as a netlist) with the same
channel netlist in its six copies it failed, because Verilator stops on the
netlist:

::

    %Error: build/raindrop/final.v:148386:8: Found definition of 'core_clk_balance_2' as a CELL but expected a variable
    SCAN FAIL: verilator

The top's clock-tree script gives 37 buffers (``core_clk_channel_root``,
``core_clk_column_*``, ``core_clk_balance_*``, ``strobe_clk_branch_*`` and
``strobe_delay_*``) the names of their output nets, which Verilog does not
allow. Sign-off's Yosys stops on the same names, and its extraction leaves 34
of those nets without parasitics. In a scratch copy of the netlist with those
instances renamed the simulation passed in 1 minute 34 seconds:

::

    chain scan_in[0] scan_out[0] flops 3654 latches 0 inverted 0
    chain scan_in[1] scan_out[1] flops 3654 latches 0 inverted 0
    chain scan_in[2] scan_out[2] flops 3654 latches 0 inverted 0
    chain scan_in[3] scan_out[3] flops 3655 latches 2 inverted 0
    SCAN PASS: 4 chains of 3654 to 3655 flops, no reset during shift and capture

An earlier channel netlist (global route, commit bd1c4c6) also passed
through a hand-written top with two channels in each of chains 0 to 2 and
four top flip-flops in three clock domains, two lockup latches and an
inverting output in chain 3 (chains of 3475, 3475, 3475 and 4).

Bad inputs, made from that earlier channel netlist and the hand-written top,
each of which failed with exit status 1:

=============================================================== ==========================================================
input                                                           result
=============================================================== ==========================================================
channel with its reset mux select tied 0 (no test bypass)       1736 resets, 6079 of 10424 bits wrong
channel with one flip-flop's ``SCE`` tied low                   0 resets, 6079 of 10424 bits wrong
channel with one flip-flop's ``SCD`` moved to an undriven net   ``net dmp_data[16] after 1635 flops reaches nothing``
channel chain length given as 1736                              5210 of 10418 bits wrong
hand-written top with the ends of chains 0 and 1 swapped        ``scan_in[0] ends at scan_out[1]``
hand-written top with one channel's ``test_mode`` tied low      1736 resets, 12162 bits wrong in chain 1 only
=============================================================== ==========================================================

The simulation has no delays, so a missing lockup latch or a hold race shows
only in the shift mode's timing, not here.

Flat timing
-----------

``flow/checks/flat_timing.tcl`` (``make flat-timing``) reads the top's final
netlist and each channel copy from the channel's final netlist into OpenSTA,
with the top's mode constraints, propagated clocks, the top's extracted
parasitics and the channel's for each copy (``read_spef -path``). It runs
once for each mode (func, shift) and corner (slow, fast), reports setup and
hold WNS and TNS over every path group (recovery and removal included), and
fails on negative slack or on any driver with a load but no parasitics. Both
levels' netlists and parasitics are those of a sign-off run (its
``layout/final.v`` and ``parasitics/CORNER.spef``).

The channel's netlist and parasitics are those of its full sign-off run
(run 12). The top's come from ``signoff run signoff/raindrop.toml --only
parasitics --out build/signoff/raindrop-par`` on the routed top
(``6_route.odb``), which itself failed: 34 of 30876 loaded nets, clock nets
named like their buffers (see above), have no parasitics. The flat check failed in all four runs:

::

    FLAT FAIL (func slow): 6 channel copies, setup WNS -16.727 TNS -66.822 ns, hold WNS 0.155 TNS 0.000 ns, 86 loaded drivers without parasitics
    FLAT FAIL (func fast): 6 channel copies, setup WNS -14.344 TNS -56.374 ns, hold WNS -0.207 TNS -0.207 ns, 86 loaded drivers without parasitics
    FLAT FAIL (shift slow): 6 channel copies, setup WNS 5.316 TNS 0.000 ns, hold WNS -1.845 TNS -167.929 ns, 86 loaded drivers without parasitics
    FLAT FAIL (shift fast): 6 channel copies, setup WNS 6.433 TNS 0.000 ns, hold WNS -0.817 TNS -78.448 ns, 86 loaded drivers without parasitics

The 86 drivers are on those same nets. The reader joins a name that is both
a cell and a net to the wrong object, so four channels' ``core_clk`` pins hang
on a net without a driver. The other misses:

======================================================== ============ ======== =============================================
path                                                     mode, corner slack ns note
======================================================== ============ ======== =============================================
``scan_in[*]`` to ``SCD`` pins                           func, slow   -16.73   20 ns input delay against one core_clk period
``u_core.cfg_read_chan[0]`` to ``u_core.cfg_return[12]`` func, slow   -1.59    ``_22497_`` (a22oi_1) drives 0.42 pF, 4.15 ns
to ``u_core.u_host_if.answer_data[4]``                   func, slow   -1.06
to ``u_core.u_track_engine.code_error[*]``               func, slow   -0.04
``strobe`` output, hold                                  func, fast   -0.21
to ``u_core.u_host_if.request_wdata[*]``, hold           shift, slow  -1.85    TNS -167.9 ns
======================================================== ============ ======== =============================================

The figures on the ``cfg_return``, ``answer_data``, ``code_error`` and
``strobe`` paths are from a second run with the functional constraints as
they were changed for the top's routing (``FLAT_SDC``). Those bound
``scan_in`` by a ``set_max_delay`` of 27.142 ns, which removes the ``scan_in``
misses and leaves a setup WNS of -1.592 ns (slow) and a hold WNS of -0.207 ns
(fast). The channel's own sign-off gave setup +0.445 ns and hold +0.070 ns.

In a scratch copy of the routed database with the 37 instances renamed
(``_cell`` appended), sign-off's extraction annotated every net, and the
flat check gave with the functional constraints of the top's routing:

=========== ============ ============ ========================== ==========================
mode        setup WNS ns hold WNS ns  worst setup in a channel   worst hold in a channel
=========== ============ ============ ========================== ==========================
func, slow  -1.622       +0.155       +0.44 (``arm_chip_next``)  +0.24 (SRAM ``A_DIN[15]``)
func, fast  +3.488       -0.078       +4.41                      +0.06 (SRAM ``A_DIN[15]``)
shift, slow +5.316       -1.964       +10.48                     +0.24
shift, fast +6.433       -0.851       +16.46                     +0.06
=========== ============ ============ ========================== ==========================

Every miss there is on the top's own paths (``cfg_return[12]``, ``strobe``,
the shift-mode ``request_wdata`` crossing). The worst hold inside a channel,
+0.06 ns at the fast corner, is 10 ps below the channel's own sign-off figure.

Bad inputs, run on the top's clock-tree database with parasitics estimated
from placement and the earlier channel (92 drivers without parasitics with
the whole file), each of which failed with exit status 1:

==================================================== ===================================================================
input                                                result
==================================================== ===================================================================
channel parasitics without the net ``channel_rst_n`` 98 loaded drivers without parasitics (one more in each copy)
channel folder without ``parasitics/``               ``no file .../parasitics/slow_1p08V_125C.spef``
mode ``test``                                        ``no file constraints/raindrop_test.sdc``
==================================================== ===================================================================

No input has passed yet, so a failure on slack alone has not been shown
against a passing run.

smp_clk insertion and skew
--------------------------

``flow/checks/smp_clock.tcl`` (``make smp-clock``) loads one corner a session
(slow, typical, fast) with the top's database, the channel's timing view of
that corner, the functional constraints and the sign-off run's parasitics of
that corner. It takes the late arrival of the rising edge, with the
constraints' 5% derate, at the clock pin of every flip-flop that ``smp_clk``
clocks, less the arrival at the pad's outer pin, so the board's driver is left
out. Insertion must be at most 3.5 ns at every flip-flop and the spread of
those arrivals at most 0.5 ns.

On the routed top (``6_route.odb``) with the parasitics of the
``--only parasitics`` run above it passed at every corner:

::

    SMP_CLK PASS (slow): 525 flip-flops, insertion 1.080 to 1.218 ns (limit 3.5), skew 0.138 ns (limit 0.5)
    SMP_CLK PASS (typ): 525 flip-flops, insertion 0.680 to 0.772 ns (limit 3.5), skew 0.092 ns (limit 0.5)
    SMP_CLK PASS (fast): 525 flip-flops, insertion 0.457 to 0.526 ns (limit 3.5), skew 0.068 ns (limit 0.5)

The nets of the tree to these flip-flops are not among the 37 clashing
names, which are all on the ``core_clk`` trunk and on the ``strobe_clk``
branch.

Bad inputs, each of which failed with exit status 1:

=============================================== ================================================================
input                                           result
=============================================== ================================================================
placed top, before the clock tree               slow: insertion 1.293 to 5.727 ns, skew 4.433 ns
sign-off folder without parasitics              ``no file .../parasitics/slow_1p08V_125C.spef``, each corner
=============================================== ================================================================

Starting utilization
--------------------

``flow/checks/utilization.tcl`` (``make utilization``) adds every standard
cell of the top's floorplan (scan flip-flops included), the cells of the
channel's floorplan once for each copy, and every SRAM, and divides by the
core area. Pads, fill and decap cells are left out. The target is the
specification's 52%. The top's core is derived from this same cell area and
only rounding to the site and row grid moves the figure, by less than 0.25
points, so the check allows 51.5 to 52.5%. The core must also be square to
within one row (3.78 um). On the floorplan of the routed top and the
channel's floorplan of run 12 it passed:

::

    top standard cells                440966 um2
    channel standard cells            183300 um2 x 6
    srams                             269741 um2
    core                          1866.24 x 1867.32 um
    core sides differ by 1.08 um (one row is 3.78 um)
    UTILIZATION PASS: 51.95% of the core, within 51.5 to 52.5%

Bad inputs, each of which failed with exit status 1:

=============================================== ================================================================
input                                           result
=============================================== ================================================================
top floorplan with the core 6 um narrower       52.12%, but the sides differ by 7.08 um
top floorplan with the core 40 um narrower      53.09%, sides differ by 41.08 um
channel's final database for its floorplan      57.09% (tree, repair and hold buffers counted)
no channel database                             ``no database in CHANNEL_DB``
=============================================== ================================================================

Current density
---------------

``flow/checks/electromigration.py`` (``make electromigration-channel``,
``make electromigration-raindrop``) reads every ``NET.current.csv`` that the
sign-off run's ``ir`` check wrote (amperes for each segment of the grid
model) and the DC limits (``DCCURRENTDENSITY AVERAGE``) of the kit's
technology LEF, in mA per um of width on metal and mA per cut on vias. Each
metal segment is matched to the supply net's wire or pin shape that holds
both of its ends, and its current divided by that shape's width; each via
segment is matched to the via arrays that touch it or, where none does, to
the arrays that join the two shapes holding its nodes (an array that shares
an area with a shape of the lower layer holding the one node and with a
shape of the upper layer holding the other), and its current divided by the
smallest cut count. A segment that matches no shape, a line that does
not parse, a layer without a limit or a density over the limit fails the
check.

On the current files of the channel's full sign-off run (run 12) it passed:

::

    VDD: 67425 segments, 0 over their limit, 0 not found in the layout
      Metal1        0.09746 mA/um      limit 1    9.75%  at (431.44, 177.66)
      Via1         0.007372 mA per cut limit 0.4    1.84%  at (222.48, 26.46)
    VSS: 65327 segments, 0 over their limit, 0 not found in the layout
      Metal1         0.1165 mA/um      limit 1   11.65%  at (466.93, 514.08)
    EM PASS: worst 11.6% of the limit (VSS Metal1), VDD VSS

The bad inputs below were made from the current files of an earlier channel
(commit bd1c4c6, ``signoff run signoff/channel.toml --only ir,parasitics``),
which passed at 12.2%.

Bad inputs, each of which failed with exit status 1:

=============================================== ================================================================
input                                           result
=============================================== ================================================================
VDD currents multiplied by 20                   201 segments over the limit, worst 197.8% (Metal1)
VDD header with ``Current (mA)``                ``unparsed header``
one VDD segment moved to (300.0, 300.1) um      ``1 not found in the layout``
technology LEF without its current limits       ``no DCCURRENTDENSITY``
no sign-off folder for the top                  ``no file .../layout/final.odb``
=============================================== ================================================================

The currents multiplied by 10 passed at 98.9%.

Sign-off's ``ir`` check stops on the routed top's netlist (``Cannot add cell
`\core_clk_balance_10' because a signal with the same name was already
created``), so the top has no current files of its own. On the scratch copy
with the 37 instances renamed (``signoff run`` of a copy of the top's
configuration, ``--only ir``) the first run of the check found 17,414 VDD and
18,412 VSS segments in no shape: the grid model puts nodes across the metal
of the wide via arrays between the core ring and the rails, where no wire of
that layer lies. The script now adds each via array's metal to the net's
shapes. It then passed, and the channel's figures did not change:

::

    VDD: 257239 segments, 0 over their limit, 0 not found in the layout
      Metal1         0.4027 mA/um      limit 1   40.27%  at (382.16, 1274.49)
      TopMetal1       2.782 mA/um      limit 15   18.55%  at (289.00, 1309.00)
    VSS: 254207 segments, 0 over their limit, 0 not found in the layout
      TopMetal1        5.59 mA/um      limit 15   37.27%  at (309.00, 2257.00)
    EM PASS: worst 40.3% of the limit (VDD Metal1), VDD VSS

``IOVDD`` and ``IOVSS`` feed no logic cell, and sign-off writes no current
file for them.

On the eight-channel chip of run 77 (the grid of f954719) the check, then
matching a via segment only to the arrays that touch it, failed with 6 VDD
TopVia2 segments not found, at the west and east ring, for example
(329.68, 926.1) to (334.68, 926.32) um. There a core strap on TopMetal2
reaches the ring across a pad's connection of VDD, and the only TopVia2
array at that crossing is the connection's (y from 928.33 to 936.66 um),
which the strap overlaps by 1 um; the grid model joins that array to a
ring node and a strap node up to 2.2 um beside it. With the joining
arrays as candidates the check passed on the same files (``EM_DB`` and
``EM_DIR`` of run 77's sign-off folder), run 68's figures being 41.2%:

::

    VDD: 274453 segments, 0 over their limit, 0 not found in the layout
      Metal1         0.2961 mA/um      limit 1   29.61%  at (362.89, 1364.58)
    VSS: 267777 segments, 0 over their limit, 0 not found in the layout
      Metal1         0.2974 mA/um      limit 1   29.74%  at (2343.40, 1588.10)
    EM PASS: worst 29.7% of the limit (VSS Metal1), VDD VSS

Two bad inputs for that rule, on the same files, each failed with exit
status 1:

=============================================== ================================================================
input                                           result
=============================================== ================================================================
layout without that crossing's TopVia2 array    ``4 not found in the layout`` (the segment above among them)
its strap node moved to (334.68, 920.0) um      ``1 not found in the layout`` (no VDD TopMetal2 shape holds it)
=============================================== ================================================================

Seal ring and fill
------------------

``flow/scripts/fill.py`` stops before it writes a layout when the die
outline is missing, when a layer already holds fill, when a layer has no
pattern, when no fill of a layer could be placed, and, for the chip, unless
the top cell holds exactly one seal ring whose boundary is the die outline.
It failed on these inputs, each from the routed channel of commit bd1c4c6:

::

    ERROR: build/channel/route.gds has 0 seal rings in its top cell, expected 1
    ERROR: build/channel/final.gds already holds fill on Metal2
    ERROR: no fill pattern for Metal6
    ERROR: seal ring boundary (0,0;635040,590400) differs from the die (0,0;590400,635040) or the layout's extent (0,0;635040,635040)

The last input is the channel, whose die is not square, with a seal ring
from the PDK's generator given the die's width as its width. With the width
and height passed crosswise, as ``flow/scripts/sealring.tcl`` passes them,
the same layout was filled. ``sealring.tcl`` stopped on a missing streamed
layout (``Unable to open file``, exit status 1) and wrote no sealed layout.

The hand-off parasitics rule stopped when the sign-off parasitics were
missing and, after ``build/channel/final.gds`` was touched, when they were
older than the layout:

::

    build/signoff/channel/parasitics/slow_1p08V_125C.spef is missing: the hand-off parasitics come from a sign-off run of the level
    build/signoff/channel-timing/parasitics/slow_1p08V_125C.spef is older than build/channel/final.gds: run signoff on channel again

Signal layers
-------------

``flow/checks/signal_layers.py`` (``make signal-layers``) decodes every
routed wire of the signal nets of a level's final database and fails on any
wire or via above Metal5, on a database that it cannot read and on a level
with no routed signal net. It prints the chip ports' pin layers apart,
because the ports stand on the bond pads. On run 13's final database of the
top (commit 76957c0) it passed:

::

    routed signal nets: 30876
    signal wire shapes by layer: Metal1 104461, Metal2 414464, Metal3 235615, Metal4 40984, Metal5 11675
    port pins by layer: TopMetal2 56
    LAYERS PASS: 0 signal nets with wires above Metal5

With ``TOP_LAYER=Metal4`` on the routed channel, whose signals use Metal5,
it failed as it must (exit status 1):

::

    above Metal4: _00721_ on Metal5
    LAYERS FAIL: 616 signal nets with wires above Metal4

Bonding list
------------

``flow/scripts/raindrop_bonding.tcl`` (``make bonding``) reads the pinout
table of the specification's section Pad ring and holds the floorplan's bond
pads to it: each package pin's signal, its side, and that the pins follow
each other counter-clockwise. On a floorplan of run 59's netlist made with
the floorplan script of commit 2992378, which counted the west and north
sides from their south and west ends, it failed on every pad of both sides:

::

    bonding list: pin 2 (u_pad_west_01_iovdd) does not follow pin 1 counter-clockwise
    bonding list: pin 56 (u_pad_north_13_vss) does not follow pin 55 counter-clockwise
    the bonding list disagrees with the pinout table in doc/specification.rst: 26 faults

``tests/bonding/bad.sh`` (``make bonding-test``, in continuous integration)
swaps ``pps_in`` and IOVDD in a copy of the table and must see the script
fail. On run 59's floorplan it did:

::

    bonding list: pin 1 (u_pad_west_00_pps_in) carries pps_in, the table gives IOVDD
    bonding list: pin 2 (u_pad_west_01_iovdd) carries IOVDD, the table gives pps_in
    BONDING TEST PASS: the script fails on a table with pps_in and IOVDD swapped

On run 59's floorplan with the committed table the script passes
(``bonding list: 56 pins agree with the pinout table``), with ``pps_in`` at
(105.0, 2156.0) um, the north end of the west side.

Run 17
------

``make own-checks`` on run 17 (top) beside run 16 (channel) passed every
check:

::

    SCAN PASS: 4 chains of 3684 to 3686 flops, no reset during shift and capture
    FLAT PASS (func slow): 6 channel copies, setup WNS 0.048 TNS 0.000 ns, hold WNS 0.189 TNS 0.000 ns
    FLAT PASS (shift fast): 6 channel copies, setup WNS 6.530 TNS 0.000 ns, hold WNS 0.064 TNS 0.000 ns
    SMP_CLK PASS (slow): 525 flip-flops, insertion 1.095 to 1.253 ns (limit 3.5), skew 0.158 ns (limit 0.5)
    UTILIZATION PASS: 52.18% of the core, within 51.5 to 52.5%
    EM PASS: worst 40.5% of the limit (VDD Metal1), VDD VSS
    LAYERS PASS: 0 signal nets with wires above Metal5

The top's current density rose from 24.1% (run 13) to 40.5% of the limit.
Sign-off's power figure rose in the same run from 49.3 mW to 117.7 mW, of
which the top's own instances give 50.0 mW and the rest matches six
channels of 11.3 mW; that the current files carry the channels' currents
too is the likely cause, and was not traced further.

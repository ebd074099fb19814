Top-level mends of every release
================================

Four faults at the chip's ports lay in top-level units that every chip
shares (``obs_engine``, ``smp_frontend``, ``reset_ctrl``), and the die's pad
order disagreed with the pinout table. The RTL and the floorplan were mended
once (commits 4931a22 and ca72990), and every chip was laid out again from
synthesis: release 1.0's frozen chip with its E1C revision (run 59), the
eight-channel chip of release 1.1 (run 60) and release 1.2's spare base and
its metal-only revision (runs 61 and 62). The channel partitions hold none
of the changed units, and their layouts came out as before. Those runs left
a capacitance miss at the frozen top and setup misses after the
eight-channel chips' post-route ECO, which the ECO now mends (commits
f2e5de7 and bf07411). Runs 63 to 66 ran them and were cut off; runs 67 to
70 built every release again from an empty build folder at c278002. Flat
timing of release 1.2 then missed at a scan input, which the spare base's
ECO and the revision's edit list now mend (runs 71 to 75, commits 156bb6a
and ce35db6).

Faults and mends
----------------

=========================== ================================================ ================================================
fault                       cause                                            mend
=========================== ================================================ ================================================
residual saturates 4.3 s    S - ``MODEL`` - tag formed in 64 bits with       r limited from the low 48 bits as a signed
after the arm               ``MODEL`` zero-extended from 48, then limited    value; the host models the range modulo
                            to 32 bits; S passes 2^48 tu 4.29 s after the    2^48 tu
                            arm at reset settings
``CORE_RESET`` cleared the  the load and tag toggles and their               both crossings cleared by ``rst_n`` alone
timebase-load and 1PPS-tag  synchronizers sat on ``core_crossing_rst_n`` and (``smp_chip_rst_n`` on the sample side); the
crossings                   ``smp_crossing_rst_n``; a reload flag then       reload and the publish mask are gone, and
                            applied the live settings at every second mark,  nothing is published while the sample
                            and ``core_crossing_stop`` masked the tag        domain is in reset
``SMP_RESET`` cleared under ``smp_hold`` fell only with the crossing         a registered "core reset alone" bit crosses
``CORE_RESET`` kept the     request, which ``CORE_RESET`` held up            beside the request and lets the hold fall; the
sample domain in reset                                                       FIFO write side follows when ``CORE_RESET`` ends
pad order against the       the floorplan filled every pad row from its low  the west and north rows are filled from their
pinout table                end, reversing the west and north sides; the     far ends; the list carries each package pin
                            bonding list carried no pin number               and fails on any disagreement with the table
=========================== ================================================ ================================================

Tests
-----

Each fault has a test that failed on commit 2992378 and passes after the
mend, on the six-channel top and on the eight-channel chip alike (the bench
runs each alone, from the failing lines below). Sign-off caps a bench at 12
runs, so ``+test`` takes a list and the new tests join related runs.

=================== ============================================================ ========================================
test                before the mend                                              after
=================== ============================================================ ========================================
``residual_wrap``   ``second 5: r 0x7fffffff saturated with S 0x00011ffffc980002  passes, 40 seconds, S past 2^48 tu
                    and MODEL 0x1ffffc980001``, 60 errors
``core_timebase``   ``strobe width 50 words, expected 20``, 19 errors             passes
``core_tag``        ``PPS_TAG 0x80000003 12 cycles after the close during         passes
                    CORE_RESET, expected 0x80000538``, 8 errors
``smp_release``     ``CTRL 1, 3, 2: STATUS 0x00000003, expected 0x2``,            passes; restart 13 cycles after the
                    ``no second mark after SMP_RESET was cleared``, 10 errors      clearing frame
``make bonding``    26 faults on a floorplan made by the old script (west and     56 pins agree with the table
                    north sides reversed)
=================== ============================================================ ========================================

The loaded timebase is also held through ``CORE_RESET`` with a
``TIMEBASE_LOAD`` written during it; that part passed before and after, as
the load toggle was never lost. Weaknesses of the new tests: ``residual_wrap``
keeps about 70 words of slack per second for the host's reads, so a slower
pass would trip its timing check (on the eight-channel chip that check is
skipped for the track's last second, whose pass forms the fit terms); the
restart bound of 28 core cycles in ``smp_release`` is the bench's own
estimate; the reset tests do not follow the model through the resets; and
``core_tag`` checks channel 0 alone.

Runs
----

Each release was built in a fresh clone from an empty build folder, the
three side by side (run 59 on four cores, run 60 on four, run 61 on seven,
at their targets' thread counts), with the folder of locked limits beside
each clone. The layout stages of ``make signoff``, ``make derivative`` and
``make spare`` ran first at ca72990; the clones were then brought to
46bb0e0 (bench tests, sign-off's crossing list, documents), which changes
no input of a layout stage that had run, and the remaining steps of each
target were run one by one, each sign-off run started once its level was
built. The steps and their order are those of the targets; only the order
in time differs.

Run 59, release 1.0
~~~~~~~~~~~~~~~~~~~

The frozen chip's global route read -0.266 ns once legalized and routed;
its 16 rebuffer cells in runs were taken out and the stage ended at
+0.025 ns. The detailed route reached 0 markers after 9 iterations (about
100 minutes on four threads, most of it in the first three, with Metal2
shorts and spacing faults falling from 22,284 to 10,875), and the post-route
ECO changed 8 cells and rerouted 16 nets. For the steps after the clone was
brought to 46bb0e0, the clone kept the global-route script of 2992378, whose
only difference (a derivative's optional repair rounds, none for release
1.0) would have made the stage run again.

=========================== ================================== ==================================
item                        ``channel``                        ``raindrop``
=========================== ================================== ==================================
sign-off                    SIGNOFF PASS, 28 checks            SIGNOFF FAIL: 28 pass; ``electrical``
                                                               fails, ``routing`` open (tool row)
setup, slow corner          +0.445 ns                          +0.284 ns
hold, worst corner          +0.070 ns (fast)                   +0.073 ns (fast)
static IR drop              0.060%                             0.628%
power, workload (typical)   11.29 mW                           116.94 mW
gate level, mutants         pass                               24 of 24; pass (96.7%), 2 survivors
DRC, LVS                    pass                               pass, with seal ring and fill
synthesized cells           10,952                             25,919 (26,001 before the mends)
=========================== ================================== ==================================

The channel's figures equal run 28's, as a channel that contains none of
the changed units should. ``electrical`` failed on one pin in both modes at
the slow corner:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place8934/X 304.5 fF (at most 300)

``place8934`` is a ``buf_1`` that drives ``cfg_wdata[41]`` to channels 4 and
5, beside the two channel-input diodes of the global-route stage. The
section on the post-route ECO below gives the cause and the mend.

The own checks passed: one channel chain of 1,737 flip-flops and four top
chains of 3,686 shifted; flat timing over the six channel copies at
+0.284 ns setup and +0.064 ns hold (func), +0.064 ns hold (shift); the
``smp_clk`` tree of 526 flip-flops at 1.203 to 1.247 ns with 0.044 ns of
skew (slow); 52.17% utilization; electromigration 11.6% (channel) and
37.3% (top) of the limit; no signal wire above Metal5 at either level. The
``smp_clk`` tree moved with the pad (run 28: 1.095 to 1.253 ns, skew
0.158 ns).

Two mutants survived the top's run, as the check allows: ``cfg_read_chan[2]``
stuck at 0 in the channel-4 read select of ``raindrop_core.sv`` and an
inverted ``pass_busy && phase == 3'd3`` in ``track_engine.sv``. No test was
added for them in this run.

The E1C revision was stopped in its channel edit stage, whose route stood
at 4 markers after 9 iterations, so that runs 61 and 62 could finish their
sign-off runs within the landing.

Run 60, release 1.1
~~~~~~~~~~~~~~~~~~~

The first pass of the derivative's global route read +0.002 ns after
repair and -0.985 ns once legalized and routed; taking its 55 rebuffer
cells in runs out and sizing the paths left -2.383 ns (TNS -74.3 ns) on
``u_core.u_track_engine.code_error``. It was stopped in the detailed route.
The repair had placed its buffers where legalization then spread them.
Two rounds of setup repair on the legalized and routed design
(``derivative/global_route.tcl``, commit 0ffba6e) gave -0.830 and
-0.653 ns, and the rebuffer runs taken out after them left +0.021 ns with
TNS 0.

The detailed route reached 0 markers after 14 iterations. The post-route
ECO read -1.531 ns on ``u_core.dmp_rdata[5]`` with the extracted wires and
repaired it to +0.120 ns (39 cells changed, 75 nets rerouted). The run was
stopped in the ECO's antenna reroute, so that runs 61 and 62 could finish
their sign-off runs within the landing; ``raindrop8`` has no sign-off run
on the mended RTL. ``channel8``'s sign-off run, left to end, gave SIGNOFF PASS with 28 checks
(setup +0.086 ns, hold +0.078 ns, IR 0.076%, 11.52 mW), the figures of run
45.

Run 61, release 1.2's base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's global route read -0.045 ns once legalized and routed, so no
run was taken out. The post-route ECO changed 29 cells and rerouted 58
nets, and reached +0.140 ns against the base's 0.1 ns closure margin. With
46bb0e0's global-route script the stage ran again (its content had
changed) and wrote the same database byte for byte, so nothing after it
ran again.

The hand-off was made once the parasitics of both levels existed, from a
sign-off run of the ``parasitics`` check alone at the top, so that the
revision could start before the full runs ended. Against the list of
release 1.2's first base, 12 files differed, every one of them the top's;
the channel's 12 files and the top's functional SDC were equal, byte for
byte. ``make spare-sums`` then wrote the new list.

``channel8_spare`` passed sign-off with 28 checks (setup +0.040 ns, hold
+0.070 ns, IR 0.053%, 11.70 mW), the figures of run 51. The top's sign-off
run started once the channel's parasitics existed, beside the revision's;
it had passed 17 checks, among them ``electrical``, ``slack``, ``corners``,
``crossings`` and ``clocks``, with ``routing`` open on the tool row, when
this landing came, and gave no verdict. The base's
own checks, its own gate-level runs and the second hand-off comparison were
not run.

Run 62, release 1.2's metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit found the base's netlist equal to the new hand-off's. Spare group
``spare_g11`` (137 um from the tapped registers) left 2 route markers and 2
nets over the antenna ratio; the next nearest, ``spare_g19`` (142 um), took
7 cells and routed the 20 changed nets clean with every other net held.

The revision's final, stream, seal ring and fill steps ran on the routed
database. Its sign-off run had passed 9 checks, ``frozen`` and ``lvs`` among
them, when this landing came, and gave no verdict; its own checks, hand-off and mask
list were not run.

Post-route ECO: capacitance and setup
-------------------------------------

Capacitance
~~~~~~~~~~~

Run 59's record first put the miss at ``place8934/X`` down to the ECO's 10%
repair margin against a slow corner that takes the wires at 1.12 times the
flow's extraction. That was wrong. The flow's slow SPEF already carries the
factor: the net's wire reads 260.0 fF in the flow's extraction and in
sign-off's alike, and the two channel pins (21.1 fF each) and the two
diodes bring the load to 304.5 fF. The miss came from the repair itself.
On the routed chip ``repair_design`` has no estimated parasitics
(``EST-0027``), so it judges each net by its pins and leaves a driver that
only its extracted wire takes over the limit as it was.

The top's ECO (``flow/scripts/raindrop_eco.tcl``, commit f2e5de7) now reads
the capacitance misses left after ``repair_design`` and puts a
``sg13g2_buf_4`` beside each driver, as it already did for slew misses, pad
pins left out. Run 67's frozen chip shows the mechanism:

::

    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0038] Inserted 6 buffers in 15 nets.
    eco: net8966 buffered beside place8966 for capacitance
    eco: net8934 buffered beside place8934 for capacitance
    eco: 2 capacitance misses buffered
    eco: 10 cells changed, 20 nets rerouted

The spare base's ECO buffered one net in the same way (``net9421``), and
the eight-channel chip's none.

Setup margin of the eight-channel chips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO times the nets of the cells that it changes without wires until
the final extraction, so a resized driver's rerouted net comes back slower
than the repair read it. With the capacitance mend in place, runs 64 and 65
repaired the eight-channel chip and the spare base to +0.120 and
+0.140 ns, and the extracted finals read -0.016 and -0.024 ns at
``u_core.dmp_rdata[22]``, behind an ``a22oi_1`` that has no larger size and
a hold delay cell on its D input. Each chip's ECO now reads a closure file
of its own (``derivative/eco_closure.tcl``, 0.25 ns, and
``spare/eco_closure.tcl``, 0.3 ns, commit bf07411); release 1.0's ECO
repairs to no margin as before, and its stamp did not change.

=================================== ============ ============ ============
post-route ECO (runs 67 to 69)      frozen chip  raindrop8    spare base
=================================== ============ ============ ============
setup margin (ns)                   0            0.25         0.3
SRAM input slew margin              none         10%          none
slow setup before the ECO (ns)      +0.281       -1.531       -0.697
cells changed, nets rerouted        10, 20       45, 86       39, 85
capacitance misses buffered         2            0            1
SRAM inputs buffered in the margin  --           1            --
final slow setup, flow (ns)         +0.284       +0.193       +0.113
final fast hold, flow (ns)          +0.070       +0.056       +0.073
=================================== ============ ============ ============

The eight-channel chip's column is that of its second ECO, at 21c8adb
(below); its first, without the SRAM margin, changed 44 cells and read
+0.192 ns.

Runs 63 to 66
-------------

Runs 63 (release 1.0 with its E1C revision), 64 (release 1.1), 65
(release 1.2's base) and 66 (its metal-only revision) ran the ECO mends on
the databases of runs 59 to 62, in the same clones. The frozen chip's ECO
buffered ``net8966`` and ``net8934`` and read +0.284 ns in the final
extraction, and the E1C revision's channel edit routed clean. The runs
were cut off with the machine before any sign-off run had ended, and their
build folders were lost, so none of them counts; their ECO figures are
those that runs 67 to 69 then gave again from scratch.

Runs 67 to 70
-------------

Each release was built again at c278002 in a fresh clone with an empty
build folder and the folder of locked limits beside it, the three clones
side by side: run 67 (``make signoff``), run 68 (``make derivative``) and
run 69 (``make spare``), then run 70 (``make metal``) in run 69's clone. The
steps and their order are the targets'; each sign-off run started once its
level was built, as before. Every layout stage up to the post-route ECO
gave the figures of runs 59 to 61 again (the frozen chip's global route
+0.025 ns after 16 rebuffer cells were taken out, the eight-channel chip's
+0.021 ns after 55, the base's -0.045 ns), and the ECOs those of runs 63 to
65.

=========================== ============================== ============================== ==============================
item                        ``raindrop`` (run 67)          ``raindrop8`` (run 68)         ``raindrop8_spare`` (run 69)
=========================== ============================== ============================== ==============================
sign-off                    SIGNOFF OPEN: 29 pass,         SIGNOFF OPEN: 29 pass,         SIGNOFF OPEN: 29 pass,
                            ``routing`` (tool row)         ``routing`` (tool row)         ``routing`` (tool row)
setup, slow corner          +0.284 ns                      +0.193 ns                      +0.113 ns
hold, worst corner          +0.073 ns (fast)               +0.066 ns (fast)               +0.074 ns (fast)
static IR drop              0.628%                         0.837%                         0.755%
power, workload (typical)   116.9 mW                       141.9 mW                       143.8 mW
mutants                     96.7%, 2 survivors             100%                           100%
flat timing (own check)     pass (+0.284 ns)               pass (+0.082 ns)               fails: -0.600 ns (func, slow)
electromigration (own)      37.3% of the limit             41.2% of the limit             47.0% of the limit
gate-level runs (own)       --                             --                             69 of 69 on each netlist
=========================== ============================== ============================== ==============================

The channels' runs gave SIGNOFF PASS with 28 checks and the figures of
runs 59 to 61: ``channel`` +0.445 ns setup and +0.070 ns hold,
``channel8`` +0.086 and +0.078 ns, ``channel8_spare`` +0.040 and
+0.070 ns.

Run 68's first sign-off run failed ``electrical`` on one pin at the slow
corner, in both modes:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_track_engine.u_loop_sram.u_macro/A_DIN[58] 0.5953 ns (at most 0.5952)

The pin's driver, ``place8168`` (``buf_1``), was not changed by the ECO,
but the ECO's detailed route moved its wire beside the rerouted nets: the
wire went from 61.9 to 66.5 fF and the slew at the SRAM input from 0.557 to
0.595 ns. The run was stopped after 12 checks had passed (``slack`` among
them), and the ECO was given a slew margin at the engine SRAMs' inputs
(commit 21c8adb): on the eight-channel chip, each SRAM input above 90% of
its Liberty limit gets a buffer beside its driver, as a miss does. The
other chips keep no margin. Their ECO stage, run again at a992e42 on the
routed databases of runs 67 and 69, wrote the same databases byte for byte
(SHA-256 equal), so no later stage ran again. Run 68 then went on from its ECO: the margin buffered ``net8168``
alone (45 cells changed, 86 nets rerouted), the final extraction read
+0.193 ns and no SRAM input within 5% of its limit.

The E1C revision (``channel_eco``, ``raindrop_eco``) ran its edit on run
67's frozen channel: 516 cells added and routed with 188 frozen nets
rerouted, to 0 markers; the repair buffered two nets and rerouted 22. The
channel passed sign-off with 30 checks (setup +0.057 ns, hold +0.068 ns),
``frozen`` and ``goals`` among them, and the revised chip, which keeps the
frozen top layout, gave SIGNOFF OPEN with 30 checks passed and ``routing``
open on the tool row. The revision's own checks passed (chains of 3,686 to
3,792 flip-flops, flat timing +0.057 ns).

The hand-offs were compared with the lists before the mends, then listed
anew. Release 1.0 differs in the 12 top files of each chip and release 1.1
in the top's 12, while every channel's 12 files are equal byte for byte;
release 1.2's base differs in 9 of the top's files from the list of run
61. ``make handoff-sums``,
``make derivative-sums`` and ``make spare-sums`` wrote the new lists.

Run 70 took the revision on run 69's base. As in run 62, ``spare_g11``
left 2 route markers and ``spare_g19`` took 7 cells and routed the 20
changed nets clean. Sign-off gave SIGNOFF OPEN with 29 checks passed,
``frozen`` among them, and two tool rows open: ``routing`` and ``gatesim``,
whose seed 3 failed ``workload`` in the class 6 way (channel 6's
``EPOCH_COUNT`` 14,495 against the model's 52), found first by a run of
that check alone so that the row could stand before the full run. ``make
metal-gates`` passed 65 of 65 runs on each netlist, and the mask list
found only Metal1 to Metal5 and Via1 to Via4 changed.

Flat timing of the base and of the revision fails in functional mode at
the slow corner, on one path:

::

    u_core.u_chan[1].u_channel/cfg_wdata_q[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)   26.77   27.37   -0.60 (VIOLATED)

The path starts at ``scan_in[1]``, which the functional SDC bounds to
27.142 ns with ``-ignore_clock_latency`` (the tester's 20 ns and one core
period). The top's hold repair put four ``dlygate4sd3_1`` cells on the pad's
net, 5.2 ns at the slow corner, and the channel adds 1.04 ns of its own.
Sign-off's ``slack`` passes the path, because it times the channel by its
Liberty view, whose setup arc at ``scan_in`` is -0.677 ns: the view already
takes the channel's own clock insertion off, which the bound leaves out
when the channel is timed flat. The same path in shift mode passes flat
(+4.915 ns). Run 51's base passed the same check before the mends. Runs 71
to 74 mend the miss (below).

Runs 71 to 75
-------------

The four delay cells on ``scan_in[1]`` were more than hold needs. Read on
run 69's routed base through the channel views, the path had 1.724 ns of
hold slack at the slow corner and 0.456 ns at the fast one, while its setup
slack at the channel's ``scan_in`` pin (+1.597 ns) held the channel view's
clock insertion (1.928 ns at the slow corner, ``max_clock_tree_path``),
which flat timing does not credit. The ECO session times the channels by
their views, so it could not see the miss. The base's post-route ECO now
handles the scan inputs before its repair (``spare/eco_closure.tcl`` sets
``eco_scan_hold_margin``; releases 1.0 and 1.1 leave it at 0).

Run 71 (df57ca6) removed delay cells that the hold slack of both corners
could spare. It removed ``hold12570``, next to the channel pin, and left
``hold12354``, a ``dlygate4sd3_1`` 200 um away, to drive the joined wire.
Flat timing on the flow's netlist and parasitics then read -1.498 ns:

::

    2.162   26.427 v hold12354/X (sg13g2_dlygate4sd3_1)
    1.614   28.042 v u_core.u_chan[1].u_channel/hold3959/X (sg13g2_dlygate4sd3_1)

The weak cell took 2.16 ns on the wire, and its slew slowed the channel's
own input delay cell from 0.82 to 1.61 ns. The run was stopped before
sign-off. A scratch session then made each of the four cells a buffer in
turn, at three sizes, with the extracted wires unchanged:

=============== ============ ================ ================ ================
cell            made         setup at the pin hold, slow       hold, fast
=============== ============ ================ ================ ================
(as routed)     --           +1.597 ns        1.724 ns         0.456 ns
``hold12576``   ``buf_1``    +2.186 ns        1.253 ns         0.252 ns
``hold12576``   ``buf_2``    +2.835 ns        0.608 ns         0.079 ns
``hold12569``   ``buf_4``    +2.541 ns        1.081 ns         0.218 ns
``hold12354``   ``buf_4``    +2.347 ns        1.126 ns         0.226 ns
``hold12570``   ``buf_4``    +2.312 ns        1.138 ns         0.227 ns
=============== ============ ================ ================ ================

Run 72 (156bb6a) keeps every cell in its place and on its nets. Where a
scan input's setup slack at the channel pin, less the view's insertion, is
below the ECO's setup margin (0.3 ns), it makes delay cells buffers
(``buf_1``, ``buf_2`` or ``buf_4``), one at a time, each time the cell and
size that gain the most setup while hold at both corners stays above
0.1 ns. It made ``hold12569``, which drives 1,000 um to the next cell, a
``buf_4`` and left the other scan inputs alone:

::

    eco: scan_in[1] delay cell hold12569 made sg13g2_buf_4, setup slack less insertion -0.331 to 0.613 ns, hold 1.081 ns slow and 0.218 ns fast

The ECO changed 40 cells and rerouted 87 nets (run 69's: 39 and 85).
Sign-off gave SIGNOFF OPEN with 29 checks passed and ``routing`` open on
the tool row, with run 69's figures, and the own checks all passed:

=============================== ============================== ==============================
item                            run 69                         run 72
=============================== ============================== ==============================
sign-off                        OPEN, 29 pass (tool row)       OPEN, 29 pass (tool row)
setup, slow corner              +0.113 ns                      +0.113 ns
hold, fast corner               +0.074 ns                      +0.074 ns
static IR drop, power           0.755%, 143.8 mW               0.755%, 143.8 mW
flat timing, func slow          fails, -0.600 ns               passes, +0.040 ns (a channel's
                                                               own path)
``scan_in[1]`` flat, func slow  -0.600 ns                      +0.307 ns
``scan_in[1]`` flat hold, fast  +0.545 ns                      +0.312 ns
scan chains                     4,707 to 4,709                 4,707 to 4,709
=============================== ============================== ==============================

The base's hand-off differs from run 69's list in the top's files, and
``make spare-sums`` wrote the list anew (``runs/release-1.2-base.sha256``).

Run 73 made the revision on run 72's base. ``spare_g11`` left 2 route
markers as before, but ``spare_g19`` now left one net over the antenna
ratio:

::

    Net: metal_irq_next
      Pin:   irq_core$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
        Layer: Metal3
          Cumulative area ratio:  203.09
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``spare_g12`` left 2 markers, and the stage took ``spare_g20``, whose tap
of the CTRL write enable puts a 123 fF wire on its driver (``_25295_``, a
``nor2_1``, 1.64 ns). Sign-off's ``slack`` failed at -0.505 ns into
``spare_g20_ff0/D``, and the run was stopped. ``irq_next`` runs from the
group to ``irq_core``'s D pin outside it, so the edit list now connects the
group's ``diode0`` to it (ce35db6), the use that the groups' diodes are
kept for. Run 74 then took ``spare_g19`` with 8 spare cells and routed its
20 nets clean, with no net over the antenna ratio.

Run 74's revision gave SIGNOFF OPEN with 29 checks passed (``frozen`` and
``goals`` among them, 20 nets rerouted against the goal's 20) and the two
tool rows open, ``routing`` and ``gatesim`` (seed 3 in the class 6 way, as
in run 70): setup +0.114 ns, hold +0.074 ns, IR drop 0.755%. Its own checks
all passed, flat timing among them (func slow +0.040 ns, the channel's own
path), and ``make metal-gates`` passed 65 of 65 runs on each netlist. The mask list found only
Metal1 to Metal5 and Via1 to Via4 changed against run 72's base.

Run 75 ran the other releases' stages at 156bb6a and ce35db6, which change
``eco.tcl`` and ``raindrop_eco.tcl`` with the new step off, and the
specification that the bonding step reads. In the clones of runs 67 and 68
the channels' and tops' post-route ECO stages and the E1C revision's edit
and repair ran again and wrote the same databases, so no later stage ran
again but the bonding step; the hand-offs equal ``runs/release-1.0.sha256`` (50 files) and
``runs/release-1.1.sha256`` (25 files).

The tool rows were tried again: ``signoff run --only routing`` on run 67's
frozen chip counted the same 28 bond-pad ports above Metal5, and
``--only gatesim`` on run 70's revision failed its seed 3 in the class 6 way
again (channel 6's ``EPOCH_COUNT`` 14,495 against the model's 52).

Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants survive the top's ``mutants`` check, as in run 59. Neither
changes what is seen at the chip's ports, by the arguments below, which rest
on reading the RTL and on bench runs; no formal proof of either was made,
and no test was added, since none can tell them apart from the design.

=========================================== ==================================================================
mutant                                      why the ports cannot show it
=========================================== ==================================================================
``raindrop_core.sv`` line 467,              the mutation lies in the copy of the loop for channel 2 alone, so
``cfg_read_chan[2]`` stuck at 0              that copy also matches window index 6. A six-channel chip has no
                                            channel 6: ``host_if`` answers a window past the last channel
                                            without a channel access, so ``cfg_return`` is never read for it.
                                            The ``registers`` run writes distinct values to every register of
                                            every channel and fails (89 errors) with bit 2 held at 0 in every
                                            copy of the loop
``track_engine.sv`` line 292, inverted      ``gain_word`` changes only at the end of phase 4, and ``code_gains``
``pass_busy && phase == 3'd3``              is read only in phases 4 and 5, which a pass always enters from
                                            phases 2 and 3. Loaded in every other cycle, ``code_gains`` holds
                                            the same value in those phases as when loaded in phase 3 alone. The
                                            ``workload`` and ``track`` runs with different code gains pass with
                                            it; a capture one phase late fails ``track`` (26 errors). Sign-off's
                                            own equivalence attempt on this mutant timed out
=========================================== ==================================================================

Continuous integration
----------------------

``.ci/run`` at c278002 in a fresh clone with an empty home folder, beside
runs 67 to 70 and at a lower priority, passed its 11 steps in 47 minutes
(``mutants`` 1,723 s, ``revision-mutants`` 2,911 s), and at 6c93688, beside
two ECO runs, in 34 minutes (``revision-mutants`` 2,012 s). At fc83eb3,
beside runs 59 to 62, it had passed in 58 minutes. At 156bb6a, beside runs
72 to 75, it passed in 34 minutes (2,025 s), and at ce35db6, beside runs 74
and 75, in 30 minutes (1,803 s), and at cd6354d, on an idle machine, in 27
minutes (1,634 s).

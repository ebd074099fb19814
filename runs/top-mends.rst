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
70 built every release again from an empty build folder at c278002.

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

Continuous integration
----------------------

``.ci/run`` at fc83eb3 in a fresh clone with an empty home folder, beside
runs 59 to 62, passed its 11 steps (``bonding`` and ``bonding-test``
among them; ``revision-mutants`` took 3,312 s of the 58 minutes under that
load).

Top level: first full pass
==========================

Run 13 took the top from placement through scan, clock trees, global and
detailed routing, the ECO stage and the final database, with the channel of
run 11 as its hardened block (views copied from that build), and then ran
``signoff run signoff/raindrop.toml`` in full once. Its GDS had neither seal
ring nor fill. All flow steps used 4 threads.

The scripts of run 13 are those of commit 5ec0204 with two differences: the
clock tree scripts still gave some buffers' output nets their instance's name,
and the ECO stage read one nominal SPEF for both corners. The name clash lost
the parasitics of those clock nets when the ECO read its SPEF, so the ECO saw
a wrong picture and changed no cell. Both are mended in the committed
scripts, which have not yet been run through detailed routing, so ``make``
does not rebuild run 13 exactly.

Flow figures
------------

===================================== =================== ========= ======================= ==========
stage                                 setup WNS (ns)      TNS (ns)  hold (ns)               overflow
===================================== =================== ========= ======================= ==========
placement, ideal clocks               +0.02               0         -0.45                   --
clock trees, strobe balanced          +0.034              0         +0.105 slow, +0.078 fast --
global route, channel's adjustments   -4.16               --        --                      0, then DPL-0036
global route, kept settings           -0.779 after repair -6.35     --                      0
detailed route (74 minutes)           --                  --        --                      0 markers
ECO (SPEF without the clock nets)     -0.859              --        -3.464 (two corners)    0 changes
===================================== =================== ========= ======================= ==========

With the channel's layer adjustments the read-return nets were routed round
the channels through the strips at their edges and over the pad ring, and
the wire buffers that repair put there lay outside any row, which stopped
legalization. Obstructions over each channel except a 2 um band at its port
edge, adjustments of 0.15, 0.15, 0.05 and 0.05 on Metal2 to Metal5 and a
maximum wire length of 3,000 um removed the detours. Setup repair had strung
40 single buffers on a dot-product path; 85 such buffers were removed and the
paths repaired by sizing.

The four scan chains hold 3,654, 3,654, 3,654 and 3,655 flip-flops with two
lockup latches. smp_clk insertion at the final stage is 1.108 to 1.225 ns at
the slow corner and 0.472 to 0.522 ns at the fast corner.

Sign-off
--------

::

    PASS  lock, design, size, antenna, placement, parasitics, corners, grid,
          constrained, sdc, exceptions, power, macros, bench, ir, coverage
    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": u_core.u_reset_ctrl.u_test_mode_latch.u_cell
    FAIL  equiv        fail macros: 6 of 1126 macro inputs differ from the synthesised netlist: u_core.u_chan[5].u_channel/scan_in, ...
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core.dmp_rdata[5]$_DFF_PN0_/Q 323.3 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -1.1365 ns, u_core.u_host_if.register[1]$_DFF_PN0_/Q to
                       u_core.u_host_if.answer_data[4]$_DFF_PN0_/D; 10 of 9115 endpoints miss
                       fail output_hold/func/fast_1p32V_m40C: -0.076297 ns, strobe_core$_DFF_PN0_/Q to strobe
                       fail hold/shift/slow_1p08V_125C: -1.9727 ns, u_core.u_host_if.frame_wdata[17]$_DFFE_PN0P_/Q to
                       u_core.u_host_if.request_wdata[17]$_DFF_PN0_/D; 115 of 9100 endpoints miss
    FAIL  crossings    13 of 17 items passed
    FAIL  routing      fail top_layer: 28 nets above Metal5: core_clk on TopMetal2 at 105.000 1486.000 um, ...
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 311.37 ps (at most 150), u_core.u_reset_ctrl.u_test_mode_latch.u_cell/GATE_N
    FAIL  drc          3 of 15 items passed: global density of Activ, GatPoly and Metal1 to Metal3,
                       M2Fil.h in 36 windows (no fill in this GDS), and 1,536 metal1_pin_Offgrid
    ERROR lvs          error inside/channel: nothing shows that this macro is clean

The rest of the run:

::

    FAIL  gatesim      20 of 24 items passed: fifo_overflow and fifo_underflow from random starts
    FAIL  rtl          4 of 6 items passed: 2 of 4226 registers' next states differ from the RTL
    OPEN  mutants      23 of 30 caught (needs 26)
    FAIL  levels       fail channel: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for raindrop
    SIGNOFF FAIL raindrop (not signed off): 17 passed
    figures: synth_cells=25784 cell_area_um2=5.3511e+05 wire_length_um=2.4026e+06 power_mw=49.33
             setup_slack_ns=-1.1365 hold_slack_ns=-1.9727 timed_endpoints=23572

Run 13's checkout held the bench of commit bd1c4c6. The gate-level FIFO
failures and the mutant score are that bench's: the bench of commit 5cfd07a
passes the FIFO tests from random starts on the RTL and catches 29 of 30
mutants, and it has not been run against the top's netlists.

Misses by class
---------------

============================= ============================================================ ==================================
class                         miss                                                         next step
============================= ============================================================ ==================================
setup, functional             -1.14 ns on 10 host read-mux endpoints (answer_data,         ECO with the clock nets' parasitics
                              cfg_return), long nets through a 4-input gate                 and the capacitance repair
hold, strobe output           -0.076 ns at the fast corner                                 strobe balance margin of 0.6 ns
hold, shift mode              -1.97 ns on 115 endpoints, spi_sck to core_clk data paths    shift-mode constraints or repair
                              and sample port inputs timed as one clock in shift mode
capacitance                   5 pins, worst 323 fF against 300                              repair on routed nets
clock slew                    test-mode latch's gate at 311 ps                             buffer on that net
crossings                     names of two entries, one unlisted crossing, frame_addr's     configuration
                              scheme
routing layers                28 pad nets on TopMetal2 between bond pads and pad cells      pad connection on Metal5 or below
density                       no fill or seal ring in this GDS                              the filled chip GDS
lvs                           the channel's own run was not yet under build/signoff         channel run beside the top
============================= ============================================================ ==================================

Run 15: sealed and filled chip
------------------------------

Run 13's final database was streamed with the filled channel, given the kit's
seal ring and filled inside it (``make fill-raindrop``), and the GDS was run
through ``signoff run signoff/raindrop.toml --only drc,lvs`` with the
channel's run 14 beside it:

::

    PASS  lvs          23 of 23 items passed, 580 s
            note: black boxes, not checked inside: channel (passed in .../signoff/channel/report.json)

::

    FAIL  drc          3 of 5 items passed, 1745 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
            800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in raindrop
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ... [%]: 25.00' at (800.00, 800.00) in raindrop
            note: black boxes, not checked inside: channel (passed in .../signoff/channel/report.json)

Fill cleared the global density rules and 35 of the 36 Metal2 windows of run
13, and the off-grid Metal1 pin markers, which lay inside a channel, are now
judged by the channel's own run. Two 800 um windows stay under 25% on Metal2
and Metal3; both overlap channels, whose own fill stops short of that
coverage on those layers.

A later ``--only structure,equiv`` run on the same database passed structure
with the test-mode latch under ``[[allow]]``. ``[[inserted]]`` refused the
channels' ``scan_in`` pins (``matches no port of the final netlist``), so the
equivalence miss on them stays open.

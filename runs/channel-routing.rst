Channel routing and first sign-off
==================================

The channel was taken from placement through its clock tree, global and
detailed routing, an ECO stage on the routed database, and GDS, and then run
through ``signoff run signoff/channel.toml`` in full. Runs 9 to 11 in the
index. All figures are at 4 threads.

Run 9: first full sign-off
--------------------------

Commit bd1c4c6. The flow's own final report, which extracted parasitics in
the session, showed setup +0.266 ns and hold -0.414 ns at the code SRAM's
data inputs, while the ECO stage, reading the same parasitics from a SPEF
file, saw setup -0.050 ns and hold +0.077 ns and changed nothing. Sign-off
agreed with the SPEF file:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.10876 ns (at least 0), u_code_sram.u_macro/A_DOUT[3]
            to u_b1_code.arm_chip_next$_DFFE_PN0N_/D; 1 of 3523 endpoints miss
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 82 ports meet logic with no buffer or pad between: cfg_rdata[0], ...
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net3243 on Metal3 at fanout3234/A (ratio 224.76, at most 200.00)
    ERROR bench        the bench does not build: ... 'RM_IHPSG13_1P_64x64_c2_bm_bist'

Placement, power grid, crossings, equivalence, LVS, routing, DRC, clocks and
constraints passed.

The report's view was wrong because extraction alone does not annotate the
timer: the session timed with no wire parasitics. The timing views written for
the top had the same fault. Every session that times a routed channel now
reads SPEF files written by a separate extraction session, one for each
corner, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as
sign-off scales the nominal rules.

The failing setup path starts at the code SRAM. Its clock arrived 0.25 ns
after the registers' (1.74 against 1.49 ns at the slow corner), because the
tree builder's latency balancing ended the SRAM's branch in six single-load
delay buffers to match the deep branches behind the clock gates. The SRAM's
read takes 5.33 ns from its clock, so the late clock came straight off the
read path. The SRAM's inputs are the opposite case: their 0.69 ns hold time
binds and their setup has room.

Fixes
-----

* After the tree, the string of single-load delay buffers in front of the
  SRAM's clock pin is removed and the pin joins the net ahead of it (the
  ``-delay_buffer_derate 0`` option of the tree builder was tried first and
  left the same 31 delay buffers in place, run 10).
* Every port gets a buffer after global placement, ``sg13g2_buf_4`` on the
  outputs, which drive the top's wires along the spine.
* Antenna repair at global route uses a 30% ratio margin, and any net left
  after detailed routing (or after the ECO) gets a diode and another routing
  pass, up to three rounds. The run-9 net needed one round.
* The engine SRAM and the pads got their views in the channel's configuration,
  since the channel is tested where it stands by the top's bench.

Results
-------

.. image:: channel_routed.png

The routed channel of run 11 (``make image-channel``), code SRAM at the north
edge and ports on the south edge.

========================== ================= ================= =================
figure                     run 9 (bd1c4c6)   run 10            run 11 (3b9d4ac)
========================== ================= ================= =================
SRAM clock delay buffers   6                 6                 removed
CTS setup / hold (ns)      +0.098 / +0.076   -0.041 / +0.063   +0.159 / +0.063
global route setup (ns)    -0.158            -0.161            +0.049
global route overflow      0                 0                 0
detailed route violations  0                 0                 0
ECO                        no change         3 cells           2 cells
sign-off setup (ns)        -0.109            not run           +0.445
sign-off hold (ns)         +0.066            not run           +0.070
antenna nets               1                 0 (flow)          0
port_buffers               82 ports          not run           pass
cell area (um2)            213,136           --                213,850
========================== ================= ================= =================

Run 10 was the flow alone with per-corner parasitics, port buffers and the
antenna loop (final report setup -0.065 ns on the same SRAM path). Run 11 adds
the SRAM clock change. Global route used 71% of Metal2 and 55% of Metal3, and
detailed routing took 5.4 minutes.

In run 11 every physical and timing check of sign-off passed: slack in both
modes at all three corners, electrical, clocks, antenna, grid, routing, DRC
(density not checked by sign-off), LVS (the SRAM as a black box), crossings
and equivalence. The open items of the channel are listed in
``signoff/pending`` and in the README.

Run 12: sign-off OPEN
---------------------

Commit 62f523e, the same layout as run 11 with the bench of commits 5adab6e,
3ab0920 and 5cfd07a. Run 11's gate-level check had failed every test from
sign-off's random starts. The cause was in the bench: spi_cs_n idled high from
time 0, so the SPI frame logic's asynchronous reset never saw an edge and the
first frame read 0, and the FIFO tests armed band 1 without writing its code
SRAM, which has no defined content. With those mended, ``signoff run
signoff/channel.toml`` ends:

::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN channel (not signed off): 27 passed; open: size

The one open item is the channel's size (9,991 cells against the limits'
9,000), listed in ``signoff/pending``. Power in the workload is 11.29 mW.

Specification
=============

RAINDROP-TTR is the baseband of a common-view GNSS time-transfer receiver.
It takes 2-bit IF samples of two bands (L1/E1 and L5/E5a) from an RF front
end, tracks six satellites on both bands, and gives the host per-second
clock residuals and a least-squares quadratic fit per track over SPI. The
chip is built in IHP SG13G2 with a 140 MHz core clock, six hardened copies
of one channel partition, eight single-port SRAMs and a 56-pad ring.

Ports, registers and their timing are in :doc:`interface`; the arithmetic of
the correlators and engines is in :doc:`processing`.

Data flow
---------

Samples enter on the west side with their forwarded clock ``smp_clk``. The
sample domain registers each word, counts time in words, and marks the first
word of every epoch and of every second. Words and marks pass into
``core_clk`` through the rate-matching FIFO. The broadcast unit reads one
word every second ``core_clk`` cycle, splits it into one band-1 and one
band-2 sample per cycle, and sends the samples and marks through registered
stages to every channel in the same cycle.

Each channel holds a band-1 and a band-2 correlator. At the epoch mark every
correlator copies its sums and its code and carrier phases into dump
registers and clears the sums in the same cycle, so no sample is lost. The
tracking engine then reads the dumps correlator by correlator, updates the
carrier and code loops, and writes new NCO words back over the configuration
bus. At an epoch mark that also carries the second mark, the observable
engine reads each channel's phases, forms the ionosphere-free code and
carrier, smooths the code, subtracts the host's modeled range and the 1PPS
tag, and adds the residual to the least-squares sums of the track. The host
reads results and status over SPI through the register file.

Time is counted in words in the ``smp_clk`` domain. Epoch and second
boundaries therefore fall on a fixed sample whatever the FIFO's fill, and the
strobe and the 1PPS tag use the same count.

Module hierarchy
----------------

Every module is in its own file under ``rtl/``, named after the module.

==================== ============================================================
module               content
==================== ============================================================
``raindrop``         pad ring (56 ``sg13g2_io`` cells) and ``raindrop_core``
``raindrop_core``    top logic and NUM_CHANNELS copies of ``channel``
``smp_frontend``     sample capture, timebase, marks, strobe, 1PPS tag
``smp_fifo``         rate-matching FIFO with its reset handshake
``sample_broadcast`` start threshold, word split, broadcast pipeline, epoch count
``reset_ctrl``       reset synchronizers, soft resets and their handshakes
``host_if``          SPI slave, register file, configuration arbiter, interrupt
``track_engine``     tracking passes and the dump port, with ``u_loop_sram``
``obs_engine``       observable passes, with ``u_obs_sram``
``channel``          hardened partition: two correlators and the code SRAM
==================== ============================================================

Leaf wrappers, each with its own file: ``sram_256x16`` and ``sram_64x64``
(the kit's single-port SRAMs, BIST inputs inactive, A_DLY at 1, all bit
masks set), ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff`` (two
flip-flops, reset to 0), ``reset_sync`` (two flip-flops, asynchronous
assertion, bypassed to its input in test mode), ``lockup_latch``
(``sg13g2_dllrq_1``) and ``test_mode_latch`` (``sg13g2_dlhrq_1`` style latch,
open while ``rst_n`` is low).

=================== ====================================================================
wrapper             ports
=================== ====================================================================
``sram_256x16``     ``clk``, ``men``, ``wen``, ``ren``, ``addr[7:0]``, ``din[15:0]``, ``dout[15:0]``
``sram_64x64``      ``clk``, ``men``, ``wen``, ``ren``, ``addr[5:0]``, ``din[63:0]``, ``dout[63:0]``
``clock_gate``      ``clk``, ``en``, ``test_en``, ``gclk``
``sync_2ff``        parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``
``reset_sync``      ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
``lockup_latch``    ``clk``, ``d``, ``q``
``test_mode_latch`` ``rst_n``, ``scan_en``, ``test_mode``
=================== ====================================================================

An SRAM read returns data one cycle after the cycle with ``men`` and
``ren`` high, and holds it until the next read.

Units
-----

Cell counts are estimates, scan flip-flops included. They will
be replaced by the figures of the first synthesis, which also fixes
``NUM_CHANNELS`` (6 to 10, planned 8).

============================================= ========================= ============
unit                                          clock                     cells (est.)
============================================= ========================= ============
``smp_frontend``                              ``smp_clk``               600
``smp_fifo``                                  ``smp_clk``, ``core_clk`` 350
``sample_broadcast``                          ``core_clk``              250
``channel`` (each copy)                       ``core_clk``              3,000
``track_engine``                              ``core_clk``              3,000
``obs_engine``                                ``core_clk``              2,500
``host_if``                                   ``spi_sck``, ``core_clk`` 1,500
``reset_ctrl``, top pipelines and read return each domain               500
============================================= ========================= ============

These are the plan's estimates. The first synthesis gave 22,008 logic cells
at the top and 10,144 a channel, so six channels (NUM_CHANNELS = 6) bring the
total nearest the required 31,000 (record Sizing in runs/). The loop and observable memory layouts are
sized so that 10 channels still fit their 64 words (3 words per correlator
and 6 per channel).

Memories
--------

The chip holds ten single-port SRAMs of the kit. A read returns its data one
cycle later. The BIST inputs are tied inactive and ``A_DLY`` is tied to 1.
Pins are on the bottom edge in Metal2, and the arrays block Metal1 to
Metal4.

========================= =================================== ============== ==================== =========================
instance                  macro                               size (um)      content              users
========================= =================================== ============== ==================== =========================
``u_chan[k].u_code_sram`` ``RM_IHPSG13_1P_256x16_c2_bm_bist`` 236.8 x 118.78 band-1 primary code, band-1 correlator (read),
                                                                             up to 4096 chips     host (write, read back)
``u_loop_sram``           ``RM_IHPSG13_1P_64x64_c2_bm_bist``  784.48 x 64.36 loop state           tracking engine, host
``u_obs_sram``            ``RM_IHPSG13_1P_64x64_c2_bm_bist``  784.48 x 64.36 observable state,    observable engine, host
                                                                             fit terms
========================= =================================== ============== ==================== =========================

There is one code SRAM in each of the six channels. The host reaches a
code SRAM directly through the channel window, and the two 64x64 memories
through indirect address and data registers. Where the host meets an engine
or a correlator on a memory, the outcome is fixed in the section Access
ordering of :doc:`interface`, and the word layouts are given in its Register
map.

Channel partition
-----------------

``channel`` is hardened once and placed NUM_CHANNELS times. It holds the
band-1 correlator with its code SRAM (``u_code_sram``), the band-2
correlator with its code registers and secondary code, the channel
registers, and the dump registers. Every input is registered within the
partition next to its pin, and every output comes straight from a register.

=========== ====== =============================================================
port        dir    function
=========== ====== =============================================================
core_clk    in     core clock
rst_n       in     channel reset, active low; registered once inside
test_mode   in     test mode; bypasses the reset register
scan_en     in     scan shift enable
scan_in     in     internal scan chain input
scan_out    out    internal scan chain output
bc_valid    in     a sample is present this cycle
bc_l1[1:0]  in     band-1 sample
bc_l5[1:0]  in     band-2 sample
bc_epoch    in     this sample carries the epoch mark
cfg_sel     in     this channel is addressed
cfg_we      in     write request
cfg_re      in     read request
cfg_addr    in     [9:0] offset within the channel window
cfg_wdata   in     [63:0] write data; only ``B1_NCO`` and ``B2_NCO`` use [63:32]
cfg_rdata   out    [31:0] read data
dmp_sel     in     dump read request for this channel
dmp_addr    in     [3:0] dump word
dmp_data    out    [47:0] dump word
=========== ====== =============================================================

Cycle counts below are at the partition pins. A broadcast sample on the pins
in cycle t is in the boundary register in cycle t+1, which is the cycle that
:doc:`processing` calls the sample's cycle. A configuration request
(``cfg_sel`` with ``cfg_we`` or ``cfg_re``) on the pins in cycle t is
carried out in the channel in cycle t+1; read data is on ``cfg_rdata`` in
cycle t+5 and held until the next read's data. A dump request on the pins in
cycle t gives its word on ``dmp_data`` in cycle t+2, held until the next
request's word. A request on the pins in cycle 0 of an epoch (the cycle in
which the epoch mark's sample is in the boundary register) returns the new
epoch's word, because the dump registers load at the end of cycle 0 and the
request is decoded in cycle 1. An NCO pair written at
the pins in cycle t acts from the update of the sample of cycle t+3.

The reset input asserts the channel asynchronously and is released one cycle
after it rises. Internal channel addresses are decoded only from
``cfg_addr``; ``cfg_addr[9]`` selects nothing and reads 0.

Top-level datapaths
-------------------

The configuration bus is driven by one register stage in ``host_if``
(the arbiter's output), broadcast to every channel with a ``cfg_sel`` for
each. The tracking engine's request wins over the host's. Read data comes
back through one register in ``raindrop_core`` that selects the addressed
channel.

The dump bus is driven by one register stage in ``raindrop_core`` from the
tracking engine's request, and its data comes back through one register that
selects the addressed channel. A request that the tracking engine registers
in cycle t reaches the channel pins in cycle t+1 and its word is at the
engine's input in cycle t+4.

The tracking engine receives ``epoch_early``, a one-cycle pulse in the cycle
that the epoch mark's first sample enters the broadcast pipeline, two cycles
before it is in the channels' boundary registers, with ``second_early`` set
when the word also carries the second mark.

Clocks and modes
----------------

Four clocks are defined in the functional mode (``func``).

============== ======================= ============== ============= =================================
clock          source                  period         setup / hold  domain
                                                      uncertainty
============== ======================= ============== ============= =================================
``core_clk``   west pad                7.142 ns       0.2 / 0.05 ns channels, engines, broadcast,
                                                                    FIFO read side, register file
``smp_clk``    west pad                14.284 ns      0.4 / 0.05 ns ``smp_frontend``, FIFO write side
``spi_sck``    east pad                50 ns          1.0 / 0.05 ns SPI shift logic
``strobe_clk`` generated on the output as ``smp_clk`` 0.4 / 0.05 ns forwarded clock of ``strobe``
               port from ``smp_clk``
============== ======================= ============== ============= =================================

``core_clk`` comes from a synthesizer locked to the station 10 MHz.
``smp_clk`` is locked in frequency to the same reference and only its phase
is free. Its period is exactly twice that of ``core_clk``, and the
specification's limit for it is 14.285 ns. The FIFO therefore absorbs phase
and wander, not a rate difference. For comparison, a rate error of 1 ppm
would move the FIFO by 70 words a second and reach its top or bottom in
about 0.1 s. The testbench clocks the two at exactly 2:1. ``spi_sck`` is
asynchronous to both.

In the scan shift mode (``shift``) the tester pulses ``core_clk``,
``smp_clk`` and ``spi_sck`` in phase with a period of 40 ns. All three then
have a setup uncertainty of 1.0 ns and a hold uncertainty of 0.05 ns. The
constraints of each mode fix ``scan_en`` by case analysis, 0 in ``func`` and
1 in ``shift``. Resets and their minimum lengths are given in the section
Resets of :doc:`interface`.

Crossings
---------

Every synchronizer is a ``sync_2ff`` or ``reset_sync`` wrapper. Both ends
of the FIFO and of every toggle pair are reset together by the handshake
described in the section Resets of :doc:`interface`.

================================== ============ ======================================================
signal                             to           scheme
================================== ============ ======================================================
FIFO write pointer (Gray)          ``core_clk`` two-stage synchronizer
FIFO read pointer (Gray)           ``smp_clk``  two-stage synchronizer
FIFO words and marks               ``core_clk`` read only below the synchronized write pointer
timebase settings                  ``smp_clk``  held in the register file, copied on a synchronized
                                                load toggle
1PPS tag, status counts            ``core_clk`` held, qualified by a synchronized toggle
SPI frame (address, write data)    ``core_clk`` held, qualified by a synchronized toggle
read data                          ``spi_sck``  held until the frame ends, qualified by a synchronized
                                                toggle
FIFO reset request and acknowledge other side   two-stage synchronizer, handshake
``pps_in``                         ``smp_clk``  two-stage synchronizer
``rst_n``, soft resets             each domain  reset synchronizer
================================== ============ ======================================================

Floorplan
---------

The outlines of both levels are derived together from the areas of the
frozen netlists with scan flip-flops, as the floorplan stages compute them.
The starting utilization of 52% counts every standard cell, partitions
included, and every SRAM against the core, which is square to the row and
site grid. The outline is kept for every later change, so an RTL change
after the freeze moves the starting utilization instead; the three changes
listed in the README bring the top's standard cells to 448,868 um2 and the
chip to 52.18%.

============================================ ===================
figure                                       value
============================================ ===================
channel standard cells                       183,300 um2
code SRAM                                    28,127 um2
top standard cells                           440,966 um2
loop and observable SRAMs                    100,978 um2
all cells and SRAMs, six channels            1,810,506 um2
core at 52%                                  1,866.24 x 1,867.32 um
die, with pad ring, bond pads and seal ring  2,578 um square
channel outline                              590.40 x 635.04 um
channel at the start                         58.7%
spine                                        597.24 um
============================================ ===================

The 14 pads of a side need only 1,760 um with their corners, so the die is
core-limited and the pads are spread along the sides. The plan's estimate of
about 3,000 cells a channel and 8,700 at the top was low by a factor of about
three, because the specification's registers dominate (see the sizing record
in runs/), so the channel count is six and the spine is taller than the plan's
335 um to hold the top's own cells.

A horizontal spine runs across the middle of the core. Three channels stand
above it and three below, with 20 um power channels between neighbours. The
rows take 3 x 590.40 + 2 x 20 = 1,811 um of the core width, and the two rows
and the spine 2 x 635.04 + 597.24 = 1,867 um of its height.

============================== ==============================================================
object                         placement (x from the west core edge)
============================== ==============================================================
``u_chan[0]`` to ``u_chan[2]`` above the spine, west to east, R0, ports on the south edge
``u_chan[3]`` to ``u_chan[5]`` below the spine, west to east, MX, ports on the north edge
``u_code_sram``                outer edge of its channel, R0 in the channel, pins facing the
                               correlator logic in the half toward the spine
upper interface band           top 40 um of the spine, full length
lower interface band           bottom 40 um of the spine, full length
``u_loop_sram``                under the upper band, x = 150 to 935 um, R0, pins south
``track_engine``               below ``u_loop_sram``
``u_obs_sram``                 over the lower band, x = 923 to 1,707 um, MX, pins north
``obs_engine``                 above ``u_obs_sram``
sample path                    ``smp_frontend``, ``smp_fifo`` and the broadcast source at the
                               west end of the spine (x below 150 um), by the sample pads
``host_if``                    east end of the spine, by the SPI pads
============================== ==============================================================

The two 64x64 SRAMs are offset along the spine because they are too long to
stand side by side and too tall to stack with an engine between them. The
upper band reaches the engine region east of ``u_loop_sram`` and the lower
band the region west of ``u_obs_sram``. West of x = 150 um the spine is open
from band to band. Broadcast and configuration buses run along the bands on
Metal3 and Metal5 through repeater registers, equally deep for every
channel, and reach each channel's port edge directly. No signal crosses an
SRAM or a channel.

Pad ring
--------

The ring holds 56 ``sg13g2_io`` cells of 80 x 180 um with 70 um bond pads,
14 a side, and four ``sg13g2_Corner`` cells. Positions follow the package
pins counter-clockwise as seen from above: the west side from north to
south, then the south side from west to east, the east side from south to
north and the north side from east to west. Position i of the west side is
package pin i + 1, and each following side adds 14.

==== =============== ============= ============== ===============
pos. west (1-14)     south (15-28) east (29-42)   north (43-56)
==== =============== ============= ============== ===============
0    ``pps_in``      VDD           VSS            VSS
1    IOVDD           VSS           VDD            ``scan_en``
2    ``smp_data[0]`` IOVDD         IOVSS          ``scan_in[0]``
3    ``smp_data[1]`` IOVSS         ``strobe``     ``scan_in[1]``
4    ``smp_data[2]`` VDD           ``strobe_clk`` ``scan_in[2]``
5    ``smp_data[3]`` VSS           IOVDD          ``scan_in[3]``
6    ``smp_clk``     IOVDD         ``rst_n``      IOVDD
7    VDD             IOVSS         ``irq``        VDD
8    ``core_clk``    VDD           ``spi_miso``   IOVSS
9    ``smp_data[4]`` VSS           ``spi_mosi``   ``scan_out[0]``
10   ``smp_data[5]`` IOVDD         ``spi_cs_n``   ``scan_out[1]``
11   ``smp_data[6]`` IOVSS         ``spi_sck``    ``scan_out[2]``
12   ``smp_data[7]`` VDD           VDD            ``scan_out[3]``
13   IOVSS           VSS           VSS            VSS
==== =============== ============= ============== ===============

Inputs use ``sg13g2_IOPadIn``. ``strobe`` and ``strobe_clk`` use
``sg13g2_IOPadOut30mA`` to drive their 10 pF loads, and the other outputs use
``sg13g2_IOPadOut4mA``. The supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, for a
1.2 V core and 3.3 V I/O.

Power grid
----------

Signals use Metal1 to Metal5. The core grid uses the two top metals,
TopMetal1 vertical and TopMetal2 horizontal, for the core ring, the straps
and the pad straps of the 8 VDD/VSS pairs. The ring is 10 um wide and the
straps 6 um wide on a 60 um pitch. On TopMetal2 the VDD and VSS lines of the
ring and of each strap pair stand 5 um apart, the kit's space beside lines
wider than 5 um that run side by side for more than 50 um (rule TM2.bR).

Each channel has Metal1 rails, Metal5 straps across the Metal4 supply pins
of its SRAM, and supply pins on TopMetal1. The top reaches those pins with
TopMetal2 straps that cross the channel, so the top places no TopMetal1 over
a channel.

The static IR drop limit of 3% per rail is shared between the levels,
because the drop inside a channel adds to the drop of the top grid that
feeds its pins.

=============================================== ===== ========
level                                           share at 1.2 V
=============================================== ===== ========
``channel``, from its supply pins               1%    12 mV
``raindrop``, from the pads to the channel pins 2%    24 mV
total per rail                                  3%    36 mV
=============================================== ===== ========

Current density in the supply wires and vias is checked against the DC
limits of the technology LEF by the project's script, from the current files
of the sign-off run.

Clock trees
-----------

``core_clk`` enters at west position 8 and runs as a trunk along the spine
to its middle, where it branches to the six channel clock pins and to the
top's registers. The tree is balanced against the insertion delay given by
the channel's timing views, so that flip-flops inside and outside the
channels see the same mean arrival.

``smp_clk`` has a compact tree at the west end of the spine, and every
capture flip-flop lies within about 100 um of the sample pads. Insertion
stays near 1.5 ns (estimate), against the specification's limit of 3.5 ns
from the pad to every capture flip-flop, with skew within 0.5 ns. This tree
is part of the calibrated receiver delay, whose temperature drift is
budgeted, and is kept short for that reason.

``strobe_clk`` is a separate branch from the ``smp_clk`` pad's input buffer
to the ``strobe_clk`` pad. It is routed beside the ``strobe`` net so that
the two long paths to the east side match.

``spi_sck`` has a small tree at the east end. ``spi_miso`` changes after a
rising edge of ``spi_sck`` and the master samples it at the next rising
edge, so the output has a full period against its 22 ns output delay.

Timing budgets
--------------

Delays at the chip ports are given against the clock at its pin. Every
output drives 10 pF, and every input is driven by the equivalent of an
``sg13g2_buf_4`` cell.

========================== ============== ========================= =============
port                       clock          min / max delay or budget kind
========================== ============== ========================= =============
``smp_data[7:0]``          ``smp_clk``    1.0 / 6.0 ns              input
``spi_mosi``, ``spi_cs_n`` ``spi_sck``    0 / 20 ns                 input
``spi_miso``               ``spi_sck``    0 / 22 ns                 output
``strobe``                 ``strobe_clk`` 0 / 6.4 ns                output, 10 pF
channel inputs             ``core_clk``   arrive by 50% (3.571 ns)  partition pin
channel outputs            ``core_clk``   valid by 30% (2.143 ns)   partition pin
========================== ============== ========================= =============

**Partition pins.** Channel pin budgets count from the mean ``core_clk``
arrival at the flip-flops. Because every channel port is registered within
about 30 um of its pin, the channel needs little of the period on either
side. The top has 7.142 - 2.143 - 0.2 = 4.80 ns, less setup, from a channel
output to its capture register, and must deliver every channel input by
3.571 ns.

**Sample port.** Let I be the ``smp_clk`` insertion from the pin to a
capture flip-flop and D the data path from the pin. Setup leaves
14.285 + I - 0.4 - 6.0 = 9.4 ns for D and the setup time at I = 1.5 ns. Hold
at capture requires 1.0 + D to be at least I + 0.05 plus the hold time, so
at I = 1.5 ns the data path needs at least 0.55 ns plus the hold time of the
flip-flop. The input pad gives part of this and a few delay cells the rest,
well within the setup margin. At the 3.5 ns insertion limit every sample bit
would need 2.55 ns plus the hold time, which is why the tree is kept near
1.5 ns. Hold is checked at the slow and the fast corner.

**SPI.** An input arriving 20 ns after a rising edge of ``spi_sck`` leaves
50 - 20 - 1.0 = 29 ns to the next edge. ``spi_miso`` leaves
50 - 22 - 1.0 = 27 ns for the ``spi_sck`` insertion, the clock-to-output
delay and the output pad into 10 pF.

**Strobe.** The external receiver captures ``strobe`` at the rising edge of
``strobe_clk``, which leaves the chip through the same pad type. The 6.4 ns
output delay leaves 14.285 - 6.4 - 0.4 = 7.5 ns for ``strobe`` to reach its
pin after ``strobe_clk`` reaches its own. With matched routes and pads,
``strobe`` lags ``strobe_clk`` by the ``smp_clk`` tree's insertion beyond the
pad buffer plus the clock-to-output delay of its flip-flop, between 1 and
2 ns (estimate). This meets setup with more than 5 ns to spare and hold
against the 0 ns minimum output delay.

Scan
----

Four chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 2 each
run through one column of two channels, entering the upper channel and
leaving through the lower one, and then through a share of the top's
core-clock flip-flops, those nearest the lower channel's ``scan_out`` pin.
Chain 3 holds the rest of the top's flip-flops (sample, core and SPI
domains) with the two lockup latches. The shares are set so that the chains
are equal within a few flip-flops. The eight-channel chips run every chain
through a column, as given in the section Eight-channel derivative, Scan.
The channel's ``scan_in`` and ``scan_out`` ports are declared in the RTL
with ``scan_out`` tied to 0, and the flow stitches the chain.

One load takes as many shift pulses as the longest chain holds flip-flops.
The lengths below are those of the scan shift simulation in the runs named.

================================ ===================== ============= ======
chip                             flip-flops per chain  load at 40 ns run
================================ ===================== ============= ======
release 1.0                      3,686                 147 us        67
release 1.0, E1C revision        3,686 to 3,792        152 us        67
release 1.1                      4,663 to 4,665        187 us        68
release 1.2                      4,707 to 4,709        188 us        72
release 1.2, metal-only revision 4,707 to 4,709        188 us        74
================================ ===================== ============= ======

The chains follow these rules:

* Each chain is ordered by clock domain, with a ``lockup_latch`` at every
  change of clock.
* No chain ends on the first stage of a synchronizer.
* Every ``clock_gate`` takes ``scan_en`` as its test enable.
* ``test_mode_latch`` latches test mode from ``scan_en`` while ``rst_n`` is
  low and holds it while ``rst_n`` is high. Test mode drives every reset
  bypass, in the ``reset_sync`` wrappers and at each channel's ``test_mode``
  pin, so lowering ``scan_en`` for a capture cycle does not release a
  shifted reset value. The latch is on no chain.

Late change provisions
----------------------

The band-1 secondary code for Galileo E1C pilot tracking, a host-written
code of 25 chips per band-1 channel, is planned as an ECO inside ``channel``
with the same structure as the band-2 secondary code. The frozen design
holds these provisions for it:

* The channel's spare register space 0x180 to 0x1FF takes the new code
  registers, so no partition port and no top address decode changes.
* The code SRAM read data passes through one register before the replica.
  The XOR with the secondary chip goes after that register.
* The code NCO already gives a pulse once per primary-code period, which
  steps the secondary code.
* The channel floorplan keeps placement room beside the SRAM's data pins.

The ECO keeps the outline, pads, macros and clock roots, moves less than 5%
of the frozen standard cells, and must meet every target of this
specification. The top's layout does not change. It is signed off again with
the new channel views.

Eight-channel derivative
------------------------

The derivative (release 1.1) is the chip with eight channels, sixteen
correlators and ten SRAMs. Its channel is the E1C revision, synthesized from
its patched source and hardened again in an outline of its own. Clock, mode
and port names, the partition's ports, the register map, the pad ring and
the power, clock-tree and scan plans are those of release 1.0, and so are the
targets. Its levels are ``channel8`` and ``raindrop8``. Its sources are made
in a tree of their own from the released RTL by the E1C patch and the
derivative patch (``derivative/rtl.patch``), which sets ``NUM_CHANNELS`` to 8
and lets the scan wiring take four columns. The flow is release 1.0's, run in
that tree with the derivative's outlines (``derivative/outline.tcl``).

First synthesis
~~~~~~~~~~~~~~~

Cells are counted as sign-off counts them, buffers and ties aside. The size
ceilings are twice the planned sizes.

=============== =========== =============== =========== ============
level           logic cells all synthesized flip-flops  ceiling
=============== =========== =============== =========== ============
``channel8``    10,508      11,531          1,790       23,100
``raindrop8``   23,816      26,111          4,337       56,000
=============== =========== =============== =========== ============

The top's count leaves out the channels. It is 148 cells more than the
six-channel top's, for the wider return multiplexers, selects and resets of
two more channels.

Outlines
~~~~~~~~

Both outlines are derived together, as in release 1.0, from the areas after
scan replacement that the floorplan stages report. Four channels stand across
the core with three 20 um power channels between them and a side strip at
each end, so the chip's area sets the channel width, and the spine between
the two rows sets the channel height. The spine is kept a little under
release 1.0's height, because the longer core gives the top's cells more row
length, and the channel starts near 59%.

============================================ =========================
figure                                       value
============================================ =========================
channel standard cells, after scan           190,570 um2
code SRAM                                    28,127 um2
top standard cells, after scan               451,864 um2
loop and observable SRAMs                    100,978 um2
all cells and SRAMs, eight channels          2,302,419 um2
core side at 52%                             2,104.2 um
core                                         2,104.32 x 2,105.46 um
chip at the start                            51.97%
channel outline                              498.72 x 767.34 um
channel at the start                         59.4%
channel field, 4 x 498.72 + 3 x 20           2,054.88 um
side strips                                  24.72 um each
spine                                        570.78 um
die, with pad ring, bond pads and seal ring  2,816 um square
============================================ =========================

The die area of 7,929,856 um2 is held as a goal in the derivative's sign-off
configuration. The top's cells and SRAMs fill 40.4% of the core outside the
channels at the start, against 46.3% in release 1.0.

Upper channels stand R0 with their ports on the south edge and lower
channels MX with their ports on the north edge. The code SRAM sits on the
outer edge of each channel. The loop SRAM lies under the upper band from 150
um east of the core's west edge, and the observable SRAM over the lower band
ending 150 um from its east edge, so the spine keeps release 1.0's order.

Scan
~~~~

Each of the four chains runs through one column, entering the upper channel
and leaving through the lower one, and then through a share of the top's
flip-flops. The scan stage takes the chain count from the ``scan_in`` pads.
With a column for every pad, the top's core-clock flip-flops nearest each
lower channel's ``scan_out`` pin follow that column, the sample domain's
flip-flops follow the west column's and the SPI domain's follow the east
column's, each behind a lockup latch. The shares are set so that the chains
are equal within two flip-flops, with two lockup latches in all. Each chain
holds two channels and a share of the top's flip-flops: channels of 1,790
and shares of 1,083 to 1,085 in release 1.1, channels of 1,806 and shares of
1,095 to 1,097 in release 1.2. The chain lengths, and so the pulses per load,
are given in the section Scan.

Bus depths and tracking latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast, configuration and dump buses reach about 300 um further along
the spine than in release 1.0. They keep release 1.0's depth, because the
placed chip meets the partition pin budgets at every channel: the top's
inputs reach the pins of the farthest channels by 2.74 ns, against the budget
of 3.571 ns (50% of the period), and the read-return registers take the
channels' outputs with at least 3.96 ns of slack (slow corner, ideal clocks,
placement parasitics).

Each bus's depth is a parameter of ``raindrop_core``, set in ``raindrop``,
from which every count that depends on it is derived, equal for every
channel. ``BC_ADDED_STAGES`` adds a register to the broadcast and to the
tracking engine's epoch and second marks alike, so the marks stay two
stages ahead of the channels. ``CFG_ADDED_STAGES`` and ``DMP_ADDED_STAGES``
each add one register on the request and one on the return of their bus.

=========================================== ============ ====================
count                                       as built     with added stages
=========================================== ============ ====================
host read wait (``RETURN_WAIT``)            6 cycles     6 + 2C
dump request at the channel pins            t + 1        t + 1 + D
dump word at the tracking engine            t + 4        t + 4 + 2D
tracking engine's word captures             t + 5, t + 6 t + 5 + 2D, t + 6 + 2D
observable engine's return delay            5 cycles     5 + 2D
tracking latency, dump to new NCO words     16 cycles    16 + C + 2D
``EPOCH`` interrupt after the mark's word   129 cycles   129 + 2B + 2D
=========================================== ============ ====================

Here B, C and D are the added broadcast, configuration and dump stages, and
t is the cycle in which the engine registers a dump request. The ``EPOCH``
interrupt follows the capture of the word that carries the epoch mark by
33 + 12N cycles for N channels, the tracking engine's pass over all
correlators (105 cycles in release 1.0). A dump stage counts twice in
the latency, because it lies on the request and on the return, and the first
dump select already reaches the channel in the cycle of the dump. Elaboration
stops where the latency would exceed 20 cycles. A host read of a channel
register answers 2C cycles later and a host write lands C cycles later, well
inside the SPI frame's turnaround, and samples reach the channels B cycles
later.

Spare cells and metal-only revisions (release 1.2)
--------------------------------------------------

Release 1.2 is a new base of the eight-channel chip with spare cells in both
levels, so that a later change of its logic needs new metal and via masks
only, and the first such revision. Its levels are ``channel8_spare``
(``channel8`` with spare cells, hardened anew), ``raindrop8_spare`` (the
chip with eight ``channel8_spare`` copies and spare cells in the spine) and
``raindrop8_metal`` (the revision of ``raindrop8_spare``, whose channels are
``channel8_spare`` unchanged). Clocks, modes, ports, register map, pad ring
and the grid, tree and scan plans are release 1.1's. The base's sources are
release 1.1's, in a tree of their own, and the revision's are made from them
by its own patches (``spare/irq_rtl.patch`` and ``spare/irq_tb.patch``).

Spare groups
~~~~~~~~~~~~

Every group holds the same 21 cells in two rows. Each input is tied through
the group's own tie cells, at most eight loads to a tie cell, and every
output but a flip-flop's is left open. The antenna diodes are left
unconnected until a revision needs them. Names start with ``spare_gNN_``.

============================== ============================================ =====
cell                           kit cells                                    count
============================== ============================================ =====
scan flip-flop with reset      ``sg13g2_sdfrbpq_1``                         2
two-input gates                ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``,  5
                               ``or2_1``, ``xor2_1``
two-input multiplexer          ``sg13g2_mux2_1``                            1
AND-OR                         ``sg13g2_a21o_1``                            1
inverters                      ``sg13g2_inv_1``, ``inv_4``                  2
buffers                        ``sg13g2_buf_1``, ``buf_4``                  2
hold-delay cells               ``sg13g2_dlygate4sd3_1``                     2
antenna diodes                 ``sg13g2_antennanp``                         2
tie cells                      ``sg13g2_tielo`` (3), ``sg13g2_tiehi`` (1)   4
============================== ============================================ =====

A group takes 315.8 um2. The groups go into each level's floorplan database
before the power grid and placement, on a regular grid, each at the free spot
nearest its grid point, and are fixed there, so the placer puts the design's
cells around them. The channel has eight groups, two across and four up its
core (a pitch of 246 x 189 um). The top has 24, eight across and three up the
spine between its interface bands (264.6 x 153.7 um), where its standard
cells lie. The pitch keeps a group within about 150 um of every standard
cell of the spine, and it takes more than 1% of the top's cells, since the
spine is long and narrow. Gates and ties are marked don't-touch, so that
electrical repair and the tie-cell split leave them as they are.

Each spare flip-flop's output net exists from its creation. Its clock pin is
on its domain's root net, so that the tree builds it in as a sink and
balances it, and its reset pin is tied high. The scan stages stitch spare
flip-flops like any other, by place and domain, so each is a link of a
chain and may be its first or last. The top's three westmost groups clock
their flip-flops from ``smp_clk`` and the rest from ``core_clk``; the
channel's are on ``core_clk``.

Outlines
~~~~~~~~

Both outlines are derived as release 1.1's, from the areas after scan
replacement with the spare groups counted.

============================================ =========================
figure                                       value
============================================ =========================
channel standard cells, after scan           190,570 um2
channel spare groups, 8                      2,526 um2
code SRAM                                    28,127 um2
top standard cells, after scan               451,165 um2
top spare groups, 24                         7,577 um2
loop and observable SRAMs                    100,978 um2
all cells and SRAMs, eight channels          2,329,505 um2
core side at 52%                             2,116.6 um
core                                         2,116.80 x 2,116.80 um
chip at the start                            51.99%
channel outline                              501.60 x 771.12 um
channel at the start                         59.5%
channel field, 4 x 501.60 + 3 x 20           2,066.40 um
side strips                                  25.20 um each
spine                                        574.56 um
die, with pad ring, bond pads and seal ring  2,827 um square
============================================ =========================

Grid
~~~~

Release 1.1 left out a strap's extension to the core ring wherever it would
end within TopMetal2's spacing of a pad's connection of the same net. The
base joins such an extension to that connection across the gap, over the
width that both share, and takes no via of its own there, since the
connection's via already reaches the ring.

Closure margin
~~~~~~~~~~~~~~

A metal-only revision can neither resize a driver nor add a buffer where its
taps load a net. The base's top therefore closes with about 0.1 ns of setup
slack beyond the uncertainties of the timing budgets, and its hold repair
works to 0.06 ns, for about 0.05 ns at sign-off. The post-route repair works
to 0.3 ns of setup slack, because it times the nets of the cells that it
changes without wires, and those nets come back slower once they are
rerouted and extracted.

The functional bound on ``scan_in`` ignores clock latency, while a channel
view folds the channel's own clock insertion (about 1.9 ns at the slow
corner) into its setup arc at ``scan_in``. Timed through the views, the top
therefore shows that much more setup slack on a scan input than the chip
has when timed flat, and its hold repair can put more delay on the pad's
path than the bound allows. Before its repair, the base's post-route ECO
takes the view's insertion off the setup slack at each channel's
``scan_in`` pin. Where the rest falls short of the 0.3 ns margin, it makes
delay cells on that path buffers in place, one at a time, while hold stays
above 0.1 ns at both corners.

The timing repair leaves the setup checks of the clock gates' enables as
they are, and a gate sits early on its tree, so its enable has less time
than a flip-flop's input. Every chip's post-route ECO therefore first makes
the cells of each short gate's worst path stronger, one at a time, the best
gain first, until the enable meets the chip's setup margin at the slow
corner.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

A revision starts from the base's final database only when the base's
hand-off files equal the committed list of release 1.2's base and the
database's netlist equals the listed hand-off netlist. Its edit list names
the spare roles of one group and the existing pins that they tap. The edit
takes the group nearest the tapped registers, reconnects the spares' inputs
from the ties to their new nets, and lifts the routing blockages over the
pins that it connects; it adds, removes, moves and resizes no cell. The
routing stage holds every other signal net's wires as fixed shapes and
routes the changed nets alone, in up to 64 iterations. Where a group's
changed nets keep route markers or a net over the antenna ratio, the next
nearest group is tried, up to the fourth. The record lists the group and
cells taken, the nets changed and the spares left in each group, and the
groups tried. The mask list is a layer-by-layer XOR of the
base's and the revision's GDS, in which only metal and via layers may
differ.

The first revision, ``CTRL.IRQ_LOW`` (see :doc:`interface`, section
Interrupt), takes eight cells of one group: a flip-flop for the bit, the
multiplexer that loads it on a ``CTRL`` write, the OR, NOR and AND that
decode ``CTRL``'s address, the XOR that inverts ``irq``'s next state, the
AND-OR that adds the bit to the read-back, and a diode on the XOR's output
net, which runs from the group to the D pin of ``irq``'s flip-flop.

Interface
=========

RAINDROP-TTR is seen from outside through its sample port, its SPI slave, the
1PPS input, the second strobe and the scan pins. This chapter gives what is
seen at each port and register, exactly enough to verify the chip from. The
signal processing behind the registers is given in :doc:`processing`.

Units used below: a *word* is one 8-bit sample word on ``smp_data`` (one
``smp_clk`` cycle); a *sample* is one 2-bit value of one band (one
``core_clk`` cycle at the correlators); *tu* is the time unit of the
observable engine, 2^-16 ns.

Chip ports
----------

================= === ===== ==========================================================
port              dir side  function
================= === ===== ==========================================================
``smp_data[7:0]`` in  west  sample word, captured at the rising edge of ``smp_clk``
``smp_clk``       in  west  forwarded sample clock, 70 MHz, asynchronous phase
``core_clk``      in  west  core clock, 140 MHz
``pps_in``        in  west  station 1PPS, asynchronous, active on its rising edge
``spi_sck``       in  east  SPI clock, at most 20 MHz, idle low
``spi_cs_n``      in  east  SPI select, active low
``spi_mosi``      in  east  SPI data in, sampled at the rising edge of ``spi_sck``
``spi_miso``      out east  SPI data out, changes after the rising edge of ``spi_sck``
``irq``           out east  interrupt, level, active high (or low, see Interrupt)
``rst_n``         in  east  chip reset, active low, asynchronous assertion
``strobe``        out east  second strobe, launched by ``smp_clk``
``strobe_clk``    out east  forwarded copy of ``smp_clk`` for ``strobe``
``scan_en``       in  north scan shift enable
``scan_in[3:0]``  in  north scan chain inputs
``scan_out[3:0]`` out north scan chain outputs
================= === ===== ==========================================================

The pad ring also holds 8 VDD, 8 VSS, 6 IOVDD and 6 IOVSS pads. Their order
is given in :doc:`specification`.

Sample word
-----------

``smp_data`` carries two samples of each band in one word:

============ ==========================================
bits         content
============ ==========================================
``[1:0]``    L1/E1, first sample
``[3:2]``    L1/E1, second sample
``[5:4]``    L5/E5a, first sample
``[7:6]``    L5/E5a, second sample
============ ==========================================

Each 2-bit sample is {sign, magnitude}. Its value is +1 for 00, +3 for 01,
-1 for 10 and -3 for 11. The first sample of a word reaches the correlators
one ``core_clk`` cycle before the second.

SPI
---

The SPI slave uses clock polarity 0 and phase 0. A frame starts with the
falling edge of ``spi_cs_n`` and holds exactly 64 bits, most significant
first. ``spi_mosi`` is sampled at each rising edge of ``spi_sck``.
``spi_miso`` changes after each rising edge and is sampled by the master at
the next rising edge.

============ =========================================================
frame bits   content
============ =========================================================
63           1 for a write, 0 for a read
62:48        word address ``A[14:0]``
47:32        turnaround; ignored on ``spi_mosi``, 0 on ``spi_miso``
31:0         write data on ``spi_mosi``, or read data on ``spi_miso``
============ =========================================================

Frame bit k is sampled at rising edge 63-k of the frame (edges counted from
0). Read data bit 31 is driven after edge 31 and bit 0 after edge 62.
``spi_miso`` is 0 outside the read data field and while ``spi_cs_n`` is
high. A frame that ends before its 64th edge is discarded, except that a
read already taken at edge 15 is carried out and only its data is lost. A
cut ``DUMP_LO`` read therefore still loads the dump shadow, and a cut read
that is refused still sets ``REFUSED``. Edges after the 64th are ignored.
``spi_cs_n`` must stay high for at least 50 ns between frames.

A read is taken when the address is complete (edge 15) and its data is
returned in the same frame. The turnaround field gives the core at least
16 ``spi_sck`` periods to answer, which covers the longest direct read
(a code SRAM word, 40 ``core_clk`` cycles after the address reaches the
core). A write is carried out after edge 63 and is complete before the next
frame's address is taken. Frames are therefore carried out in order.

Inside the core a frame is taken in the ``core_clk`` cycle in which its
synchronized toggle is first seen while the host interface is idle, decoded
in the next cycle and executed in the one after. A read of a global register returns the value that the register
holds in the execute cycle, and the answer is handed to the SPI domain one
cycle later, because the read is taken in two held steps across the die.

Reads have no side effects, except that reading a channel's ``DUMP_LO``
register loads that word's upper bits into the channel's dump shadow, which
every ``DUMP_HI`` address of the channel returns.

Register map
------------

Addresses are 15-bit word addresses; every register is 32 bits. Unmapped
addresses read 0 and ignore writes. Fields not listed read 0. Reset values
apply after ``rst_n``.

Global registers (host interface, kept through ``CORE_RESET``):

======== =================== ==== =========== ==============================================================
address  name                type reset       fields
======== =================== ==== =========== ==============================================================
0x0000   ``ID``              RO   0x524401NN  ``[31:8]`` 0x524401, ``[7:0]`` NUM_CHANNELS
0x0001   ``CTRL``            RW   0           ``[0]`` SMP_RESET, ``[1]`` CORE_RESET, ``[2]`` OBS_EN,
                                              ``[3]`` IRQ_LOW (metal-only revision)
0x0002   ``STATUS``          RO   --          ``[0]`` sample domain in reset, ``[1]`` core domain in reset,
                                              ``[2]`` loop access pending, ``[3]`` observable access pending,
                                              ``[4]`` FIFO reading, ``[5]`` tracking pass busy,
                                              ``[6]`` observable pass busy
0x0003   ``IRQ_STATUS``      W1C  0           ``[0]`` SECOND, ``[1]`` TRACK, ``[2]`` OVERFLOW, ``[3]`` UNDERFLOW,
                                              ``[4]`` REFUSED, ``[5]`` PPS_MISSING, ``[6]`` PPS_DOUBLE,
                                              ``[7]`` EPOCH
0x0004   ``IRQ_ENABLE``      RW   0           same bits as ``IRQ_STATUS``
0x0005   ``CHAN_RESET``      RW   0           ``[N-1:0]`` holds channel n in reset
0x0006   ``TRACK_EN``        RW   0           ``[2N-1:0]`` loop enable of correlator j (see :doc:`processing`)
0x0008   ``EPOCH_WORDS``     RW   70000       ``[19:0]`` words per epoch, 1536 or more
0x0009   ``EPOCHS_PER_SEC``  RW   1000        ``[15:0]`` epochs per second, 2 or more
0x000A   ``STROBE_WORDS``    RW   7000000     ``[26:0]`` strobe high time in words, 1 or more, below the second
0x000B   ``TIMEBASE_LOAD``   WO   --          any write copies 0x0008 to 0x000A into the sample domain
0x000C   ``TRACK_SECONDS``   RW   780         ``[10:0]`` M, seconds per track, 2 to 2047
0x000D   ``HATCH_SHIFT``     RW   7           ``[3:0]`` K, longest Hatch filter shift
0x0010   ``FIFO_OVERFLOWS``  RO*  0           ``[15:0]`` words dropped by a full FIFO, saturating
0x0011   ``FIFO_UNDERFLOWS`` RO*  0           ``[15:0]`` read slots that found the FIFO empty, saturating
0x0012   ``EPOCH_SAMPLES``   RO*  0           ``[21:0]`` samples of one band broadcast in the last complete epoch
0x0013   ``SECOND_COUNT``    RO*  0           ``[31:0]`` second marks seen by the core since it left reset
0x0014   ``TRACK_SECOND``    RO*  0           ``[10:0]`` index of the next second within the track
0x0018   ``PPS_TAG``         RO   0           ``[26:0]`` signed offset in words, ``[30]`` double, ``[31]`` valid
0x0020   ``KC1``             RW   4003910     ``[23:0]`` band-1 chip period, 2^-12 ns
0x0021   ``KC2``             RW   400391      ``[23:0]`` band-2 chip period, 2^-12 ns
0x0022   ``KL1``             RW   5324680     ``[23:0]`` signed, band-1 carrier period, 2^-23 ns
0x0023   ``KL2``             RW   7130442     ``[23:0]`` signed, band-2 carrier period, 2^-23 ns
0x0024   ``ALPHA``           RW   148151      ``[23:0]`` signed, band-1 ionosphere-free weight, 2^-16
0x0025   ``BETA``            RW   -82615      ``[23:0]`` signed, band-2 ionosphere-free weight, 2^-16
0x0026   ``IFC1``            RW   0           ``[31:0]`` band-1 nominal carrier cycles per second, 2^-5 cycles
0x0027   ``IFC2``            RW   0           ``[31:0]`` band-2 nominal carrier cycles per second, 2^-5 cycles
0x0028   ``WORD_TU``         RW   936229      ``[23:0]`` duration of one word in tu
0x0029   ``FIT_R0``          RW   0           ``[23:0]`` fit scale of the constant term
0x002A   ``FIT_R1``          RW   0           ``[23:0]`` fit scale of the linear term
0x002B   ``FIT_R2``          RW   0           ``[23:0]`` fit scale of the quadratic term
0x002C   ``FIT_SHIFT``       RW   0           ``[5:0]`` shift 0, ``[13:8]`` shift 1, ``[21:16]`` shift 2
0x0030   ``LOOP_ADDR``       RW   0           ``[5:0]`` loop memory word
0x0031   ``LOOP_WDATA_LO``   RW   0           write data ``[31:0]``
0x0032   ``LOOP_WDATA_HI``   RW   0           write data ``[63:32]``
0x0033   ``LOOP_CMD``        WO*  --          1 reads, 2 writes the word at ``LOOP_ADDR``
0x0034   ``LOOP_RDATA_LO``   RO   0           read data ``[31:0]``
0x0035   ``LOOP_RDATA_HI``   RO   0           read data ``[63:32]``
0x0038   ``OBS_ADDR``        RW   0           ``[5:0]`` observable memory word
0x0039   ``OBS_WDATA_LO``    RW   0
0x003A   ``OBS_WDATA_HI``    RW   0
0x003B   ``OBS_CMD``         WO*  --          1 reads, 2 writes the word at ``OBS_ADDR``
0x003C   ``OBS_RDATA_LO``    RO   0
0x003D   ``OBS_RDATA_HI``    RO   0
======== =================== ==== =========== ==============================================================

RO* and WO* registers lie behind ``CORE_RESET`` (see Resets). The
write-only registers ``TIMEBASE_LOAD``, ``LOOP_CMD`` and ``OBS_CMD`` read 0,
and so do the channel offsets ``B1_NCO`` and ``B2_NCO``. ``N`` is
NUM_CHANNELS. ``ID[7:0]`` reads 6 in this build (see the sizing in :doc:`specification`).

``CTRL.IRQ_LOW`` exists only in the metal-only revision of release 1.2. In
release 1.0 and 1.1 chips, and in release 1.2's base, ``CTRL[3]`` reads 0
and ignores writes, and ``irq`` is always active high.

Channel n (0 to N-1) occupies the window 0x1000 + n x 0x400. Offsets within it:

======== ================== ==== ======== ==================================================================
offset   name               type reset    fields
======== ================== ==== ======== ==================================================================
0x000    ``CODE[0..255]``   RW   --       ``[15:0]`` band-1 code SRAM word; chip c is bit ``c[3:0]`` of word ``c[11:4]``
0x100    ``CTRL``           RW   0        ``[0]`` BOC_EN, ``[1]`` B1_ARM, ``[2]`` B2_ARM; ARM bits clear when applied (see :doc:`processing`, section Correlators, Arm timing)
0x101    ``B1_CODE_LEN``    RW   1022     ``[11:0]`` band-1 code length minus 1
0x102    ``B1_CARR_FREQ``   RW   0        ``[31:0]`` band-1 carrier NCO word
0x103    ``B1_CODE_FREQ``   RW   0        ``[31:0]`` band-1 code NCO word, below 2^30
0x104    ``B2_CARR_FREQ``   RW   0        ``[31:0]`` band-2 carrier NCO word
0x105    ``B2_CODE_FREQ``   RW   0        ``[31:0]`` band-2 code NCO word, below 2^30
0x106    ``B2_CODE_LEN``    RW   10229    ``[13:0]`` band-2 code length minus 1
0x107    ``B2_A_CFG``       RW   0        ``[13:0]`` feedback taps, ``[29:16]`` output taps of register A
0x108    ``B2_A_INIT``      RW   0        ``[13:0]`` state of A at chip 0
0x109    ``B2_A_LEN``       RW   16383    ``[13:0]`` chips after which A restarts, minus 1
0x10A    ``B2_B_CFG``       RW   0        ``[13:0]`` feedback taps, ``[29:16]`` output taps of register B
0x10B    ``B2_B_INIT``      RW   0        ``[13:0]`` state of B at chip 0
0x10C    ``B2_SEC_CODE``    RW   0        ``[19:0]`` band-2 secondary code, chip i in bit i
0x10D    ``B2_SEC_LEN``     RW   0        ``[4:0]`` secondary code length minus 1, 0 to 19
0x10E    ``B1_SET_CHIP``    RW   0        ``[11:0]`` band-1 chip loaded when B1_ARM is applied
0x10F    ``B2_SET_CHIP``    RW   0        ``[13:0]`` band-2 chip loaded when B2_ARM is applied
0x110    ``B2_SET_A``       RW   0        ``[13:0]`` state of A loaded with B2_SET_CHIP
0x111    ``B2_SET_B``       RW   0        ``[13:0]`` state of B loaded with B2_SET_CHIP
0x112    ``B2_SET_SEC``     RW   0        ``[4:0]`` secondary code index loaded with B2_SET_CHIP
0x114    ``B1_NCO``         --   --       tracking engine only: 64-bit pair {code, carrier}; host writes are dropped
0x115    ``B2_NCO``         --   --       tracking engine only, as ``B1_NCO``
0x11E    ``MODEL_LO``       RW   0        modeled range in tu modulo 2^48, ``[31:0]``
0x11F    ``MODEL_HI``       RW   0        modeled range in tu modulo 2^48, ``[47:32]`` in ``[15:0]``
0x120    ``EPOCH_COUNT``    RO   0        ``[15:0]`` epoch marks seen since the channel left reset
0x140+2k ``DUMP_LO[k]``     RO   0        dump word k ``[31:0]``; loads the dump shadow
0x141+2k ``DUMP_HI[k]``     RO   0        dump shadow: ``[47:32]`` of the last ``DUMP_LO`` read, in ``[15:0]``
0x180    ``B1_SEC_CODE``    RW   0        ECO revision: ``[24:0]`` band-1 secondary code, chip i in bit i
0x181    ``B1_SEC_LEN``     RW   0        ECO revision: ``[4:0]`` band-1 secondary code length minus 1, 0 to 24
0x182    ``B1_SET_SEC``     RW   0        ECO revision: ``[4:0]`` band-1 secondary index loaded with B1_SET_CHIP
0x183    reserved                         read 0; kept free for later registers
======== ================== ==== ======== ==================================================================

In the frozen chip, offsets 0x180 to 0x182 are reserved like the rest of
0x180 to 0x1FF: they read 0 and ignore writes. The three registers marked
ECO revision exist only in the chip built with the late change (E1C pilot
tracking, see the section E1C secondary code below).

Dump words (k = 0 to 8), latched at each epoch mark (see :doc:`processing`):

=== ==============================================================
k   content
=== ==============================================================
0   band-1 prompt sum, Q in ``[47:24]``, I in ``[23:0]``
1   band-1 early-minus-late sum, Q and I as above
2   band-2 prompt sum
3   band-2 early-minus-late sum
4   band-1 code phase: chip count ``[47:16]``, chip fraction ``[15:0]``
5   band-1 carrier phase: cycle count ``[47:16]``, cycle fraction ``[15:0]``
6   band-2 code phase: chip count ``[47:15]``, chip fraction ``[14:0]``
7   band-2 carrier phase, as word 5
8   ``MODEL`` as read at the epoch mark
=== ==============================================================

Loop memory (64 words of 64 bits, through ``LOOP_*``), for correlator j:

====== ================================================================
word   content
====== ================================================================
3j     code integrator V ``[63:32]``, carrier integrator W ``[31:0]``
3j+1   gains: KP_C ``[4:0]``, KI_C ``[12:8]``, KP_D ``[20:16]``, KI_D ``[28:24]``
3j+2   last discriminators: code ``[63:32]``, carrier ``[31:0]``
====== ================================================================

Observable memory (64 words of 64 bits, through ``OBS_*``), for channel n:

====== ================================================================
word   content
====== ================================================================
6n     carrier phases at the last second: band 2 ``[63:32]``, band 1 ``[31:0]``
6n+1   smoothed ionosphere-free code S, tu
6n+2   track second ``[63:48]``, tag valid ``[32]``, residual r ``[31:0]``, tu
6n+3   sum of r, or after the track's last second the fit term c0
6n+4   sum of r times u, or the fit term c1
6n+5   sum of r times q, or the fit term c2
====== ================================================================

Memory contents are not initialised by any reset.

Access ordering
---------------

Requests can meet on one resource in the following places. The outcome is
fixed in each case.

* **Host and tracking engine on the configuration bus.** The engine is
  served first and the host request waits one cycle. When both write the
  same NCO word in one cycle, the host's word is written last and stays.
* **Host and correlator on a code SRAM.** The correlator's read is served
  first; the host access follows in the next cycle. A host write never
  changes the chip value already fetched into the replica window. The
  correlator reads each code word once, when the last chip of the word
  before it enters the window, and at an arm, so a write to the word in use
  acts from that word's next read. A ``CODE`` write also delays a pending
  band-1 arm (see :doc:`processing`, section Correlators, Arm timing).
* **Host and engines on the loop and observable memories.** A host access
  set up by ``LOOP_CMD`` or ``OBS_CMD`` is carried out only while the engine
  that owns the memory is between passes, never between a pass's read of a
  word and its write-back. A host write to a word that a pass updates is
  therefore seen after that pass, and a pass never uses a partly written
  state. ``STATUS[2]`` and ``STATUS[3]`` stay set from the command until the
  access is done, at most 3,100 ``core_clk`` cycles later. A new command
  while one is pending is dropped. A command takes ``LOOP_ADDR`` or
  ``OBS_ADDR`` and the write data as they stand when it is written.
* **Host and tracking engine on a correlator's NCO words.** The engine
  writes only correlators whose ``TRACK_EN`` bit was set at the epoch mark.
  A host that moves a correlator to a new satellite clears its bit, loads
  the loop words and NCO words, arms the code phase, and sets the bit last.
* **Host ``MODEL`` write against the second mark.** The value latched at
  the epoch mark is used; a write that lands in the same cycle may be taken
  either side. The host writes ``MODEL`` away from the second mark.

E1C secondary code (ECO revision)
---------------------------------

This section holds only for the chip built with the late change. The replica
that it gives is defined in :doc:`processing` (section Correlators, Code);
here are the registers and the outcome wherever requests meet.

**Registers.** ``B1_SEC_CODE``, ``B1_SEC_LEN`` and ``B1_SET_SEC`` reset to 0
with every other channel register: at ``rst_n``, ``CTRL.CORE_RESET`` and the
channel's ``CHAN_RESET`` bit, each on its own, and the band-1 secondary index
s resets to 0 with them. A write to ``B1_SEC_LEN`` whose bits [4:0] hold a value above 24 stores
24, and the register reads back what it stores; the other write bits are
ignored. ``B1_SEC_CODE`` and
``B1_SET_SEC`` read back as written. Fields not listed read 0. An access in
the first frame after a reset bit is cleared is carried out, as for every
channel register. With ``B1_SEC_CODE`` = 0 the band-1 replica is the frozen
chip's, whatever the length and the index.

**Channel cycle.** Cycles here count at the channel's partition pins, as in
the channel port timing in :doc:`specification`: a host write on the pins in
cycle p is carried out in cycle p+1, and the register holds the new value
from cycle p+2. A chip that enters the replica window by an advance in the
update of the sample of cycle c takes its secondary chip and index from the
registers as they stand in cycle c-1, and an arm in cycle a takes its
secondary chips and indices from the registers as they stand in cycle a-1.

* **A write while the correlator runs.** A ``B1_SEC_CODE`` or ``B1_SEC_LEN``
  write on the pins in cycle p acts on every chip that enters the window by
  an advance in cycle p+3 or later. A chip already in the window keeps its value. A
  ``B1_SET_SEC`` write acts only at the next arm.
* **A write in the cycle of a primary wrap.** The index steps as chip 0
  enters (see :doc:`processing`) with the length as it stands in the cycle
  before the advance; a ``B1_SEC_LEN`` write whose register changes in that
  cycle acts from the next chip on, and so at the next wrap.
* **A length shortened below the running index.** The index is never set
  past the length by the host, and a step from an index at or above
  ``B1_SEC_LEN`` gives 0, so the running index returns to 0 at the next
  wrap and never reaches a bit above 24.
* **``B1_SET_SEC`` above ``B1_SEC_LEN``.** The arm loads index 0.
* **An arm at the last primary chip.** With ``B1_SET_CHIP`` equal to
  ``B1_CODE_LEN``, the two chips that the arm puts in the window lie either
  side of a wrap: the first takes index s0 (``B1_SET_SEC``, or 0 as above)
  and the second, chip 0, takes the next index after s0.
* **A write just before an arm.** A write of ``B1_SEC_CODE``,
  ``B1_SEC_LEN`` or ``B1_SET_SEC`` on the pins in cycle p acts on an arm in
  cycle p+3 or later and does not delay the arm. Writes of
  ``B1_CODE_LEN``, ``B1_SET_CHIP`` and ``CODE`` words delay it as in the
  frozen chip (see :doc:`processing`, section Correlators, Arm timing).
* **A host write to the code SRAM** changes no chip already in the window,
  as in the frozen chip; the secondary chip is applied as a chip enters.

To move a channel to a new satellite, the host clears its ``TRACK_EN`` bits,
writes ``B1_SEC_CODE``, ``B1_SEC_LEN`` and ``B1_SET_SEC`` with the primary
code setup, and then sets ``B1_ARM``.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set.
Writing 1 to a bit of ``IRQ_STATUS`` clears it; an event in the same cycle
sets it again. ``irq`` comes from a register. A change of ``IRQ_STATUS`` or
``IRQ_ENABLE`` at a rising edge of ``core_clk`` shows on the pin from the
next rising edge.

====== ============ ===============================================================
bit    name         set when
====== ============ ===============================================================
0      SECOND       an observable pass has finished
1      TRACK        an observable pass has written the fit terms of a track
2      OVERFLOW     a word was dropped by the full FIFO
3      UNDERFLOW    a read slot found the FIFO empty after the FIFO started
4      REFUSED      a host access was refused because its target was in reset
5      PPS_MISSING  a tag window closed without a 1PPS edge
6      PPS_DOUBLE   a tag window held more than one 1PPS edge
7      EPOCH        a tracking pass has finished
====== ============ ===============================================================

**Polarity (metal-only revision of release 1.2).** With ``CTRL.IRQ_LOW`` =
0, ``irq`` behaves as above. With ``IRQ_LOW`` = 1 it is inverted: low while
any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set, and high otherwise.
``IRQ_LOW`` is reset to 0 by ``rst_n`` alone. ``CORE_RESET``, ``SMP_RESET``
and ``CHAN_RESET`` keep it, like the other global registers. Every ``CTRL``
write sets ``IRQ_LOW`` from bit 3 of its data, so a write that sets or clears
a reset bit must carry the polarity in use.

A ``CTRL`` write is carried out in its execute cycle e. ``IRQ_LOW`` holds the
new value from cycle e+1 and ``irq`` shows the new polarity from cycle e+2.
Counted from the SPI pins, ``irq`` changes at the sixth rising edge of
``core_clk`` after rising edge 63 of the write frame, or at the seventh
when the frame's toggle misses the first synchronizer edge. At 140 MHz that
is 36 to 50 ns, plus the output pad's delay.

A change of ``IRQ_LOW`` inverts ``irq``, pending interrupt or not. Written
while no enabled interrupt is pending, it moves ``irq`` to its new idle
level, which a host with an edge-triggered input must not take as an
interrupt. The exception is a write carried out in the cycle in which an
event sets an enabled bit of ``IRQ_STATUS``. The old idle level and the new
asserted level are then the same, and ``irq`` does not change. A write
carried out k cycles before or after that event shows the other level for
k cycles.

``rst_n`` resets the ``irq`` register and ``IRQ_LOW`` asynchronously, so
``irq`` is low from the fall of ``rst_n``, stays low while it is low, and
stays low after it, because ``IRQ_ENABLE`` and ``IRQ_LOW`` are then 0. A
host that uses the inverted polarity sees ``irq`` asserted from the fall of
``rst_n`` until its first ``CTRL`` write with ``IRQ_LOW`` = 1, and should
ignore the pin until then.

Timebase, strobe and 1PPS tag
-----------------------------

Time is counted in words in the ``smp_clk`` domain. When the sample domain
leaves reset it loads ``EPOCH_WORDS``, ``EPOCHS_PER_SEC`` and
``STROBE_WORDS`` from the register file, and the first word it captures
after reset carries both the epoch and the second mark. Every
``EPOCH_WORDS``-th word after that carries the epoch mark, and every
``EPOCHS_PER_SEC``-th epoch mark also carries the second mark. A write to
``TIMEBASE_LOAD`` makes the sample domain copy the three settings again;
they take effect from the next second mark.

``strobe`` rises at the second ``smp_clk`` rising edge after the edge that
captured a second mark's word, and falls ``STROBE_WORDS`` edges later.
``strobe_clk`` is ``smp_clk`` forwarded through its own output pad; the
receiver captures ``strobe`` at the rising edge of ``strobe_clk``.

The 1PPS tag gives the offset of the 1PPS edge from the nearest second mark.
The edge's word is the word captured at the first ``smp_clk`` rising edge at
which ``pps_in`` is sampled high after being low. Its offset is that word's
index minus the index of second mark M's word, which is negative for an edge
before the mark. The window of mark M runs from the first word of epoch
floor(``EPOCHS_PER_SEC``/2) of the second before M to the word before the
same epoch of second M. When the window closes, the tag of mark M is
published to ``PPS_TAG``: valid with the first edge's offset, double if a
second edge was seen, and not valid (offset 0) if there was none. The
published tag reaches ``PPS_TAG`` at most 8 ``core_clk`` cycles after the
close. The observable pass of second mark M+1 uses the tag of mark M; a
constant station offset therefore appears unchanged, and a step of it
appears one second late.

The first second mark after the sample domain leaves reset has no window.
No tag is published for it and ``PPS_MISSING`` is not set. The first window
opens at epoch floor(``EPOCHS_PER_SEC``/2) of that second and gives the tag
of the next mark.

``pps_in`` passes a two-stage synchronizer on ``smp_clk``, and its edge is
found from two successive samples. It must therefore stay high for at least
two ``smp_clk`` periods (28.6 ns), and low for as long before each rising
edge.

Resets
------

======================= ====================================================== ===============================
reset                   clears                                                 minimum length
======================= ====================================================== ===============================
``rst_n`` low           every flip-flop of every domain at once, except the    2 ``smp_clk`` periods (28.6 ns)
                        engines' datapath registers
``CTRL.SMP_RESET`` = 1  sample domain, FIFO write side, FIFO pointers,         from its write frame to the
                        timebase copies, tag window and ``PPS_TAG``, and       frame that clears it
                        strobe
``CTRL.CORE_RESET`` = 1 FIFO read side and pointers, broadcast, channels,      as ``SMP_RESET``
                        tracking and observable engines, core status counts
``CHAN_RESET[n]`` = 1   channel n                                              as ``SMP_RESET``
======================= ====================================================== ===============================

The datapath registers of the tracking and observable engines have no
reset, and every pass writes them before it reads them.

``rst_n`` must rise while ``spi_cs_n`` is high. It asserts every domain
asynchronously; ``core_clk`` and ``smp_clk`` each leave reset through a
two-stage reset synchronizer, so the first register update is at the third
rising edge of each clock after ``rst_n`` rises. The SPI domain is reset by
``rst_n`` alone. ``spi_cs_n`` high clears only the SPI bit counter and shift
register.

``SMP_RESET`` and ``CORE_RESET`` each reset both sides of the FIFO and its
pointer crossings. A request is passed to the other side through a
synchronizer; each side stops on seeing it, and pointers and counts are
cleared only after both sides have acknowledged. Neither side sees a stale
pointer, the FIFO records no overflow or underflow from the reset, and no
word written before the reset reaches a correlator after it. The handshake
takes at most 12 ``core_clk`` cycles, far less than the time between two SPI
frames, so any two frames give a long enough reset. After the reset ends the
FIFO starts again at half depth. The crossings of ``TIMEBASE_LOAD`` and of
the 1PPS tag are cleared by ``rst_n`` alone, so a ``TIMEBASE_LOAD`` written
during either soft reset still acts from the next second mark.

==================== ================================================================================
soft reset           timebase, strobe and 1PPS windows
==================== ================================================================================
``SMP_RESET`` alone  stopped; when the reset ends the timebase restarts with a second mark, using
                     the settings as the registers hold them then. No tag is published while the
                     sample domain is in reset, and ``PPS_TAG`` reads 0 until the first window
                     after the restart closes.
``CORE_RESET`` alone run on, with the loaded settings. Windows close and their tags reach
                     ``PPS_TAG`` and ``IRQ_STATUS`` as usual. The core takes words from the FIFO's
                     restart, in mid-epoch, and the channels and engines start from the next epoch
                     and second marks.
both                 the sample domain leaves reset when ``SMP_RESET`` is cleared, also while
                     ``CORE_RESET`` stays 1, and restarts with a second mark within the handshake
                     time (``STATUS`` then reads 0x2). The FIFO write side stays in reset until
                     ``CORE_RESET`` is cleared. When both are cleared in one frame, the core sees
                     the restart's second mark.
==================== ================================================================================

While ``CORE_RESET`` is 1, or the core domain has not left reset, the host
interface refuses every access marked RO* or WO* above, every access to a
channel window, and ``LOOP_CMD`` and ``OBS_CMD``. While ``CHAN_RESET[n]`` is
1 it refuses accesses to channel n's window. A refused read returns
0xFFFFFFFF; a refused write is dropped. Each refused access sets
``IRQ_STATUS.REFUSED``. An access in the first frame after the reset bit is
cleared is carried out.

A channel registers its reset input once at its boundary. The reset
synchronizers and that register are bypassed to ``rst_n`` in test mode.
Test mode is latched from ``scan_en`` while ``rst_n`` is low and held while
``rst_n`` is high, so lowering ``scan_en`` for a capture cycle does not
release a shifted reset value; the latch is on no scan chain. In functional
use ``scan_en`` is low while ``rst_n`` is low.

Scan
----

In test mode the tester pulses ``core_clk``, ``smp_clk`` and ``spi_sck`` in
phase at 25 MHz with ``scan_en`` high. Four chains run from ``scan_in[i]`` to
``scan_out[i]``, each ordered by clock domain with a lockup latch at each
change of clock. Their makeup and lengths, and so the pulses per load, are
given in the section Scan of :doc:`specification`. ``scan_out`` is 0 in
functional mode only when the last register of its chain is 0. It is not a
functional output.

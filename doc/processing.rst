Signal processing
=================

This chapter defines the arithmetic of the correlators, the tracking engine
and the observable engine exactly. The reference model of the testbench
follows it bit for bit. Register names are those of :doc:`interface`.

Notation: ``+`` and ``-`` on an n-bit field wrap modulo 2^n; ``>>>`` is an
arithmetic shift right; ``sat32(x)`` limits x to the signed 32-bit range;
a chip or replica bit b stands for the value +1 when b is 0 and -1 when b
is 1.

Sample path
-----------

The sample domain captures one word per ``smp_clk`` cycle and writes it,
with its epoch and second marks, into the rate-matching FIFO (16 words of
10 bits). When the FIFO is full the word is dropped and counted in
``FIFO_OVERFLOWS``; its marks are kept and added to the next word that is
written, so a dropped word costs two samples of each band but never a time
boundary.

After the core domain leaves reset, the read side waits until the FIFO holds
8 words. From then on it has a read slot every second ``core_clk`` cycle.
A slot that finds a word sends its first samples (both bands) to the
correlators in one cycle and its second samples in the next, with
``bc_valid`` set; the epoch mark goes with the first sample of the word. A
slot that finds the FIFO empty leaves two cycles without a valid sample and
is counted in ``FIFO_UNDERFLOWS``. ``EPOCH_SAMPLES`` counts the valid samples
of one band between two epoch marks. With ``smp_clk`` at exactly half the
``core_clk`` frequency every word is broadcast, and ``EPOCH_SAMPLES`` equals
2 x ``EPOCH_WORDS``.

The correlators see the samples of every channel in the same cycle. The
tracking engine sees each epoch mark 2 cycles before the channels' boundary
registers.

Correlators
-----------

Each channel holds two correlators, band 1 (L1/E1) and band 2 (L5/E5a).
Correlator j = 2n + b belongs to channel n, with b = 0 for band 1 and b = 1
for band 2.

State of a correlator:

========= ======= ===============================================================
name      bits    meaning
========= ======= ===============================================================
theta     32      carrier phase, cycles x 2^32
kappa     32      carrier cycle count
phi       32      code phase within the chip, chips x 2^32
c         12/14   chip index, 0 to code length minus 1
x         32/33   chip count since the last arm
w[-1:1]   3 x 1   replica window: product chips c-1, c and c+1
s         5       band 2 only: secondary code index
A, B      14, 14  band 2 only: code registers, and the count a of A's chips
AP, AD    4 x 24  prompt sum (I, Q) and early-minus-late sum (I, Q)
========= ======= ===============================================================

**Code.** Band 1 reads chip c of its code as bit ``c[3:0]`` of code SRAM word
``c[11:4]``. Band 2 generates chips with the registers A and B. For a
register R with feedback taps T and output taps O (``B2_A_CFG``,
``B2_B_CFG``), the output is the parity of R AND O, and one step is
R := {R[12:0], parity(R AND T)}. The band-2 primary chip is the output of A
XOR the output of B. Stepping from chip c to c+1 steps both registers, except
that A is loaded with ``B2_A_INIT`` when A has given ``B2_A_LEN`` + 1 chips
since it was last loaded, and that at the wrap from the last chip to chip 0
A and B are loaded with ``B2_A_INIT`` and ``B2_B_INIT``. The band-2 product
chip is the primary chip XOR bit s of ``B2_SEC_CODE``; s steps at every wrap
to chip 0 and returns to 0 after ``B2_SEC_LEN``. From an index above
``B2_SEC_LEN`` (set by ``B2_SET_SEC``, or left by a shorter length) s counts
on modulo 32, and bits above 19 of ``B2_SEC_CODE`` read 0. Band 1's
secondary index follows a different rule (see below). The band-1 product
chip is the code bit alone. A chip entering the window carries its own
secondary bit, so the early chip just past a wrap already uses the next one.

A code length written below the running chip index leaves c above the last
chip. c then counts on to the rollover of its 12 or 14 bits. Band 1 takes
the rollover as chip 0 entering the window (in the ECO revision s1 steps
there). Band 2 takes it as a plain step, in which A and B step and s is
kept. The count a likewise runs on past a shortened ``B2_A_LEN`` to its
14-bit rollover, and A is next loaded with ``B2_A_INIT`` when a reaches
``B2_A_LEN`` again or at the code's wrap, whichever comes first.

**Band-1 secondary code (ECO revision).** The chip built with the late
change gives band 1 a secondary index s1 (5 bits) and makes its product chip
the code bit XOR bit s1 of ``B1_SEC_CODE`` (bits above 24 read 0). s1 is the
index of the window's leading chip w[1]. With L = ``B1_SEC_LEN``, one step of
the index is step(s) = 0 when s >= L, else s + 1. When chip 0 enters the
window by an advance, it takes step(s1) and s1 := step(s1); any other chip
takes s1. At an arm, s0 = ``B1_SET_SEC`` when that is at most L, else 0; w[0]
and w[-1] take s0, and w[1] takes step(s0) when ``B1_SET_CHIP`` equals
``B1_CODE_LEN`` (chip c+1 is then chip 0), else s0; s1 := the index of
w[1]. The subcarrier of ``BOC_EN`` is applied after the secondary chip, to
the product chips of the window. The registers that an entering chip uses
are those of the cycle before its advance, and an arm uses those of the
cycle before the arm (see the section E1C secondary code of :doc:`interface`). With
``B1_SEC_CODE`` = 0 the product chip is the code bit, as in the frozen chip.

Early, prompt and late at a primary boundary, given as (chip, secondary
index) with L_p = ``B1_CODE_LEN``, h = phi[31], c the prompt chip, and s the
index of chip L_p; chip 0 enters the window by the advance to c = L_p and
takes s' = step(s):

========== === ==================== ==================== ====================
c          h   early                prompt               late
========== === ==================== ==================== ====================
L_p        0   (L_p, s)             (L_p, s)             (L_p - 1, s)
L_p        1   (0, s')              (L_p, s)             (L_p, s)
0          0   (0, s')              (0, s')              (L_p, s)
0          1   (1, s')              (0, s')              (0, s')
========== === ==================== ==================== ====================

A secondary boundary is the primary boundary at which s >= L, so that s' =
0. Each chip's value is its code bit XOR bit s of ``B1_SEC_CODE``; with
``BOC_EN`` set, the prompt chip is further XORed with h and the early and
late chips with NOT h.

GPS L5 I5 is set with register A = XA (feedback taps ``0x1B00``, output tap
``0x1000``, init ``0x1FFF``, ``B2_A_LEN`` = 8189) and register B = XB (feedback
taps ``0x18ED``, output tap ``0x1000``, init the satellite's XB state).
Galileo E5a-I is set with two 14-stage registers and ``B2_A_LEN`` above the
code length.

**Replica.** With h = phi[31], the prompt chip is w[0], the early chip is
w[1] when h is 1 and w[0] when h is 0, and the late chip is w[0] when h is 1
and w[-1] when h is 0. The early replica thus leads the prompt by half a chip
and the late replica lags it by half a chip. With ``BOC_EN`` set, band 1
adds the BOC(1,1) subcarrier: the prompt chip is XORed with h, and the early
and late chips with NOT h.

**Per sample.** For each sample with ``bc_valid`` set, in order:

1. If the sample carries the epoch mark, the band's ARM bit is set and its
   setup is ready (see Arm timing below), the arm is applied:
   c := ``SET_CHIP``, phi := 0, theta := 0, kappa := 0, x := 0; w[0] and
   w[1] := the product chips of c and c+1 (modulo the code length),
   w[-1] := w[0]. Band 2 also loads A := ``B2_SET_A``,
   B := ``B2_SET_B``, s := ``B2_SET_SEC``, and a := c when c is at most
   ``B2_A_LEN``, else c - ``B2_A_LEN`` - 1. In the ECO revision band 1
   forms the secondary indices of its window chips as given under Code
   above. The ARM bit clears.
2. If the sample carries the epoch mark: dump words 0 to 3 := AP and AD;
   AP := 0 and AD := 0; dump words 4 to 7 := the phases {x, phi[31:16]}
   (band 2: {x, phi[31:17]}) and {kappa, theta[31:16]}; dump word 8 :=
   ``MODEL``; ``EPOCH_COUNT`` increments.
3. Mixing, with the sample value v and p = theta[31:29]:
   cos = (2, 1, -1, -2, -2, -1, 1, 2)[p], sin = (1, 2, 2, 1, -1, -2, -2, -1)[p],
   mI = v x cos, mQ = -v x sin.
4. AP.I += prompt x mI, AP.Q += prompt x mQ, AD.I += (early - late) x mI,
   AD.Q += (early - late) x mQ, with each chip as +1 or -1.
5. Update: theta := theta + carrier word, kappa += the carry out of theta;
   phi := phi + code word; on a carry out of phi the chip advances:
   c := c + 1 (0 after the last chip, see Code for c above it), x := x + 1,
   w := (w[0], w[1], product chip of the new c+1).

A sum that an epoch holds is therefore the sum over the samples from its
epoch mark up to the sample before the next one. The code word must be below
2^30, so that the chip advances at most once every 4 samples. Sums wrap at
24 bits; an epoch of at most 699,050 samples cannot wrap.

**NCO words.** The carrier and code words are ``B1_CARR_FREQ`` and
``B1_CODE_FREQ`` (band 2: ``B2_...``). A write by the host that is on the
channel's pins in cycle p (see the channel port timing in
:doc:`specification`) takes effect in the update of the sample of cycle
p+2. A write by the tracking engine writes both words of one correlator,
which take effect in the same update one cycle later, that of the sample of
cycle p+3 (see Tracking latency).

**Code registers.** A code register written while the band runs acts on
chips as they enter the window, and a chip already in the window keeps its
value. Band 1 chooses the index of the next chip to enter one advance
ahead, and the band-2 generator steps one cycle after each advance. With the
write on the channel's pins in cycle p:

* A ``B1_CODE_LEN`` write acts from the second chip that enters the window
  by an advance in cycle p+2 or later.
* A write of ``B2_CODE_LEN``, ``B2_A_INIT``, ``B2_A_LEN``, ``B2_B_INIT``,
  ``B2_SEC_LEN`` or the feedback taps of ``B2_A_CFG`` or ``B2_B_CFG`` acts
  from the second chip that enters by an advance in cycle p+1 or later.
* The output taps of ``B2_A_CFG`` and ``B2_B_CFG`` and ``B2_SEC_CODE`` act
  on every chip that enters by an advance in cycle p+2 or later.

In the first two cases the first chip that enters in those cycles is free,
and may follow the old or the new value. ``B1_SET_CHIP`` and ``B2_SET_CHIP``
to ``B2_SET_SEC`` act only at an arm.

**Arm timing.** The setup writes of band 1 are writes of ``B1_CODE_LEN``,
``B1_SET_CHIP`` and any ``CODE`` word, and those of band 2 are writes of
``B2_CODE_LEN`` to ``B2_SET_SEC`` other than ``B1_SET_CHIP``. Let p be the
cycle in which the later of the band's last setup write and the ``CTRL``
write that sets its ARM bit is on the channel's pins. A pending arm is
applied at an epoch mark whose sample is in cycle p+2 or later, at the
latest at the first such mark in cycle p+K or later, with K = 10 for band 1
and K = 3 for band 2, and it uses the new setup. ARM reads 1 until then.
Both the write and the mark are counted at the channel's pins, so K holds
whatever the depths of the configuration and broadcast buses.
Once ARM is set, band 1 reads both arm chips from the code SRAM again after
each setup write and after a reset, and arms only when both are fresh. This
takes 6 cycles, and up to 10 behind the correlator's own reads. Band 2
registers its arm chips from the setup one cycle ahead. An arm at a mark in
cycle p+1 or earlier, with ARM already set, uses the setup as it stood
before the write.

**Advance spacing.** An arm sets phi to 0, and each update adds a code word
below 2^30 to phi, so a carry out of phi needs at least four updates after
an arm or after the last carry. A band-1 chip advance therefore comes at
least four samples, and so four ``core_clk`` cycles, after an arm or the last
advance. The ECO revision relies on this for the secondary chips that it
registers one cycle ahead.

Tracking engine
---------------

The tracking engine runs one pass per epoch mark. In the pass it serves the
correlators in the order j = 0, 1, ..., 2N-1, one every 6 cycles, at the rate
of the loop memory's single port (three reads and three writes). Correlator j
is updated only if ``TRACK_EN[j]`` was 1 at the epoch mark. A correlator
that is not updated keeps its loop words and NCO words.

For correlator j, with prompt sum (PI, PQ) and early-minus-late sum (DI, DQ)
of the epoch that just ended, and loop words V, W and gains from words 3j and
3j+1:

* carrier discriminator: eC = -PQ if PI < 0, else PQ (32 bits)
* code discriminator: eD = sat32((DI x PI + DQ x PQ) >>> 16)
* gain: g(e, k) = bits [31:0] of ((e << 16) >>> k), with e sign-extended to
  48 bits and k from 0 to 31
* W' = W + g(eC, KI_C); carrier word = W' + g(eC, KP_C)
* V' = V + g(eD, KI_D); code word = V' + g(eD, KP_D)

The engine writes {V', W'} to word 3j, {eD, eC} to word 3j+2, leaves word
3j+1 unchanged, and writes the pair {code word, carrier word} to the
correlator's NCO words. The host sets W and V to the carrier and code words
it wants at the start.

A channel held in ``CHAN_RESET`` is served like any other, with its dump
words read as 0. A tracked correlator of that channel therefore keeps V and
W, its discriminators are written as 0, and its NCO pair is lost, because
the channel takes no write while in reset.

Tracking latency
----------------

The epoch-mark sample is cycle 0 at the correlators. The new NCO words of
correlator j take effect in the update of the sample of cycle 16 + 6j, so the
first correlator's words act 16 cycles after the dump, within the limit of
20. The sample of cycle 16 + 6j is the first one whose update uses the new
words. With no FIFO bubble in the window, that is the 16 + 6j-th sample after
the epoch-mark sample.

================ ====== =============================================
step             cycle  where
================ ====== =============================================
epoch mark       0      channel boundary register, dump taken
dump select      1      channel boundary register
prompt word      2      channel output register
...              3-4    top return register, engine input
discriminators   5-7    engine
loop filters     8-11   engine
NCO pair         12     engine output register
...              13-14  top register, channel boundary register
NCO registers    15     channel
first use        16     update of the sample of this cycle
================ ====== =============================================

Observable engine
-----------------

At each epoch mark that carries a second mark, and while ``CTRL.OBS_EN`` is
1, the observable engine runs one pass after the tracking pass, over the
channels n = 0 to N-1. It reads dump words 4 to 8 of each channel within the
same epoch, so an epoch must be at least 1,536 words. The pass ends within
3,000 cycles. A second mark that comes while the previous pass still runs,
as one can after an ``SMP_RESET`` restart, starts no pass. It sets no
``SECOND``, t does not advance and no words are written. The pass also
serves a channel held in ``CHAN_RESET``, whose dump words read as 0, and
forms that channel's observable words from them.

The track second index t runs from 0 to M - 1 (M = ``TRACK_SECONDS``) and
returns to 0 after the pass that ends the track (step 7), or when
``OBS_EN`` changes from 0 to 1. A ``CTRL`` write that leaves ``OBS_EN`` at 1
does not restart the track. ``TRACK_SECOND`` shows the index of the next
pass. A pass samples ``TRACK_SECONDS``, ``HATCH_SHIFT`` and the coefficients
``KC1`` to ``FIT_SHIFT`` when it starts, so a write during a pass acts from
the next one.

Arithmetic uses one operation, MUL(a, b, k) = bits [63:0] of
((a x b) >>> k), with a as a signed 64-bit and b as a signed 25-bit value.
Unsigned fields are zero-extended. Sums are 64-bit.

For channel n:

1. Code in tu: code1 = MUL(word4, KC1, 12), code2 = MUL(word6, KC2, 11).
2. Carrier: y1 = word5[42:11], y2 = word7[42:11] (cycles modulo 2^27 in
   units of 2^-5 cycles). With the previous values (y1', y2') of
   observable word 6n, d1 = y1 - y1' - IFC1 and d2 = y2 - y2' - IFC2 as
   signed 32-bit, and dtu1 = MUL(d1, KL1, 12), dtu2 = MUL(d2, KL2, 12).
   Word 6n := {y2, y1}.
3. Ionosphere-free combination: code = MUL(code1, ALPHA, 16) +
   MUL(code2, BETA, 16), carrier step dL = MUL(dtu1, ALPHA, 16) +
   MUL(dtu2, BETA, 16).
4. Hatch filter, with the smoothed code S of word 6n+1:
   at t = 0, S := code; otherwise P = S + dL and
   S := P + ((code - P) >>> k) with k = min(floor(log2(t + 1)), K).
5. Residual: tag = MUL(the tag offset if valid else 0, WORD_TU, 0);
   r = sat32(wrap48(S - word8 - tag)), where wrap48(x) is the low 48 bits
   of x taken as a signed value. The host therefore writes ``MODEL`` as the
   modeled range modulo 2^48 tu, and r is exact whenever the modeled range
   plus the tag lies within 2^31 tu of S modulo 2^48. Word 6n+2 := {t, tag
   valid, r}.
6. Fit sums, with u = 2t - (M - 1) and q = 3u^2 - (M^2 - 1):
   at t = 0 the sums start from 0; S0 += r, S1 += MUL(r, u, 0),
   S2 += MUL(r, q, 0), in words 6n+3 to 6n+5.
7. The track ends at the first pass with t at or above M - 1 (t lies above
   it when ``TRACK_SECONDS`` is lowered during a track). After step 6,
   words 6n+3 to 6n+5 := MUL(S0, FIT_R0, shift 0), MUL(S1, FIT_R1,
   shift 1), MUL(S2, FIT_R2, shift 2), the pass sets ``IRQ_STATUS.TRACK``,
   and t returns to 0.

The polynomials 1, u and q are orthogonal over t = 0 to M - 1, so the fit
terms c0, c1 and c2 are the least-squares coefficients of r on them when the
host sets each FIT_R with its shift to 1 over the sum of the polynomial's
squares: M, M(M^2 - 1)/3 and 4M(M^2 - 1)(M^2 - 4)/5. The host turns them
into the coefficients of 1, t and t^2. The fit terms stay in the observable
memory until the next track's first pass. At t = 0 the carrier step of
step 2 is computed from the old word 6n but not used.

Code phases are counted from the last arm, so the chip counts wrap after
2^32 band-1 chips (70 minutes at 1.023 Mchip/s) and 2^33 band-2 chips
(14 minutes at 10.23 Mchip/s). A track of 780 s fits within both when the
channel is armed at the track's start.

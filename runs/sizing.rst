Channel count from the first synthesis
======================================

The first synthesis of each level was run with the project's own script
(``make synth-channel synth-raindrop``) at commit 6cfefca and again after the
clock-gating change at commit 7289d5b. Cells are counted as the specification's
size check counts them: logic cells, with the buffers that ABC leaves and the
tie cells apart.

========================= ============ ========== ========= =====
level                     logic cells  flip-flops buffers   ties
========================= ============ ========== ========= =====
channel, 6cfefca          11,749       1,859      1,225     2
channel, 7289d5b          10,144       1,731      819       2
raindrop top, 7289d5b     22,008       3,761      2,049     2
========================= ============ ========== ========= =====

The requirements ask for about 31,000 standard cells over all levels, with
six to ten channels accepted after the first synthesis, and the count that
comes nearest decides. With 22,008 cells at the top and 10,144 a channel, six
channels give 82,900 cells, eight give 103,200 and ten give 123,400. Six is
nearest, so ``NUM_CHANNELS`` is 6.

The plan's estimates were 3,000 cells a channel and 8,700 at the top. The
difference is in registers that the specification requires: each channel
holds about 1,700 flip-flops (two correlators with 32-bit carrier and code
phases, chip counts and four 24-bit sums each, nine 48-bit dump words, the
configuration registers, and boundary registers on every port), and the kit
has no flip-flop with a load enable, so every enabled register bit costs a
gate unless its bank sits behind a clock gate. Putting the configuration
registers of the channel and the host interface behind clock gates removed
1,605 cells from each channel and 1,595 from the host interface.

The specification's size ceilings are twice these first measured counts:
20,000 cells for the channel and 44,000 for the top. The planned size of each
level is therefore the measured one, and both counts stand well inside their
ceilings.

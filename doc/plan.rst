=====================
thrips-aenc: the plan
=====================

thrips-aenc encodes 32 channels of 24-bit, 48 kHz audio into 32 independent
streams of 192 kbit/s. Samples arrive on four TDM lines. Each channel is cut
into blocks of 256 new samples, transformed by a 512-point MDCT (or the block-switched
pair of 256-point transforms when the block holds a transient), given a masking threshold
for each of 49 bands, quantized by a rate loop nested in a distortion loop, and
packed into six-block frames. An 8-pin output port streams the frames out. One
85 MHz clock runs everything apart from the TDM and SPI front ends. The
process is IHP SG13G2 in a 64-lead QFN.

This document is the specification. Ports and registers are in the interface
document (doc/interface.rst). Everything here is exact: the reference model in
model/ and the RTL compute the same bits.

Units and pipeline
==================

.. table:: Units

   ===================  ============  ===============================================
   module               domain        job
   ===================  ============  ===============================================
   ``aenc_chip``        pads          pad ring, level ``aenc``
   ``aenc_core``        all           units, memories, clock muxes, reset synchronizers
   ``aenc_tdm_rx``      ``tdm_bclk``  shifts in four TDM lines, hands over each slot
   ``aenc_window``      ``clk``       writes the sample window, filled flags, read port
   ``aenc_transient``   ``clk``       picks long or short transform for a channel-block
   ``aenc_xform``       ``clk``       window, fold, FFT engine, band energies
   ``aenc_mask``        ``clk``       thresholds for 49 bands, band store
   ``aenc_quant``       ``clk``       partition ``quant``: spectrum store, lanes, loop
   ``aenc_loopctl``     ``clk``       rate and distortion loops inside ``aenc_quant``
   ``aenc_pack``        ``clk``       chunks, CRC words, output buffer writes
   ``aenc_outport``     ``clk``       output port on the forwarded ``out_clk``
   ``aenc_spi``         both          SPI target, registers, table loads, ``irq``
   ``aenc_ctrl``        ``clk``       block and frame scheduling, ``err``
   ===================  ============  ===============================================

A block is 256 samples, 5.333 ms, or 453,333 ``clk`` cycles. When the 256th
sample of a block has been written for all 32 channels, the 32 channel-blocks
of that block are ready together. They then pass through four stages, one
channel-block at a time in each stage, channel 0 first:

.. table:: Stages

   =========  =========================  ==========================================
   stage      units                      cycles for one channel-block
   =========  =========================  ==========================================
   transform  transient, xform           2,858 long or 2,602 short, 153 more
                                         when the detector runs (limit 14,166)
   masking    mask                       about 400
   quantize   quant                      passes x (256/LANES + 8) + 320
   pack       pack                       about 350
   =========  =========================  ==========================================

Each stage hands its result to the next through a buffer of one channel-block
and stalls when that buffer is full. The quantizer is the slowest stage. At
LANES = 4 a 96-pass channel-block takes 96 x 72 + 320 = 7,232 cycles, and at
LANES = 2 it takes 96 x 136 + 320 = 13,376, both under the 14,166 that 32
channel-blocks in one block period allow.

The transform's count is fixed by its schedule in ``aenc_xform``. A
channel-block takes two idle cycles while the control starts it, the
detector's 154 cycles (1 when ``CFG.BLOCK_MODE`` is 1 or 2), and then the
passes: 266 cycles for the window and fold, 262 for the pre-twiddle, 1,799
for a long FFT or 1,543 for a short one, at least one cycle of waiting for
masking and for the last spectrum to leave, 262 for the post-twiddle and 265
for the spectrum words. That is 2,858 cycles for a long block and 2,602 for a
short one, and 153 more with the detector.

LANES is 2 or 4. A spectrum read gives four coefficients, and three lanes would
need a reorder buffer that buys nothing, so LANES = 3 is not built.

Sample window
=============

Window slots and strips
-----------------------

The window holds three slots of 256 samples for every channel, in six
RM_IHPSG13_1P_2048x64 strips ``u_win0`` to ``u_win5``. Channel ``c`` is
``8 * line + slot`` of the TDM frame.

.. table:: Window addressing

   ===========  ===================================================
   item         rule
   ===========  ===================================================
   strip        ``2 * s + c / 16`` for window slot ``s`` (0 to 2)
   word         ``(c % 16) * 128 + n / 2`` for sample ``n`` (0 to 255)
   even sample  bits 23:0 of the word
   odd sample   bits 55:32
   spare        bits 31:24 and 63:56, written as zero
   ===========  ===================================================

The writer fills slots 0, 1, 2, 0, ... in turn. During block period ``n`` it
fills slot ``n mod 3`` while the transform reads the two slots before it. Each
slot has a filled flag. The flag of a slot is cleared when the writer starts on
it and set when its last sample is written. A read of a slot whose flag is
clear returns zero, so the first block after a reset sees silence in its older
half, whatever the SRAM held at power-up.

Block readiness
---------------

The writer counts TDM frames. The receiver hands over slot 7 when the frame's
last bit clock is sampled, and the writer writes it and advances the count.
After the 256th frame of a slot the window reports a ready block, with the
slot just filled as the new slot and the one before it (``(s + 2) mod 3``) as
the old slot, and moves to the next slot. The transform must have read all 32
channels of a block before the writer starts on its old slot, one block
period later. If a block becomes ready while the transform is still on the
previous one, the new block is dropped and ``ERR.OVERRUN`` is set. The writer
moves on all the same, to the old slot of the block under transform, and
clears its filled flag. The channels that the transform has not yet read, and
in part the one being read, then get a silent older half. Masking of those
channels' next blocks starts from these energies and thresholds. The control
keeps its next block index, so the next block taken takes the dropped block's
place in the frame. This happens only with clocks outside the limits of the
integration notes.

Read port and timing
--------------------

At the slow corner the 2048x64 gives read data 9.0 ns after its clock, which
leaves about 1.5 ns of the 11.764 ns period after OCV and uncertainty. Every
strip's read data is therefore registered in a capture register placed at its
pins, before any multiplexer. A read takes four cycles from request to data:
request register, SRAM, capture register, strip select register. The same
holds for the 1024x64 (7.3 ns), the 512x64 (6.4 ns) and the 256x48 (5.3 ns):
their read data also goes into a register before any logic.

Transient detector
------------------

For each channel-block the detector reads the 256 new samples and the last 33
samples of the old slot. Let ``u[m]`` be the new sample ``m`` for
``m = 0..255`` and old sample ``256 + m`` for ``m = -33..-1``. Then

* ``h[m] = u[m] - u[m-1]`` for ``m = -32..255`` (25 bits signed), a first
  difference that acts as the high-pass filter,
* ``P[i] = max |h[m]|`` over ``m = 32i .. 32i+31`` for ``i = -1..7``,
* the block is a transient if, for some ``i`` in 0 to 7,
  ``P[i] > 8 * P[i-1]`` and ``P[i] >= 16384``.

``CFG.BLOCK_MODE`` overrides the decision (1 forces long, 2 forces short; 0
and 3 use the detector). The detector keeps no state of its own: its history
is the old slot, which is zero after a reset. The Introduction to Dolby
Digital Plus (section 2) describes the same idea with a sharper filter and
four segments.

Transform
=========

The transform computes 256 coefficients ``X[k]`` (24 bits signed) for each
channel-block, from the 512 samples ``x[0..511]``: the old slot's samples
0 to 255, then the new slot's samples 0 to 255.

Notation
--------

All values are two's complement integers. ``a >> s`` is an arithmetic shift
(floor). ``rnd15(v) = (v + 16384) >> 15``. A complex multiply of
``B = (br, bi)`` (24 bits each) by a table entry ``W = (wr, wi)`` (16 bits
each, Q15) is

* ``re = rnd15(br * wr - bi * wi)``
* ``im = rnd15(br * wi + bi * wr)``

Tables
------

The tables are loaded over SPI into ``u_tables`` (512 x 64) before the engine
runs. Entries are 16-bit signed, ``q(v) = floor(32767 * v + 0.5)``.

.. table:: Table memory

   =======  =======  ==================  =====================================
   words    entries  name                entry ``n``
   =======  =======  ==================  =====================================
   0-63     256      window              ``w[n] = q(sin(pi (n + 0.5) / 512))``
   64-127   128      long pre-twiddle    ``E(pi (n + 0.25) / 256)``
   128-191  128      long post-twiddle   ``E(pi n / 256)``
   192-223  64       FFT twiddle         ``E(2 pi n / 128)``
   224-255  64       short pre-twiddle   ``E(pi (n + 0.25) / 128)``
   256-287  64       short post-twiddle  ``E(pi n / 128)``
   288-511  -        unused              -
   =======  =======  ==================  =====================================

``E(a)`` is the complex entry ``(q(cos a), q(-sin a))``, that is ``exp(-ia)``.

A window word holds ``w[4j]`` in bits 63:48, then ``w[4j+1]``, ``w[4j+2]`` and
``w[4j+3]`` in bits 15:0. A twiddle word holds entry ``2j`` as real part in
bits 63:48 and imaginary part in bits 47:32, and entry ``2j+1`` in bits 31:16
and 15:0.

Window and fold
---------------

``xw[n] = rnd15(x[n] * w[n])`` for ``n < 256`` and
``rnd15(x[n] * w[511 - n])`` above. A long block folds the windowed samples
into 256 values:

* ``v[n] = (-xw[383 - n] - xw[384 + n]) >> 2`` for ``n = 0..127``
* ``v[n] = (xw[n - 128] - xw[383 - n]) >> 2`` for ``n = 128..255``

and forms ``z[n] = (v[2n], v[255 - 2n])`` for ``n = 0..127``.

A short block is the block-switched pair of the AC-3 standard (ATSC A/52,
transform section, block switching). With

``X[k] = (1/N) sum of x[n] cos(2 pi (2n + 1)(2k + 1) / 4N + pi (2k + 1)(1 + a) / 4)``

the long block is ``a = 0`` over ``N = 512`` windowed samples, and the short
block transforms each half (``N = 256``) with ``a = -1`` for the first and
``a = +1`` for the second. Both use the long block's window, so no transition
window and no look-ahead are needed. The two phases give each half the same
time-domain aliasing as the long transform has in that half, so the aliasing
cancels against any neighbour, long or short, and a decoder that inverts each
transform and overlaps the halves as for a long block gets the samples back
(Princen and Bradley's condition holds for the window). With the halves
``y_h[n] = xw[256h + n]`` (``h`` = 0, 1, ``n = 0..255``) the short fold is:

* ``v_0[n] = (y_0[n] - y_0[255 - n]) >> 2`` for ``n = 0..127``
* ``v_1[n] = (-y_1[127 - n] - y_1[128 + n]) >> 2`` for ``n = 0..127``

with ``z_h[n] = (v_h[2n], v_h[127 - 2n])`` for ``n = 0..63``. These are the
long fold's values in another order (``v_0[n] = v[128 + n]`` and
``v_1[n] = v[n]``), so a short block reads the same sample pairs as a long
one. Each value is still one windowed sample plus or minus another.

The shift by two keeps every later value inside 24 bits: the fold gives at most
2^22 per component, so a complex value is at most 2^22.5 in magnitude, and no
later step grows a magnitude beyond rounding.

FFT
---

Each ``z`` is multiplied by its pre-twiddle entry ``n`` and the product is
stored at the bit-reversed address of ``n``. An ``N``-point FFT (``N`` = 128
long, 64 short) then runs in place in ``log2 N`` radix-2
decimation-in-time stages. Stage ``s`` (1 first) has span ``h = 2^(s-1)``, and
butterfly ``j`` (0 to ``N/2 - 1``) joins addresses ``a = (j >> (s-1)) * 2h +
(j & (h-1))`` and ``b = a + h`` with twiddle index
``m = (j & (h-1)) * N / (2h)``:

* ``t = B * F[m]`` for a long block, ``B * F[2m]`` for a short one
  (complex multiply as above, ``F`` the FFT twiddle table)
* ``A' = (A + t) >> 1`` and ``B' = (A - t) >> 1``, each component

Every stage halves, so the FFT scales by ``1/N``. Output ``k`` is then
multiplied by post-twiddle entry ``k``, giving ``y[k]``, and

* long: ``X[2k] = re(y[k])`` and ``X[255 - 2k] = -im(y[k])`` for
  ``k = 0..127``,
* short, half ``h``: ``S_h[2k] = re(y[k])`` and ``S_h[127 - 2k] = -im(y[k])``
  for ``k = 0..63``, interleaved as ``X[2j + h] = S_h[j]``.

Spectrum hand-over and band energies
------------------------------------

The coefficients go to the partition as 64 words of 96 bits in address order,
word ``j`` holding ``X[4j]`` in bits 23:0 up to ``X[4j+3]`` in bits 95:72. The
transform keeps them in the second half of ``u_xstore`` until all 64 words
are taken, and works on the next channel-block in the first half meanwhile.

As it writes them, the transform sums ``E[b] = sum of X[k]^2`` over each band
``b`` and hands masking ``e[b] = L(E[b])``, where for ``V > 0`` with leading one
at bit ``p``, ``L(V) = 2p + (bit p-1 of V)`` (``bit -1`` is 0), and
``L(0) = 0``. ``L`` is twice the base-2 logarithm, so one unit is 1.5 dB of
power.

Each channel-block writes every band's energy exactly once (``energy_we``
with ``energy_band`` 0 to 48), in any order, and then pulses
``energy_commit``. No band is written twice before the commit, and a commit
comes only when all 49 are written. An encoder reset starts the count again.

Bands
-----

A band is a whole number of four-coefficient groups, so all lanes of one read
are in the same band. Bands 0 to 41 are one group each (coefficients ``4b`` to
``4b+3``). Bands 42 to 48 have 2, 2, 3, 3, 4, 4 and 4 groups, starting at
groups 42, 44, 46, 49, 52, 56 and 60.

Masking model
=============

All values are in units of 1.5 dB of power, the scale of ``L``. For each
channel-block masking reads the channel's previous energies ``e'[b]`` and
thresholds ``t'[b]`` from ``u_band`` and computes:

#. forward spread ``f[0] = e[0]``, ``f[b] = max(e[b], f[b-1] - 10)``
#. backward spread ``g[48] = f[48]``, ``g[b] = max(f[b], g[b+1] - 16)``
#. signal-to-mask offset ``o[b] = 12`` if ``|e[b] - e'[b]| <= 2`` (a steady,
   tonal band), else ``8``, and ``m[b] = g[b] - o[b]``
#. post-masking for a long block ``m[b] = max(m[b], t'[b] - 4)``; a short block
   skips this step
#. absolute threshold ``a[b] = 20 + 4 * max(0, 3 - b) + 3 * max(0, b - 38)``
   and ``m[b] = max(m[b], a[b])``
#. ``t[b] = clamp(m[b] + CFG.THR_OFFSET, 0, 127)``, with ``THR_OFFSET`` signed

It stores ``e[b]`` and ``t[b]`` in ``u_band`` for the next block and hands
``t[b]`` to the partition. ``t[b]`` is the total noise power allowed in band
``b``, on the same scale as the band energies.

Band store
----------

``u_band`` (1024 x 64) holds 16 words per channel. Word ``16c + j``
(``j = 0..12``) holds bands ``4j`` to ``4j+3``: band ``4j + i`` in bits
``16i + 13 .. 16i``, energy in the upper seven bits and threshold in the lower
seven. Words 13 to 15 of each channel and the unused bits are zero. After every
encoder reset masking clears all 1,024 words in one sweep, one word a cycle,
and the engine does not start before the sweep ends.

Quantizer
=========

Lanes
-----

A pass quantizes all 256 coefficients with the global step ``g`` (0 to 63) and
the band scale factors ``sf[b]`` (0 to 15). For coefficient ``X`` in band ``b``:

* ``e = g - sf[b] + 32`` (17 to 95) and ``u = e + 16``
* ``M = (32768, 27554, 23170, 19484)[u & 3]``, ``sh = 3 + (u >> 2)``
* ``y = (|X| * M) >> sh``, the scaled magnitude with eight fraction bits
* ``q = (y + 128) >> 8``; if ``q > 8191`` the coefficient is clipped, with
  ``q = 8191`` and ``d = 16384``, else ``d = (y - 256 q)^2``
* the code length ``len(q)`` from the code table below

The step is ``2^(e/4)``, 1.5 dB a unit. The offset of 32 puts the finest step,
``2^(17/4)``, below the noise that the absolute threshold allows, and the
coarsest, ``2^(95/4)``, near full scale, so that loud broadband audio is coded
coarsely rather than dropped. A pass sums the code lengths over the block into
``bits`` and ``d`` over each band into ``D[b]``. It fits when ``bits`` is at
most the budget and no coefficient was clipped, since a clipped peak is a
gross error that ``d`` does not measure. Band ``b`` exceeds its threshold when
``D[b] > 0`` and ``L(D[b]) + e - 32 > t[b]``, with ``e`` that band's. Since
``D`` carries 16 fraction bits of the step squared, ``L(D) + e - 32`` is the
band's noise power on the scale of ``t``.

Codes
-----

.. table:: Coefficient codes, sent MSB first

   ==========  =======================================  ======
   ``|q|``     code                                     length
   ==========  =======================================  ======
   0           ``0``                                    1
   1           ``10 s``                                 3
   2           ``110 s``                                4
   3-4         ``1110``, ``|q|-3`` in 1 bit, ``s``      6
   5-8         ``11110``, ``|q|-5`` in 2 bits, ``s``    8
   9-16        ``111110``, ``|q|-9`` in 3 bits, ``s``   10
   17-8191     ``111111``, ``|q|`` in 13 bits, ``s``    20
   ==========  =======================================  ======

``s`` is 1 for a negative coefficient. It is a fixed prefix code, the
static Huffman table of the design.

Loops
-----

The budget is the chunk's room for coefficient codes: 773 bits in block 0 of
a frame, 805 in blocks 3 and 5, 821 in blocks 1, 2 and 4. The loop controller
runs:

.. code-block:: text

   sf[0..48] = 0; passes = 0; found = no
   repeat:
       lo = 0; hi = 63; fitted = no
       while lo < hi:                       # exactly six passes
           mid = (lo + hi) >> 1
           run a pass at g = mid; passes += 1
           if bits <= budget and nothing was clipped:
               hi = mid; fitted = yes
               best = (mid, sf, the 49 exceed flags of this pass)
           else:
               lo = mid + 1
       if passes == 96 or not fitted: stop
       raise = bands flagged in best with sf[b] < 15
       if raise is empty: stop
       sf[b] += 1 for every b in raise

A rate loop is a binary search for the smallest global step that fits, and
always takes six passes. The distortion loop raises the scale factor of every
band whose noise exceeded its threshold in the best fitting pass and searches
again, at most 16 times. The emit pass then uses ``best``.

The first rate loop always fits, so every channel-block has a best pass. With
every ``sf`` zero, its last pass is at ``g = 62`` or lower, and at ``g = 62``
(``e = 94``) every ``|q|`` is at most 1, so the 256 codes take at most 768 bits,
under the smallest budget of 773, and nothing clips. A later rate loop, with
some scale factors raised, may fit nowhere; the loop then stops with the best
pass of the rate loop before.

Cycle budget
------------

The spectrum store reads 96 bits, four coefficients, at one address. With four
lanes the controller reads one address a cycle and with two lanes one every
other cycle, so a pass spends ``256 / LANES`` cycles on its 64 addresses. The
turnaround, from the last address cycle of a pass to the first of the next, is
exactly 8 cycles: the bit total and the exceed flags come out of the lane
pipeline and the next step is decided in that time, and the spectrum writes
land in those cycles.

.. table:: Quantizer cycles

   =====  ====  ==========  =========  ========  ================
   LANES  pass  96 passes   emit etc.  worst     of 14,166
   =====  ====  ==========  =========  ========  ================
   4      72    6,912       320        7,232     51%
   2      136   13,056      320        13,376    94%
   =====  ====  ==========  =========  ========  ================

The partition counts each job exactly:

* stage cycles, from the job's start cycle to the cycle of its last emit word,
  both counted, are ``passes * (256 / LANES + 8) + 320``,
* the loop span, from the first address cycle of the first pass to the last
  lane cycle of the last pass, both counted, is
  ``(passes - 1) * (256 / LANES + 8) + 256 / LANES``,
* so the turnaround is ``(span - passes * 256 / LANES) / (passes - 1)`` = 8.

``aenc_ctrl`` keeps the figures of the worst channel-block of each frame (most
stage cycles, the first such one on a tie) in ``LOOP_PASSES``, ``LOOP_SPAN``,
``LOOP_STAGE`` and ``LOOP_WHERE``.

Spectrum store and write credits
--------------------------------

``u_spec0`` holds bits 47:0 and ``u_spec1`` bits 95:48 of each 96-bit word,
both 256 x 48 and read together. The store has four slots of 64 words, one
channel-block each, used in turn. Both macros are single-port and the lanes
read them in 64 of every 72 cycles, so a write that met a read would either be
lost or stretch the pass. The partition therefore takes spectrum writes only
in turnaround and idle cycles. It grants the transform one credit for each
free place in an eight-word landing buffer, and only while the slot being
filled is free; a credit comes back when a word leaves the buffer for the
SRAM. Register stations on the way take nothing from this scheme, because the
transform sends only what it holds credits for. A slot is free again when the
emit pass of its channel-block has read it.

At the partition's ports the scheme reads as two counts, both taken from the
encoder reset. The credits sent on ``spec_credit``, less the words written into
the spectrum store, never exceed eight, the places of the landing buffer. The
words received on ``spec_valid`` never exceed the credits sent.

Emit pass
---------

The emit pass reads the slot once more with ``best`` and sends, in order,
``g`` (6 bits), ``sf[0]`` to ``sf[48]`` (4 bits each) and the 256 codes, one
item per cycle with its length.

Frame format
============

A channel's frame is six chunks of 1,024 bits, one per block, 6,144 bits in
32 ms, so 192 kbit/s. Bit 0 of a chunk is sent first, and every field MSB
first.

.. table:: Chunk contents

   ==========  =====  ==================================================
   block       bits   field
   ==========  =====  ==================================================
   0           16     sync word 0x0B77
   0           16     ``crc1``, the CRC of the 16 header bits
   0           16     header: channel (5 bits), frame count mod 2048 (11)
   all         1      block switch, 1 for a short block
   all         6      ``g``
   all         196    ``sf[0]`` to ``sf[48]``, 4 bits each
   all         -      256 coefficient codes
   all         -      zeros up to the end
   3           16     balance word at bits 752 to 767
   5           16     ``crc2`` at bits 1,008 to 1,023
   ==========  =====  ==================================================

The block switch bit tells a decoder which inverse to take: one long
transform, or the short pair (Transform), each windowed and overlapped with
its neighbours by 256 samples.

In block 3 the code stream skips over bits 752 to 767. The budgets above are
1,024 less these fixed fields.

Both CRC words use CRC-16 with polynomial x^16 + x^15 + x^2 + 1, MSB first,
register cleared at the start, no final inversion. The Design and
Implementation of AC-3 Coders (sections 2.1 and 3.1) places one CRC word at
each end of a frame, the first covering the first 5/8 of the frame so that a
decoder can start early. Here both checks hold: the CRC over frame bits 16 to
3,839 is zero, and so is the CRC over bits 3,840 to 6,143. The packer cannot
know the first 5/8 when ``crc1`` goes out, because the output buffer holds only
two blocks of all 32 channels. So ``crc1`` carries the CRC of the header, and
the balance word is the running CRC register after bit 3,823, which makes the
first check zero. ``crc2`` is the register of a second CRC over bits 3,840 to
6,127. The packer keeps one 16-bit register per channel across the chunks of a
frame.

All channels start their frames on the same block. The first block encoded
after the engine starts is block 0 of a frame. ``CTRL.RUN`` is looked at only
when a frame would start: a frame in progress is always finished. The
header's frame count is the number of frames begun since the encoder reset,
so it starts at 0 after ``rst_n`` or ``CTRL.ENC_RST`` and carries on when
``RUN`` is cleared and set again.

Output buffer and output port
=============================

``u_obuf`` (1024 x 64) holds two blocks of 32 chunks. Chunk ``c`` of a block
in half ``h`` is words ``512h + 16c`` to ``512h + 16c + 15``, chunk bit
``64w`` in bit 63 of word ``w``. The packer fills half ``n mod 2`` with block
``n``. When all 32 chunks are in, the output port streams the half as one
burst: channel 0 to 31, 256 nibbles a chunk, chunk bits MSB first
(``out_data[3]`` first), one nibble a ``out_clk`` cycle, with no gaps. The
packer can start the other half at once. If it needs a half that is still
streaming, it waits; at the rates above this cannot happen.

The output buffer is single-port. The port reads one word every 64 cycles and
has priority; a packer write that meets a port read goes one cycle later from
a one-word write buffer, which cannot overflow because the packer completes a
word at most every four cycles.

``out_clk`` is ``clk`` divided by four, high for two cycles and low for two,
from a divider that only ``rst_n`` resets. The port's registers run on ``clk``
and change only in the cycle after ``out_clk`` rises, so ``out_*`` are stable
for four ``clk`` cycles around each rising edge of ``out_clk``. Timing analysis
cannot see that enable, so a setup multicycle of 3 from ``clk`` to ``out_clk``
states the real launch edge, with its hold companion, and the testbench
asserts that ``out_*`` change only in that cycle.

Memory access
=============

Each of the twelve memories has one writer, and the stage that owns it writes
each word a known number of times. The table gives the rule for every
instance. A count starts again at every encoder reset, which the band store's
sweep marks at its own pins, since only the sweep writes words 13 to 15 of a
channel.

.. table:: Memory writes

   ==============  ==============  ==============  ===========================  ===================================
   memory          instance        writer          written while                per address
   ==============  ==============  ==============  ===========================  ===================================
   window slot 0   ``u_win0``      window writer   slot 0 is filled             each sample once a fill, in frame
                   (ch. 0-15),                     (block ``n``,                order; a dropped frame's samples
                   ``u_win1``                      ``n mod 3 = 0``)             again at the same place; spare
                   (ch. 16-31)                                                  bits zero
   window slot 1   ``u_win2``,     window writer   slot 1 is filled             as slot 0
                   ``u_win3``
   window slot 2   ``u_win4``,     window writer   slot 2 is filled             as slot 0
                   ``u_win5``
   tables          ``u_tables``    SPI target      the engine is stopped        once for each low-half ``TABLE``
                                                                                word, so at most once in 32
                                                                                ``spi_sclk`` periods
   transform       ``u_xstore``    transform       a channel-block is           words 128 to 255 (the finished
   store                                           transformed                  spectrum) once a channel-block, and
                                                                                taken by the partition before they
                                                                                are written again
   band store      ``u_band``      masking         the sweep after a reset,     words ``16c`` to ``16c + 12`` once
                                                   then each channel-block      a channel-block of channel ``c``,
                                                                                read before they are written again;
                                                                                words 13 to 15 and bits 15:14 of
                                                                                each band field only zero
   spectrum        ``u_spec0``,    partition       turnaround and idle          once a channel-block, and read by
   store           ``u_spec1``     (landing        cycles                       the passes or the emit pass before
                                   buffer)                                      the slot is written again
   output buffer   ``u_obuf``      packer          its half is not streaming    once a block, and read by the
                                                                                output port before it is written
                                                                                again
   ==============  ==============  ==============  ===========================  ===================================

The sweep writes zeros over the band store whatever it held, so a band store
word written with zero is exempt from the read-before-write rule.

Clocks, resets and test
=======================

Clocks
------

.. table:: Clocks

   =============  ===========  ======================================================
   clock          period       source and use
   =============  ===========  ======================================================
   ``clk``        11.764 ns    west pad, every unit but the two front ends
   ``tdm_bclk``   81.38 ns     west pad, ``aenc_tdm_rx`` shift registers
   ``spi_sclk``   100 ns       north pad, ``aenc_spi`` shifter, only during a transfer
   ``out_clk``    47.056 ns    generated, ``clk / 4`` on its port
   =============  ===========  ======================================================

``clk`` enters on the west side and its tree (Floorplan, Clock tree) balances
the top's registers, the strips' clock pins and the partition's clock pin,
which carries the partition's own insertion delay. ``tdm_bclk`` and
``spi_sclk`` get small trees at their front ends.

``spi_mosi`` and ``spi_csn`` arrive 45 ns into the 100 ns ``spi_sclk`` period,
and in test mode the same shifter registers take ``clk`` through the clock
mux late enough to need hold cells on those inputs. Four delay cells on the
mux's ``spi_sclk`` input therefore clock the ``spi_sclk`` tree about 2.5 ns
later at the slow corner in functional use alone. ``spi_miso`` has 55 ns to
spare, and the crossings to ``clk`` are bounded without clock latency.

Crossings
---------

.. table:: Clock-domain crossings

   =========================  ========================  ============================================
   crossing                   scheme                    note
   =========================  ========================  ============================================
   TDM slot to ``clk``        toggle request, 2 flops   96 data bits held until acknowledged
   acknowledge to TDM         toggle, 2 flops           back to ``tdm_bclk``
   SPI word to ``clk``        toggle request, 2 flops   address and data held by the shifter
   ``clk`` to SPI read data   held register             loaded into the shifter 8 bit times later
   ``rst_n`` to ``spi_sclk``  armed flag                the next transfer releases the shifter
   ``rst_n`` and soft resets  reset synchronizers       one per clocked domain
   =========================  ========================  ============================================

Resets
------

``rst_n`` asserts asynchronously everywhere. Each domain releases it in step
with its own clock:

* ``clk``: a reset synchronizer (``u_rst_clk``), then a reset stage in each
  region of the floorplan (below). The encoder's stages are also held by
  ``CTRL.ENC_RST``.
* ``tdm_bclk``: a reset synchronizer whose input is low while ``rst_n`` is low
  or ``CTRL.TDM_RST`` or ``CTRL.ENC_RST`` is set.
* ``spi_sclk``: no synchronizer, because the clock runs only during a transfer
  and a synchronizer would swallow the first bits. The shifter is held in reset
  while ``spi_csn`` is high or while its armed flag is clear. ``rst_n`` clears
  the armed flag and ``spi_csn`` high sets it, both asynchronously, and the
  clear wins while both are active. The flag is the kit's flip-flop with set
  and reset (``sg13g2_sdfbbp_1`` in ``aenc_flag_sr``), clocked by ``spi_sclk``
  and holding its value, so ``spi_csn`` never enters the ``clk`` domain. A
  transfer that ``rst_n`` interrupts is therefore ignored to its end, and the
  shifter always starts on a transfer boundary with its counters released
  while the clock is still.

The synchronizer drives only the reset stages of ``clk``. A stage is a
flip-flop and a test-mode bypass mux (``aenc_rst_stage``): the synchronized
reset asserts the flip-flop at once, and it is released by its input on the
next ``clk`` edge. Each stage drives the registers of one unit, and the
floorplan places it in the region that holds most of them (flow/aenc/macros.tcl
finds it by name). A unit's registers can stand in several regions, such as
the window's sample registers in the west channel and its writer in the north
band, so before the first repair each group of a stage's loads outside its
own region gets a buffer of its own at the group's centre
(flow/aenc/reset_hubs.tcl). The partition's stage stands in the west
corridor, whose partial blockage takes no fixed cell, so it is placed but
left free, and the hubs' step puts it back beside the pin after global
placement.
The encoder stages' input is ``CTRL.ENC_RST`` from its register over a whole
cycle, thirteen loads; the ``u_sys`` stages take a constant 1.

.. table:: Reset stages of clk

   ==================  =======================================  ==========================  ======================
   stage               resets                                   region (anchor)             input
   ==================  =======================================  ==========================  ======================
   ``u_sys_west``      SPI registers (``CTRL``, ``CFG``,        south band, under the       1 (after the
                       ``IRQ_EN``, ``IRQ_STATUS``), request     tables' east end            synchronizer)
                       registers and the armed flag
   ``u_sys_east``      control's errors and loop figures;       north band, under the       1
                       output port divider and registers        output buffer's west third
   ``u_enc_window``    window writer, read pipeline             north band, above the       ``~CTRL.ENC_RST``
                                                                partition's west end
   ``u_enc_cap0`` to   capture registers of strips S0 to S5     each strip's capture        ``~CTRL.ENC_RST``
   ``u_enc_cap5``                                               region
   ``u_enc_xform``     transform                                bay beside ``u_xstore``     ``~CTRL.ENC_RST``
   ``u_enc_mask``      masking                                  east channel, west part     ``~CTRL.ENC_RST``
   ``u_enc_pack``      packer                                   east channel, east part     ``~CTRL.ENC_RST``
   ``u_enc_port``      output port's stop (the port samples     north band, under the       ``~CTRL.ENC_RST``
                       the encoder reset as data)               output buffer's east third
   ``u_enc_ctrl``      control's engine state                   east channel, west end      ``~CTRL.ENC_RST``
   ``u_enc_quant``     the partition's ``rst_n``                beside the partition's      ``~CTRL.ENC_RST``
                                                                pin, west corridor
   ``u_link``          slot handshake, window and control       north band, above the west  ``~CTRL.TDM_RST &
                       side; receiver's synchronizer            corridor                    ~CTRL.ENC_RST``
   ==================  =======================================  ==========================  ======================

The encoder stages are copies of one register with the same input, so every
region leaves the encoder reset in the same cycle, one ``clk`` edge after
the synchronizer as before. The two ``u_sys`` stages release one edge after
the synchronizer. Copies of the synchronizer's second stage would keep the
cycle, but they would give its first stage several loads, which the
synchronizer scheme forbids. The registers that they reset therefore leave
reset in the same cycle as the encoder. Nothing at the pins has a fixed
cycle from ``rst_n``: the synchronizer's own release already moves by one
``clk`` cycle with the phase of ``rst_n``, and ``out_clk`` starts from reset
one ``clk`` period later than in release 1.3.

In test mode each stage's bypass passes ``rst_n``, so scan controls every
reset, as before. The stages' flip-flops are kit cells kept by name, so that
synthesis does not merge the copies.

.. table:: What each reset does

   =================  ====================================================  ==============================
   reset              resets                                                leaves alone
   =================  ====================================================  ==============================
   ``rst_n``          everything                                            nothing
   ``CTRL.ENC_RST``   window writer and flags, every processing unit,       registers, tables, SPI,
                      frame state, output port stream, band store           ``out_clk`` divider
                      (swept), TDM receiver and the slot handshake
   ``CTRL.TDM_RST``   TDM receiver and both ends of the slot handshake      window contents and count,
                                                                            stages, output port
   =================  ====================================================  ==============================

The soft reset bits are levels: a reset lasts from the SPI write that sets the
bit until the write that clears it. Either soft reset discards the TDM frame
in transfer. Both ends of the slot handshake restart together, and the
receiver then waits for the next ``tdm_fsync``, so no frame is repeated or
half-written. After ``CTRL.TDM_RST`` the window count carries on with the next
whole frame. While a unit is in reset its port accepts nothing: the receiver
ignores the TDM lines and the output port sends nothing.

An encoder reset during a burst stops the output port at its next update
cycle: ``out_valid``, ``out_sync``, ``out_last`` and ``out_data`` go low there,
so the interrupted chunk ends without ``out_last``. The host drops a chunk that
has no ``out_last``. ``out_clk`` keeps running.

Test mode
---------

``test_mode`` high selects ``clk`` at the roots of the ``tdm_bclk`` and
``spi_sclk`` domains through test clock muxes, passes ``rst_n`` straight to
every reset (bypassing the synchronizers and the armed flag), and holds
``scan_out`` at the chain ends instead of low. Four mux-D scan chains of equal
length pass through every register, the partition's included; the partition
has four scan inputs and outputs of its own. No chain ends on a synchronizer's
first stage. ``scan_en`` is the clock gates' test enable. Clock gates are
``sg13g2_slgcp_1`` behind ``aenc_clk_gate``.

Since every reset follows ``rst_n`` in test mode, the soft reset bits act only
while ``test_mode`` is low. With ``CTRL.ENC_RST`` set, ``test_mode`` low for
one ``clk`` cycle is therefore an encoder reset of one cycle. The SPI shifter
also runs on ``clk`` in test mode, and its reset is ``rst_n`` alone. If
``test_mode`` rises while ``spi_csn`` is high, the shifter takes ``spi_mosi``
on every following ``clk`` edge as one transfer and writes word after word to
successive addresses until ``test_mode`` falls.

Errors and interrupt
====================

``err`` is the OR of the ``ERR`` bits, which are sticky until written one.
``irq`` is the OR of the enabled ``IRQ_STATUS`` bits and, if ``IRQ_EN.ERR`` is
set, of ``err``. The bits are listed in the interface document.

Floorplan
=========

The six strips block Metal1 to Metal4, have their signal pins on one long edge
in Metal2 and fill most of the L-shaped core, so they stand along its edges
with their pins facing the logic in the middle. Metal5 runs east-west, so a bus
crosses a strip only east-west on Metal5, and north-south traffic passes
between strips.

.. table:: Die

   ====================================  =======================================
   item                                  value
   ====================================  =======================================
   edge outside the core                 337.5 um (seal ring 70, bond pad 70,
                                         pad cell 180, margin 17.5)
   strip                                 784.48 x 626.7 um
   die                                   3,090 x 2,995 um (9,254,550 um2)
   core                                  2,414.40 x 2,317.14 um
   notch                                 south-east quarter of each side,
                                         434.88 x 412.02 um of the core
   pads                                  16 sites a side, eight empty in the
                                         notch; pitch 153.125 um north and
                                         south, 147.188 um west and east
   ====================================  =======================================

The die is a rectangle. Its width sets the hub between the west column and the
east column, and so the partition's width; its height is the least, in steps
of 2 um, at which every macro fits and the cells of the first synthesis
(377,395 um2) take at most 52% of the core left by the notch, the macros and
their halos. At a width of 3,090 um the west column sets the height. It holds
three strips, the tables, two capture bands and a west channel of at least 100
um, 2,308.14 um before its places snap to rows. A core of 612 rows leaves the
channel under 100 um, so the core is 613 rows (2,317.14 um) and the die 2,995
um, and the channel is 103.5 um. The middle column (S1 and S4, their capture
bands and the partition) takes 2,304.86 um of it. The cells then take 51.4%
of 734,642 um2. A square die that holds the north row of strips (2,369.44 um)
is 3,050 um and leaves the cells 46.9%.

.. table:: Macros

   ==========================  =====================  ===============  ==============
   macro                       size (um)              halo (um)        count
   ==========================  =====================  ===============  ==============
   RM_IHPSG13_1P_2048x64       784.48 x 626.7         20               6 (strips)
   RM_IHPSG13_1P_1024x64       784.48 x 336.46        20               2 (``u_obuf``,
                                                                       ``u_band``)
   RM_IHPSG13_1P_512x64        784.48 x 191.34        20               1 (``u_tables``)
   RM_IHPSG13_1P_256x48        596.48 x 118.78        20               1 (``u_xstore``)
   partition ``quant``         665.28 x 895.86        20               1
   ==========================  =====================  ===============  ==============

The east column, from the top, takes S2 (626.7 um), its capture band shared
with the output buffer (77.8), the output buffer (336.46), a halo (20), the
band store (336.46), the east channel (361.28), the transform store (118.78),
a halo (20) and the notch (412.02). With the places snapped to rows these fill
the core's 2,317.14 um.

.. table:: Sizing at the first synthesis

   ==========================  ============  ============  ============
   figure                      3,110 um die  3,050 um die  3,090 x 2,995
   ==========================  ============  ============  ============
   north row gaps              40 um         10.56 um      30.24 um
   corridors beside partition  100 um        90 um         90 um
   partition                   665 x 915 um  625 x 953 um  665 x 896 um
   west channel                -             143 um        103.5 um
   area left to cells          997,692 um2   805,168 um2   734,642 um2
   utilization, first synth.   37.8%         46.9%         51.4%
   ==========================  ============  ============  ============

.. table:: Macro placement

   ========================  ==========================================  ==========
   macro                     place                                       pins
   ========================  ==========================================  ==========
   ``u_win0`` to ``u_win2``  north edge, 30.24 um gaps                   down (R0)
   ``u_win5``                west edge under the capture band of S0      down (R0)
   ``u_win3``, ``u_win4``    south edge west of the notch                up (MX)
   ``u_tables``              foot of the west channel                    down (R0)
   ``u_obuf``                east edge under S2, sharing S2's band       up (MX)
   ``u_band``                one halo under ``u_obuf``                   down (R0)
   ``u_xstore``              bay above the notch, east edge              up (MX)
   ``u_quant``               hub centre, between the bands of S4 and S1  -
   ========================  ==========================================  ==========

Capture bands are ten rows between two 20 um halos (77.8 um), except S0's,
which serves S0 alone, since S5's pins face the west channel: it has five rows
(58.9 um), and the west channel gets the 18.9 um, so that it is at least 100
um. The hub between the west column (``u_win5``, ``u_tables``) and the east
column (``u_obuf``, ``u_band``) is 845.44 um wide. Less two corridors of 90 um
this leaves the partition 665.28 um, and 53% utilization of its first
synthesis at LANES = 2 (217,012 um2 of cells, two 256x48 macros with 10 x 20
um halos) makes it 895.86 um tall, which fits between the capture bands of S4
and S1 with 9.9 um to spare. The partition starts one point above the chip's
52%, within the target's one point: at 52% it would be 907.7 um tall, which
does not fit, and a wider partition would narrow the corridors.

The east column keeps the transform, masking and their stores in one channel.
The band store's pins face down into it, the transform store's pins face up
into it from the bay above the notch, and the partition's spectrum, threshold
and output pins face it across the east corridor. The output buffer stands
above the band store, with its pins in the capture band that it shares with
S2, where its read registers and the output port sit next to the upper output
pads. The packer, with its 512 CRC registers, does not fit that band and is
placed in the east channel.

Each strip's 48 capture registers are held by a placement region of two rows
along its pins, found as the loads of its read data pins, through global and
detailed placement; the regions are removed once placement ends. The layout
scripts in flow/aenc/ and flow/quant/ derive every figure here from these
rules. Other arrangements that were placed and globally routed are in
runs/floorplan.rst.

Clock tree
----------

``clk`` enters at the west side's site 7, counted from the south end, whose
pad (die y 1,276.7 um) faces the west channel (die y 1,238.4 to 1,341.9 um).
The tree builder builds its tree from the pad over the whole die, bounded by
a skew limit of 0.2 ns, and balances the registers, the strips' clock pins
and the partition's clock pin, which carries the partition's own insertion
delay. The test clock muxes are sinks of the same tree.

Most of the top's registers stand in five places: the west channel, the band
of S3, the tables and S4, the band under the north row, the east channel with
the bay above the notch, and the corridors. A placed trunk to one tap in each
of these, with a tree below each tap and delay ahead of the early taps, was
tried and dropped (runs/clocks.rst): its taps agreed within 0.14 ns on
placement estimates but spread by 0.6 ns on the global routes, and its hub
crowded the corner where the west channel meets the west corridor, so that
global routing overflowed there. The target is a spread of arrival over
``clk``'s registers of at most 0.20 ns at the slow corner by the project's
clock report, which fails above it (``make clocks``); runs/clocks.rst gives
what the routed tree reaches and what limits it.

Power
=====

Six core pairs feed a core ring on TopMetal1 and TopMetal2 that follows the L
around the notch. The ring's two sides along the notch run inside the core,
and the notch is obstructed on every layer out to the pad cells, so the kept
corner holds no cell, wire or supply of the chip. Only the die's density fill
covers it, which whoever adds the DAC removes there and fills again. TopMetal1 and TopMetal2 straps cover the core, Metal5 stripes
cross every SRAM's Metal4 supply pins, and the cell rails reach TopMetal1
through via stacks. The partition has Metal5 straps over its SRAMs and supply
pins on TopMetal1, which the top joins from TopMetal2. Static IR drop is 3% a
rail in all, shared as 2% at the top and 1% in the partition, since the two
drops add.

Changes after sign-off
======================

A change after sign-off is a functional ECO on the frozen design. The tree
keeps the frozen design's RTL, bench cases, model and chip scripts (release
1.4's), so ``make LEVEL=aenc`` rebuilds its routed database R11. The change
itself is a patch in eco/ (eco/short_fold.patch, release 1.5's short fold, in
the RTL, the model, the cases and the bench), and the ECO is its own level,
``aenc_eco`` (flow/aenc_eco/config.mk, which includes the frozen
configuration). A test added later that holds for both designs, with no RTL
change, goes into the tree and not into the patch (the pace case and run,
and the bench's start from all ones; tb/README.rst). The ECO's steps:

#. make applies the patches to a copy of rtl, tb, tests, model and sim
   (``make LEVEL=aenc_eco source``, scripts/eco_source.py). Synthesis,
   equivalence, the simulations and CI read the copy, and sign-off reads it
   through the design description that the step writes beside it.
#. The registers whose next state the change touches are listed in
   ``PATCH_REGISTERS``, and a new register names a neighbour
   (``PATCH_TWINS``) whose clock, reset and scan enable it shares, and after
   which it joins the same scan chain.
#. flow/common/eco_patch.py takes their input cones from the synthesized
   netlist of the patched RTL and removes the old cones' cells that nothing
   else reads. With ``PATCH_REUSE`` on it would keep every gate of the new
   cones that the routed database already has on the same nets; it is off,
   because such shared gates can't be resized and sat on the fold's worst
   path.
#. flow/common/eco_patch.tcl adds and removes the cells on the frozen
   level's eco-stage database (``PATCH_BASE_LEVEL``) and places the new cells
   in free sites near the cells they connect to while every other cell is
   locked. Synthesis leaves fanout and drive strength to the layout, so the
   new cells are then repaired (repair_design, and repair_timing aiming at
   ``PATCH_SETUP_MARGIN`` = 1.5 ns on placement estimates, since sign-off
   reads the fold paths about 1 ns worse) with every other cell and net
   dont_touch. Only the nets whose pins changed are routed again, and the
   stage fails if the routed result misses setup. The hold ECO, fill and the
   final stage follow, which give R17.

The ECO has its own sign-off configuration (signoff/aenc_eco.toml), with the
chip's limits and a frozen check against the database that the patch starts
from, whose removed cells a generated include lists
(signoff/aenc_eco.frozen.toml, ``scripts/frozen_except.py``).
``make LEVEL=aenc_eco patch_changes`` lists what changed between the two
DEFs. A register missing from the list fails sign-off's equiv check, which
proves the patched netlist equal to the patched RTL's synthesized netlist;
the project's equivalence check proves that netlist equal to the RTL. A new
register would need a clock leaf with room, and every leaf near the
transform drives the Liberty limit of eight flip-flops, so the short fold
adds none.

CI places the patched RTL's synthesis through the same floorplan scripts
(``make LEVEL=aenc_eco ci``), proves the placed netlist equal to the patched
RTL, and runs the early sign-off, the target check and the scan tests on that
placement. The delivered layout is the patched database, not this placement.

A later functional change adds a patch to ``ECO_PATCHES`` and its registers
to ``PATCH_REGISTERS``: the patch stage always starts again from the frozen
database and takes every listed cone from the patched RTL, so changes add up.
A full re-implementation applies the patches to the tree and lays out the
result as a new frozen design.

Unit boundaries
===============

Every unit but the front ends runs on ``clk``. A unit that gates a register
bank with ``aenc_clk_gate`` also has a ``scan_en`` input for the gate's test
enable; the tables below leave it out unless the unit holds a kit scan
flip-flop of its own. A pulse is high for one ``clk``
cycle. A valid/ready pair moves one item in each cycle where both are
high. Buses of several memories are packed, memory 0 in the low bits.

Clocks and resets in the core
-----------------------------

.. table:: Core clock and reset nets

   ===============  ==============================================================
   net              source
   ===============  ==============================================================
   ``bclk_root``    ``u_bclk_mux`` (``aenc_clk_mux``): ``tdm_bclk``, or ``clk`` in test mode
   ``sclk_root``    ``u_sclk_mux``: ``spi_sclk``, or ``clk`` in test mode
   ``rst_sys_n``    ``u_rst_clk`` (``aenc_rst_sync`` on ``clk``) from ``rst_n``
   ``enc_rst_n``    ``aenc_resets``: ``rst_sys_n`` and not ``CTRL.ENC_RST``, registered
   ``link_rst_n``   ``aenc_resets``: ``enc_rst_n`` and not ``CTRL.TDM_RST``, registered
   ``rx_rst_n``     ``aenc_resets``: ``aenc_rst_sync`` on ``bclk_root`` from ``rst_n``
                    and neither soft reset bit
   ===============  ==============================================================

In test mode each of these resets is ``rst_n`` itself. The SPI shifter's reset
is made inside ``aenc_spi``.

aenc_tdm_rx
-----------

.. table:: aenc_tdm_rx ports

   ======================  ===  ==========================================================
   port                    dir  use
   ======================  ===  ==========================================================
   ``bclk``, ``rst_n``     in   ``bclk_root``, ``rx_rst_n``
   ``tdm_fsync``           in   pin
   ``tdm_data[3:0]``       in   pins
   ``slot_req``            out  toggles when a slot is complete
   ``slot_index[2:0]``     out  slot number, held until acknowledged
   ``slot_data[95:0]``     out  line ``l``'s sample in bits ``24l + 23 .. 24l``, held
   ``slot_ack``            in   toggle from the window, synchronized inside
   ``locked``              out  level, synchronized by the receiver of it
   ``sync_error``          out  toggles on every frame-sync error
   ======================  ===  ==========================================================

aenc_window
-----------

.. table:: aenc_window ports

   ==================================  ===  ===============================================
   port                                dir  use
   ==================================  ===  ===============================================
   ``clk``, ``rst_n``, ``link_rst_n``  in   ``enc_rst_n``; ``link_rst_n`` for the handshake
   ``slot_req``, ``slot_index``,       in   from ``aenc_tdm_rx``
   ``slot_data``
   ``slot_ack``                        out  toggle back to the receiver
   ``strip_en[5:0]``                   out  strip enables
   ``strip_we[5:0]``                   out  strip write enables
   ``strip_addr[65:0]``                out  11 bits a strip
   ``strip_wdata[383:0]``              out  64 bits a strip
   ``strip_wmask[383:0]``              out  64 bits a strip
   ``strip_rdata[383:0]``              in   64 bits a strip
   ``rd_en``                           in   read request
   ``rd_slot[1:0]``                    in   window slot
   ``rd_channel[4:0]``                 in   channel
   ``rd_pair[6:0]``                    in   sample pair ``n / 2``
   ``rd_valid``                        out  four cycles after ``rd_en``
   ``rd_data[47:0]``                   out  even sample in 23:0, odd in 47:24; zero for
                                            an unfilled slot
   ``block_ready``                     out  pulse, a block is complete
   ``block_slot[1:0]``                 out  its new slot, held until the next
   ==================================  ===  ===============================================

aenc_xform and aenc_transient
-----------------------------

``aenc_xform`` runs the transform stage and holds ``aenc_transient`` as
``u_transient``; the window's read port is the transform's, and the detector
uses it first.

.. table:: aenc_xform ports

   ==========================  ===  ===================================================
   port                        dir  use
   ==========================  ===  ===================================================
   ``clk``, ``rst_n``          in   ``enc_rst_n``
   ``start``                   in   pulse, a channel-block to transform
   ``start_channel[4:0]``      in   its channel
   ``start_block[2:0]``        in   its block in the frame
   ``start_old[1:0]``          in   its old slot
   ``start_new[1:0]``          in   its new slot
   ``block_mode[1:0]``         in   ``CFG.BLOCK_MODE``
   ``idle``                    out  can take a ``start``
   ``rd_*``                    out  window read port (``rd_valid``, ``rd_data`` in)
   ``xs_en``, ``xs_we``        out  ``u_xstore``
   ``xs_addr[7:0]``            out
   ``xs_wdata[47:0]``          out
   ``xs_wmask[47:0]``          out
   ``xs_rdata[47:0]``          in
   ``tbl_en``                  out  ``u_tables`` read
   ``tbl_addr[8:0]``           out
   ``tbl_rdata[63:0]``         in
   ``spec_valid``              out  a spectrum word, only against a credit
   ``spec_data[95:0]``         out
   ``spec_credit``             in   pulse, one credit
   ``energy_ready``            in   masking can take a channel-block's energies
   ``energy_we``               out  one band energy
   ``energy_band[5:0]``        out
   ``energy_value[6:0]``       out  ``e[b]``
   ``energy_commit``           out  pulse, all 49 written
   ``energy_tag[8:0]``         out  with the commit: short [8], channel [7:3], block [2:0]
   ==========================  ===  ===================================================

The transient detector inside it has ``start``, ``start_channel``, ``start_old``,
``start_new`` and ``block_mode`` in, a read port of the same form, and ``done``
and ``short_block`` out.

aenc_mask
---------

.. table:: aenc_mask ports

   ===========================================  ===  =========================================
   port                                         dir  use
   ===========================================  ===  =========================================
   ``clk``, ``rst_n``                           in   ``enc_rst_n``
   ``thr_offset[7:0]``                          in   ``CFG.THR_OFFSET``
   ``energy_*``                                 in   from the transform (``energy_ready`` out)
   ``band_en``, ``band_we``                     out  ``u_band``
   ``band_addr[9:0]``                           out
   ``band_wdata[63:0]``, ``band_wmask[63:0]``   out
   ``band_rdata[63:0]``                         in
   ``clearing``                                 out  the sweep after reset runs
   ``thr_ready``                                in   the partition has a free threshold bank
   ``thr_we``                                   out  one threshold
   ``thr_addr[5:0]``, ``thr_data[6:0]``         out  band, ``t[b]``
   ``thr_commit``                               out  pulse, all 49 written
   ``thr_budget[9:0]``                          out  with the commit, from the block number
   ``thr_tag[8:0]``                             out  with the commit, the energy tag
   ===========================================  ===  =========================================

aenc_quant
----------

.. table:: aenc_quant ports

   ===========================  ===  ==========================================================
   port                         dir  use
   ===========================  ===  ==========================================================
   ``clk``, ``rst_n``           in   ``enc_rst_n``
   ``scan_en``                  in   clock gates' test enable, scan shift
   ``scan_in[3:0]``             in   chain inputs
   ``scan_out[3:0]``            out  chain outputs, low until the chains are stitched
   ``spec_valid``               in   spectrum word
   ``spec_data[95:0]``          in
   ``spec_credit``              out  pulse, one credit
   ``thr_ready``                out  a threshold bank is free
   ``thr_we``                   in   threshold write
   ``thr_addr[5:0]``            in
   ``thr_data[6:0]``            in
   ``thr_commit``               in   pulse, the bank is complete
   ``thr_budget[9:0]``          in   with the commit
   ``thr_tag[8:0]``             in   with the commit, carried to ``emit_tag``
   ``emit_valid``               out  one item of the emit stream
   ``emit_ready``               in   the packer takes it
   ``emit_bits[19:0]``          out  item bits, right-aligned
   ``emit_len[4:0]``            out  item length, 1 to 20
   ``emit_last``                out  with the last item of a channel-block
   ``emit_tag[8:0]``            out  the job's tag, steady while its items go out
   ``job_done``                 out  pulse, with the last item's cycle
   ``job_passes[6:0]``          out  held from ``job_done`` to the next
   ``job_span[13:0]``           out
   ``job_stage[13:0]``          out
   ===========================  ===  ==========================================================

LANES is a parameter of ``aenc_quant`` whose default comes from ``aenc_cfg_pkg``,
so that the partition is instantiated without an override and its own
synthesis gets the same value. A job starts when the next spectrum slot holds
all 64 words and a committed threshold bank is waiting.

aenc_pack
---------

.. table:: aenc_pack ports

   ==================================  ===  ================================================
   port                                dir  use
   ==================================  ===  ================================================
   ``clk``, ``rst_n``                  in   ``enc_rst_n``
   ``emit_*``                          in   from the partition (``emit_ready`` out)
   ``obuf_en``, ``obuf_we``            out  ``u_obuf``
   ``obuf_addr[9:0]``                  out
   ``obuf_wdata[63:0]``                out
   ``obuf_rdata[63:0]``                in
   ``port_rd_en``                      in   the output port's read, wins over a write
   ``port_rd_addr[9:0]``               in
   ``port_rd_valid``                   out  three cycles after ``port_rd_en``
   ``port_rd_data[63:0]``              out
   ``burst_start``                     out  pulse, a half is complete
   ``burst_half``                      out  that half
   ``burst_block[2:0]``                out  its block in the frame
   ``burst_busy``                      in   the port is streaming ``burst_busy_half``
   ``burst_busy_half``                 in
   ``frame_count[10:0]``               out  for the header; frames begun since reset
   ==================================  ===  ================================================

aenc_outport
------------

.. table:: aenc_outport ports

   ==========================  ===  ====================================================
   port                        dir  use
   ==========================  ===  ====================================================
   ``clk``                     in
   ``rst_sys_n``               in   divider and pin registers
   ``rst_n``                   in   ``enc_rst_n``, sampled and acted on in the update cycle
   ``burst_*``                 in   from the packer (``burst_busy*`` out)
   ``rd_en``, ``rd_addr``      out  to the packer's read port (``rd_valid``, ``rd_data`` in)
   ``out_clk``                 out  pin
   ``out_valid``               out  pin
   ``out_sync``, ``out_last``  out  pins
   ``out_data[3:0]``           out  pins
   ``burst_done``              out  pulse, the last nibble of a burst has gone out
   ``burst_done_block[2:0]``   out  its block in the frame
   ==========================  ===  ====================================================

aenc_spi
--------

.. table:: aenc_spi ports

   =====================================  ===  =============================================
   port                                   dir  use
   =====================================  ===  =============================================
   ``sclk``                               in   ``sclk_root``
   ``spi_csn``, ``spi_mosi``              in   pins
   ``spi_miso``                           out  pin
   ``clk``, ``rst_n``                     in   ``rst_sys_n``
   ``test_mode``, ``test_rst_n``          in   test mode holds the shifter's reset at ``rst_n``
   ``scan_en``                            in   scan enable of the armed flag's scan flip-flop
   ``irq``                                out  pin
   ``ctrl_run``, ``ctrl_tables_loaded``   out  ``CTRL``
   ``ctrl_enc_rst``, ``ctrl_tdm_rst``     out
   ``cfg_thr_offset[7:0]``                out  ``CFG``
   ``cfg_block_mode[1:0]``                out
   ``status[31:0]``                       in   ``STATUS`` as read
   ``stopped``                            in   ``STATUS.STOPPED``
   ``err_bits[3:0]``                      in   ``ERR`` as read
   ``err_clear[3:0]``                     out  pulse, ones written to ``ERR``
   ``table_busy``                         out  pulse, a dropped table write
   ``ev_block``, ``ev_frame``             in   pulses for ``IRQ_STATUS``
   ``frame_count[15:0]``                  in   ``FRAME_COUNT``
   ``loop_passes[6:0]``                   in   ``LOOP_*`` as read
   ``loop_span[13:0]``                    in
   ``loop_stage[13:0]``                   in
   ``loop_where[10:0]``                   in
   ``tbl_en``, ``tbl_we``                 out  ``u_tables``, only while stopped
   ``tbl_addr[8:0]``                      out
   ``tbl_wdata[63:0]``                    out
   ``tbl_rdata[63:0]``                    in
   =====================================  ===  =============================================

The core gives ``u_tables`` to the SPI target while ``tbl_en`` from it is
high and to the transform otherwise; the two never overlap, because the SPI
side acts only while the engine is stopped and the transform only while it
runs.

aenc_ctrl
---------

.. table:: aenc_ctrl ports

   ==================================  ===  ================================================
   port                                dir  use
   ==================================  ===  ================================================
   ``clk``, ``rst_n``, ``rst_sys_n``   in   ``enc_rst_n``; ``rst_sys_n`` for ``ERR``
   ``link_rst_n``                      in   receiver status synchronizers
   ``run``, ``tables_loaded``          in   ``CTRL``
   ``block_ready``, ``block_slot``     in   from the window
   ``clearing``                        in   from masking
   ``xf_idle``                         in   from the transform
   ``xf_start``, ``xf_channel``        out  to the transform
   ``xf_block``, ``xf_old``            out
   ``xf_new``                          out
   ``job_done`` and ``job_*``          in   from the partition
   ``job_tag[7:0]``                    in   ``emit_tag`` of the finished job
   ``burst_done``                      in   from the output port
   ``burst_done_block``                in
   ``rx_locked``, ``rx_sync_error``    in   from the receiver, synchronized inside
   ``table_busy``                      in   from the SPI target
   ``err_clear[3:0]``                  in
   ``err_bits[3:0]``                   out  ``ERR``
   ``err``                             out  pin
   ``status[31:0]``, ``stopped``       out
   ``ev_block``, ``ev_frame``          out
   ``frame_count[15:0]``               out
   ``loop_*``                          out
   ==================================  ===  ================================================

``aenc_resets`` holds the soft reset registers' effect on the reset nets above
and is instantiated once in the core.

=============================================
Quantizer faults and the runs that catch them
=============================================

Two one-line faults in rtl/aenc_quant.sv change what ``aenc_chip`` does at
its pins and passed every CI step at commit 7a08ad2. No RTL was changed for
them. The bench gained the pace run and a second start from all ones
(tb/README.rst, Runs outside sign-off's list), and CI's rules step runs both.

.. table:: The faults

   ==============  =====  ======================================  ==========================================
   name            line   change                                  effect at the pins
   ==============  =====  ======================================  ==========================================
   grant_backward  127    ``grant_ptr <= grant_ptr - 8'd1;``      the credit check reads the slot just filled
                          for ``+ 8'd1``                          for the words of slots 0 and 2, so the
                                                                  transform waits for the quantizer's release
                                                                  of the channel-block before, and every
                                                                  other job starts 110 cycles after the one
                                                                  before it ends instead of 1: bursts start
                                                                  later, with the same contents
   bank_unreset    266    the reset of ``load_bank`` removed      from a power-up value of 1 the masking loads
                                                                  the bank that the first job does not read,
                                                                  so each pair of channel-blocks swaps
                                                                  thresholds, budget and tag: the chunks differ
   ==============  =====  ======================================  ==========================================

The grant fault never lets a word into a full slot: a slot being filled is
full only when all four are, so the slot that the fault reads is full too.
From zeros the bank fault's ``load_bank`` starts at 0, and the runs' resets
fall between blocks, after a whole number of blocks of 32 commits, when it is
0 again. A probe bound to ``aenc_quant`` in a copy of the bench (not in the
tree) counted the commits before each fall of the partition's reset: 32
before each of the five in the resets run, 64 before the steady run's, none
before the four of the registers run.

Runs
====

Each copy is build/aenc_eco/source with the one line changed, built and run
with ``tb/run_bench.sh`` (rules bound, LANES 2 unless stated).

.. table:: Before: the bench at 7a08ad2, six runs from zeros

   ==============  =========================================================
   copy            result
   ==============  =========================================================
   unchanged       6 of 6 pass, turnaround 8, block cycles 13,376
   grant_backward  6 of 6 pass, the same figures; the passes run ends 3,940
                   ``clk`` cycles later (489,925 against 485,985)
   bank_unreset    6 of 6 pass
   ==============  =========================================================

.. table:: After: the present bench, seven runs from zeros and from all ones

   ==============  ================  ===========================================================
   copy            runs failed       first error
   ==============  ================  ===========================================================
   unchanged       0 of 14 (120 s)   none; pace 431,181.5 cycles against at most 431,640
   grant_backward  2 of 14           pace and pace-ones: latency 432,817.5 clk cycles, more
                                     than the 431,640 of the plan's stages
   bank_unreset    6 of 14           workload-ones, tdm-ones, passes-ones, steady-ones,
                                     resets-ones and pace-ones; passes-ones: block 0 channel
                                     0: 124 of 256 nibbles differ; registers-ones, which
                                     encodes nothing, passes
   ==============  ================  ===========================================================

At LANES 4 (``tb/run_bench.sh --lanes 4 pace``) the pace run measures
234,573.5 cycles against at most 235,032 on the unchanged copy, and 236,209.5
with grant_backward, which fails both starts.

``tb/rule_faults.sh clean grant_backward bank_unreset`` on the tree's RTL
(the frozen design, whose aenc_quant.sv is the present one):

.. code-block:: text

   grant_backward   pace       caught: ERROR 7797326 ns: pace: latency 432817.5 clk cycles, more than the 431640 of the plan's stages
   clean            passes     pass
   clean            registers  pass
   clean            steady     pass
   clean            pace       pass
   bank_unreset     passes-ones caught: ERROR 5446020 ns: block 0 channel 0: 124 of 256 nibbles differ, first at nibble 12 (got 3, expected 2)
   clean            passes-ones pass
   every rule failed on its defect

The pace run's own premise was seen failing on the passes case
(``+test=pace +case=passes``): channels 16 to 31 take 1,136 quantizer
cycles against 2,858 transform cycles, and the run fails on each.

CI from a clean clone of 20bf144 with an empty HOME: 13 of 13 steps in
3,069 s. Its rules step ran the 14 runs in 105.2 s, all passing (pace
431,181.5 cycles from both starts).

What these runs do not give
===========================

* Sign-off's list keeps its six runs from zeros, so sign-off's bench,
  coverage and mutants (CI's signoff steps, and the release runs) see
  neither addition, and its mutant counts do not change.
* The latency bound holds only while the quantizer sets the pace. A fault
  that delays the transform-paced part of a block, or delays bursts by 458
  cycles or fewer (the room under the bound), still passes; the credit grant
  stuck at 1 (sign-off's mutant 12), which moves bursts by 8 to 12 cycles, is
  one.
* The second start is all ones, not random. A register whose missing reset
  matters only at some other value passes.

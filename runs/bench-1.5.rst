=====================
Bench for release 1.5
=====================

Release 1.5 folds a short block as the block-switched pair of A/52 (plan,
Window and fold), so that its aliasing cancels against long neighbours. The
model changed first (commit 2f8bafd), then the transform (commit e60ce4e).
This record covers the bench's side: the expected streams, the runs of the
new bench on the new RTL, and the cross runs between the two releases, which
show where the old and the new fold part.

The runs below were made on the bench branch after its rebase on main
(commit 1f4edb4 underneath), except the two workload runs of the first
section, which ran before it on release 1.4's RTL. ``tb/run_bench.sh`` runs
bind the memory and port rules, the ``signoff`` runs do not.

Block switches
==============

No case held a channel that goes long to long, long to short, short to short
and short to long. Channel 16 of the workload now drops out for 64 samples in
block 5, which makes that block short after a short block 4, so its blocks
run short, long, long, long, short, short. The workload run checks that one
channel of its case holds all four switches, and it failed that check on the
old case (tb/README.rst, Case files). The change costs the workload 4,080
``clk`` cycles at LANES 2 (3,059,449 against 3,055,369 in build/tb/step1 and
build/tb/base), the 96 passes of the new short block.

Expected streams
================

``python3 model/run_cases.py`` on the rebased branch regenerated every case.
Against the same stimulus under release 1.4's model:

.. table:: Cases under the new fold

   ============  ============  ==============  ===============  ===========================
   case          short blocks  chunks changed  loop lines       note
                                               changed
   ============  ============  ==============  ===============  ===========================
   workload      42 of 192     121             64 and frame 0   ``LOOP_WHERE`` 0x10c to 0x01d
   workload_l2   42 of 192     121             64 and frame 0   ``LOOP_WHERE`` 0x10c to 0x01d
   transient     40 of 64      39              19
   reset_pre     32 of 32      30              0                channels 15 (-90 dB) and 22
                                                                (silence) keep their chunks
   reset_pin     26 of 32      26              0
   reset_enc     26 of 32      26              13
   passes        0 of 32       0               0                long only
   reset_soft    0 of 32       0               0                long only
   steady_flags  0 of 64       0               0                long only
   ============  ============  ==============  ===============  ===========================

The long-only cases did not change. Not every changed chunk is a short block,
however: 79 long chunks of the workload and one of the transient case changed
too, each in a channel that had a short block earlier in the case. Masking
reads the channel's previous energies, which the short block has changed, so
the threshold of the next block moves with it. Every changed loop line is a
short block or such a later long one. In frame 0 of the workload, block 0 of
channel 29 (short) now takes 96 passes instead of 84 and becomes the first
worst channel-block, so ``LOOP_WHERE`` moves from block 1 channel 12 to
block 0 channel 29. ``LOOP_STAGE`` stays at 13,376 at LANES 2 and 7,232 at
LANES 4.

New bench on the new RTL
========================

.. table:: The new bench on the new RTL, every run passing

   ==========  =========================  =============================  =========================
   run         ``tb/run_bench.sh``        ``tb/run_bench.sh --lanes 4``  sign-off's bench, CPU (s)
               (build/tb/new_new), s      (build/tb/new_l4), s           (build/so-bench)
   ==========  =========================  =============================  =========================
   workload    18.8                       18.6                           18.3
   tdm         3.0                        3.0                            3.0
   passes      2.7                        2.2                            2.6
   steady      3.2                        3.1                            2.9
   resets      11.2                       10.9                           10.5
   registers   0.5                        0.6                            0.5
   total       39.4                       38.5                           37.9
   ==========  =========================  =============================  =========================

``signoff run signoff/aenc.toml --only design,bench -j 4`` passed design (14
of 14) and bench (11 of 11) with ``bench_turnaround_cycles=8
bench_block_cycles=13376``. Its CPU seconds are the simulator's own figures
from the six run logs, under the 40 s aim in this run. They move with the
machine's load, as tb/README.rst (Simulation cost) explains, so a single run
does not show that the aim is now met.

Cross runs
==========

The two cross runs were built in scratch trees outside the repository: the
bench and cases of tag v1.4 on the new RTL, and the new bench and cases on the
RTL of v1.4. In both copies the bench's error limit was raised from 20 to
100,000, and nothing else, so that every failing chunk was printed.

.. table:: Where the cross runs fail (``tb/run_bench.sh``, LANES 2)

   =========  ===========================================  ===========================================
   run        v1.4 bench, new RTL                          new bench, v1.4 RTL
   =========  ===========================================  ===========================================
   workload   fails: 121 of 192 chunks; first block 0      fails: 121 of 192 chunks; first block 0
              channel 0 (short), 135 of 256 nibbles from   channel 0 (short), 135 of 256 nibbles from
              nibble 32, at 7,248,783 ns; loop figures     nibble 32, at 7,555,964 ns; loop figures
              (``LOOP_WHERE`` 0x01d read, 0x10c expected)  (``LOOP_WHERE`` 0x10c read, 0x01d expected)
   tdm        fails: 39 of 64 chunks; first block 0        fails: the same 39 chunks, the same first
              channel 5 (short), 5 nibbles from nibble     chunk and time
              17, at 3,466,186 ns
   resets     fails: 31 of 134 chunks; first reset_pre     fails: the same 31 chunks and first chunk;
              block 0 channel 0 (short), 115 nibbles from  reset_enc's first at 10,747,185 ns
              nibble 65, at 3,321,065 ns; then reset_pin
              channels 0 to 2 (the burst is cut in 2),
              reset_enc 26 of 32 (first channel 0 at
              10,761,348 ns); reset_soft none
   passes     pass                                         pass
   steady     pass                                         pass
   registers  pass                                         pass
   =========  ===========================================  ===========================================

A short script compared each failing chunk with the two models' streams
(old model against new, on the stimulus that the run played). In both cross
runs the failing chunks are exactly the chunks in which the streams differ,
in every run that compared them, and no other chunk failed. So the runs fail
at the short blocks and at the long blocks after them named above, and
nowhere else. Both designs put out block 0's burst of the workload at
different times (7.25 ms and 7.56 ms) because short blocks take different
passes under the two folds.

Coverage and mutants
====================

.. table:: Coverage and mutants of the new bench on the new RTL

   ===========================  ==============================  ================================
   figure                       release 1.4 (S30)               release 1.5
   ===========================  ==============================  ================================
   lines                        98.869% (1,835 of 1,856)        98.873% (1,843 of 1,864),
                                                                build/so-cov
   branches                     98.72% (771 of 781)             98.723% (773 of 783),
                                                                build/so-cov
   chip-wide mutants            23 of 30                        23 of 30, build/so-mutants-2
   control mutants              18 of 20                        18 of 20, build/so-mutants-2
   ===========================  ==============================  ================================

``coverage/uncovered.txt`` lists the same eleven places as in S30 and none in
rtl/aenc_xform.sv, so the new fold's lines are covered. The raw counters show
both arms of both sign choices in ``fold_sum`` taken: the negated first
operand 80,256 times and not 59,008, the added second operand 10,624 times
and not 128,640. The line figure rounds to 98.9%, as S30's did, but it is
below 98.9% to three places.

The mutant run on the new RTL draws the same mutants as on release 1.4's RTL,
with the line numbers of rtl/aenc_xform.sv moved, and every verdict is the
same (runs/mutants.rst, Release 1.5).

What stays open
===============

* The chip-wide mutants stay at 23 of 30 against 26. Mutant 29 cannot be
  reached at the pins, so its record in signoff/pending should be corrected.
* ``if (...) return`` inside a function reads zero in the simulator's raw
  line counters (``window_pair``'s short arm, ``band_of``), although short
  blocks and low bands are plainly exercised. Sign-off does not list these
  places, so the coverage figure relies on its own treatment of them, which
  we did not check further.
* A long block after a short one changes through masking, so the stream
  check of a short-block change cannot be confined to short blocks.
* The cross runs and the mutant copies were run on scratch copies of the
  RTL and bench, which are not kept in the repository.

=====================
Bench for release 1.5
=====================

Release 1.5 folds a short block as the block-switched pair of A/52 (plan,
Window and fold), so that its aliasing cancels against long neighbours. The
model changed first (commit 2f8bafd), then the transform (commit e60ce4e),
whose fold later took its half from the step counter (c7c771b) and formed
both sums before choosing one (9ba8a7a).
This record covers the bench's side: the expected streams, the runs of the
new bench on the new RTL, and the cross runs between the two releases, which
show where the old and the new fold part.

The runs below were made on the bench branch rebased on main with commit
26f11fd underneath, which holds all three transform commits. The exceptions
are named: the two workload runs of the first section ran on release 1.4's
RTL, and the runs marked e60ce4e ran after an earlier rebase, on the first
transform commit alone. ``tb/run_bench.sh`` runs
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

   ==========  ==============  ==============  ==============  ==============  ==============
   run         wall s,         wall s,         CPU s,          CPU s,          CPU s,
               LANES 2         LANES 4         e60ce4e         26f11fd         26f11fd
               (tb/final)      (tb/final_l4)   (so-bench)      (so-bench-2)    (so-bench-3)
   ==========  ==============  ==============  ==============  ==============  ==============
   workload    22.2            17.9            18.3            23.6            20.5
   tdm         4.7             2.9             3.0             3.4             3.8
   passes      5.5             2.4             2.6             3.0             3.4
   steady      3.8             3.0             2.9             4.2             3.2
   resets      14.2            10.7            10.5            14.9            11.6
   registers   0.7             0.5             0.5             0.6             0.7
   total       51.1            37.3            37.9            49.7            43.1
   ==========  ==============  ==============  ==============  ==============  ==============

The wall-clock columns come from ``tb/run_bench.sh`` (folders under
build/tb), the CPU columns from ``signoff run signoff/aenc.toml --only
design,bench -j 4`` (folders under build). It passed design (14 of 14) and
bench (11 of 11) each time, with ``bench_turnaround_cycles=8
bench_block_cycles=13376``. The CPU seconds are the simulator's own figures
from the six run logs. The simulated cycles of the three sign-off runs are
the same, yet their totals spread from 37.9 s to 49.7 s with what else ran on
the machine: so-bench-3 ran at a load average of about 8 on 15 cores from
other work, so-bench-2 at about 2 to 4. LANES 2's wall-clock column ran
under the same load. The bench adds 4,080 ``clk`` cycles to the workload
and 7,767 to the registers run (80,360 against 72,593), about 0.3% of the
simulated cycles of all six runs, so the 40 s aim is met or missed by the
machine's load as before and stays a listed miss.

Cross runs
==========

The two cross runs were built in scratch trees outside the repository: the
bench and cases of tag v1.4 on the new RTL, and the new bench and cases on the
RTL of v1.4. The first was made on e60ce4e and again on 26f11fd with the same
result to the nanosecond, and the times below hold for both. In both copies the bench's error limit was raised from 20 to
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

   ===========================  ==========================  ==========================  ==========================
   figure                       release 1.4 (S30)           e60ce4e                     26f11fd
   ===========================  ==========================  ==========================  ==========================
   lines                        98.869% (1,835 of 1,856)    98.873% (1,843 of 1,864),   98.873% (1,843 of 1,864),
                                                            build/so-cov                build/so-cov-2
   branches                     98.72% (771 of 781)         98.723% (773 of 783),       98.736% (781 of 791),
                                                            build/so-cov                build/so-cov-2
   chip-wide mutants            23 of 30                    23 of 30,                   23 of 30,
                                                            build/so-mutants-2          build/so-mutants-3
   control mutants              18 of 20                    18 of 20                    18 of 20
   ===========================  ==========================  ==========================  ==========================

``coverage/uncovered.txt`` lists the same eleven places as in S30 and none in
rtl/aenc_xform.sv, so the new fold's lines are covered. In the raw counters
of so-cov-2 both arms of each sign choice are taken: ``fold_high`` (the
second half's negated first operand) 5,312 times and not 29,504 at each of
its two lines, and ``fold_low`` (the first half's added second operand)
likewise 5,312 and 29,504. The line figure rounds to 98.9%, as S30's did,
but it is below 98.9% to three places, since the new lines are covered and
the eleven old places are not.

The mutant runs on both transform commits draw the same mutants as on
release 1.4's RTL, with the line numbers of rtl/aenc_xform.sv moved, and
every verdict is the same (runs/mutants.rst, Release 1.5).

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

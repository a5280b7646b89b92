====================================
Reconstruction across block switches
====================================

``python3 model/check_reconstruction.py`` decodes the model's coefficients as
a decoder would. It inverts every block from the transform's definition,
windows it, overlap-adds it to the next block, and holds every sample that two
blocks reach to the error bound derived in model/README.rst (Reconstruction
check). The bound is about 1,450 to 2,050 LSB between quiet long blocks and
11,300 to 16,000 LSB between long blocks at full scale, and half the rounding
part for short blocks. The check takes 0.5 s of wall time on one core.

Cause and fix
=============

The check was first run on commit 5420ee8, the check on top of e7a4219, whose
model transformed each half of a short block with its own 256-point MDCT. That
run fails 5 of its 8 steps and exits with 1. The halves of such a block alias
about the middle of each quarter of the block (samples 63.5, 191.5, 319.5 and
447.5), where a long block aliases about 127.5 and 383.5, so nothing cancels. Fitted against the kernels of the block-switched pair, their gains
are 0.067 and -0.100 of the nominal 1/256, where the long transform's is
0.999803 of 1/512. The errors reach 26,825,259 LSB at full scale, more than
the signal, and 27,114 LSB on a channel at -60 dBFS. Long blocks alone
reconstruct (``BLOCK_MODE`` 1).

Commit 2f8bafd on main makes the short fold the block-switched pair of AC-3.
Its halves alias about samples 127.5 and 383.5, as a long block does, so the
overlap-add cancels the aliasing against either kind of neighbour. After the rebase the
check passes all 8 steps on commit 5b88e5e and exits with 0. The fitted gains
of the two halves are 0.999810 and 0.999819 of nominal. The largest error is
2,679.6 LSB, on the full-scale square wave between two long blocks, and the
sample that comes closest to its bound reaches 29.1% of it.

.. code-block:: text

   5420ee8
        short, first half   gain 0.066904 of nominal, allowed 1 +- 0.000451
        short, second half  gain -0.099560 of nominal, allowed 1 +- 0.000451
   FAIL scale
        loud   max error 26825259.3, worst against bound: 23695191.3 of 8471.4 (channel 4, overlap 2, sample 255)
        quiet  max error   27114.4, worst against bound: 24061.8 of 732.8 (channel 20, overlap 2, sample 255)
        switches of channel 0: LL 2, LS 3, SL 3, SS 3
   FAIL given sequence
   3 passed, 5 failed

   5b88e5e
        short, first half   gain 0.999810 of nominal, allowed 1 +- 0.000451
        short, second half  gain 0.999819 of nominal, allowed 1 +- 0.000451
   pass scale
        loud   max error    2679.6, worst against bound: 2466.9 of 8548.2 (channel 3, overlap 7, sample 254)
        quiet  max error     391.3, worst against bound: 191.9 of 727.4 (channel 26, overlap 5, sample 0)
        switches of channel 0: LL 2, LS 3, SL 3, SS 3
   pass given sequence
   8 passed, 0 failed

.. table:: Largest error in LSB (loud / quiet channels), and the largest ratio of error to bound

   ==============  ====================  ===================  ======  ==================  =====  ======
   step            switches              5420ee8              ratio   5b88e5e             ratio  result
   ==============  ====================  ===================  ======  ==================  =====  ======
   scale           -                     gains 0.067, -0.100  -       0.999810, 0.999819  -      pass
   given sequence  all four              26,825,259 / 27,114  2,797   2,679.6 / 391.3     0.289  pass
   BLOCK_MODE 0    all four on bursts    26,825,259 / 27,114  2,797   2,631.0 / 407.2     0.287  pass
   BLOCK_MODE 3    all four on bursts    26,825,259 / 27,114  2,797   2,631.0 / 407.2     0.287  pass
   BLOCK_MODE 1    long to long          2,679.6 / 407.2      0.204   2,679.6 / 407.2     0.204  pass
   BLOCK_MODE 2    short to short        26,825,259 / 27,114  2,797   2,530.7 / 231.3     0.291  pass
   ==============  ====================  ===================  ======  ==================  =====  ======

The detector chose ``LLSSLSLLSSSL`` on the burst channels under
``BLOCK_MODE`` 0 and 3 in both runs, as the stimulus intends. It also makes
block 0 short on the loud channels that start at once, after the old slot's
silence, and every block short on the full-scale square wave and clicks and on
the square wave at -60 dBFS, whose steps of 16,778 LSB pass its 16,384.

The three decoder faults are caught in both runs, each by samples that the
sound decode keeps within the bound. On 5b88e5e the wrong inverse scale puts
51,422 samples over the bound, the swapped short halves 45,948, and the
coefficient off by 1,000 on a quiet channel 229.

At low levels most of the error sits at one sample. Broken down by channel,
the ``BLOCK_MODE`` 1 step on 5420ee8 has its largest error at overlap sample
128 on every quiet channel but the silent one, 279 to 407 LSB against an rms
error of 28 to 36 LSB, the +-1 LSB noise channel included (317 LSB). That is
the mean of the FFT's round-down shifts, gathered at FFT input 0. The same
breakdown of the ``BLOCK_MODE`` 2 step on 5b88e5e puts the short blocks'
largest errors at overlap samples 128, 0 and 255, at 176 to 231 LSB against an
rms error of 18 to 26 LSB.

Not checked: the RTL of commit e60ce4e, which this check does not run (the
testbench compares it with the model's streams), and how close the bound comes
to the worst case, since no stimulus was searched for the largest error.

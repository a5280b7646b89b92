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

Present fold, commit 5420ee8
============================

The run on commit 5420ee8, whose model transforms each half of a short block
with its own 256-point MDCT, fails 5 of its 8 steps and exits with 1.

Long blocks reconstruct. With ``BLOCK_MODE`` 1 the largest error is 2,679.6
LSB on the loud channels and 407.2 LSB on the quiet ones, and the sample
closest to its bound reaches 20.4% of it. Every step with a short block fails. The short
halves are not the kernels of the block-switched pair: fitted against them
their gains are 0.067 and -0.100 of the nominal 1/256, where the long
transform's is 0.999803 of 1/512. Their aliasing cancels neither against a
long neighbour nor against another short block, so the errors reach
26,825,259 LSB at full scale, more than the signal, and 27,114 LSB on a
channel at -60 dBFS. The detector chose ``LLSSLSLLSSSL`` on the burst channels
under ``BLOCK_MODE`` 0 and 3, as the stimulus intends, so those steps fail on
the samples and not on the sequence.

At low levels most of the error sits at one sample. Broken down by channel,
the ``BLOCK_MODE`` 1 step of this run has its largest error at overlap sample
128 on every quiet channel but the silent one, 279 to 407 LSB against an rms
error of 28 to 36 LSB, the +-1 LSB noise channel included (317 LSB). That is
the mean of the FFT's round-down shifts, gathered at FFT input 0.

The three decoder faults are caught on this commit too, each by samples
that the sound decode keeps within the bound.

.. code-block:: text

        short, first half   gain 0.066904 of nominal, allowed 1 +- 0.000451
        short, second half  gain -0.099560 of nominal, allowed 1 +- 0.000451
   FAIL scale
        loud   max error 26825259.3, worst against bound: 23695191.3 of 8471.4 (channel 4, overlap 2, sample 255)
        quiet  max error   27114.4, worst against bound: 24061.8 of 732.8 (channel 20, overlap 2, sample 255)
        switches of channel 0: LL 2, LS 3, SL 3, SS 3
   FAIL given sequence
        loud   max error    2679.6, worst against bound: 2328.9 of 11404.9 (channel 12, overlap 0, sample 254)
        quiet  max error     407.2, worst against bound: 407.2 of 2060.7 (channel 23, overlap 3, sample 128)
        switches of channel 0: LL 11, LS 0, SL 0, SS 0
   pass BLOCK_MODE 1
   3 passed, 5 failed

.. table:: Steps on commit 5420ee8 (largest error in LSB, loud / quiet channels)

   ==============  ===================  ==============================  ======
   step            switches             largest error                   result
   ==============  ===================  ==============================  ======
   bound terms     -                    -                               pass
   scale           -                    short gains 0.067 and -0.100    FAIL
   given sequence  all four             26,825,259 / 27,114             FAIL
   BLOCK_MODE 0    all four on bursts   26,825,259 / 27,114             FAIL
   BLOCK_MODE 3    all four on bursts   26,825,259 / 27,114             FAIL
   BLOCK_MODE 1    long to long         2,679.6 / 407.2                 pass
   BLOCK_MODE 2    short to short       26,825,259 / 27,114             FAIL
   damage          all four             11,737, 2,827 and 122 samples   pass
                                        over the bound
   ==============  ===================  ==============================  ======

Not checked yet: the check on the model with the block-switched pair.

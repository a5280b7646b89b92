============
Release 1.1
============

Release 1.1 is the commit that adds this record, tagged ``v1.1``. It changes
the bench, the target check and the records, not the RTL or the flow, so its
layouts are those of release 1.0 (partition R4, chip R7). A clean checkout
rebuilt them with ``make signoff`` and gave the same figures.

What changed
============

* The resets run releases ``rst_n``, ``CTRL.ENC_RST`` and both soft resets in
  each order of release, each followed by a frame sync in a slot other than
  0 of the old framing, and the tdm run does the same after
  ``CTRL.TDM_RST`` (tb/README.rst). The chip passes them all.
* Each surviving mutant's proof was repeated alone without sign-off's 20 s
  limit, and the traces found were read back to the pins
  (runs/mutants.rst). The mutants row in signoff/pending now gives each
  survivor's argument with its proof outcome. ``patience`` was tried and
  does not reach the proof's limit, so the configuration does not set it.
* The target check judges the starting utilization as a target of 52%
  within 2 points and reports today's 46.9% as a listed miss with its reason.
  It was seen failing on a targets file without the listing (TARGETS FAIL,
  47 passed, 1 failed) and on one whose start of 47% makes the listing stale
  (2 failed), and CI passes with the miss listed (TARGETS OPEN, exit 0).
* runs/signoff-aenc-3.rst now names the real worst setup path of S7, and
  runs/clocks.rst gives the skew of ``clk`` (0.432 ns) with its cause.

Verdicts
========

.. table:: Sign-off runs of release 1.1

   =====  ======================================  ======================================
   level  whole run (``make signoff``, clean)     ``signoff run --release``
   =====  ======================================  ======================================
   quant  S12: SIGNOFF PASS, 28 passed            S10: SIGNOFF PASS, 29 passed
   aenc   S13: SIGNOFF OPEN, 27 passed,           S11: SIGNOFF FAIL, 28 passed, failed:
          open: mutants, rtl, routing             mutants, rtl, routing
   =====  ======================================  ======================================

S10 and S11 ran in the working tree on the layouts of release 1.0, with the
bench of this release (``signoff run signoff/LEVEL.toml --release -j 6`` and
``-j 8``, 818 s and 3,307 s). The partition passes with the release bars. The
chip cannot pass while its three rows stand, and it fails on exactly those
checks; every other check passes, the record included (18 of 18), so the
figures are within 2% of runs/signoff.csv. Both ``tool:`` rows were tried
again in S11 and still fail the same way: the routing check lists the 32 bond
pads' TopMetal2 pins, and the rtl check the 57 registers of ``u_mask``.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1987 s
   FAIL  rtl          5 of 6 items passed, 2051 s
   FAIL  mutants      1 of 2 items passed, 2485 s
   PASS  drc          3 of 3 items passed, 3301 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aenc (not signed off): 28 passed; failed: mutants, rtl,
         routing; not applicable: frozen, rebuilt, faults

``make signoff`` ran from a clean clone of commit 7e6fa90, with the build
folder empty and an empty HOME, as a new user would run it. It took 5,332 s
(89 minutes) and ended with exit 0. Its flow rebuilt both levels from the
RTL, then ran the partition's and the chip's whole sign-off (S12 and S13, at
6 cores) and the project's own checks on the final layouts:

.. table:: ``make signoff`` from a clean checkout

   ============================  ==================================================
   step                          result
   ============================  ==================================================
   quant, whole run (S12)        SIGNOFF PASS, 28 passed; setup +1.281 ns, hold
                                 +0.128 ns, 4.27 mW
   aenc, whole run (S13)         SIGNOFF OPEN, 27 passed, open: mutants, rtl,
                                 routing; setup +1.218 ns, hold +0.072 ns,
                                 26.3 mW, die 9,302,500 um2, record 18 of 18
   reset from an unknown state   pass on both routed netlists, 2,125 ``clk`` edges
                                 without an unknown output
   scan shift                    pass, 4 chains of 1,709 to 1,710, 6,839 in all
   target check                  quant PASS; aenc OPEN, 47 passed and the listed
                                 utilization miss
   flat timing, IR split, bus    pass; flat setup +1.221 ns, hold +0.072 ns
   plan
   ============================  ==================================================

Every figure equals S7's and S5's, and the record check (within 2% of
runs/signoff.csv) passes at both levels, so the layouts of release 1.0
rebuild unchanged. The lock check, which compares the limits with their
locked originals, has nothing to compare in a clone that stands alone; S10
and S11 in the working tree pass it.

CI (.ci/run, which runs ``make test``) was rehearsed from another clean clone
of 7e6fa90 with an empty HOME: 11 of 11 steps passed in 1,815 s.

Open
====

The chip is not signed off. Its rows in signoff/pending:

* ``aenc:mutants:all``: 24 of 30 caught against 26. Four proofs stay
  undecided and two find traces that need the window's handshake reset
  without the receiver's, which the chip's reset logic does not allow.
  Mutant 12 moves a burst's start by 8 to 12 cycles, at a time that the
  specification does not fix.
* ``aenc:rtl:registers`` (``tool:``): the check pairs ``u_mask``'s unpacked
  ``steady_q`` flags by bit in reverse; the project's equivalence check stands
  in.
* ``aenc:routing:top_layer`` (``tool:``): the check counts the bond pads'
  TopMetal2 pins as signal wiring.

Not met without a row: utilization 46.9% against the starting 52% (a listed
miss of the target check); skew of ``clk`` 0.432 ns (runs/clocks.rst); the
bench's 41 s of CPU in S11 against sign-off's 40 s aim. The next layout
release is to recover the area at 52%, and the worst setup path and the
skew are listed for it in runs/signoff-aenc-3.rst and runs/clocks.rst.

====================================
Release 1.5: the ECO in its own form
====================================

Release 1.5 had changed rtl/ and the cases in place and laid out the chip
from a committed copy of release 1.4's synthesized netlist. CI therefore
placed and checked that netlist, never the present RTL: a chip RTL change
that did not synthesize, place or scan still passed every chip step of
``make test``.

The tree now holds the frozen design of release 1.4 (RTL, cases, bench,
model and chip scripts as they were at v1.4), and the short fold is
eco/short_fold.patch, which make applies to a copy (doc/plan.rst, Changes
after sign-off). The ECO is the level ``aenc_eco``, with its own sign-off
configuration signoff/aenc_eco.toml and its own entry in the target check.

Rebuilt layouts
===============

``make LEVEL=aenc final`` synthesizes the frozen RTL. The netlist equals the
one that was committed, byte for byte, and the layout is R11 again.
``make LEVEL=aenc_eco final patch_changes`` then patches R11's eco-stage
database with the patched RTL's synthesis, and the layout is R17 again.

.. table:: DEFs against the records (sha256, first eight digits)

   =====================  ==========  ==========  ========
   file                   record      rebuilt     same
   =====================  ==========  ==========  ========
   R11 placement          8d7eb36c    8d7eb36c    yes
   R11 eco.def            4aba8852    4aba8852    yes
   R11 final.def          4165db17    4165db17    yes
   R17 final.def          e558aeca    e558aeca    yes
   =====================  ==========  ==========  ========

The patch report is the same as before: 112 registers, 1,147 cells added,
742 removed, none moved, 325 nets with new pins, 186 more rerouted, die,
pins, supply wiring, macros and pads unchanged. scripts/frozen_except.py
--check finds signoff/aenc_eco.frozen.toml equal to what the patch gives. The
GDS files differ from the recorded ones only because the stream writer
stamps the time; the DEFs are the comparison. Each level took about 13.5
minutes on four threads, the partition 2.3 minutes.

Equivalence of CI's chip placement
==================================

CI now runs ``make LEVEL=aenc_eco ci``: the patched RTL's synthesis placed
through the frozen floorplan scripts (P13), the flow's checks, and
equivalence of the placed netlist with the patched RTL.

The first try failed on every scan flip-flop (4,164 points). ``scan_en``
reaches the scan multiplexers through its input pad, which the check reads
as a box, so the constant on the port stopped at the pad, and the stitched
chains drive the partition's scan inputs where the RTL has the pads. The
same failure came on the frozen design's own placed netlist against its own
RTL. tools/eqcheck.sh now holds named box pins in both designs
(``EQ_TIED_OUTPUTS = u_pad_scan_en/p2c=1'b0``,
``EQ_HELD_PINS = u_core.u_quant/scan_in=4'b0000``, with the reason in
flow/aenc_eco/config.mk); an entry that names no instance or pin fails.
With them the frozen design's placement is proved equal to its own RTL
(EQUIVALENT, exit 0).

.. table:: Equivalence of a chip placement with the present (patched) RTL

   =========================================  ===================================
   placed netlist                             verdict
   =========================================  ===================================
   CI's placement before (the tree at         NOT-EQUIVALENT, then with the held
   4a94ab9: release 1.4's netlist)            pins INCONCLUSIVE (exit 2): 100
                                              points differ, suspects
                                              ``u_core.u_xform.rd_pair_q[5]``,
                                              ``[6]`` and the fold's gates
   CI's placement now (P13, the patched       EQUIVALENT (exit 0), mode replace,
   RTL's synthesis)                           39 boxes compared at their pins
   =========================================  ===================================

Only exit 0 passes, so the step fails before and passes after.

Target check of CI's placement
==============================

The patched RTL's synthesis takes 383,310 um2 against the frozen design's
380,734 (the fold's two sums), and P13 places 57.4% of the free core against
the 57% target (R11's placement: 56.8%). R17 takes 61.1% against the 61%
allowed once routed (R11: 60.6%). Every other item passes (50 of 51). The
item stands in signoff/pending as ``targets/aenc_eco/utilization/placed``,
so the check ends ``TARGETS OPEN``.

.. table:: P13 against R11's placement (slow corner, before the clock tree)

   ================  ==========  ==========
   figure            R11         P13
   ================  ==========  ==========
   setup WNS         +1.169 ns   +1.301 ns
   hold WNS          -0.629 ns   -0.693 ns
   cells             28,483      28,999
   cell area         478,374     482,866
   ================  ==========  ==========

CI's other chip steps on P13 passed by hand before the landing: early
sign-off (SIGNOFF PARTIAL, 4 passed), scan shift and scan reset through the
four chains of 1,715, 1,715, 1,715 and 1,714 flip-flops, the model's checks
and reconstruction (8 of 8), the rules bench (six runs, 70.0 s) and the
four-state reset of the patched RTL.

CI and make signoff
===================

CI from a clean clone of ac3f70e with an empty HOME (``.ci/run``), beside a
``make signoff`` on the same machine, so its time is longer than alone:

.. code-block:: text

   SIGNOFF PARTIAL aenc_eco (not signed off): 3 passed; open: mutants; ...
   total 48.5 s, 0 failed                                  (rules bench, patched copy)
   reset-x: pass, reset released at 0.412 us, 2125 clk edges ...
   [eqcheck] Verdict: EQUIVALENT (exit 0) ... mode replace ...   (chip placement P13)
   SIGNOFF PARTIAL aenc_eco (not signed off): 3 passed; not applicable: lock, placement; ...   (early)
   50 passed, 0 failed, 1 open
   TARGETS OPEN aenc_eco
   scan-shift: pass, 4 chains of 1714 to 1715 flip-flops, 6859 in all, 2.0 s
   scan-reset: pass, 6859 flip-flops in 4 chains at their reset values, ...
   ci: took 2796 s
   ci: 13 passed, 0 failed

``make signoff`` from a clean clone of ac3f70e with an empty HOME rebuilt
R8 (final.def 96f05f7b), R11 (eco.def 4aba8852, final.def 4165db17) and R17
(final.def e558aeca) byte for byte. Equivalence passed on the patched RTL's
synthesized and placed netlists, and reset from an unknown state, scan shift
and scan reset passed on R17's netlist. The target check gave
``TARGETS PASS quant`` and ``TARGETS OPEN aenc_eco`` (the utilization row).

S45, the partition's whole sign-off, passed (28 passed). S46, the ECO's
configuration on the rebuilt R17, failed only on its record, since
runs/signoff.csv had no row for the new configuration's name, and was open
on the three pending rows:

.. code-block:: text

   OPEN  routing      5 of 6 items passed
   OPEN  rtl          5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  drc          3 of 3 items passed
   PASS  lvs          29 of 29 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for aenc_eco: run once with --record, and commit it
   SIGNOFF FAIL aenc_eco (not signed off): 27 passed; failed: record; open: mutants, rtl, routing

Its figures are S44's: setup +0.510 ns (slow), hold +0.113 ns (fast),
power 24.97 mW, drop 0.350% VDD and 0.232% VSS, 23 of 30 mutants with the
same survivors. The partition's flat timing over both levels gave setup
+0.510 ns and hold +0.113 ns, and the IR split passed. The bus plan then
refused the chip's run because it reads two DEF files (the frozen start and
the final layout); scripts/bus_plan.py now takes the run's final DEF and
still fails on another layout. make signoff took 6,653 s (111 minutes), beside
CI for its first 47, and failed on the
chip's sign-off run and the bus plan.

Record and release run
======================

The new configuration's figures went into runs/signoff.csv with
``--record`` (S47: bench, size, placement, routing, power, slack and sdc;
S48: constrained and exceptions), the same values as the chip's rows. A
release run in the working tree (S49) was stopped after LVS reported
``inside/aenc_quant: nothing shows that this macro is clean``: that tree's
partition GDS is a rebuild of R8 with other time stamps, not the file that
S45 signed off. S50 ran in the clean clone of make signoff, with the lock:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   FAIL  routing      5 of 6 items passed      (top_layer, pending tool: row)
   FAIL  rtl          5 of 6 items passed      (registers, pending tool: row)
   FAIL  mutants      1 of 2 items passed      (23 of 30, pending row)
   SIGNOFF FAIL aenc_eco (not signed off): 29 passed; failed: mutants, rtl, routing

A release run fails where anything is open, so S50 fails only on the three
pending rows; it took 52 minutes alone.

Integration and hand-off
========================

``make integ`` on S50 and S45 passed (flat timing setup +0.510 ns, hold
+0.113 ns; IR split within every share) and rewrote doc/bus_plan.rst. The
first ``make handoff`` failed in its turnaround run: it simulated R17's
netlist with the tree's bench and cases, which are the frozen design's, and
block 0 differed on every channel. scripts/turnaround.py now takes the
patched copy (``--sources``), and the workload on both routed netlists then
passed: 8 cycles of turnaround and 13,376 a channel-block, as the RTL and
both gate-level runs give. The hand-off holds 27 files; its one failure is
the chip's verdict (runs/handoff.txt).

CI of e5519cb from a clean clone with an empty HOME:
13 of 13 steps in 2,304 s, beside the hand-off runs.


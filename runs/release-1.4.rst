============
Release 1.4
============

Release 1.4 restores the chip's setup margin by design, at release 1.2's
die, outline, partition and speed. The resets of ``clk`` leave their
synchronizer through a stage in each region of the floorplan, the SPI
register read has a whole ``clk`` cycle for its mux, and the output port has
a reset stage beside it. The partition is unchanged (R8).

Reasons
=======

The RTL changes rest on the run records of S26 and S28 (runs/rtl_freeze.rst)
and on the reset table of R10 (runs/resets.rst): one register drove the
encoder reset of 3,499 registers through up to 58 repair buffers, the worst
recovery path (+0.104 ns) ran from the south corridor to the north band, and
the worst data path (+0.200 ns) crossed the die through the register read
mux inside a one-period bound.

Design
======

doc/plan.rst (Resets) gives the stages and their places, and
doc/design_review.rst (R24 to R27) the review of the change by a reader who
had no part in it. In short:

* 16 stages (two for the synchronized reset, thirteen for the encoder reset,
  one for the slot link), each a kept kit flip-flop and a test-mode bypass
  mux, placed by the floorplan script in the region of its registers; the
  partition's stage stands beside its ``rst_n`` pin.
* Before the first repair each group of a stage's loads in another region
  gets a buffer at its centre (flow/aenc/reset_hubs.tcl).
* The SPI read takes a four-bit register index on the read pulse and muxes in
  the next cycle.
* The encoder stages release in the same cycle as release 1.3's single
  register. The stages of the synchronized reset add one ``clk`` cycle, so
  ``out_clk`` starts one period later after ``rst_n``; no pin rule fixes
  that cycle.

The locked bench passes unchanged on every RTL step (tb/run_bench.sh and
sign-off's bench).

Layout
======

Twenty-two trial layouts led to R11 (runs/resets.rst). Three things decided
them: the data slew limit of 1.263 ns did not route in the junction of the
west channel and the west corridor with any placement tried, so it is out of
both modes; ``cut_rows`` had kept every row of a FIRM stage under the
macros, which put Metal1 rails across four SRAMs; and the results turn on
small changes, so G22 differs from the failing G21 only in the placement
density (0.71 for 0.70).

Figures
=======

.. table:: Worst slack of each path group, before (S26, R10) and after (S30, R11), ns

   ======  ============  ===============  ===============  ==============  ==============
   mode    path group    setup slow, S26  setup slow, S30  hold any, S26   hold any, S30
   ======  ============  ===============  ===============  ==============  ==============
   func    asynchronous  +0.104           +2.257           +0.317          +0.255
   func    clk           +0.838           +1.169           +0.112          +0.113
   func    out_clk       +5.985           +5.458           +0.887          +0.873
   func    path          +0.200           +0.611           -               -
   func    spi_sclk      +1.742           +2.942           +0.186          +0.172
   func    tdm_bclk      +36.080          +36.016          +0.159          +0.165
   shift   asynchronous  +27.497          +25.233          +0.042          +0.520
   shift   clk           +26.284          +24.195          +0.112          +0.113
   ======  ============  ===============  ===============  ==============  ==============

``scripts/group_slack.py`` read these from the runs' timing reports (setup at
the slow corner, hold the worst of the three corners). Every path group of
both modes has at least +0.5 ns of setup at the slow corner, the bar of this
release; the least is the path delay group at +0.611 ns, the bound of one
period from ``rst_n`` to the bypass mux of ``u_enc_cap0`` in the north-west,
which carries ``rst_n`` in test mode. Hold is positive at every corner.

.. table:: Release 1.4 against release 1.3 (chip)

   ==============================  ===================  ===================
   figure                          R10 (S26, S28)       R11 (S30)
   ==============================  ===================  ===================
   worst recovery (reset table)    +0.125 ns, 58        +2.258 ns, 41
                                   buffers              buffers
   data nets above 1.263 ns        375, worst 2.437 ns  254, worst 2.328 ns
   clk spread, slow corner         0.399 ns             0.351 ns
   (``make clocks``)
   hold cells                      919                  994
   flat timing, setup / hold       +0.126 / +0.112 ns   +0.610 / +0.113 ns
   IR drop VDD / VSS               0.340% / 0.228%      0.349% / 0.227%
   power, workload                 25.0 mW              24.9 mW
   cells placed (sign-off)         31,090               30,947
   wire                            2,818,373 um         2,777,409 um
   bench processor time            39.8 s (S26)         47.5 s
   coverage, lines / branches      98.9% / 98.7%        98.9% / 98.7%
   chip mutants, all / control     25 / 18 of 30 / 20   23 / 18 of 30 / 20
   partition mutants               96.7%                96.7% (S29)
   ==============================  ===================  ===================

The hold cells rise by 75, 71 of them in chains of hold cells (510 against
439), which lead mostly to the SRAMs' inputs. The die (3,090 x 2,995 um), the
core, the partition's outline and the utilization at the first synthesis
(51.4%) are release 1.2's. Counted as the target check counts them, the
cells take 56.8% placed and 60.6% routed, against R10's 56.7% and 60.5%
and the check's 57% and 61%. The loop turnaround is 8 and
the worst channel-block 13,376 cycles on the RTL bench (S30) and on both
routed netlists (``make turnaround``). Scan shift passes through four chains of
1,714 to 1,715 flip-flops on the routed netlists, and the reset from an
unknown state passes on them.


Verdicts
========

.. table:: Sign-off runs of release 1.4

   =====  ==========================================  ======================================
   level  whole run (``make signoff``, clean)         ``signoff run --release``
   =====  ==========================================  ======================================
   quant  S29: SIGNOFF PASS, 28 passed                S31: SIGNOFF PASS, 29 passed
   aenc   S30: SIGNOFF FAIL, 26 passed; failed:       S32: SIGNOFF FAIL, 28 passed; failed:
          record; open: mutants, rtl, routing         mutants, rtl, routing, each a pending
                                                      row
   =====  ==========================================  ======================================

``make signoff`` from a clean clone of commit b0f1cad with an empty HOME and
an empty build folder took 5,357 s (89 minutes) and ended with exit 2. Its
DEFs are G22's byte for byte (R11 final.def 4165db17..., R8 final.def
96f05f7b...). S30 failed only on its record check, since runs/signoff.csv
still held release 1.3's figures: setup +0.611 against +0.104 ns and 572
excepted endpoints against 596. A run of the slack and exceptions checks
with ``--record`` wrote the new figures, and the release runs pass the
record check. Because ``make signoff`` stops at the failed run, its own
checks after it were run on their own on the same build, and all passed:
reset from an unknown state, scan shift (4 chains of 1,714 to 1,715), the
target check (``TARGETS PASS`` at both levels), flat timing (setup +0.610 ns,
hold +0.113 ns), the IR split (chip 0.349% VDD, 0.227% VSS) and the bus plan.

The release runs ran in the working tree, so that the lock check compares
the limits with their locked originals (3 of 3 passed), at commit f65d2c5,
whose layout inputs are b0f1cad's: S32 in the default folder with S29 in the
partition's default folder, and S31 in a folder of its own beside it. The
two ``tool:`` rows were tried again in S30 and S32 with signoff 1.6d and fail
as before. S32 gives the same path groups as S30 (scripts/group_slack.py).
The bench took 47.5 s of processor time in S30 and 42.3 s in S32.

CI (.ci/run, ``make test``) passed from a clean clone of commit b0f1cad with
an empty HOME: 12 of 12 steps in 2,640 s, with ``make signoff`` running
beside it, and again from a clean clone of commit 14e1f19, whose later
commits up to the tag change only records and documents: 12 of 12 in
2,198 s. ``make handoff`` from S32 and S31 builds the hand-off views,
each checked against its run (runs/handoff.txt), and ``make turnaround``
measures 8 cycles and 13,376 cycles on both routed netlists.

Excerpt
=======

S32, ``signoff run signoff/aenc.toml --release -j 6`` (signoff 1.6d), the
check lines and the verdict:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  crossings    12 of 12 items passed, 167 s
   PASS  antenna      1 of 1 items passed, 312 s
   PASS  bench        11 of 11 items passed, 1077 s
   PASS  grid         11 of 11 items passed, 1077 s
   PASS  parasitics   3 of 3 items passed, 1392 s
   PASS  corners      12 of 12 items passed, 1438 s
   PASS  electrical   19 of 19 items passed, 1439 s
   PASS  constrained  19 of 19 items passed, 1440 s
   PASS  clocks       16 of 16 items passed, 1440 s
   PASS  slack        48 of 48 items passed, 1440 s
   PASS  sdc          24 of 24 items passed, 1440 s
   PASS  exceptions   3 of 3 items passed, 1441 s
   PASS  power        5 of 5 items passed, 1798 s
   PASS  coverage     3 of 3 items passed, 1815 s
   FAIL  routing      5 of 6 items passed, 1818 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  lvs          29 of 29 items passed, 2082 s
   PASS  gatesim      12 of 12 items passed, 2094 s
   PASS  macros       23 of 23 items passed, 2108 s
   FAIL  rtl          5 of 6 items passed, 2114 s
   FAIL  mutants      1 of 2 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 2956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aenc (not signed off): 28 passed; failed: mutants, rtl, routing; not applicable: frozen, rebuilt, faults

Not met
=======

* The data slew limit of 1.263 ns: in both modes and the repairs it left the
  junction of the west channel and the west corridor unroutable in every
  trial (G4 to G7, G12, G17), so the constraints keep the cells' own limits
  on data nets. R11 has 254 data nets above 1.263 ns, worst 2.328 ns, against
  R10's 375 and 2.437 ns (sign-off's parasitics, runs/slews.txt).
* No reset net crossing a region through a repeater chain: the capture and
  control stages reach their loads through 5 to 7 repeaters, the larger
  stages through 33 to 40 (runs/resets.rst).
* The clk spread: 0.351 ns at the slow corner against 0.20 ns, so
  ``make clocks`` fails on R11. The east region was not split into trees of
  its own; a bound on the buffers' spans and a balance on global-route
  arrivals were tried and dropped (runs/clocks.rst).
* The chip's mutants: 23 of 30 against 26 (runs/mutants.rst); the count
  falls by two through a proof that S30 did not finish and one new mutant on
  the stages' test-mode path, which the locked bench cannot reach.
* The bench's processor time: 47.5 s in S30 against the 40 s aim.
* The one-cycle encoder reset that test mode gives is released through
  fourteen bypass muxes that no timing mode checks (doc/design_review.rst,
  R26).

============
Release 1.3
============

Release 1.3 is test work on the design of release 1.2. The RTL, the
constraints and the flow are those of v1.2, so the layouts are too (partition
R8, chip R10). The bench gains the rules of the memories and unit ports, a
test for mutant 15 and a faster testbench, and the records of v1.2 were
remade from the runs that they name.

The layouts of a clean build
============================

A clean build of commit cb3d2f0 and the builds of ``make signoff`` from clean
checkouts of commits 730f7dc and 2966b9d each gave the same DEFs as R8 and
R10, byte for byte. Their GDS files differ from R8's and R10's only in the dates that
the writer stamps on the library and on every cell, which
``scripts/gds_same.py`` skips and nothing else.

.. table:: Clean builds against R8 and R10

   =====  ==========  ===========================  =============================================
   level  file        sha256 (R8, R10)             clean build
   =====  ==========  ===========================  =============================================
   quant  place.def   579bbafc...                  same
   quant  final.def   96f05f7b...                  same
   quant  final.gds   d28263d8...                  2,093,073 records equal, 236 differ in dates
   aenc   place.def   f04bbbb6...                  same
   aenc   final.def   5afb30a8...                  same
   aenc   final.gds   94153b81...                  10,786,162 records equal, 452 differ in dates
   =====  ==========  ===========================  =============================================

The release runs S25 and S26 judged the build folder's final.gds files,
whose hashes are R8's and R10's (runs/run_keys.csv).

Records remade
==============

``make LEVEL=<level> records`` writes the pictures and worst-path excerpts
in runs/ with scripts/run_records.py, which refuses a DEF or report that is
not the named run's by its sha256 in runs/run_keys.csv, and names the run
and commit in the picture's caption and the excerpt's first line. It was
seen refusing a DEF of the other level, a changed DEF, a stamp made from
another DEF, an unknown run and S21's report given as S22's. The pictures
and excerpts now come from R10, R8, S22 and S21. S26 and S25 give the same
worst paths as S22 and S21.

Every figure of the README, runs/release-1.2.rst and doc/ was read again
against its run. Ten did not match and were mended:

* the core outline of 2,414.40 x 2,317.14 um is R10's floorplan, while
  sign-off gives the box of the rows, 2,414.40 x 1,666.98 um (S22);
* the ECO takes 2 of the flow's 918 hold cells out and adds 3, 919 in all;
* the east clock region arrives 0.12 to 0.21 ns before the others, not 0.15;
* the SPI request path's slews reach 2.2 ns (S22's setup report);
* ``make test`` takes about half an hour and ``make signoff`` about 75
  minutes;
* R17's partition area is R8's 409,986 um2 (52.9%).

The figures of S17, S18, R7 and S13 rest on their records alone, since their
output folders are gone.

Mutants
=======

.. table:: Chip mutants by release run

   ======================  ===========  ===========
   figure                  S22          S26
   ======================  ===========  ===========
   all draw (bar 26)       24 of 30     25 of 30
   control draw (bar 14)   18 of 20     18 of 20
   partition (bar 85%)     96.7% (S21)  96.7% (S25)
   ======================  ===========  ===========

This was the third attempt at the bar. Mutant 15 is caught by a new end of
the steady run, a one-cycle encoder reset from test mode right after a
burst's last nibble, after which the mutant raises ``BLOCK`` and leaves
``BUSY`` set. Mutant 5 cannot reach a port, and a k-induction proof on a
miter of two loop controllers shows it (runs/mutant5/prove.sh). Mutants 12
and 13 are caught by the new port rules on the RTL, but sign-off's mutants
run on a flattened netlist that has no unit ports, and neither changes an
SRAM access that a memory rule could see. Mutants 10 and 22 still need the
window's handshake reset without the receiver's. runs/mutants.rst has each
outcome and what was tried, and the row stays in signoff/pending.

Bench
=====

* Memory rules at all twelve SRAMs and the spectrum credit and band energy
  rules, each written first in doc/plan.rst. Each was seen failing once, on
  a mutant or on an RTL copy with one defect (tb/rule_faults.sh). Sign-off's
  design check fails a bench that reaches inside the design, so the rules run
  in ``tb/run_bench.sh`` and in CI's new step ``rules``, not in sign-off's
  bench.
* The steady run ends with the one-cycle encoder reset from test mode.
* The testbench's waits share a few triggers and no process follows the fall
  of ``out_clk``, with the same stimulus and the same events at every pin.
* doc/interface.rst gives the encoder's latency from a block's last sample to
  its burst, derived from the plan's cycles, with the reason that the bench
  does not check it to the cycle.

.. table:: Bench in sign-off

   ====================  ======  ======  ======
   figure                S22     S26     S28
   ====================  ======  ======  ======
   CPU of the six runs   47.6 s  39.8 s  47.0 s
   line coverage         98.9%   98.9%   98.9%
   branch coverage       98.7%   98.7%   98.7%
   ====================  ======  ======  ======

The CPU figure moves from run to run on the same bench (tb/README.rst,
Simulation cost): S26 met the 40 s aim by 0.2 s, and S28, with no other job
on the machine either, read 47.0 s, half of the rise in the resets run
alone. The aim is not reliably met, and stays open.

Verdicts
========

.. table:: Sign-off runs of release 1.3

   =====  ======================================  ======================================
   level  whole run (``make signoff``, clean)     ``signoff run --release``
   =====  ======================================  ======================================
   quant  S27: SIGNOFF PASS, 28 passed            S25: SIGNOFF PASS, 29 passed
          (S23: PASS)
   aenc   S28: SIGNOFF OPEN, 27 passed, open:     S26: SIGNOFF FAIL, 28 passed; failed:
          mutants, rtl, routing (S24: stopped,    mutants, rtl, routing
          design fails on the bench's binds)
   =====  ======================================  ======================================

S24, the chip's whole run in ``make signoff`` from a clean checkout of
commit 730f7dc, failed sign-off's design check (``bench/inside``, the 11
binds of the rules file), which CI showed at the same time, so it was
stopped. The rules file then left design.json's bench (commit 2966b9d). The
release runs ran in the default folders, the partition first: S25 at commit
730f7dc, whose partition inputs equal 2966b9d's (the partition's bench never
listed the rules file), and S26 at 2966b9d.

``make signoff`` from a clean clone of commit 2966b9d with an empty HOME and
an empty build folder took 4,743 s (79 minutes) and ended with exit 0. It
ran S27 and S28 and its own checks on the final layouts, which all passed:
reset from an unknown state, scan shift (4 chains of 1,709 to 1,710), the
target check (quant 26 and aenc 51 passed, TARGETS PASS), flat timing (setup
+0.126 ns, hold +0.112 ns), the IR split and the bus plan. S28 gives the
same slack, power and IR drop as S26. Its bus plan is labelled with the
default runs of integ.mk (S18, S17), which judged the same layouts.

The two ``tool:`` rows were tried again in S26 and S28 with signoff 1.6d and fail
as before: rtl reports the same 57 u_mask registers, routing the same 32
bond pad pins on TopMetal2.

.. table:: S26 against S22 (chip)

   ====================  ======================================  ===========
   figure                S26                                     S22
   ====================  ======================================  ===========
   checks passed         28                                      28
   failed                mutants, rtl, routing, each a            the same
                         pending row
   setup, slow           +0.104 ns (recovery, func)              +0.104 ns
   hold, fast            +0.042 ns (shift)                       +0.042 ns
   power, workload       25.0 mW                                 25.0 mW
   IR drop               0.340%                                  0.340%
   DRC, LVS              pass                                    pass
   ====================  ======================================  ===========

The kit's antenna deck with the diode credit removed, run by hand on R10's
GDS as sign-off's antenna check does not read the partition's edge, found
no violation (0 items, about 45 minutes). The deck was made at run time from
the kit's own antenna.drc with three substitutions and is not kept here.

CI (.ci/run, ``make test``) passed from a clean clone of commit 2966b9d with
an empty HOME: 12 of 12 steps, among them the new step ``rules``, in 2,237 s,
with S26 and ``make signoff`` running beside it. The same rehearsal of 730f7dc
failed one step, the chip's design check on the rules file's binds.

Excerpt
=======

S26, ``signoff run signoff/aenc.toml --release -j 6`` (signoff 1.6d), the
check lines and the verdict:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  placement    3 of 3 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  grid         11 of 11 items passed, 725 s
   PASS  bench        11 of 11 items passed, 1187 s
   PASS  antenna      1 of 1 items passed, 1208 s
   PASS  parasitics   3 of 3 items passed, 1418 s
   PASS  electrical   19 of 19 items passed, 1420 s
   PASS  corners      12 of 12 items passed, 1420 s
   PASS  crossings    12 of 12 items passed, 1420 s
   PASS  slack        48 of 48 items passed, 1421 s
   PASS  power        5 of 5 items passed, 1544 s
   PASS  coverage     3 of 3 items passed, 1619 s
   FAIL  routing      5 of 6 items passed, 1622 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 105.000 1277.000 um, err on TopMet ...
   PASS  constrained  19 of 19 items passed, 1635 s
   PASS  clocks       16 of 16 items passed, 1635 s
   PASS  sdc          24 of 24 items passed, 1636 s
   PASS  exceptions   3 of 3 items passed, 1636 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  gatesim      12 of 12 items passed, 1778 s
   PASS  macros       23 of 23 items passed, 1780 s
   FAIL  rtl          5 of 6 items passed, 1791 s
           fail registers: 57 of 4184 registers' next states differ from the RTL: u_core.u_mask.s1_mask ...
   PASS  lvs          29 of 29 items passed, 1993 s
   FAIL  mutants      1 of 2 items passed, 2264 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see ...
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aenc (not signed off): 28 passed; failed: mutants, rtl, routing; not applicable: frozen, rebuilt, faults

S25, ``signoff run signoff/quant.toml --release -j 6``, the verdict:

::

   SIGNOFF PASS quant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Open
====

* ``aenc:mutants:all``, 25 of 30 against 26, after three attempts.
* ``aenc:rtl:registers`` and ``aenc:routing:top_layer`` (``tool:``), as in
  release 1.2.
* Skew of ``clk`` 0.399 ns against 0.20 ns (runs/clocks.rst), and setup margin
  at the chip of +0.104 ns, as in release 1.2.
* The bench's 40 s aim: 39.8 s in S26 but 47.0 s in S28 on the same bench.

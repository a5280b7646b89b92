============
Release 1.2
============

Release 1.2 recovers the chip's area at the specification's starting
utilization of 52% (doc/plan.rst, Floorplan). Function, RTL and bench are
those of release 1.1. Layouts: partition R8, chip R10 (arrangement F5,
runs/floorplan.rst).

What changed
============

.. table:: Release 1.2 against release 1.1 (chip)

   ===============================  ======================  ======================  =========
   figure                           v1.1 (S13)              v1.2 (S18)              run
   ===============================  ======================  ======================  =========
   die                              3,050 x 3,050 um        3,090 x 2,995 um        S18
                                    (9,302,500 um2)         (9,254,550 um2)
   utilization at first synthesis   46.9%                   51.4%                   targets
   partition outline                625.44 x 952.56 um      665.28 x 895.86 um      S17
   worst setup slack, slow          +1.218 ns               +0.104 ns               S18
   worst hold slack, fast           +0.072 ns               +0.042 ns               S18
   hold cells                       947                     916 + 3 (ECO)           R10
   skew of clk, slow (make clocks)  0.432 ns                0.399 ns                R10
   power, workload                  26.3 mW                 25.0 mW                 S18
   cells / cell area                30,815 / 505,621 um2    31,090 / 504,971 um2    R10
   ===============================  ======================  ======================  =========

* Floorplan: five arrangements F1 to F5 placed and globally routed from one
  netlist; F5 is kept (runs/floorplan.rst, drawing runs/floorplan_aenc.png).
  The partition was re-outlined and signed off again in full (S14 after the
  record fix, S16, S17, S19).
* Constraints: a maximum transition of 1.0 ns on clk's clock paths in both
  modes. On data paths the limit strung repeaters along the reset nets and
  recovery missed by 0.8 to 10.9 ns (runs/floorplan.rst), so it stays off
  them, with that reason in the SDC.
* ECO: chains of repair buffers thinned (148 out, 52 kept), 3 delay cells for
  hold, antenna repair within 30% of the limits (1 diode on R10).
* The clock trunk was tried and dropped; the stock tree stands
  (runs/clocks.rst).
* Fill: a part drops the fill cells that its tiles never placed, so that any
  thread count merges into one top cell.

Cost of the shrink: setup at the chip falls from +1.218 to +0.104 ns. The
worst setup path in S18 is the recovery of u_core.u_window.odd_sample_q[0]
from the encoder reset, and the worst data path the SPI request
u_spi.req_addr_q[11] to rd_hold_q[20], which crosses the die with slews of up
to 2.2 ns. Hold falls from +0.072 to +0.042 ns (shift mode, fast corner).

Verdicts
========

.. table:: Sign-off runs of release 1.2

   =====  =====================================  ======================================
   level  whole run (``make signoff``, clean)    ``signoff run --release``
   =====  =====================================  ======================================
   quant  S17: SIGNOFF PASS, 28 passed           S21: SIGNOFF PASS, 29 passed
                                                 (S16, S19: PASS)
   aenc   S18: SIGNOFF OPEN, 27 passed, open:    S22: SIGNOFF FAIL, 28 passed; failed:
          mutants, rtl, routing                  mutants, rtl, routing
                                                 (S20: not valid, below)
   =====  =====================================  ======================================

``make signoff`` ran from a clean clone of commit 2d87864 with an empty HOME
and an empty build folder: 4,409 s (73 minutes), exit 0. Its own checks on the
final layouts all passed: reset from an unknown state, scan shift (4 chains,
1,709 to 1,710), target check (quant 26 passed, aenc 51 passed, TARGETS PASS,
utilization within one point of 52%), flat timing, IR split and bus plan
(doc/bus_plan.rst, regenerated from S17 and S18).

S20 is not a valid release verdict for the chip. S19 was given its own output
folder, so S20 found no run of the partition in the partition's default
folder: levels fails ("no run of its own has judged this GDS"), lvs errs on
the partition as an unsigned macro, drc then reads the partition's Metal1
pins as off grid, and the record's power leaves out the partition's 4.28 mW
(20.7 against 25.0 mW). The four other failures are the three rows that
stand.

S21 and S22 repeat both --release runs in the default folders, in that
order, with signoff 1.6d on the layouts that commit 2d87864 builds (the same
GDS hashes as S17 and S18's clean build: chip 94153b81..., partition
d28263d8...). S22 is the chip's release verdict.

.. table:: S22 against S18 (chip)

   ====================  ======================================  ===========
   figure                S22                                     S18
   ====================  ======================================  ===========
   checks passed         28 (levels, goals, drc, lvs, record      27
                         among them)
   failed                mutants, rtl, routing, each a            open: the
                         pending row                              same three
   setup, slow           +0.104 ns (recovery, func)               +0.104 ns
   hold, fast            +0.042 ns (shift)                        +0.042 ns
   power, workload       25.0 mW: 3.5 mW pads, 4.3 mW partition   25.0 mW
   IR drop               0.340% VDD, 0.228% VSS (bar 2%)          the same
   DRC                   0 with density; 817 markers where bond   0
                         pads meet their I/O cells, inside the
                         kit's cells, not counted
   bench                 48 s of processor time (aim 40 s)        -
   mutants               24 of 30 (80%, bar 85%)                  24 of 30
   ====================  ======================================  ===========

The two ``tool:`` rows were tried again with signoff 1.6d in S22 and fail as
before: rtl reports the same 57 u_mask registers, routing the same 32 bond
pad pins on TopMetal2.

CI (.ci/run, ``make test``) passed from a clean clone of commit 1581819 with
an empty HOME: 11 of 11 steps in 1,741 s, and again from a clean clone of
commit 36aeb51, which holds these records: 11 of 11 steps in 1,602 s.

Excerpts
========

S22, ``signoff run signoff/aenc.toml --release -j 6`` (signoff 1.6d), the
check lines and the verdict:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  grid         11 of 11 items passed, 106 s
   PASS  crossings    12 of 12 items passed, 111 s
   PASS  bench        11 of 11 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  corners      12 of 12 items passed, 1138 s
   PASS  electrical   19 of 19 items passed, 1260 s
   PASS  slack        48 of 48 items passed, 1288 s
   PASS  clocks       16 of 16 items passed, 1478 s
   PASS  constrained  19 of 19 items passed, 1478 s
   PASS  sdc          24 of 24 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 1479 s
   PASS  gatesim      12 of 12 items passed, 1540 s
   PASS  power        5 of 5 items passed, 1593 s
   FAIL  routing      5 of 6 items passed, 1647 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 105.000 1277.000 um, err on TopMet ...
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  lvs          29 of 29 items passed, 1868 s
   PASS  macros       23 of 23 items passed, 1872 s
   FAIL  rtl          5 of 6 items passed, 1915 s
           fail registers: 57 of 4184 registers' next states differ from the RTL: u_core.u_mask.s1_mask ...
   FAIL  mutants      1 of 2 items passed, 2219 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see /var/cache/a ...
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aenc (not signed off): 28 passed; failed: mutants, rtl, routing; not applicable: frozen, rebuilt, faults

S21, ``signoff run signoff/quant.toml --release -j 6``, the verdict:

::

   SIGNOFF PASS quant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

After S22, ``make handoff INTEG_RUN_aenc=S22 INTEG_RUN_quant=S21`` wrote 27
views, each passing its check against its run; its one failure is the chip's
verdict (runs/handoff.txt). The loop turnaround on both routed netlists is 8
cycles and the worst channel-block 13,376 cycles. ``make flat_timing`` on the
same layouts: setup +0.126 ns, hold +0.112 ns flat; ``make LEVEL=aenc clocks``:
spread of clk 0.399 ns slow, 0.204 ns fast.

Open
====

* ``aenc:mutants:all`` (24 of 30 against 26), ``aenc:rtl:registers``
  (``tool:``) and ``aenc:routing:top_layer`` (``tool:``), as in release 1.1;
  all three retried in S18 and S22 with the same outcome.
* Skew of clk 0.399 ns against 0.20 ns: the east region, 72% of the
  registers, spreads 0.338 ns and arrives 0.12 to 0.21 ns before the others
  (runs/clocks.rst).
* Setup margin at the chip is +0.104 ns, down from +1.218 ns.

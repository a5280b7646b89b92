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
u_spi.req_addr_q[11] to rd_hold_q[20], which crosses the die at 1.3 to 2.0 ns
of slew. Hold falls from +0.072 to +0.042 ns (shift mode, fast corner).

Verdicts
========

.. table:: Sign-off runs of release 1.2

   =====  =====================================  ======================================
   level  whole run (``make signoff``, clean)    ``signoff run --release``
   =====  =====================================  ======================================
   quant  S17: SIGNOFF PASS, 28 passed           S19: SIGNOFF PASS, 29 passed
                                                 (S16 on the earlier build: PASS)
   aenc   S18: SIGNOFF OPEN, 27 passed, open:    S20: SIGNOFF FAIL, 24 passed; failed:
          mutants, rtl, routing                  mutants, rtl, routing, drc, lvs,
                                                 levels, record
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
stand. The chip's --release run is to be repeated after the partition's
--release run in its default folder; it was not repeated in this release.

CI (.ci/run, ``make test``) passed from a clean clone of commit 1581819 with
an empty HOME: 11 of 11 steps in 1,741 s. Commit 2d87864 changes only the
GDS fill, which CI does not run.

Open
====

* ``aenc:mutants:all`` (24 of 30 against 26), ``aenc:rtl:registers``
  (``tool:``) and ``aenc:routing:top_layer`` (``tool:``), as in release 1.1;
  all three retried in S18 and S20 with the same outcome.
* The chip's --release run S20, as above.
* Skew of clk 0.399 ns against 0.20 ns: the east region, 72% of the
  registers, spreads 0.338 ns and arrives 0.15 to 0.21 ns before the others
  (runs/clocks.rst).
* Setup margin at the chip is +0.104 ns, down from +1.218 ns.

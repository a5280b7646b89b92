============
Release 1.0
============

Release 1.0 is the commit that adds this record, tagged ``v1.0``. Its layouts
are those of the partition's run S5 and the chip's runs S6 and S7, built by
``make LEVEL=quant final abstract`` and ``make LEVEL=aenc final`` from the
flow of commit ae8243e. The hand-off folder is ``make handoff`` on them
(runs/handoff.txt).

.. table:: Verdicts

   =====  ================================  ==========================================
   level  whole run                         ``signoff run --release``
   =====  ================================  ==========================================
   quant  S5: SIGNOFF PASS, 28 passed       S8: SIGNOFF PASS, 29 passed
   aenc   S7: SIGNOFF OPEN, 27 passed,      S9: SIGNOFF FAIL, 28 passed, failed:
          open: mutants, rtl, routing       mutants, rtl, routing
   =====  ================================  ==========================================

The release runs check the same layouts with the release bars, under which
nothing may stand open. At the partition S8 passes, its figures within 2% of
runs/signoff.csv (record, 16 of 16). At the chip S9 cannot pass, because three
rows stand in signoff/pending, and it fails on exactly those three checks
(below); every other check passes, the record included (18 of 18), and the
kit's DRC with its density rules finds nothing on the whole die. The chip is
therefore not signed off, and this release hands it over with those three
items open.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2007 s
   FAIL  rtl          5 of 6 items passed, 2151 s
   FAIL  mutants      1 of 2 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aenc (not signed off): 28 passed; failed: mutants, rtl,
         routing; not applicable: frozen, rebuilt, faults

.. table:: Targets against measured results

   ================================  ==================  ==================================  ==========
   target                            specification       measured                            run
   ================================  ==================  ==================================  ==========
   core clock, slow corner           85 MHz (11.764 ns)  setup +1.218 ns (chip), +1.281 ns   S7, S5
                                                         (partition)
   hold, fast corner                 not negative        +0.072 ns (chip), +0.128 ns         S7, S5
   flat timing                       not negative        setup +1.221 ns, hold +0.072 ns     flat
   loop turnaround                   at most 8 cycles    8 on RTL and on both routed         S7,
                                                         netlists, 8 stations in the bus     turnaround
                                                         plan
   worst channel-block               at most 14,166      13,376 cycles                       S7
   die                               at most 9,315,000   9,302,500 um2 (3,050 um)            S7
                                     um2
   utilization at the start          52%                 46.9% (the north row sets the die)  E3
   static IR drop                    3% per rail         0.557% + 0.049% (VDD)               S7, S5
   DRC, LVS                          clean               clean at both levels                S7, S5
   scan                              4 equal chains      1,710, 1,710, 1,710, 1,709          R7
   ================================  ==================  ==================================  ==========

Open, each with its row in signoff/pending:

* ``aenc:mutants:all``: 24 of 30 mutants caught against a bar of 26; no input
  sequence at the pins shows the six survivors with ``test_mode`` low.
* ``aenc:rtl:registers``: a fault of the check, which pairs u_mask's unpacked
  ``steady_q`` flags by bit in reverse; the project's equivalence check stands
  in.
* ``aenc:routing:top_layer``: a fault of the check, which counts the bond
  pads' TopMetal2 pins as signal wiring.

``make signoff`` was not run from a clean checkout for this release. The
layouts were built stage by stage in the working build folder, whose stages
rerun on the content of their inputs. CI passed from a clean clone of commit
1213c53.

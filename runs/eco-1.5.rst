=======================
Release 1.5: the patch
=======================

Release 1.5 changes the short block's fold (doc/plan.rst, Window and fold)
after sign-off, so the chip's layout is release 1.4's routed database with a
functional patch (doc/plan.rst, Changes after sign-off). The layout starts
from release 1.4's netlist (flow/aenc/base), and the flow rebuilds R11 from it
byte for byte: route.def e9c7671f..., eco.def 4aba8852... and final.def
4165db17..., the same as R11's (runs/release-1.4.rst). The patch stage then
works on R11's eco-stage database. R17 is the layout of the release.

Runs
====

Each try was judged by sign-off's slack, frozen and electrical checks
(runs/runs.rst). The first patch copied the synthesized cones as they came.

.. table:: Patch runs, worst setup of ``clk`` at the slow corner

   ======  =================================================  ==========  =====================
   layout  change                                             S run       worst setup (ns)
   ======  =================================================  ==========  =====================
   R12     cones copied, a new register ``fold_high_q``,      S33         -4.056, 38 endpoints
           no repair                                                      fail; 25 fanout faults
   R13     half decoded from ``step_q``, no new register;     S34         +0.159
           repair with untouched cells dont_touch, aim 0.5
   R14     aim 1.0 ns                                         S35         +0.164
   R15     every cone gate new (``PATCH_REUSE`` off)           S36         +0.218
   R16     both sums of each fold, the half selects           S37         +0.491
   R17     aim 1.5 ns                                         S38         +0.510
   ======  =================================================  ==========  =====================

R12 failed for three reasons. Synthesis leaves fanout trees and drive
strengths to the layout, so the copied cones had inverter chains of fanout
eight and cells of size one (the worst path crossed six inverters in a row
before the adder). The patch tied new loads to reused gates of the database,
which reached 77 loads. And the new register needed a clock leaf, but every
leaf near the transform already drives eight flip-flops, the Liberty limit
(the twin's leaf reached nine), and its scan chain grew to 1,716 against
1,714. The design review lists these as R29 to R33.

From R13 on, the fold's half is bit 7 of ``step_q - 8`` and no register is
added. Repair helped, but reused gates of the database are shared with other
logic and stay dont_touch, and the decoded half still entered the carry
chain of each fold 2.2 ns after the samples. R16 forms the sum of each sign
and lets the half select the result, which takes the half off the carry
chain (+0.218 to +0.491 ns). Sign-off reads the fold paths about 1 ns worse
than the repair's placement estimates, so R17 aims at 1.5 ns.

What the patch touched
======================

``make LEVEL=aenc patch_changes`` compares R11's eco-stage DEF with R17's
patch-stage DEF (scripts/def_changes.py). It was seen to fail on a copy of
R17's DEF with another die area.

.. table:: R11's routed DEF against R17's

   =========  =======  =======  =====  =======  =====  =======
   kind       R11      R17      added  removed  moved  resized
   =========  =======  =======  =====  =======  =====  =======
   cells      31,341   31,746   1,147  742      0      0
   fillers    14,644   14,125   406    925      0      78
   =========  =======  =======  =====  =======  =====  =======

Of R11's 31,404 nets, 742 went with the removed cells, 325 changed pins and
186 kept their pins but were routed again by the router around the new
wires, 14 of them clock leaves and 2 clock branches; 30,151 are unchanged.
1,147 nets are new. The die area, the pins, the supplies' wiring and every
macro and pad are unchanged. Sign-off's frozen check (S38) agrees: 1,147
cells added, 742 removed, none moved or resized, 2,399 nets rerouted, and the
placement, clock tree, pins, pin order, outline and ports kept, with the
removed cells listed (signoff/aenc.frozen.toml).

The patch generator (flow/common/eco_patch.py) took the input cones of 112
registers (``zn_re_q``, ``zn_im_q``, ``zm_re_q``, ``zm_im_q``, ``rd_pair_q``
and ``tbl_addr_q``) from the synthesized netlist of the present RTL: 1,142
cells in, and 742 of the 936 cells of the old cones out, since the rest feed
other logic too. The repair added 41 buffers for 17 fanout faults, then
removed 67 buffers, added 57 and sized 12 cells down, all among the new
cells. Legalizing moved 24 cells more than 12 rows, at most 97.7 um, where
the rows next to the transform were full. Detailed routing ended with no
violation, one antenna diode was added, and the hold ECO found no endpoint
under 0.05 ns in either mode.

Equivalence
===========

Sign-off's equiv check proves the patched netlist equal to the present RTL's
synthesized netlist register by register (S33, and the release runs), and
the chip's equivalence check (``make LEVEL=aenc equivalence``) proves that
netlist equal to the RTL ("EQUIVALENT (exit 0)", mode replace, ``scan_en``
held at 0). The chip's check can't compare the patched netlist itself: it
compares the partition's pins, whose scan inputs the stitched chains drive,
and holds only ports constant. A patch with ``tbl_addr_q`` left out of
``PATCH_REGISTERS`` (R18) fails sign-off's equiv check (S40):

::

   FAIL  equiv        5 of 6 items passed, 19 s
           fail registers: 2 of 4204 registers' next states differ from the
           synthesised netlist: u_core.u_xform.tbl_addr_q[4], u_core.u_xform.tbl_addr_q[5]

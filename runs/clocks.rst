=============
Skew of clk
=============

Release 1.4: the reset stages on F5
===================================

``make clocks`` now fails when the registers of ``clk`` spread by more than
0.20 ns at the slow corner (``CLOCK_SKEW_LIMIT`` in flow/aenc/config.mk), and
it can read an earlier stage on estimated wires (``CLOCKS_STAGE=cts`` or
``grt``). It was seen failing on R10's final layout (0.399 ns, exit status 2).
R11, the layout of release 1.4, spreads them over 0.351 ns at the slow
corner, so the target is still missed and ``make clocks`` fails on it.

Three trees were tried on the placement of an early trial of the reset
stages, judged on the tree step's estimates and on a global route of the
tree step's database.

.. table:: Trials of clk's tree (spread at the registers, slow corner, ns)

   ================================================================================  =========  ============  ======================================================
   tree                                                                              estimates  global route  result
   ================================================================================  =========  ============  ======================================================
   the tree builder's tree, as in R10                                                0.091      0.327         kept
   with ``-distance_between_buffers 250``                                            -          0.876         981 buffers, 27 levels; setup -2.18 ns at global route
   delay cells ahead of early branches, placed from a trial global route's arrivals  0.414      0.293         setup fell from +0.957 to +0.106 ns at global route
   ================================================================================  =========  ============  ======================================================

The bound on the buffers' spans was not kept by the tree builder, whose
cells still stood up to 676 um apart where rows lie far apart. The balance
gained 0.034 ns and cost 0.85 ns of setup, because the congested west
channel reroutes the tree's wires between its rounds: one branch that it
left alone moved from 2.347 to 2.481 ns. It was dropped. The east region was
not split into trees of its own. What limits the figure is the same as in
release 1.2: the east region, which holds most registers, arrives early, and
the registers behind the west channel late.

Release 1.2: the 3,090 x 2,995 um layout
========================================

The target is a spread of arrival over ``clk``'s registers of at most 0.20 ns
at the slow corner by ``make clocks``. The routed F5 layout of run R9 spreads
them over 0.399 ns (0.204 ns at the fast corner), against 0.432 ns on v1.1's
R7. The target is missed.

.. table:: Arrival of clk at the top's registers, slow corner, R9 (ns)

   ===========================================  =========  =====  =====  =====  ======
   region                                       registers  least  mean   most   spread
   ===========================================  =========  =====  =====  =====  ======
   east channel, bay above the notch, corridor  2,753      2.042  2.138  2.380  0.338
   band of S0                                   80         2.219  2.293  2.399  0.180
   band of S1                                   312        2.300  2.342  2.407  0.107
   band of S2 and the output buffer             218        2.217  2.257  2.351  0.134
   band of S3, the tables and S4                362        2.258  2.321  2.419  0.161
   west channel and west corridor               110        2.291  2.345  2.441  0.150
   all                                          3,835      2.042  2.187  2.441  0.399
   ===========================================  =========  =====  =====  =====  ======

Two things set the figure. The east region, with 72% of the registers, spreads
by 0.338 ns on its own: its earliest registers (the transform's band-energy
sums) stand in the bay beside the notch, its latest at the top of the east
corridor. And its mean is 0.12 to 0.21 ns earlier than every other region's,
which the tree reaches from the pad through the corridors past the macros.
The latest registers are S5's capture registers in the west channel.

We designed a tree from the floorplan first (commit e0f3aef): a placed trunk
of buffers from the pad along the west channel to a hub in the west corridor
and over the partition to one in the east corridor, with one tap for each of
six regions (the west channel, the band of S3 and S4, three parts of the north
band, and the east region), the tree builder's tree below each tap, and
delay cells ahead of the early taps until their registers' mean arrivals
agreed within 0.03 ns on placement estimates.

.. table:: Trunk against the tree builder's tree on F5 (spread of clk, ns)

   ==========================================  =====================  ============  ================
   tree                                        placement estimates    global route  result
   ==========================================  =====================  ============  ================
   trunk, hub at the west channel's height     0.142                  0.464         routes (t7)
   trunk with the test muxes on a leaf net     -                      0.597         routed; recovery
                                                                                    missed
   trunk, hub half way up the west corridor    -                      -             1,071 overflowed
                                                                                    edges
   tree builder's tree from the pad (R9)       -                      0.420         routes; 0.399
                                                                                    routed
   ==========================================  =====================  ============  ================

The taps agreed on placement estimates, but each tap's own tree spread by up to
0.42 ns on the global routes (the band of S0 at 0.417), and the hub's cells
crowded the corner where the west channel meets the west corridor, where
global routing then overflowed. The trunk also needs the test clock muxes
placed by hand (a mux on the pad's net clocks the SPI registers early in shift,
and the shift repair's hold cells then cost the functional SPI paths 11.5 ns
of setup). It was dropped. Closing the figure needs the east region split
into trees that start at its own corridor, and a tree whose top levels are
judged on routed wires; both are left to the next layout release.

Release 1.1: the 3,050 um layout
================================

The tree of ``clk`` spreads its registers' arrival over 0.432 ns at the slow
corner on the chip's final layout of run R7 (``make clocks``, kept in
runs/clocks.txt at release 1.1), against 0.141 ns on the 3,110 um layout of run R2. Sign-off's own
figure for the same layout (clock_skew_ns in S7) is 0.477 ns, counted its
own way over every mode and corner, so the project quotes 0.432 ns with its
run. The tree step's command, the cluster size of 8, the wire settings and
the tool build are the same in both runs, so we looked for the cause in the
layout.

Method
======

Both final layouts were read again in OpenSTA at the slow corner, with the
SPEF that ``make clocks`` had extracted, and each register's arrival was
taken as in flow/common/clock_report.tcl (the midpoint of early and late).
Both replays give exactly the figures that runs/clocks.txt then held. Each register was
then traced back through its clock cells to the tree's top-level branches,
and the arrivals were grouped by branch, module and location. The tree step's
own database (``cts.def``, placement estimates) was read the same way. These
were read-only sessions on the build folder; no layout was rebuilt.

Cause
=====

Shrinking the die closed the area above the partition. On the 3,110 um die
36 rows (136 um) lay between the partition and the north strips, and the
control, window and transform logic there formed a compact hub. At 3,050 um
the partition's top edge is 86 um below the north strips, 10 rows above it,
so that logic now lies along one channel 2,300 um long, at 81% row use. The
tree builder serves the channel as one top-level branch and leaves it late.

.. table:: Top-level branches of the tree, slow corner

   ==============  ===================  =========  ============  ===========
   layout          branch               registers  mean (ns)     spread (ns)
   ==============  ===================  =========  ============  ===========
   R2, 3,110 um    four branches        3,835      1.999-2.088   0.089
   R7, 3,050 um    north channel        642        2.222         0.293
   R7, 3,050 um    south-east block     2,490      1.929
   R7, 3,050 um    west                 703        2.064
   ==============  ===================  =========  ============  ===========

The gap between the north channel and the south-east block grows at levels 7
and 8 of the tree (0.22 ns and 0.28 ns behind). There, five buf_4 and a buf_1
drive spans of up to 504 um at 0.25 ns a stage, and 17 buf_2 at level 8 take
0.23 ns, against 0.16 to 0.19 ns for the short spans of the south-east. One
buf_1 of the north branch also feeds 28 registers 750 um back south, at
2.125 ns among neighbours near 1.93 ns. Every register has 10 clock cells
from the pad, so the builder evened out levels, not delays. The imbalance is
already in the tree step's own database (0.570 ns on placement estimates),
and the builder rated its tree at 226.8 ps while reporting that it met its
0.2 ns bound. All 399 registers later than 2.2 ns are on the north branch.

These were ruled out:

* Capture regions. In the same 300 um slice of the channel, capture and
  other registers arrive within 0.02 ns of each other, and only 87 of the 399
  late registers are capture registers. The south and west regions arrive in
  mid-range (2.05 to 2.07 ns).
* Tree settings. They are unchanged since the 3,110 um runs. The delay cells
  on spi_sclk (runs/timing-spi.rst) do not touch ``clk``, and the ECO stage
  changed nothing.
* Macro clock pins. The partition's pin arrives at 0.977 ns (1.003 before),
  and its views put its registers at 1.98 to 2.08 ns, inside the range. Each
  SRAM pin has a leaf of its own.
* Leaf nets and repair cells. Late leaves drive 6.3 registers at 23 um and add
  at most 5 ps. Every cell between the pad and a register is a tree buffer.

Next layout release
===================

Setup and hold pass at every corner with this skew (S7), so nothing was
changed in release 1.1. The next layout release should:

* bound the spans of the tree with ``-distance_between_buffers`` (about
  250 um) in ``CTS_ARGS``, which replaces the stock argument list, so that
  ``CTS_BUF_DISTANCE`` alone would be ignored;
* balance the built tree on its arrivals after the tree step and again on
  extracted wires after routing, and make the clock report fail above a
  stated skew limit;
* if that is not enough, keep the non-capture logic out of the channel under
  the north strips, or give the channel back some depth.

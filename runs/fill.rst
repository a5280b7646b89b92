=================
Fill and density
=================

Run S4 failed DRC on density alone: Activ and GatPoly fell below their
minimum over the die (31.3% against 35%, 11.5% against 15%), since the fill
covered only the metals, and Metal2 to Metal5 fell below 25% in 19 windows of
800 um over the partition, whose GDS had no fill and which the chip's fill
kept out of.

The partition is handed over as a hard block, so its GDS now carries its own
fill. flow/common/fill.py takes the kit's fill squares, distances and
keep-outs one 150 um tile at a time, in four parts side by side, and merges
them into the level's top cell. Where routing leaves no room for a square it
places rectangles of at least 1 um, until a tile reaches 40%, to stay clear of
the 60% maximum. The partition fills Activ, GatPoly and Metal1 to Metal4, the
layers that its abstract closes. The top routes Metal5 over the partition, so
the chip's fill covers Metal5 and TopMetal there and keeps out of the
partition's outline on the other layers. A kit SRAM keeps fill out on every
layer that it draws. Fill cells are named after the level's top cell, so that
the GDS merge does not join the two levels' fill cells.

The first partition fill cut the free area into stepped pieces with thin
necks, and the partition's DRC found 242 ``M2Fil.a1`` and 161 ``M2Fil.b``
markers among others. One rectangle per free area, spaced apart, passed.

.. table:: Coverage over the whole layout, in percent

   =========  ========================  ======================
   layer      partition, before/after   chip, S4 / with fill
   =========  ========================  ======================
   Activ      34.29 / 36.49             31.29 / 40.45
   GatPoly    19.20 / 20.72             11.47 / 17.80
   Metal1     30.96 / 39.58             42.92 / 44.68
   Metal2     15.64 / 31.91             37.20 / 40.39
   Metal3     18.97 / 34.59             45.02 / 48.01
   Metal4     16.44 / 39.66             47.34 / 50.59
   Metal5     9.12 (the chip fills it)  43.86 / 48.07
   TopMetal1  6.00 (the chip fills it)  43.08 / 43.08
   TopMetal2  0.00 (the chip fills it)  36.43 / 36.43
   =========  ========================  ======================

These figures were measured with KLayout on the layouts of runs S4 and S2
with the new fill (build/h-fill). In the worst window of S4, from
(1,200, 1,200) to (2,000, 2,000) um, Metal2 to Metal5 went from 17.2, 19.8,
19.7 and 22.6% to 32.7, 34.8, 38.5 and 39.7%. The kit's density deck found no
marker on that whole die (19 minutes, four threads), and the kit's full deck
on six clips of 120 to 250 um found no fill marker away from a clip's edge.

On its own, the partition still leaves five density markers of the kit's
deck: Metal2 (31.9%) and Metal3 (34.6%) under the 35% minimum over the whole
block, and Metal5, TopMetal1 and TopMetal2, which the chip fills. Metal2 cannot
reach 35% without fill over the spectrum stores (every gap that fits gave
33.5%). Sign-off judges density on the whole die and not on the partition
(its DRC notes that density was not checked there), and every window of the
chip over the partition passes.

The rebuilt partition (S5) passes sign-off's DRC and LVS with its fill. The
chip's whole-die DRC, density included, is run S6 (runs/signoff-aenc-3.rst).

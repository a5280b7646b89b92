=========
Placement
=========

Both levels were taken to global placement with the real 85 MHz clock, scan
flip-flops swapped in after the floorplan, clock gates, 5% OCV and the plan's
uncertainty. Worst setup slack after placement had to be better than
-0.59 ns (5% of the period) at the slow corner.

P1: first partition outline
===========================

The partition's first synthesis at LANES = 4 (19,882 cells) sized it at 52%
utilization: a die of 875 x 873 um with ``u_spec0`` on its north edge and
``u_spec1`` on its south edge, pins facing the logic. It placed with
+1.496 ns of setup slack and 56.7% of its rows filled.

P2 and P3: the partition does not fit the hub
=============================================

The hub between the west macro column (``u_win5``, ``u_tables``) and the east
column (``u_band``, ``u_obuf``) is 865.6 um wide. The 875 um partition
overlapped ``u_win5``; even the architecture's 760 um would leave 53 um
corridors. A stand-in of 760 x 700 um gave 2,628 overflows in the top's trial
global route, mostly Metal2 and Metal4 at the partition's north-east corner
(274% there). A stand-in of 660 x 800 um with 100 um corridors gave 7.

The fix was to derive the partition's width from the hub (865.6 um less two
100 um corridors) and its height from 52% utilization, rather than make it
square, and to choose LANES = 2 (runs/size.rst), which shrank it by a third.

P4: partition at 665 x 915 um
=============================

At LANES = 2 the first synthesis has 217,012 um2 of cells. At 52% that needs
417,331 um2 of free area, plus 176,661 um2 for the two SRAMs with their
20 um halos, so a core 655.68 um wide must be 907.2 um tall (240 rows); the
die is 665.28 x 914.76 um. The partition placed with +1.494 ns, 64.4% of its
rows filled after placement, and no overflow in the trial global route.

.. code-block:: text

   Startpoint: g_lane[1].u_lane.mantissa_1[2]    Endpoint: g_lane[1].u_lane.product[26]
   slack (MET) 1.97    a 24 x 14 multiply in one cycle, 49 cells deep

P5 to P7: where u_xstore goes
=============================

With the taller partition, ``u_xstore`` has no room above it: 104 um are left
below ``u_win1``'s capture band where it needs 139. Three places were tried:

.. table:: u_xstore placement at the top

   ===================================  ========  =========
   place                                overflow  WNS ns
   ===================================  ========  =========
   east column, above ``u_obuf``        1,320     +0.28
   bay above the notch, under           19        -0.07
   ``u_obuf``'s west end
   bay above the notch, flush east      1         +1.078
   ===================================  ========  =========

In the east column the masking and transform logic split around
``u_obuf`` and the wires past it overflowed, 596 of them within 100 um of the
partition. Flush east in the bay it shares a capture band with ``u_obuf``'s
pins and leaves the bay's west part to the packer and output port. The one
remaining overflow is a Metal2 edge at the mouth of the 40 um gap between
``u_win4`` and ``u_obuf``.

Setup repair after detailed placement was added at both levels. Without it the
top's worst path moved between -1.20 and +0.3 ns from one placement to the
next, on the transform's one-cycle 24 x 16 multiply in ``aenc_cmul``
(47 cells deep; synthesis estimated -3.26 ns). With it that path has
+1.74 ns and the worst is a strip's read into its capture register:

.. code-block:: text

   Startpoint: u_core.u_win5.u_mem                Endpoint: u_core.u_window.u_cap5.capture_q[28]
   A_DOUT[36] at 9.51 ns, four inverters to the register
   slack (MET) 1.08

Some of ``u_win5``'s capture registers sit up to 650 um from its pins. The
plan wants them at the pins; nothing holds them there yet, which is open.

Not checked in these runs: hold repair (it follows the clock tree), detailed
routing, and the top in shift mode. The top's flow checks and equivalence
failed on its 4,186 unstitched scan inputs; the partition's passed.

Pictures: floorplan_aenc.png (the drawing to scale). The pictures and paths
of these runs were kept as place_quant.png, place_aenc.png,
place_quant_paths.txt and place_aenc_paths.txt at commit 09b35e9; those files
now hold the placed layouts of R8 and R10.

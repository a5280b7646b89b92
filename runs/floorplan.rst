==========================
Floorplan at the outline
==========================

Release 1.2: rectangles at 52%
==============================

At 3,050 um (arrangement E3, below) the north row of strips sets the die and
the first synthesis takes 46.9% of the area left to cells. The arrangements
F1 to F5 take rectangular dies with 16 pad sites a side and the notch a
quarter of each side. Each keeps its width and takes the least height, in 2 um
steps, at which its macros fit and the cells take at most 52%
(flow/aenc/die.tcl). Each was placed and globally routed with four threads
from the same netlist, with 1.0 ns of slew on clk's paths and the stock tree.
Pictures are the placed layouts (runs/floorplan_f1.png to floorplan_f5.png);
figures come from build/trials/{f1,f2,f3,f4,f2_3100,f2_3090,f2b_3090}.

.. table:: Arrangements at 52%

   =====  ======================================  =============  =========  ===========  =========  ==============  ========
   run    arrangement                             die (um)       free area  utilization  place WNS  global route    result
                                                                 (um2)                   (ns)       overflow,
                                                                                                    first / final
   =====  ======================================  =============  =========  ===========  =========  ==============  ========
   F1     S4 turned up under S1, sharing its      3,050 x 3,007  728,292    51.8%        +0.518     37,952 / 19,169 failed
          band; partition on the south edge
   F2     E3 with a wider hub and the partition   3,110 x 2,993  753,345    50.1%        +1.203     21,615 / 0      routes,
          re-outlined (685 x 869 um)                                                                                misses 52%
   F3     partition on the north edge between     3,050 x 3,019  725,804    52.0%        +0.153     88,904 /        failed
          S0 and S2; S1 over S4 at the south                                                        152,796
   F4     E3 with five-row bands above and below  3,050 x 3,015  727,600    51.9%        +0.914     31,636 / 3,799  failed
          the partition
   F2     F2 at 3,100 um                          3,100 x 2,992  740,752    50.9%        +1.092     18,564 / 0      see text
   F2     F2 at 3,090 um                          3,090 x 2,993  727,160    51.9%        +1.068     24,241 / 2,231  failed
   F5     F2 at 3,090 um with S0's band trimmed   3,090 x 2,995  734,642    51.4%        +1.238     21,663 / 0      kept
          to five rows and a west channel of at
          least 100 um
   =====  ======================================  =============  =========  ===========  =========  ==============  ========

F1 (floorplan_f1.png). With S4 and S1 stacked in the hub, the hub's only
north-south passages are the 10.56 um gaps beside S4. The overflow, nearly all
on Metal2 and Metal4, stands over S4 and over the tables, where the window's
nets from the north band and the band of S3 must reach the west channel. The
shift mode's repair also stopped with an internal error in the router's buffer
search on F1's capture regions; the regions are now removed once placement
ends (flow/common/place_repair.tcl).

F3 (floorplan_f3.png). The same stack at the south closes the west channel's
east end: 2,115 nets must cross from the west channel past S1, where the
router counts 970 tracks.

F4 (floorplan_f4.png). E3's own arrangement fits the height of 52% only with
the middle bands trimmed, and its west channel is then 96 um. Overflow stands
over the tables and at the west corridor, where the window's nets between the
west channel and the band of S3 cross.

F2 (floorplan_f2.png). A wider hub gives the partition 685 um and shortens the
middle column, so E3's topology fits a lower die with its 90 um corridors and
strip gaps of 40 um; it routes without overflow but leaves the cells 50.1%. At
3,100 um it leaves 50.9%, and the shift mode's repair then overflowed in its
incremental route. At 3,090 um (51.9%) the repair at global route added 508
buffers, 250 of them for slew on detoured nets, and the incremental route
ended at 2,231 overflowed edges over the tables and the west channel, whose
height (80 um) sets the whole column.

F5 (floorplan_f5.png, and drawn with its halos and corridors by
flow/aenc/drawing.tcl in floorplan_aenc.png) is kept. S5's pins face the west channel, so S0's band
serves S0 alone and five rows hold its capture registers. The 18.9 um that
this frees goes to the west channel, which the plan now holds to at least 100
um (103.5 um after row snapping). The die is 3,090 x 2,995 um (9,254,550 um2)
and the cells of the first synthesis take 51.4% of the area left to them;
global routing converged to no overflow at a demand of 377,584, the same as
E3's at 3,050 um.

Routing F5 with 1.0 ns of slew on clk's data paths (the trials above) showed
what that limit costs: repair strung repeaters along the encoder reset net,
placed wherever the crowded west channel left room, so that one stage ran
3 mm from a buffer at (2,259, 1,992) um back to (469, 1,009) um. Recovery on
that net missed by 7.2 ns after routing with the limit in both modes
(build/trials/s5), by 0.79 ns after the ECO with it in the functional mode and
the stock tree (s6), and by 10.85 ns with the placed clock trunk
(runs/clocks.rst). The limit now holds clk's tree only.

The locked limits give the chip a die of at most 9,315,000 um2, the outline
that 52% starting utilization implies. Run R3's die of 3,110 um (9,672,100 um2)
was set by the north row of three strips with 40 um gaps, and its cells took
37.8% of the area left to them. The gaps carry only the north pads' 15 signals
down to the core, on Metal2 and Metal4, since the supply straps pass above on
TopMetal1 and TopMetal2. An 8 um gap holds those 15 tracks, so the row needs
2,369.44 um and the die 3,050 um (9,302,500 um2), which meets the goal. At that
die the hub between the macro columns is 805.6 um, so the partition narrows to
625.44 um to keep 90 um corridors, and grows to 952.56 um at 53% of its first
synthesis.

Every arrangement below is at this die, placed and globally routed from the
same netlist with four threads, and drawn to scale by flow/aenc/drawing.tcl.
The capture regions hold each strip's 48 capture registers in the rows at its
pins. Figures are from build/{a1,d1,e1,e3,e4}/aenc, slack at the slow corner
with OCV and 0.35 ns uncertainty.

.. table:: Arrangements at 3,050 um

   =====  =================================================  =========  =========  ============  ============  =========
   run    arrangement                                        cells of   place WNS  first route   final global  result
                                                             free area  ns         overflow      overflow
   =====  =================================================  =========  =========  ============  ============  =========
   A1     R3's columns: band store and output buffer in the  47.7%      +1.034     55,399 to 16  1,366         failed
          east column, transform store in the notch bay
   D1     S5 turned up to share S0's band, tables under S5   46.8%      +0.169     75,603 to     721           failed
                                                                                   739
   E1     output buffer on the notch bay, transform store    47.4%      +0.801     43,474 to     1,326         failed
          between it and the band store
   E3     output buffer under S2 sharing its band, band      46.9%      +0.576     42,719 to 3   0             kept
          store below it, transform store on the notch bay
   E4     E3 with the SPI shifter held under its pads        46.9%      +1.312     64,956 to     682           failed
                                                                                   715
   =====  =================================================  =========  =========  ============  ============  =========

A1 (floorplan_a1.png). The first route converged to 16 overflowed edges, all
vertical, at the top edge of u_tables (x 500 to 1,100 um, y 1,231 um), where
the window logic in the west channel reaches S3's capture registers and the
tables' pins under the tables macro. The repair after global routing then
found setup at -5.26 ns on the transform's complex multiplier, whose cells lay
on both sides of u_obuf in the east column and whose wires detoured through the
east corridor. Its 712 buffers, routed incrementally, left 1,366 overflowed
edges and global routing stopped (GRT-0232). An earlier try of A1 with capture
regions ten rows deep ended at -26.4 ns at placement: the placer keeps a
region's rows for its members, so six regions took 178,000 um2 from the other
cells (minimum feasible density 1.03). The regions are now two rows, snapped to
the row grid, and the corridors' blockage leaves 40% of their rows to cells.

D1 (floorplan_d1.png). With S5 facing up, four strips deliver their samples
along the north band, but the window logic stayed in the west channel, so their
192 bits crossed S5 and the tables on the way down. Overflow stood over both
macros (x 400 to 1,200 um, y 1,100 to 1,300 um).

E1 (floorplan_e1.png). Keeping the transform in one channel by moving u_obuf to
the bay above the notch closed that bay to the north: the control, packer and
part of the transform were placed in the 370 um bay west of the notch, whose
only way out was the 11 um slit between S4 and u_obuf. Overflow stood at
x 1,700 to 2,200 um, y 700 to 900 um.

E3 (floorplan_e3.png). The output buffer moves up under S2 and shares S2's
capture band, where the packer and output port stand next to the upper output
pads. The band store hangs one halo below it, pins down, and the transform
store stays on the bay above the notch, pins up, so the transform, masking and
both their stores share one channel that faces the partition's east pins, and
the bay stays open to it. The spectrum pins move to the partition's east edge.
Global routing converged to 3 edges and then 0, and needed only 374,000 of
demand against 450,000 to 490,000 for the others. The worst paths at global
route were the five from spi_mosi into the SPI shifter (-1.71 ns), which carry
the hold cells of the shift mode's repairs.

E4. Holding the 138 registers of the spi_sclk domain in six rows under the SPI
pads pulled the rest of the SPI logic north and crowded the top of the west
corridor (tightest gcell at 1,080, 1,973 um). The shifter stays free, and the
SPI paths are mended by clock skew instead (runs/timing-spi.rst).

The die stays at 3,050 um with arrangement E3. Its utilization at the first
synthesis, 46.9%, is below the starting 52%, because the north row sets the
die. A die of the 52% outline would need another arrangement of the six
strips than a row of three along the north edge.

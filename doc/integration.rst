=================
Integration notes
=================

``aenc_chip`` is a 32-channel audio encoder in a 64-lead QFN. It takes four
TDM lines of 24-bit, 48 kHz audio, is set up and started over SPI, and streams
the coded frames on an 8-pin output port clocked by a forwarded ``out_clk``.
Inside, one 85 MHz clock runs everything but the TDM and SPI front ends, and
the quantizer is a hardened partition (``aenc_quant``) that sits in the middle
of the core. These notes are for the engineer who puts the chip on a board or
into a later die. The pins, their protocols and the registers are in the
interface document, the pad order in the bond list, and the long buses and
the quantizer's loop in the bus plan.

Figures of the current layout
=============================

The delivered layout is release 1.5's. The chip is R17, which is release
1.4's routed layout R11 with the functional patch of the short fold
(runs/eco-1.5.rst), and the partition is R8, unchanged since release 1.2. The
patch kept the die, the pins, the supplies' wiring and every macro and pad
(sign-off's frozen check, S38), so the geometry below was measured on R11 and
R8 (S30, S29) and holds for R17. The other figures come from the runs of R17
and R8 named in the table: S50 is the chip's release run and S45 the
partition's whole sign-off, both on layouts rebuilt from a clean checkout.
``flat`` and ``ir`` are ``make flat_timing`` and ``make ir_split`` on the
layouts of S46 and S45.

.. table:: Layout figures

   ===================================  ===================================  ========
   figure                               value                                run
   ===================================  ===================================  ========
   die                                  3,090 x 2,995 um                     S30
   core                                 2,414.40 x 2,317.14 um at            R11
                                        (337.92, 340.20) um (sign-off's box
                                        of the rows 2,414.40 x 1,666.98 um,
                                        S30)
   pad site pitch                       153.125 um north and south,          S30
                                        147.188 um west and east
   notch (south-east corner of the      434.88 x 434.70 um, from x =         S30
   core, kept free)                     2,317.44 to 2,752.32 um and y =
                                        340.20 to 774.90 um
   partition outline                    665.28 x 895.86 um                   S29
   setup slack, slow corner             +0.510 ns (chip), +1.378 ns          S50, S45
                                        (partition)
   hold slack, fast corner              +0.113 ns (chip), +0.133 ns          S50, S45
                                        (partition)
   flat timing across the levels        setup +0.510 ns, hold +0.113 ns      flat
   power, workload                      25.0 mW, of which 4.3 mW in the      S50, S45
                                        partition
   static IR drop                       0.350% VDD and 0.232% VSS (chip),    ir
                                        0.034% VDD and 0.035% VSS
                                        (partition)
   scan chains                          1,715, 1,715, 1,715 and 1,714        R17
                                        flip-flops
   ===================================  ===================================  ========

The bond list and the bus plan are generated from the layout by
``make handoff``, here from R17 and R8 as S50 and S45 judged them.

Pads and supplies
=================

The pad ring has 16 sites a side. 56 of them hold a pad, 32 for signals and
24 for supplies, and the eight sites beside the notch stay empty. The bond
list gives each lead its pad cell, its signal or supply and its bond pad
centre, and counts the leads anticlockwise from lead 1 at the north end of the
west side.

.. table:: Supplies

   =========  ====  ==========================  ===================================
   supply     pads  voltage                     feeds
   =========  ====  ==========================  ===================================
   ``VDD``    6     1.2 V (1.08 V to 1.32 V)    core, SRAMs and the partition
   ``VSS``    6     0 V                         core ground
   ``IOVDD``  6     3.3 V (3.0 V to 3.6 V)      pad ring drivers and receivers
   ``IOVSS``  6     0 V                         pad ring ground
   =========  ====  ==========================  ===================================

The voltage ranges are those of the sign-off corners. The core supplies enter
on the west, south and east sides and feed a core ring on TopMetal1 and
TopMetal2 that follows the L-shaped core around the notch. Inputs use
``sg13g2_IOPadIn``. The output port uses ``sg13g2_IOPadOut30mA``, and ``err``,
``irq``, ``spi_miso`` and ``scan_out`` use ``sg13g2_IOPadOut16mA``. Every
output was timed into 10 pF.

Power-up and reset
==================

``rst_n`` asserts asynchronously everywhere and each clock domain releases
it in step with its own clock. Keep ``rst_n`` low while the supplies come
up, and then for at least two ``clk`` and two ``tdm_bclk`` periods with both
clocks running. The SPI registers reset to zero on ``rst_n`` only, and the
soft resets leave them alone.

The SPI port needs no clock during reset, because its shifter is held until
``spi_csn`` has been seen high after the reset. The first transfer that is
taken is the one whose ``spi_csn`` falls at least 100 ns after ``rst_n``
rises. A transfer that ``rst_n`` cuts is ignored to its end, so a reset in the
middle of a table load cannot set ``CTRL.RUN``. The routed netlists come out
of an all-unknown start through this reset (``make reset-x``), with every
output known 16 ``clk`` periods after the release.

Clocks
======

.. table:: Clocks at the pins

   ============  =============  ========================================================
   clock         nominal        limits
   ============  =============  ========================================================
   ``clk``       85 MHz         at least 80.3 MHz for the throughput and at most
                 (11.764 ns)    88.8 MHz for timing at the slow corner (S50)
   ``tdm_bclk``  12.288 MHz     256 bit clocks a frame, asynchronous to ``clk``, at
                                most 13.0 MHz with ``clk`` at 85 MHz
   ``spi_sclk``  up to 10 MHz   mode 0, runs only during a transfer
   ``out_clk``   21.25 MHz      output, ``clk`` divided by four, runs from reset on
   ============  =============  ========================================================

The limits on ``clk`` and ``tdm_bclk`` follow from the quantizer, the slowest
stage. Its worst channel-block takes 96 passes of 136 cycles and 320 cycles of
emit, 13,376 cycles in all, so the 32 channel-blocks of one block need at most
428,032 ``clk`` cycles. A block lasts 65,536 bit clocks (5.333 ms at
12.288 MHz), which at 85 MHz is 453,333 ``clk`` cycles. Below
428,032 / 5.333 ms = 80.3 MHz, worst-case audio on every channel leaves the
quantizer further behind with each block, until the transform is still busy
when the next block is ready. That is an overrun, and the interface gives
what it does to the stream (Where requests meet). For the same reason
``tdm_bclk`` may rise to at most 85 MHz x 65,536 / 428,032 = 13.0 MHz. The
upper limit on ``clk`` comes from the period less the worst setup slack of
R17, 1 / (11.764 - 0.510 ns) = 88.86 MHz. The constraints allow 0.35 ns of
setup and 0.05 ns of hold uncertainty on every clock for jitter and skew.

Starting the encoder
====================

The host brings the chip up over SPI in this order:

#. Read ``ID`` (0x41454E43) and ``CAPS`` (0x00000102, LANES 2 and version 1).
#. Write the 288 table words. Word ``w`` is written as its high half to
   address 0x1000 + 2w and then its low half to 0x1000 + 2w + 1, and the low
   half writes the whole word. Since the address advances by one after each
   32-bit word, one write transfer from 0x1000 with 576 data words loads all
   tables. At 10 MHz it takes 18,456 bit times, about 1.85 ms.
#. Write ``CTRL`` = 0x00000003 (``RUN`` and ``TABLES_LOADED``).
#. Start the TDM frames. The first 256 frames form block 0 of frame 0, and its
   chunks leave the output port about two block periods later.

The table contents are defined in the plan (Tables), and the reference model
writes them as ``tests/cases/tables.hex``, one 64-bit word a line. Table
writes are taken only while ``STATUS.STOPPED`` is set. A write while the
engine runs is dropped and sets ``ERR.TABLE_BUSY``.

After each ``FRAME`` interrupt the host can read the loop figures of the
worst channel-block (``LOOP_PASSES``, ``LOOP_SPAN``, ``LOOP_STAGE``,
``LOOP_WHERE``). For example, the workload case reads 96 passes, a span of
13,048 and 13,376 stage cycles, which gives a turnaround of
(13,048 - 96 x 128) / 95 = 8 cycles between passes.

Loop turnaround
===============

The quantizer's loop takes 8 cycles from the last spectrum address of one
pass to the first of the next, and the bus plan lists its eight register
stations one cycle each. ``make turnaround`` runs the testbench's workload on
the routed netlists of both levels with the kit's cell models and fails
unless it measures the same turnaround as the bus plan's station count and
the same worst channel-block as the RTL.

.. table:: Loop figures of the workload

   ==========================================  ===========  ==============  ===============
   design simulated                            run          turnaround      worst channel-
                                                            (cycles)        block (cycles)
   ==========================================  ===========  ==============  ===============
   RTL                                         S50 bench    8               13,376
   chip's routed netlist (R17), partition's    S50 gatesim  8               13,376
   RTL
   partition's routed netlist (R8), chip's     S45 gatesim  8               13,376
   RTL
   both routed netlists (R17, R8)              turnaround   8               13,376
   ==========================================  ===========  ==============  ===============

The workload here is the chip's present one (the ECO's patched bench and
cases). The last row took 474 s.

The plan allows at most 8 cycles of turnaround and 14,166 cycles a
channel-block.

Output port timing
==================

``out_clk`` is high for two ``clk`` periods and low for two. The port's
registers change only in the ``clk`` cycle after ``out_clk`` rises, so
``out_valid``, ``out_sync``, ``out_last`` and ``out_data[3:0]`` are valid at
least 23.5 ns before each rising edge of ``out_clk`` and are held to that
edge. The receiver samples on the rising edge. This budget was timed from the
``out_clk`` pin to the data pins with 10 pF on every output, and passes at all
three corners (S50). Both ``out_clk`` and the data leave through the same pad
type into the same load, so a difference in board trace delay between them
adds to or takes from this margin.

A block leaves as one burst of 32 chunks of 256 nibbles, 8,192 ``out_clk``
cycles (385.5 us at 21.25 MHz), once every block period of 5.333 ms. Outside a
burst all outputs but ``out_clk`` are low.

Test mode and scan
==================

``test_mode`` high puts ``clk`` at the roots of the TDM and SPI clock domains,
passes ``rst_n`` straight to every reset and shows the chain ends on
``scan_out[3:0]``, which are low while ``test_mode`` is low. ``scan_en`` high
shifts the four mux-D chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``, all
on the north side. The chains run through the partition's flip-flops too, and
none ends on the first stage of a synchronizer.

.. table:: Scan

   ==============================  ===============================================
   item                            value
   ==============================  ===============================================
   chains                          4, of 1,715, 1,715, 1,715 and 1,714 flip-flops
                                   (6,859 in all, R17)
   shift clock                     ``clk`` at 20 MHz (50 ns)
   tester budget on scan pins      20% of the shift period at each pin
   one full load or unload         1,715 shifts, 85.75 us
   ==============================  ===============================================

``make scan-shift`` flushes every chain of the routed netlists and checks
each chain's length and its data.

Notch
=====

The south-east corner of the core is kept free for a monitor DAC to be added
later, and the eight pad sites beside it (leads 29 to 36) are empty. The
bond list gives the free corner as measured on the layout, the area that no
row and no macro of the core reaches, and where it meets the pad ring. The transform store ``u_xstore``
stands just north of it, in the bay above the notch. The core's supply ring
runs along the notch's edges on TopMetal1 and TopMetal2.

IR drop
=======

Static drop is budgeted at 3% of each supply rail in all, shared as 2% at the
chip level and 1% inside the partition, since the two drops add for the
partition's cells. The IR split found 0.350% (4.20 mV) on VDD at the chip
level at the workload's 25.0 mW (S46) and at most 0.035% (0.42 mV) inside the
partition. A later die that adds blocks on the same supply pads has to keep
its own drop at the chip level within the 2% share.

Known misses and weaknesses
===========================

The partition is signed off (S45 from a clean checkout, with S29 and S31 of
the same layout). The chip is not: R17's release run S50, on the layout
rebuilt from a clean checkout, ends SIGNOFF FAIL on the first three items
below and on nothing else (DRC and LVS pass), each a row in signoff/pending.
``make handoff`` therefore reports the chip's verdict as not passed.

.. table:: Open items

   ===================================  ===========================================================
   item                                 reason
   ===================================  ===========================================================
   mutants at the chip                  23 of 30 caught against a bar of 26 (S50). One survivor
                                        is proved unable to reach a port, two are caught by the
                                        bench's unit port rules on the RTL but not in sign-off's
                                        flattened netlist, two need resets that the pins cannot
                                        give, one was proved equal in release 1.3, and one is
                                        proved to change no output of the reset logic, which
                                        only ``make scan-reset`` on a netlist shows
                                        (runs/mutants.rst).
   rtl check, ``u_mask.steady_q``       The check pairs the flags of this unpacked array by their
                                        bit in a flattened vector, element 0 at the top, and so
                                        reports 57 registers as different. Paired by element
                                        every register is proved equal, and the project's
                                        equivalence check proves the netlist equal to the RTL.
                                        This is a fault of the check.
   routing check on the bond pads       The check counts the bond pads' TopMetal2 pins as signal
                                        wiring above Metal5. No signal wire lies above Metal5.
                                        This is a fault of the check.
   clock skew                           The tree of ``clk`` spreads 0.351 ns over its registers
                                        at the slow corner on release 1.4's R11 (``make
                                        clocks``, not run on R17), against the 0.20 ns aimed
                                        for; the east region arrives early (runs/clocks.rst).
                                        Timing passes with it at every corner (S50).
   data slews                           No data limit below the cells' own: 254 data nets exceed
                                        1.263 ns at the slow corner, up to 2.328 ns, on R11
                                        (S30's parasitics, runs/slews.txt, not measured on R17),
                                        since a limit of 1.263 ns did not route.
   test-mode encoder reset              The encoder reset that test mode gives passes fourteen
                                        bypass muxes, which no timing mode checks. The interface
                                        gives the rule for its use (IRQ).
   bench run time                       The six bench runs took 37.9 to 49.7 s of processor time
                                        in three runs of sign-off's bench check with the
                                        machine's load (runs/bench-1.5.rst), against the 40 s
                                        aim.
   ===================================  ===========================================================

Hand-off views
==============

``make handoff`` writes the folder build/handoff from the sign-off runs'
layouts and outputs, then checks every view against the run that it comes
from and writes ``manifest.txt`` beside them with each file's sha256. The run
names default in integ.mk (``INTEG_RUN_aenc``, ``INTEG_RUN_quant``) to those
of ``make signoff`` and are given on make's command line for other runs. The
views come from the chip's release run S50 (R17) and the partition's run S45
(R8).

.. table:: Views

   ==================================  ===========================================  ==========  =====================================
   file                                use                                          run         checked against the run
   ==================================  ===========================================  ==========  =====================================
   ``gds/aenc_chip.gds``               the chip for the mask shop, with seal ring   S50         hash of the judged GDS, top cell,
                                       and fill                                                 extent, seal ring, fill on every
                                                                                                layer with a density rule
   ``gds/aenc_quant.gds``              the partition's layout, for a later die      S45         hash, top cell, extent, its own fill
   ``lef/aenc_chip.lef``               the chip as a block of a later die           S50 (DEF)   size and pins of the judged DEF
   ``lef/aenc_quant.lef``              the partition's abstract                     S50, S45    hash of the LEF that S50 read, size
                                                                                                and pins of S45's layout
   ``lib/aenc_quant_CORNER.lib``       the partition's timing at each corner        S50         hash, voltage and temperature of
                                                                                                the corner, pins of the LEF
   ``verilog/aenc_chip.v``,            final netlists without and with supply       S50, S45    ports against the layout's pins,
   ``verilog/aenc_quant.v``            ports (``_pg.v``)                                        every instance in the judged DEF
   ``spef/TOP_CORNER.spef``            parasitics of each level at each corner      S50, S45    design name, total wire capacitance
                                                                                                of the run's extraction
   ``sdc/TOP_MODE.sdc``                constraints of each level in the             S50, S45    hash of the SDC that the run read
                                       ``func`` and ``shift`` modes
   ``doc/bond_list.rst``,              bond list and pad order, for the package     generated   equal to the committed copy
   ``doc/bond_list.csv``
   ``doc/bus_plan.rst``                long buses and the quantizer's loop          generated   equal to the committed copy
   ``doc/turnaround.rpt``              loop turnaround on both routed netlists      generated   must end in PASS
   ``doc/integration.rst``,            these notes and the pins and registers       -           equal to the committed copies
   ``doc/interface.rst``
   ==================================  ===========================================  ==========  =====================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The netlists and parasitics are those that sign-off
wrote from the layouts it judged. The turnaround run simulates the testbench's
workload on the routed netlists of both levels with the kit's cell models,
and fails unless it measures as many cycles of turnaround as the bus plan's
loop has stations and the same worst channel-block as the RTL.

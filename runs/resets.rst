=====================
Resets of clk, work
=====================

This record follows the reset distribution of release 1.4 from the reset
table of the last release through the trial layouts of the change (doc/plan.rst,
Resets; doc/design_review.rst, R24 to R27) to the layout that closed, G22,
which release 1.4 takes as R11 (runs/release-1.4.rst).

Reset nets of R10
=================

``make resets`` (scripts/reset_table.tcl and scripts/slew_report.tcl) on R10's
final database with the flow's extraction at the slow corner, functional mode.
The regions are boxes between the macros, taken from their places.

.. table:: Reset nets of clk on R10 (ns)

   ===============================  =====  ==========  =======  =======  =========  =======  ==========  ===========  ========
   source                           loads  north band  west     south    east bay   east     repeaters,  worst        buffers
                                                       channel  band                channel  most        recovery     on it
   ===============================  =====  ==========  =======  =======  =========  =======  ==========  ===========  ========
   ``u_resets.u_enc_bypass``        3,499  523         94       224      858        1,799    58          +0.437       58
   ``u_rst_clk.u_bypass``           321    78          13       153      0          77       28          +6.508       28
   ``u_resets.u_link_bypass``       14     12          2        0        0          0        14          +6.802       14
   ``u_pad_rst_n``                  2      0           1        1        0          0        9           +8.316       9
   ===============================  =====  ==========  =======  =======  =========  =======  ==========  ===========  ========

The worst recovery path runs from ``u_resets.enc_q`` to
``u_window.odd_sample_q[0]`` (and ``addr_q[61]``, equal to 7 ps) through 58
buffers. Sign-off's maximum-RC extraction reads the same path at +0.104 ns
(S26), 0.333 ns worse than the flow's. The partition's ``rst_n`` pin is fed
from the same net through 12 repeaters, +3.043 ns, timed as a setup check
against the partition's view.

.. table:: Data slews on R10, slow corner

   ==================================  =========================================
   figure                              R10
   ==================================  =========================================
   data nets                           30,779 (778 clock nets left out)
   above 1.263 ns                      197
   worst                               2.185 ns (``_14100_``, ``sg13g2_o21ai_1``
                                       into ``u_spi.addr_q``)
   ==================================  =========================================

Trials of the change
====================

Each trial is the chip from synthesis to global route (G) or to the final
database, on eight or four threads, with the partition's views of R8. Slack is
the flow's, slow corner, on global-route or extracted parasitics.

.. table:: Trial layouts of the reset stages

   =====  ===========================================  ==============================  ==============================================
   trial  what changed                                 global route                    worst setup (path)
   =====  ===========================================  ==============================  ==============================================
   G1     copies of the synchronizer's second stage    -                               stopped at scan stitching: the first stage
                                                                                       drove three flip-flops
   G2     stages after the synchronizer, placed FIRM   -                               stopped at detailed placement: stages under
          in the corridors                                                             the corridors' partial blockage
   G3     corridor blockage leaves the stages' cells   passes, 54 edges over after     -0.39 recovery, ``u_enc_window`` to
          out                                          repair                          ``u_window.even_sample_q[13]``, 50 buffers
   G4     G3 with reset hubs                           fails, 2,222 over after repair  -
   G5     G4 with the SPI read index                   fails, 1,093 edges over         -
   G6     G5, placement density 0.65                   fails, 188% near (720, 1,051)   -
   G7     G5, no repair at global route, 100           136% near (1,094, 1,267)        -1.35 recovery, ``spi_csn`` to ``u_spi.out_q``
          congestion passes                                                            (``spi_sclk``); -0.41 path delay
   G8     G5 without the data slew limit, to the       passes, 1 edge over             route: -3.79 recovery, ``u_link`` to
          final database                                                               ``u_ctrl.u_sync_error_sync.meta_q``; the ECO
                                                                                       took out 131 chain buffers
   G9     G5 without the hubs, to routing              passes                          detailed route left 527 shorts, which the
                                                                                       shift mode's extraction refused (RCX-0577)
   =====  ===========================================  ==============================  ==============================================

.. table:: Reset nets of clk on G8 after its ECO (flow's extraction, slow corner, ns)

   ==================  =====  ========================================  ==========  ===========
   stage               loads  regions (loads)                           repeaters,  worst
                                                                        most        recovery
   ==================  =====  ========================================  ==========  ===========
   ``u_enc_cap0`` to   48     own capture band                          5 to 8      +8.623 to
   ``u_enc_cap5``      each                                                         +9.011
   ``u_enc_mask``      612    east channel                              8           +7.596
   ``u_enc_pack``      868    east channel 791, north band 77           14          +7.236
   ``u_enc_ctrl``      88     east channel 54, south band 34            9           +7.837
   ``u_enc_xform``     1,435  east bay 859, east channel 357, north     42          +1.305
                              band 132, south band 86, other 1
   ``u_enc_window``    207    north band 156, west channel 44, south    33          +4.083
                              band 7
   ``u_enc_quant``     1      the partition's pin                       0           +4.583
   ``u_link``          14     north band 9, south band 5                15          +6.423
   ``u_sys_west``      166    south band 163, west channel 3            29          +3.938
   ``u_sys_east``      159    north band 97, east channel 50, south     46          +0.324
                              band 12
   ``u_rst_clk``       15     the stages, all regions                   38          +4.265
   ==================  =====  ========================================  ==========  ===========

G8's worst recovery path, +0.324 ns, runs from ``u_sys_east`` in the east
corridor to ``u_outport.out_data_q[0]`` in S2's band through 46 buffers. The
stages near their loads (capture bands, masking, packer, control) keep 5 to
14 repeaters and about 7.5 ns of margin; the stages whose units stand in
several regions still take 29 to 46.

Every trial ran into the same two faults. Global routing crowds the junction of
the west channel and the west corridor, beside ``u_tables`` (from 1,094 to
1,210 um east and 1,008 to 1,320 um north). The data slew limit and the reset
hubs each add repair buffers there, and the junction then overflows. Long
paths also become daisy chains of repair buffers. In G8 the path from ``u_link``
(14 loads) to its worst endpoint passes 78 cells over 13 mm, from the west
corridor to the north band's west end, east to 2,164 um, back, down the
west corridor, along the south band and round the west channel. Its loads stand
in five regions, so one net with single loads in three of them still spans
the die, and the buffers that repair puts on its Steiner tree are legalized up
to 1,100 um from their places in the crowded rows. The same fault made R10's
58-buffer reset chain.

Trials after the cause
======================

.. table:: Trial layouts G10 to G22 (flow's extraction, slow corner, functional mode)

   =====  ================================================  ==========================  ==========================================
   trial  what changed                                      global route                result
   =====  ================================================  ==========================  ==========================================
   G10    G5, legalizer displacement bounded at 200 um      fails                       the legalizer still moved cells 1,091 um
   G11    G5, one site of placement padding                 passes                      +0.30 recovery, ``u_link`` through 54
                                                                                        buffers
   G12    G11, hubs for every region with a load            fails, 185% at (1,210,
                                                                1,138)
   G13    G11 with two sites of padding                     passes                      -3.58 recovery (``u_link``), -0.37 path
   G14    G12, stages of the window, link and ``u_sys``     176 edges over              -0.15 recovery, ``u_enc_ctrl`` through
          moved out of the corridors into the bands                                     57 buffers
   G15    G14 without the data slew limit, to the ECO       passes                      route -8.64 (``u_rst_clk`` to
                                                                                        ``u_enc_quant``); the ECO took out 450
                                                                                        chain buffers, then left 85 shift-mode
                                                                                        hold endpoints
   G16    G15, the ECO mends up to 120                      passes                      +0.336 after the ECO, but 26 shorts: the
                                                                                        rows that held a FIRM stage were not cut
                                                                                        under the macros, so Metal1 rails crossed
                                                                                        four SRAMs
   G17    G16 with the rows cut, padding 1 and the slew     11 edges over               -
          limit
   G18    G16 with the rows cut, no padding, four sclk      passes                      route +1.42; corridors split by the stages
          delay cells                                                                   (target check fails) and 57.0% placed
   G19    G18, the partition's stage left free in the       5 edges over                -
          corridor and put back after global placement;
          whole corridors; padding 1
   G20    G19 without padding                               passes                      +0.662, clk: ``u_enc_pack`` to the output
                                                                                        port, which samples the encoder reset as
                                                                                        data, 1.1 mm away in S2's band
   G21    G20 with a stage of its own for the output port   29 edges over               -
          (``u_enc_port``)
   G22    G21 at a placement density of 0.71                passes                      +0.842 (path delay), clk +1.21,
                                                                                        recovery +2.62, spi_sclk +2.96; ECO
                                                                                        mends no hold endpoint; DRC clean
   =====  ================================================  ==========================  ==========================================

Four findings came from these. The data slew limit of 1.263 ns does not route
on this floorplan with any placement tried (G4 to G7, G12, G17), so it is out
of both modes again. ``cut_rows`` keeps every row that holds a placed cell,
so the FIRM stages kept their rows under the macros (G16); they now stand
aside while the rows are cut. The repair's daisy chains still form, and the
ECO's chain removal mends them on the final layout. And the results turn on
small changes: G21 and G22 differ only in the placement density.

Reset nets of R11
=================

R11 is G22 as ``make signoff`` rebuilt it from a clean checkout of commit
b0f1cad (the same DEF, byte for byte). The tables below come from
``make resets``' scripts with sign-off's own slow-corner parasitics, S26's for
R10 and S30's for R11 (runs/resets_r10.txt, runs/resets_r11.txt,
runs/slews.txt).

.. table:: Reset nets of clk, sign-off's parasitics, slow corner (ns)

   =====================  =======  =============================================================  ===============  ================
   source                 loads    regions (loads)                                                repeaters, most  worst recovery
   =====================  =======  =============================================================  ===============  ================
   R10: ``enc_q``         3,499    seven regions                                                  58               +0.125
   R10: ``u_rst_clk``     321      north band, west channel, south band, east channel             28               +6.389
   R11: capture stages    48 each  own capture band                                               5 to 7           +8.583 to +9.145
   R11: ``u_enc_ctrl``    88       east channel 62, south band 26                                 7                +8.154
   R11: ``u_enc_mask``    612      east channel 604, north band 8                                 35               +4.021
   R11: ``u_enc_pack``    868      east channel 801, north band 67                                38               +3.469
   R11: ``u_enc_xform``   1,435    east bay 859, east channel 347, north band 145, south band 84  35               +2.928
   R11: ``u_enc_window``  207      north band 161, west channel 46                                35               +4.075
   R11: ``u_enc_quant``   1        the partition's pin                                            0                +4.626
   R11: ``u_link``        14       north band 12, west channel 2                                  15               +8.217
   R11: ``u_sys_west``    166      south band 162, west channel 3, north band 1                   40               +2.258
   R11: ``u_sys_east``    159      east channel 81, north band 64, south band 14                  33               +4.094
   R11: ``u_rst_clk``     16       the stages, every region                                       36               +4.736
   =====================  =======  =============================================================  ===============  ================

R11's worst recovery path runs from ``u_sys_west`` to
``u_spi.u_req_sync.sync_q`` at +2.258 ns, against +0.125 ns (+0.104 ns in
S26's own report) from R10's single encoder reset. The stages of the capture
bands and of control reach their loads through 5 to 7 repeaters. The larger
nets still take 33 to 40: inside one region the repair builds chains rather
than trees, and the wires to the hubs cross the regions in between, so the
plan's aim that no reset net crosses a region through a repeater chain is
not met.

.. table:: Data slews, sign-off's parasitics, slow corner

   ========================  ==========  ==========
   figure                    R10 (S26)   R11 (S30)
   ========================  ==========  ==========
   data nets above 1.263 ns  375         254
   worst data slew           2.437 ns    2.328 ns
   ========================  ==========  ==========

No data limit is in the constraints, so these nets keep the cells' own
limits, which sign-off's electrical check passes.

Open
====

* The data slew limit needs room in the junction of the west channel and
  the west corridor (the west channel's height, or fewer east-west buses
  through it) before it can go back in.
* The repair still strings buffers along long nets, and the legalizer still
  moves some of them hundreds of micrometres.

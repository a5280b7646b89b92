======================
SPI input paths (R5-R7)
======================

On the 3,050 um floorplan (arrangement E3) the only setup misses after
detailed routing were five paths from ``spi_mosi`` into the SPI shifter, at
the slow corner in the functional mode:

.. code-block:: text

   spi_mosi -> u_core.u_spi.req_data_q[0]/D   -1.42 ns
   spi_mosi -> u_core.u_spi.req_addr_q[0]/D   -1.36 ns
   spi_mosi -> u_core.u_spi.addr_q[0]/D       -1.30 ns
   spi_mosi -> u_core.u_spi.phase_q[2]/D      -1.01 ns
   spi_mosi -> u_core.u_spi.shift_q[0]/D      -0.28 ns

   96.18  u_pad_spi_mosi/p2c
   96.64  hold11100..hold11102 (3 x buf_1)
   99.18  hold11611..hold11614 (4 x dlygate4sd3_1)
  100.31  hold11662 (dlygate4sd3_1)
  102.22  ... req_data_q[0]/D, required 100.90

The input arrives 45 ns into the 100 ns period, so the path has about 5 ns.
Four of them went to hold cells that the shift mode's repairs added: in that
mode the same registers take clk through the test clock mux, 1.08 ns after
the pad at the fast corner, while ``spi_mosi`` counts from the pad with a
minimum delay of 0. The repairs of the tree, global route and route stages
each added cells, and the routed layout held 1.02 ns more hold slack on these
paths at the fast corner than it needed.

First fix, ECO (R6). The ``eco`` stage takes hold cells out of the paths that
miss setup, as far as the hold slack in both modes at the fast and typical
corners allows, and routes the changed nets again. The shift mode at the
fast corner binds: all five paths share the hold cells after the pad, and the
least hold slack through them was 0.76 ns. Taking out five cells left
+0.04 ns at the nominal extraction, too little against sign-off's 1.12 times
the capacitance.

Second fix, skew (R7). Three ``dlygate4sd3_1`` cells ahead of the functional
input of ``u_sclk_mux`` clock the spi_sclk tree 1.9 ns later at the slow
corner and 0.7 ns later at the fast, in the functional mode alone, since the
shift mode takes the mux's clk input. The input paths gain that time and keep
their hold cells. ``spi_miso`` launches from the same tree with 55 ns to
spare, and the crossings to clk are bounded by a maximum delay that ignores
clock latency, so nothing else pays. flow/aenc/sclk_skew.tcl inserts the
cells after the tree is built and before the timing repair.

.. table:: Slow corner, functional mode, after routing

   =====  =======================  =========  =========  ================
   run    change                   setup ns   hold ns    worst path
   =====  =======================  =========  =========  ================
   R5     none                     -1.416     +0.091     spi_mosi
   R6     ECO, 5 hold cells out    +0.038     +0.087     spi_mosi
   R7     skew on spi_sclk         +1.356     +0.106     u_win3 to u_cap3
   =====  =======================  =========  =========  ================

Hold is at the fast corner. The trial sign-off of R6 (build/so-aenc-pre) also
found two ``buf_1`` drivers at 324 and 318 fF against their 300 fF limit,
which the flow's nominal extraction had left under it. The ECO stage now reads
the extraction at sign-off's RC corners and sizes such drivers up. On R7 the
stage found nothing to change. The worst path of R7 runs from a strip's read
data into its capture register, which the strip's own clock-to-output sets.

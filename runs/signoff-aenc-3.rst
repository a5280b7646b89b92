==============================================
S6 and S7: sign-off of ``aenc`` at 3,050 um
==============================================

The chip was rebuilt on the 3,050 um floorplan (arrangement E3,
runs/floorplan.rst) with the skew on spi_sclk (runs/timing-spi.rst), the ECO
stage, which found nothing to change, and the new fill (runs/fill.rst), on the
partition of S5: ``make LEVEL=quant final abstract`` and ``make LEVEL=aenc
final``. A whole ``signoff run signoff/aenc.toml -j 6 --record`` ran on it in
func and shift at all three corners (S6, 90 minutes, 37 GB at its peak).

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings (12 of 12),
         bench (11 of 11), antenna, equiv, parasitics, electrical (19 of 19),
         corners, slack (48 of 48), constrained, grid, clocks (16 of 16), sdc,
         exceptions, gatesim (12 of 12), power, coverage, ir, macros (23 of
         23), lvs (29 of 29), levels, goals (3 of 3)
   OPEN  routing      5 of 6 items passed (bond pads counted above Metal5)
   OPEN  rtl          5 of 6 items passed (u_mask's steady_q paired by bit)
   OPEN  mutants      1 of 2 items passed: 24 of 30 caught
   FAIL  drc          3 of 6 items passed, 4944 s
         fail pending/rule/AFil.*: nothing fails under the pending row
              aenc:drc:rule/AFil.*: remove the row
         fail pending/rule/GFil.*, pending/rule/M*Fil.h: the same
   SIGNOFF FAIL aenc (not signed off): 26 passed; failed: drc; open:
         mutants, rtl, routing

The kit's deck, density included, found nothing on the whole die. The run
failed only because signoff/pending still held the three density rows of S4,
which a run must not keep once nothing fails under them. The rows were taken
out, and the same layout went through a second whole run (S7).

S7 (``signoff run signoff/aenc.toml -j 8 --record``, 74 minutes) gave the
same figures and ended OPEN, with only the rows that stand for a reason:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4108 s
   OPEN  routing      5 of 6 items passed, 2443 s
   OPEN  rtl          5 of 6 items passed, 2490 s
   OPEN  mutants      1 of 2 items passed, 3185 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN aenc (not signed off): 27 passed; open: mutants, rtl,
         routing; not applicable: frozen, rebuilt, faults, record

The goals item for the die reads 9.3025e+06 um2 against at most 9.315e+06.
The three open rows are a fault of the routing check (the bond pads' TopMetal2
pins counted as signal wiring), a fault of the rtl check (u_mask's unpacked
``steady_q`` paired by bit in reverse, with the equivalence check standing in),
and 24 of 30 mutants caught, whose six survivors no input sequence at the pins
shows (signoff/pending).

.. table:: Main figures, before (S4, 3,110 um die) and after (S6)

   ===============================  ==============  ==============
   figure                           S4              S6
   ===============================  ==============  ==============
   die                              9,672,100 um2   9,302,500 um2
                                                    (goal 9,315,000)
   setup slack, slow corner         +0.615 ns       +1.218 ns
   hold slack, fast corner          +0.119 ns       +0.072 ns
   cells at synthesis               23,499          23,288
   placed cells                     -               30,815
   power (workload)                 26.2 mW         26.3 mW
   timed endpoints                  27,617          27,617
   wire length                      2.66 m          2.75 m
   static IR drop (limit 2%)        0.371%          0.557% VDD,
                                                    0.249% VSS
   DRC markers                      19 (density)    0
   lines / branches covered         98.9 / 98.7%    98.9 / 98.7%
   mutants caught, all / control    80 / 90%        80 / 90%
   ===============================  ==============  ==============

The worst setup path at the slow corner (+1.218 ns) runs from the
transform's state register ``u_core.u_xform.state_q[1]`` to the window's strip
address register ``u_core.u_window.addr_q[47]`` (bit 3 of strip 4's address).
The transform decodes its read request (slot, channel and sample pair) from
its state, and the window multiplexes it with the write address into every
strip's address register in the same cycle. The request therefore crosses the
die in one cycle: from the east channel at (2037, 1070) up to the north row,
west to a multiplexer gate at (769, 2026), and back down to the register at
(1138, 1013) beside the partition. The last five stages take 7.6 ns of the
9.7 ns data path:

.. code-block:: text

   Fanout  Cap (fF)  Slew   Delay  Cell
        1   280.79  0.891  0.740  remap10036/Y   (sg13g2_inv_2)
        3   223.69  1.244  1.549  rebuffer6154/Y (sg13g2_inv_1)
        1    99.04  1.559  1.836  _20932_/Y      (sg13g2_o21ai_1)
        1   211.84  1.340  1.755  rebuffer8500/Y (sg13g2_inv_1)
        2   184.64  1.299  1.725  rebuffer8501/Y (sg13g2_inv_1)

Wire limits this path, driven by the smallest cells at 1.2 to 1.6 ns of slew
into 100 to 280 fF. Repair left it so because the path met setup, and no slew
limit of the constraints binds below the Liberty's. This is listed as a
weakness for the next layout release: a register at the window's side of the
read request, or a max transition in the constraints that makes repair buffer
such wires. The worst hold path at the fast corner runs from the packer into
the output buffer's data pins (+0.072 ns). An earlier version of this record
said that the worst setup path ran from a strip's read data into its capture
register, which the paths of the same run do not show.

The clock latency figure is the largest clock's mean, which is now spi_sclk
with its three delay cells (3.42 ns); clk's registers see 2.00 ns. Sign-off's
skew figure (clock_skew_ns, 0.477 ns) is its own count over one clock's sinks
in every mode and corner. The project's figure for ``clk`` over its registers
is 0.432 ns at the slow corner (runs/clocks.txt, layout R7), against 0.141 ns
on the 3,110 um layout; runs/clocks.rst gives the cause. Every port register
lies within the check's limit of the mean arrival, and setup and hold pass at
every corner in both modes.

The worst paths and picture of this layout are final_aenc_paths.txt and
final_aenc.png at commit b96ab2d. Those files now hold S22 and R10.

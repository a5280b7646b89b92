=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by a second reading. The floorplan at 52% (R17 to R23) was reviewed
again before it was routed, by a reader who had only the requirements and the
revised plan. The reset stages and the SPI read change of release 1.4 (R24 to
R27) were reviewed by a reader who had no part in them, with the requirements,
the plan and the change, working resets in mid-traffic at each region, the
first access after each reset, scan with the bypasses, the partition's
boundary and the recovery budget through the RTL and the bench. Each finding below has a concrete failing
case. The plan now carries every fix; the last column names the test or run
that shows it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The spectrum macros are single-port and the lanes read them in 64 of
       72 cycles. A transform write that lands during a pass is lost or
       steals a read, which stretches the pass to about 8.7 cycles of
       turnaround.
     - Writes land only in turnaround and idle cycles, from an eight-word
       landing buffer granted by credits. The transform holds a finished
       channel-block in the second half of its store until all words are
       taken.
     - bench run with 96-pass blocks while spectrum words stream in, at
       LANES 4 and 2, checked against the model
   * - R2
     - high
     - Masking works on channel c after the transform store already holds
       c+1, and the partition has no read port for the spectrum, so masking
       cannot form band energies.
     - The transform sums the squared coefficients per band as it writes
       them and hands the 49 energies to masking.
     - every chunk compared with the model, which depends on the
       thresholds
   * - R3
     - high
     - With ``crc1`` over the header only, a decoder that checks the first
       5/8 of the frame finds a non-zero CRC and never locks.
     - A balance word at bits 752 to 767 of chunk 3 makes the first 5/8
       check zero; ``crc2`` closes the frame.
     - bench computes both CRC checks on every received frame
   * - R4
     - medium
     - An SPI read would launch its first data bit on the edge that
       samples the last address bit, so the first bit is wrong and the core
       has no time to fetch.
     - One dummy byte between address and data.
     - bench reads every register, the first read right after reset
   * - R5
     - medium
     - A pass count and one cycle counter cannot tell an 8-cycle turnaround
       with 196 cycles of overhead from 9 cycles with 100.
     - Separate counters for passes, loop span and stage cycles, with
       exact definitions.
     - workload run prints ``turnaround_cycles`` and ``block_cycles`` and
       compares the counters with the model
   * - R6
     - high
     - ``spi_sclk`` runs only during a transfer, so a reset synchronizer on
       it swallows the first two bits of the first command after reset.
     - No synchronizer on ``spi_sclk``; the shifter resets on ``spi_csn``
       high or a clear armed flag, and is held off in test mode.
     - bench transfer in the first ``spi_sclk`` cycle after each reset;
       recovery and removal in timing
   * - R7
     - medium
     - The first blocks after reset read window slots, band store and
       tables that were never written, so the output depends on power-up
       contents and four-state simulation carries X to ``out_valid``.
     - Filled flags per window slot, a band store sweep, and the engine
       starts only with tables loaded and the run bit set.
     - bench run encoding right after reset; gate simulation from random
       and all-ones memories; four-state reset simulation
   * - R8
     - medium
     - ``out_*`` launch on ``clk`` through an enable, so timing pairs the
       launch one ``clk`` cycle before the capturing ``out_clk`` edge and
       the 23.5 ns budget fails by about 12 ns.
     - A setup multicycle of 3 with its hold companion and a written
       reason; a bench assertion that ``out_*`` change only in the cycle
       after ``out_clk`` rises.
     - bench assertion in every run; output port timing at sign-off
   * - R9
     - high
     - With the true 337.5 um pad ring depth, a 2.85 mm die leaves a
       2,175 um core for a 2,434 um row of three strips.
     - The die is the smallest square that fits the strip row and gives
       52% utilization, near 3.11 mm.
     - floorplan check in CI; placement utilization figure
   * - R10
     - medium
     - To scale, the hub cannot hold the partition, both 1024x64 macros,
       ``u_tables`` and ``u_xstore`` in one row.
     - ``u_tables`` and ``u_xstore`` go where a drawing to scale made from
       the first synthesis finds room.
     - floorplan drawing, placed layout picture
   * - R11
     - medium
     - An abstract that blocks every layer over the whole partition leaves
       the corridors beside it about 580 wires for 440 tracks.
     - The abstract keeps the real Metal5 shapes, the partition's Metal5
       straps stay over its SRAMs, and 100 um corridors flank it.
     - top global route overflow at the partition's edges
   * - R12
     - high
     - ``rst_n`` pulses in the middle of a long SPI table write while
       ``spi_csn`` stays low. The shifter leaves reset at once with its bit
       count at zero and takes the following data bits as a new command,
       which can set ``CTRL.RUN``. Its release is also asynchronous to a
       running ``spi_sclk``.
     - An armed flag, cleared by ``rst_n`` and set only once ``spi_csn`` is
       seen high after the reset, holds the shifter in reset, so it starts
       on a transfer boundary while its clock is still.
     - bench run with ``rst_n`` in mid-transfer: no register changes, the
       next transfer works
   * - R13
     - medium
     - An encoder reset that takes effect one cycle before an ``out_clk``
       edge changes ``out_*`` outside the multicycle window, and the plan
       did not say how an interrupted chunk ends.
     - The port acts on the reset only in its update cycle; the
       ``out_clk`` divider is reset by ``rst_n`` alone; the chunk ends
       without ``out_last``.
     - bench run with an encoder reset during a burst, under the port
       timing assertion
   * - R14
     - medium
     - Resetting only one side of the TDM slot handshake makes the other
       side see a false or repeated request, so a frame of cleared or old
       samples is stored.
     - Either soft reset restarts both ends of the handshake and drops the
       frame in transfer; capture resumes at the next ``tdm_fsync``.
     - bench runs with each soft reset in mid-frame, the later stream
       compared with the model
   * - R15
     - high
     - Found by the reference model. A clipped coefficient costs only 20 bits
       and counts as half a step of error, so the rate loop picks a step that
       clips the peaks of loud tones and the distortion loop never sees it.
     - A pass with a clipped coefficient does not fit.
     - workload and transient runs with full-scale tones, compared with the
       model
   * - R16
     - high
     - Found by the reference model. The steps ended 24 dB below full scale,
       so white noise at -6 dBFS fitted in no pass and every channel-block
       was muted.
     - The step exponent carries an offset of 32 (steps from 2^4.25 to
       2^23.75), so the first rate loop always fits and no block is muted.
     - run with full-scale noise, compared with the model; the model asserts
       that every first rate loop fits
   * - R17
     - medium
     - Floorplan at 52%. The partition starts at 52.9% of its
       first synthesis, above the 52% of the requirements: 217,012 um2 of
       cells in 409,986 um2 (52.9%).
     - Kept, with the reason in the plan: at 52% it is 907.7 um tall, which
       does not fit between the bands of S4 and S1, and a wider partition
       narrows the corridors. 53% is within the one point that the chip's
       target allows.
     - target check on the final layouts R8 and R10 (quant 52.9%, chip
       51.4%); whole sign-off of the partition S17 and S21
   * - R18
     - low
     - The plan said the core ring follows the L around the notch, which
       reads as a ring inside the corner kept for the monitor DAC.
     - The plan says that the ring's notch sides run inside the core and that
       the notch is obstructed on every layer; only the die's fill covers the
       corner, which the integration notes say.
     - target check keepouts/notch on R10; DRC of the chip with density in
       S18
   * - R19
     - medium
     - The clock trunk crosses the partition on Metal5 with no track kept for
       it; the partition's SRAMs carry Metal5 straps.
     - The trunk was dropped after trials (runs/clocks.rst); the tree builder's
       tree from the pad crosses the partition nowhere.
     - R10's global route without overflow and detailed route without
       violations; DRC in S18
   * - R20
     - medium
     - S2's shared band holds 29,653 um2 of rows, too little for the packer's
       512 CRC registers and S2's and the output buffer's read registers,
       where the plan put the packer.
     - The plan places the packer in the east channel, as the placer does;
       the band keeps the read registers and the output port.
     - placed layout of R10 (u_pack in the east channel,
       runs/place_aenc.png)
   * - R21
     - low
     - The plan's column heights (2,308 and 2,305 um) did not give its west
       channel (103.5 um) or say which bound sets 613 rows.
     - The plan derives the 613 rows from the west column with its places
       snapped to rows, and gives each figure from the placed macros.
     - floorplan stage log of R10 (613 rows); target check
       utilization/first
   * - R22
     - low
     - The plan named the clock pad's site without the end it counts from,
       and its north tap as a west half that did not match S1's band.
     - The plan gives the site from the south end and its die position. The
       taps went with the trunk.
     - bond list of R10 (doc/bond_list.rst, ``make handoff``)
   * - R23
     - low
     - The plan gave no sizes for the 1024x64, 512x64 and 256x48 macros, so
       the east column could not be checked.
     - A table of macro sizes and halos, and the east column's sum.
     - second reading of the fixed plan; target check macros on R10
   * - R24
     - medium
     - Reset stages of release 1.4. A stage drives one unit's registers, but
       a unit's registers stand in several regions: the transform's spectrum
       registers in S1's band 1,605 um from its stage, the window's sample
       registers in the west channel, the packer's port read registers in
       S2's band. One repaired net to all of them would chain repeaters
       across the die again.
     - Reset hubs before the first repair (flow/aenc/reset_hubs.tcl): each
       group of a stage's loads outside its own region gets a buffer at the
       group's centre, so every reset net stays in one region or runs from
       a stage to one hub.
     - reset table (``make resets``) on the routed layout; recovery paths in
       the slow corner's report (runs/release-1.4.rst)
   * - R25
     - medium
     - The stage beside the partition's ``rst_n`` pin stood 12 um from the
       halo, but its flip-flop and mux are 21.6 um wide, so they ended inside
       the halo, where the rows are cut.
     - The stage stands 24 um outside the halo.
     - floorplan log of the layout (``reset stage u_enc_quant``); detailed
       placement's check
   * - R26
     - low
     - The one-cycle encoder reset from test mode (Test mode) is released by
       ``test_mode`` through the fourteen bypass muxes of the encoder and
       link stages, spread over the die. ``test_mode`` is a constant in both
       timing modes, so nothing times that release, and regions could leave
       the reset a cycle apart on silicon.
     - Not fixed. It is listed as a weakness: the one-cycle reset is a test
       feature, and the steady run checks its function at zero delay only.
     - steady run (function); the timing is not checked
   * - R27
     - low
     - The plan put the IRQ registers under ``u_sys_east``, gave every stage
       an input from one register, and its reset table's "all stages" now
       read as the reset stages; a comment in the SPI block said that the
       request word passes no logic.
     - Plan and comment corrected: IRQ under ``u_sys_west``, the ``u_sys``
       stages take a constant, "every processing unit", and the request
       word meets only address decodes within its bound.
     - second reading of the plan

Open weakness
=============

A short block transforms each half of the long window's product with a
256-point MDCT. Its aliasing does not cancel against the long blocks beside
it, so a decoder cannot reconstruct the samples around a long/short switch
exactly. The chip encodes as specified; a transition window pair, as other
codecs use, would need a block of look-ahead and is not built.

The one-cycle encoder reset that test mode gives (R26) is released by
``test_mode`` through fourteen bypass muxes, which no timing mode checks. A
tester that uses it should hold ``test_mode`` low for more than one ``clk``
period; the bench checks the function only.

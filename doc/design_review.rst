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

The short pair of release 1.5 and the patch that carries it into release
1.4's routed layout (R28 to R33) were reviewed by a reader who had no part in
them, with the requirements, the plan, the model, the RTL, the bench and the
patched layout. Four of the cases we worked through were found sound. At both
ends of each half (``n`` = 0 and 127) the window pass reads the sample pairs
and window words that the plan's fold names, from the right half of each word
and in the right order, and ``fold_sum`` applies the plan's signs. The bench's
``tdm`` run (transient case) and the model's scalar cross-check cover it.
After ``rst_n``, ``CTRL.ENC_RST`` and the test-mode encoder reset the transform
starts idle, with its step count at 0 (the fold's half now comes from it, R31). A short block whose
old slot reads zero then has a first half of zeros, which needs no neighbour.
The ``resets`` run covers this (``reset_pre`` forces short blocks from the
first one), and the ``steady`` run covers the test-mode reset with long blocks
only. ``CFG.BLOCK_MODE`` is read once for each channel-block as the transform
takes it, and the block switch bit goes with that channel-block's tag to the
packer. A change in mid-stream therefore switches each channel at a block
boundary, which a decoder reconstructs. The reconstruction check's given
sequence covers every kind of switch, but no bench run changes the mode while
it runs. The largest fold value is 2,965,760 (2^21.5) in both halves. It comes
from full-scale samples of opposite sign at 127 and 128 (first half,
``v_0[127]``) or of the same sign at 383 and 384 (second half, ``v_1[0]``),
whose sum in ``fold_sum``'s 26 bits is 11,863,040. The plan's bound of 2^22 a
component therefore holds with room. The model stops on any value that leaves
24 bits, but no case carries that worst input. On the first patched netlist the scan
reset test passed with 6,860 flip-flops, the patch's hold ECO found no
endpoint under 0.05 ns in either mode, and sign-off's worst hold slack was
+0.113 ns. R29 to R33 were found on that first patch (S33) and are fixed as
their rows say; the fix column names the run that shows each.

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
   * - R28
     - high
     - Short blocks of release 1.4. Each half was transformed as a plain
       256-point MDCT, whose aliasing does not cancel against a neighbour of
       either kind. Decoded across the switches, the model of e7a4219 puts
       errors of up to 26,825,259 LSB on loud channels and 27,114 LSB on
       quiet ones, and its short halves have 0.067 and -0.100 of their nominal
       gain.
     - The short block is the block-switched pair of A/52 (``a`` = -1 on the
       first half, +1 on the second), the long fold's values in another
       order. ``window_pair()`` reads each half's pairs of the long fold, and
       ``fold_high_q`` picks the signs in ``fold_sum``.
     - ``check_reconstruction.py`` of the patched model (eco/, CI step
       ``model``): 8 of 8 steps pass, largest
       error 2,679.6 LSB, and 5 of 8 fail on the model of e7a4219.
       ``tb/run_bench.sh --lanes 4``, all six runs pass.
   * - R29
     - high
     - The patched layout misses setup. Sign-off of the patched layout gives
       -4.056 ns at the slow corner from ``fold_high_q`` to ``zn_re_q[23]``,
       and 38 of 9,667 endpoints miss by 79.43 ns in all. R11 had +0.611 ns.
       The path runs through 45 new cells. The patch stage places the
       synthesized cones (1,055 cells, mostly of size 1) and routes them
       without any repair. The flow's own final report shows -3.241 ns, but no
       stage checks setup after the patch.
     - Fixed. The patch stage repairs the new cones before it routes
       (repair_design, then repair_timing aiming at 1.5 ns on placement
       estimates) with every untouched cell and net dont_touch, and fails if
       the routed result misses setup. The fold forms both sums of each sign
       and the half selects one, so the half no longer enters the carry
       chain. Repair alone gave +0.159 to +0.218 ns (S34 to S36), both sums +0.491 ns (S37).
     - sign-off slack check of the patched layout R17: ``clk`` +0.510 ns at
       the slow corner, every group of both modes at least +0.5 ns (S38)
   * - R30
     - medium
     - ``eco_patch.py`` treats every buffer of the new cones as a wire and
       ties new loads to the root of the database's buffer trees, so the
       synthesized fanout trees vanish and their loads land on one net. The
       inverters of ``keep_zn_im_q`` (``_27295_``) and of ``keep_zn_re_q``
       (``rebuffer2055``) go from 7 and 4 loads to 77 each,
       with 395.3 fF against 300. Sign-off finds 25 pins over the fanout
       limit of 8, among them ``step_q[2]`` with 17. The twin's clock leaf
       and reset buffer reach 9. R11 passed 19 of 19 electrical items.
     - Fixed. Every gate of the new cones is now new (``PATCH_REUSE`` =
       off), buffers included, and the repair of R29 covers fanout,
       capacitance and slew of every changed net. No register is added, so
       no clock leaf changes.
     - sign-off electrical check of R17, 19 of 19 (S38)
   * - R31
     - medium
     - ``fold_high_q`` joins chain 2 after its twin ``keep_zn_re_q``, which
       was already one of the longer chains. The chains of the patched
       netlist hold 1,715, 1,715, 1,716 and 1,714 flip-flops, so ``make
       scan-shift`` fails (lengths differ by more than one). The four chains
       of equal length in the plan (Test mode) and the four chains of the
       requirements (Targets) no longer hold. Before the patch (``eco.v``)
       they held 1,715, 1,715, 1,715 and 1,714 and the test passed.
     - Fixed in the RTL. Every clock leaf near the fold already drives
       eight flip-flops, the Liberty limit, so a new register there needs a
       new leaf. The fold's half is now decoded from ``step_q`` (bit 7 of
       step - 8), ``fold_high_q`` is gone, and the chains keep release 1.4's
       lengths.
     - ``make LEVEL=aenc_eco scan-shift`` and ``scan-reset`` on R17's
       ``final.v`` (``make signoff``)
   * - R32
     - medium
     - The plan says the equivalence check fails when ``PATCH_REGISTERS``
       misses a register. The project's check (``make LEVEL=aenc
       equivalence`` on ``patch.v``) already fails on the correct patch, at
       ``u_core.u_quant.scan_in[2]``. It holds only ``scan_en`` at 0, and the
       stitched chains drive the partition's scan inputs. It can therefore
       show nothing about a missed register, and neither CI nor ``make
       signoff`` runs it. Sign-off's equiv holds those inputs at 0 and passes
       with 4,205 of 4,205 registers. Neither check has been seen to fail on
       a patch with a register left out.
     - Fixed as a chain of two proofs. The equivalence check's constants
       hold only ports, so the chip's check now proves the present RTL's
       synthesized netlist equal to the RTL, and sign-off's equiv proves the
       patched layout's netlist equal to that netlist register by register.
       A patch with ``tbl_addr_q`` left out fails sign-off's equiv (R18,
       S40), and the plan says which check catches it. The project's check
       also holds named box pins, so it proves CI's placed netlist of the
       patched RTL too.
     - ``make LEVEL=aenc_eco equivalence`` (placed and, with
       ``EQ_STAGE=synth``, synthesized netlist); sign-off equiv on R17 (pass,
       S42) and on R18 (fail, S40)
   * - R33
     - low
     - The ``[frozen]`` table of the chip keeps ``placement`` and
       ``clock_tree``. A functional patch removes cells and adds a clock sink
       by design, so the frozen check fails on the correct patch with 677
       removed cells and ``fold_high_q`` added to the clock tree.
     - Fixed. No flip-flop is added (R31), so the clock tree is kept
       whole. ``placement`` stays kept, and the cells that the patch takes out
       are listed under ``except`` by a generated include
       (signoff/aenc_eco.frozen.toml, scripts/frozen_except.py).
     - sign-off frozen check of R17, 7 of 7 (S38)

Open weakness
=============

The one-cycle encoder reset that test mode gives (R26) is released by
``test_mode`` through fourteen bypass muxes, which no timing mode checks. A
tester that uses it should hold ``test_mode`` low for more than one ``clk``
period; the bench checks the function only.

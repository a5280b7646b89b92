=============================
The chip's surviving mutants
=============================

Sign-off draws 30 mutants over all modules of the chip and 20 more in its
control logic, and the bench must catch 26 and 14 of them. Release 1.0 caught
24 and 18 (runs S7 and S9). This record follows each survivor through the
proof that sign-off runs on it and through the bench at the pins, and says
what stays open.

The proof
=========

For each survivor sign-off builds a miter of the chip with and without the
mutant, from a start of zeros, and runs a sequential equivalence proof on it
under ``prlimit --cpu=20``. The partition is in the miter as RTL. The SRAMs,
the pad cells and every kit cell that the RTL instantiates (clock muxes,
reset bypass muxes, clock gates, the armed flag) are cut out. Their outputs become
free inputs, each clock behind a cut-out cell ticks on an input of its own,
and the outputs compared are the chip's pads and every pin into a cut-out
cell. In S7 and S9 every survivor's proof log was empty: the proof was
stopped at 20 s and decided nothing.

Each proof was repeated alone, with the sign-off's own command line and
netlists (captured from ``signoff run signoff/aenc.toml --only mutants``),
under a CPU limit of 3,600 s instead of 20 s. The proof ends by itself when
its engines have run their course, so the limit was never reached.

.. table:: Proofs repeated alone

   ======  =========================================  ========  ==============================
   mutant  change                                     CPU (s)   outcome
   ======  =========================================  ========  ==============================
   5       clipped error constant, bit 13 inverted    1,820     undecided
   10      window resync guard always taken           2,231     difference in frame 85
   12      quantizer credit grant stuck at 1          2,022     undecided
   13      band energy write enable stuck at 1        1,867     undecided
   15      output port stop ignored for burst_done    291       undecided
   22      request synchronizer stage not reset       2,382     difference in frame 28
   90      SPI table half latched on every non-read   232       difference in frame 78
           cycle (control draw)
   93      loop controller's fitted flag not reset    1,929     undecided
           (control draw)
   ======  =========================================  ========  ==============================

Patience
========

``patience`` (top level of the configuration) multiplies sign-off's
time-outs, and a value of 125 would have let every proof above end by
itself. It does not reach the proof, however. With ``patience = 15`` and
``patience = 100`` in signoff/aenc.toml, ``--only mutants`` still started
every proof under ``prlimit --cpu=20`` (two runs, the second stopped once its
proofs had started),
so sign-off cannot be given the time that these proofs need. The setting was
taken out again, the check's time is unchanged (524 s for ``--only
bench,coverage,mutants`` at 8 cores), and the verdicts below come from the
proofs repeated alone.

Differences found
=================

A trace names the free inputs in each frame. It was written with ABC's
``write_cex`` from the same proof, and each free input was traced to the
cells that it drives in the proof's netlist.

Mutant 90 (SPI). The trace clocks the SPI shifter in 78 of its 79 frames and
the core clock in only 29, so ``spi_sclk`` runs 2.7 times as fast as
``clk``. The mutant changes the read data only when the next request's
address arrives within two ``clk`` cycles of a table read. The interface
allows ``spi_sclk`` up to 10 MHz against ``clk`` at 85 MHz, and the closest
two read requests can come is the dummy byte of a read, eight ``spi_sclk``
periods or 68 ``clk`` cycles. The trace needs a clock ratio that the pins
cannot give.

Mutant 10 (resync guard). The trace releases the receiver's reset
(``rx_rst_n``, the output of its cut-out bypass mux) in frame 1 and never
asserts it again, while the window's handshake reset (``link_rst_n``, the
output of another cut-out mux) is low in 40 of the 86 frames. The window is
reset again and again while the receiver runs on through its frame, so the
first request after a release comes from a slot other than 0. The trace also
ticks the bit clock in 83 frames and ``clk`` in 25. In the chip the
receiver's reset input is ``rst_n & link_rst_n``, asserted at once with
``link_rst_n`` and released two bit clocks after it, and ``tdm_bclk``
(12.288 MHz) is far slower than ``clk``. The trace needs the two cut-out
cells to disagree, which the chip's reset logic does not allow.

Mutant 22 (request synchronizer). In a trace of 29 frames the window's
handshake reset (``link_rst_n``) falls for single frames (21, 24 and 28)
while the receiver's reset stays released, so the receiver's request line
keeps its level through the window's reset, and the unreset first stage
hands it on as a new request. In the chip a low ``link_rst_n`` also resets
the receiver, whose request line then falls, and the reset lasts at least
one SPI word from ``CTRL`` or two ``clk`` periods from ``rst_n``, so the
first stage samples 0 before the release. The trace needs the window's
handshake reset without the receiver's, which the pins cannot give.

The bench at the pins
=====================

Every bench run was repeated on the mutated design of the sign-off run with
each survivor switched on, and the output pins were compared with the
unmutated run at every ``clk`` edge, valid or not. This was done with the
bench of release 1.0. Mutants 5, 10, 13, 15, 22, 90 and 93 change no pin in
any run. The two that lose a reset (22 and 93) were also run with every
register starting at all ones and at random values, with the same result.

Mutant 12 moves pins. In the passes run the burst of block 0 starts 8 ``clk``
cycles later (``out_valid`` and ``out_sync`` at cycle 452,632 against
452,624), and in the steady run both bursts start 12 cycles later. The
chunks are the same. Unlimited credits let the transform run ahead into the
landing buffer, and the slot's last word lands later. The sequence is
allowed, but the specification fixes no cycle for a burst's start (the port
streams a half when the packer has all 32 chunks in it), and the port has no
flow control that could hold it back, so no check from the specification
catches the delay. The bench does not compare burst starts with the RTL's own
cycle counts.

The arguments were also tested where they are weakest. The resync guard's
argument rests on the order in which the resets end, so the resets run now
releases ``rst_n``, ``CTRL.ENC_RST`` and both soft resets in each order of
release, each followed by a frame sync in a slot other than 0 of the old
framing, and the tdm run does the same after ``CTRL.TDM_RST`` (tb/README.rst).
The chip locks to each sync, raises no error and encodes the following block
exactly. None of the survivors is caught by these phases.

Rules at the memories and unit ports
====================================

The bench now holds the plan's write rule at every SRAM and two rules of unit
ports, the spectrum credits at the partition and the band energies at masking
(tb/README.rst). The port rules fail at once on RTL copies with mutant 12 or
13 put in by hand, at the first credits and the first band energy after
reset. Sign-off's mutated bench, however, is built from a flattened netlist
that keeps only the pins, the twelve SRAM macros and the kit cells, so the
port rules are not bound there and the run says so.

Mutant 13 was run against the unmutated netlist with a probe on every SRAM
(write data, and the cycle of every write and read). In all six runs the
accesses are the same, so no memory rule can see it. Mutant 12 changes only
the cycles in which spectrum words land (in the steady run some words land
five or seven cycles after the one before, against four without it) and so
when bursts start, and every memory rule holds.
Both therefore still survive in sign-off's count. The memory rules were seen
to fail on mutant 91, which the chunk compare already catches.

The rules file was later taken out of sign-off's bench, since sign-off's
design check fails a bench that reaches inside the design. It runs in
``tb/run_bench.sh`` and CI instead, and sign-off's count does not depend on it.

Two more readings of mutant 12 at the memories were tried, on traces of the
steady run's transform store (``u_xstore``) and spectrum store (``u_spec0``)
with and without the mutant. Words read from the finished half of the
transform store, less words written into the spectrum store, peak at 3 in
both designs, well inside the eight places of the landing buffer, so a count
rule at the memories cannot see unlimited credits at LANES 2. And the plan's
rule that spectrum writes land only in turnaround and idle cycles holds
in both, because at LANES 2 the lanes read every other cycle. A check of the
burst's latency to the cycle would need the transform's, masking's and
packer's cycles and the landing of each word fixed in the specification,
which gives them only approximately (doc/interface.rst, Latency), so it was
not written.

Mutant 15, burst_done after a short encoder reset
==================================================

The output port reports each burst to ``aenc_ctrl`` with ``burst_done`` at the
update after the burst's last nibble (``ending_q`` set). If the encoder reset
has reached the port since that nibble's update, ``stop`` holds the report
back. The mutant reports the burst anyway. So it differs at that interface
whenever an encoder reset takes effect in the four ``clk`` cycles between the
two updates, and ``CTRL.ENC_RST`` landing there is enough. In use, however,
``aenc_ctrl`` sits on the same reset and is still held when the pulse
arrives, so no register or pin changes, and the pulse itself is not visible
in the flattened netlist that the mutated bench simulates.

A pulse taken by ``aenc_ctrl`` needs an encoder reset that starts after the
last nibble's update and is over by the cycle after the next update, which
``CTRL.ENC_RST`` cannot give. Test mode can. Every reset then follows ``rst_n``, so a set
``CTRL.ENC_RST`` holds nothing until ``test_mode`` falls, and ``test_mode`` low
for one ``clk`` cycle is a one-cycle encoder reset. The SPI shifter runs on
``clk`` in test mode, so the host can write ``CTRL`` there. With that reset on
the update after the last nibble of a block's burst, the mutant raises
``IRQ_STATUS.BLOCK`` and ``irq`` for a cancelled burst and wraps the count of
blocks in flight from 0 to 7, which leaves ``STATUS.BUSY`` set until the next
reset. The interface document now says that a reset of any length cancels the
event and frees ``BUSY`` (doc/interface.rst, IRQ, and doc/plan.rst, Test
mode), and the steady run ends with exactly this reset (tb/README.rst).

The other routes named for this mutant give nothing. A pulse on ``rst_n``,
however short, also resets the port's own registers through ``rst_sys_n``, in
test mode too, so ``ending_q`` is gone before any update. The order of the
``CTRL`` writes and the phase of the divider at which the reset lands only
move it into or out of the four-cycle window, and a cut burst never sets
``ending_q``, so the next block's burst starts from the same state in both
designs.

.. table:: Steady run with the one-cycle encoder reset

   ========================  =======  ================  ==============  =======
   design                    ``irq``  ``IRQ_STATUS``    ``STATUS``      verdict
   ========================  =======  ================  ==============  =======
   unmutated, LANES 2 and 4  low      0x00000000        BUSY clear      pass
   mutant 15                 high     0x00000002        0x0000000d      fail
   ========================  =======  ================  ==============  =======

The mutant row comes from the mutated bench of a sign-off run, rebuilt from
its own command line with this bench and run with ``+signoff_mutant=15``; the
unmutated rows from the bench built as ``tb/run_bench.sh`` builds it, where all
six runs pass at LANES 2. ``signoff run signoff/aenc.toml --only mutants`` then
gave 25 of 30 (724 s) against 24 of 30 (688 s) before, with mutant 15 caught by
the steady run and every other verdict unchanged, the control draw still at 18
of 20. The steady run also passes on the gate-level bench of run S22's final
netlist, rebuilt with this bench, from random starts with seeds 1 to 3 and
from all ones. In the netlist ``scan_out`` carries the chain ends while
``test_mode`` is high, so the run's pin check on ``scan_out`` is off for those
few hundred cycles.

Mutant 5, the clipped error constant
====================================

The lane's error goes to the loop controller alone, and there only into the
band distortion ``D[b]`` (19 bits), its exceed flag, and the 49-bit flag
register, which takes one flag at every band end of a pass. Flags leave it in
two ways, both gated by the pass's own fit. The kept flags load only at the
decision of a pass that fits, and the scale-factor raise reads the current
flags only if the pass fits and the kept flags otherwise. The mutant changes
lane 0's error only where lane 0 clips, and the same token sets the pass's
clipped flag, so that pass cannot fit. Its 49 flags are all replaced by the
49 band ends of the next pass before that pass's decision, and ``D[b]`` is
cleared at every band end. Nothing else reads the error, so the loop figures
(``LOOP_*``), the kept pass and the emitted stream are the same.

The weak spots named for this argument hold:

* Sums stay in range. A band has at most 16 coefficients (band 48), so even
  with every one clipped ``D[b]`` is at most 327,680 at LANES 2 and 294,912 at
  LANES 4 under the mutant, below 2^19, and the per-token sum of at most
  73,728 fits its 17 bits. No sum wraps into a fitting value.
* The clipped flag is cleared only at the pass's last token and set by any
  token, and a pass's last token is never followed by a pass token in the same
  cycle, so a clip in the last token still stops the pass from fitting.
* At LANES 2 lane 0 takes coefficients 0 and 2 of every word and lane 1 the
  other two. The mutant sits in lane 0 only, and either lane's clip blocks the
  fit.
* ``scan_en`` high opens every clock gate in the RTL, so the flags and the
  kept flags would load in every cycle and a clipped pass's flags could reach
  the raise. In the chip ``scan_en`` high switches every register to its scan
  chain, so that state exists only in the RTL, and the bench holds
  ``scan_en`` low. Sign-off's proof frees the clock gates' outputs, which
  admits such traces as well.

A probe added to a copy of the bench counted the pass tokens in which lane 0
clipped. At LANES 2 the workload run has 2 of them and the passes run 7, each in
a pass of its own, and the tdm, steady and resets runs have none. At LANES 4
the workload has none and the passes run 7. None of these passes fitted, and every
run passes on the mutant.

A miter of two loop controllers settles the rest (``runs/mutant5/prove.sh``,
which writes its files into ``build/mutant5``). Both copies take the same free
inputs (start, budget, thresholds, every lane's code length, clipped flag and
error), except that lane 0's error is 16384 in one copy and 24576 in the other
whenever lane 0's clipped input is set. The controller's four clock gates are
written as register enables on ``clk``, which is what a latch gate with
``scan_en`` low does, the miter starts from reset, and every output of the
controller is compared. Lane 0's error feeds nothing else, so equal outputs
for every input sequence mean an equal chip.

With the outputs alone as the property, ABC's ``pdr`` was stopped by a CPU
limit of 1,800 s at frame 73 at LANES 4 and frame 137 at LANES 2, both one
pass period, since a clipped pass's flags live on into the next pass. The
miter therefore also asserts the argument itself. Every register of the two
copies is equal except the distortion and the flags, the distortions differ
only while the pass has clipped, a flag that differs is either one that the
current pass wrote while clipping or an older one while the last decision did
not fit, and a pass's last token comes at its fixed tick. With these,
k-induction (depth 12, Yices) proves the miter.

.. table:: Proof of mutant 5 (``runs/mutant5/prove.sh``)

   ==============================================  ==================================  =======
   task                                            outcome                             CPU (s)
   ==============================================  ==================================  =======
   lanes2, the mutant at LANES 2                   proved                              22
   lanes4, the mutant at LANES 4                   proved                              28
   flags, the flag register compared instead       differs in step 9                   4
   unclipped, an error change without a clip       distortion invariant fails, step 8  3
   nofit, a fit that ignores clipping              flag invariant not inductive        28
   ==============================================  ==================================  =======

The last three rows show that the mutant does reach the flags and that the
proof rests on the clip blocking the fit. The proof covers ``scan_en`` low, as
argued above.

What stays open
===============

The chip catches 25 of 30 (bar 26) and 18 of 20 control mutants (bar 14), so
the mutants row stays in signoff/pending with each survivor's argument and
proof outcome. Mutant 15 is now caught. Mutants 5, 10, 12, 13 and 22 survive
with the arguments above. Test mode gives 10 and 22 nothing new, because a low
``link_rst_n`` resets the receiver at once in both modes.

Release 1.4
===========

The reset stages and the SPI read change give a new netlist, so sign-off
draws a new set of mutants: 24 of the 30 chip-wide mutants are the same
changes as in S26, six are new. The chip catches 23 of 30 (CI on commit
b0f1cad and S30) and 18 of 20 control mutants.

.. table:: Chip-wide survivors of release 1.4

   ========  ==========  ===============================================  ==============================================
   mutant    in S26      change                                           why the bench does not see it
   ========  ==========  ===============================================  ==============================================
   5         5           clipped error constant                           proved unable to reach a port (above)
   10        10          window resync guard stuck at 1                   as in release 1.3 (above)
   12        12          credit grant stuck at 1                          as in release 1.3 (above)
   13        13          energy write enable stuck at 1                   as in release 1.3 (above)
   24        22          ``u_window.u_req_sync.meta_q`` never reset       as in release 1.3 (above)
   28        27, proved  ``u_cap3.capture_q`` never reset                 a capture register is written by every read
             equal                                                        before the select passes it on; S26's proof
                                                                          settled it within sign-off's 20 s, S30's
                                                                          did not, so it now counts as a survivor
   29        new         ``rst_n`` stuck at 1 at the test-mode input of   new with the stages: in test mode every stage's
                         ``u_rst_clk``'s bypass                           own bypass passes ``rst_n`` to the registers,
                                                                          so only the stages' flip-flops miss the reset,
                                                                          and each reloads its input on the next edge
   ========  ==========  ===============================================  ==============================================

Mutant 29 differs at the pins only if ``test_mode`` falls in the same cycle
that ``rst_n`` rises, which the locked bench does not drive. The count falls
from 25 to 23 through mutant 28's undecided proof and mutant 29, and the row
stays in signoff/pending.

Release 1.5
===========

The bench was opened for release 1.5, so every survivor of release 1.4 was
looked at again for a sequence at the pins. The RTL is still release 1.4's
(commit e7a4219), so sign-off draws the same 30 and 20 mutants.

Mutant 29
---------

The record above says that mutant 29 shows at the pins if ``test_mode`` falls
in the cycle that ``rst_n`` rises. It does not, and no other sequence shows it
either. The mutant keeps ``u_rst_clk``'s output high while ``test_mode`` is
high, so a low ``rst_n`` in test mode no longer resets the stages' flip-flops.
Their outputs then come from the bypass, which passes ``rst_n`` in both
designs. A stage's flip-flop differs from the unmutated one only from such a
low ``rst_n`` until the first ``clk`` edge after it rises, when both load
their input. The synchronizer's own flip-flops are reset by ``rst_n`` itself
and need two edges to let go, so throughout that interval its output is low.
If ``test_mode`` falls there, the synchronizer resets the stages at once in
both designs, and the difference is gone before any stage output selects its
flip-flop.

We checked this three ways:

* Eight ways out of test mode were run in a copy of the registers run, on the
  RTL and on a copy with the mutant put into ``u_rst_clk`` alone: ``test_mode``
  falling 1 ns after ``rst_n`` rises, at the same instant, 1 ns before it,
  after a pulse of 1 or 2 ns between two edges, and one cycle later. Every pin
  changed at the same times to the same values in both designs, and every
  register read the same afterwards.
* ``tb/mutant29/prove.sh`` compares every output of ``aenc_resets`` fed by
  the two synchronizers, with ``clk``, ``tdm_bclk``, ``rst_n``, ``test_mode``
  and both soft reset bits free, from any state with ``rst_n`` low at the
  start. The soft reset bits come from registers that these outputs reset, so
  free bits cover every history of the chip.

  .. table:: Proof of mutant 29 (``tb/mutant29/prove.sh``)

     ==========================================  =======================  =======
     task                                        outcome                  CPU (s)
     ==========================================  =======================  =======
     resets, every output of the reset logic     proved (ABC's ``pdr``)   below 1
     sync, the synchronizer's own output         differs (bmc)            below 1
     nobypass, the stages without their bypass   differs (bmc)            below 1
     ==========================================  =======================  =======

* The new test-mode check of the registers run (below) passes on the copy
  with mutant 29 and in sign-off's mutant run.

An earlier copy put the mutant into the module ``aenc_rst_sync`` and so also
into the receiver's synchronizer ``u_rst_rx``. That copy fails the new check
(``ERR`` reads ``TDM_SYNC``), which is how we noticed the mistake. The mutant
is a netlist fault at the pins: the stages' flip-flops are on the scan
chains, so the scan reset test, which loads the chains, pulses ``rst_n`` and
reads them back, is where it can fail. Sign-off's mutant run simulates the
RTL, so 29 stays a survivor there.

The check added
---------------

A tester resets the chains with a short ``rst_n`` pulse in test mode while
``clk`` stands still. The registers run now ends with the same thing at the
pins: ``CFG``, ``IRQ_EN``, ``CTRL.RUN``, ``ERR.TABLE_BUSY`` and a locked
receiver, then ``rst_n`` low for 3 ns between two ``clk`` edges in test mode,
and every register at its reset value once ``test_mode`` has fallen
(tb/README.rst). The release 1.4 bench passed all three RTL copies below.

.. table:: The test-mode pulse on RTL copies (``tb/run_bench.sh``, registers run)

   ==================================  ===============================================================
   copy                                first error
   ==================================  ===============================================================
   unmutated                           none, BENCH PASS
   mutant 29 (``u_rst_clk`` only)      none, BENCH PASS
   ``u_sys_west`` bypass ignores       register 00000002 reads 00000001 after rst_n pulsed in test
   ``rst_n``                           mode, expected 00000000
   ``u_sys_east`` bypass ignores       register 00000005 reads 00000008 after rst_n pulsed in test
   ``rst_n``                           mode, expected 00000000
   ``u_rst_rx`` bypass ignores         register 00000005 reads 00000001 after rst_n pulsed in test
   ``rst_n``                           mode, expected 00000000
   ==================================  ===============================================================

The other survivors
-------------------

The pulse is the one new route that the open bench gives, since it resets the
window's handshake with no ``clk`` edge inside the reset. None of the other
survivors is reached by it or by anything else we found at the pins:

* 5 is proved unable to reach a port (Mutant 5 above).
* 24 (``meta_q`` of the window's request synchronizer never reset). A probe in
  a copy of the bench found the receiver's request toggle and ``meta_q`` both
  at 1 when the pulse falls, so the mutant leaves a standing request behind
  it. The window takes it as slot 0 of frame 0 with the receiver's reset data,
  and the first real frame writes the same places again before the transform
  reads the slot. The registers run passes on the mutant in sign-off's run,
  and on an RTL copy with the memory rules bound.
* 10 (resync guard stuck at 1) needs a request from a slot other than 0 right
  after the window's reset. The receiver is reset by the same pulse and waits
  for a frame sync, so its first slot is always 0.
* 12 (credit grant stuck at 1) still only moves the start of bursts by 8 to 12
  ``clk`` cycles at LANES 2, and the specification fixes no such cycle.
* 13 (energy write enable stuck at 1) repeats the last band's write with the
  same value, and the pulse resets the energy unit with everything else.
* 28 (``u_cap3.capture_q`` never reset) is written on every ``clk`` edge, and
  the read pipeline's valid bits, which are reset, pass it on only a cycle
  after a read has written it.

.. table:: Mutant counts, ``signoff run signoff/aenc.toml --only mutants -j 4``

   ======================  ============  ============  ==================================
   bench and RTL           chip-wide     control       survivors
   ======================  ============  ============  ==================================
   release 1.4 (S30)       23 of 30      18 of 20      5, 10, 12, 13, 24, 28, 29; 90, 93
   release 1.5 bench,      23 of 30      18 of 20      5, 10, 12, 13, 24, 28, 29; 90, 93
   release 1.4 RTL
   (so-mutants, 642 s)
   release 1.5 bench,      23 of 30      18 of 20      5, 10, 12, 13, 24, 28, 29; 90, 93
   fold of e60ce4e
   (so-mutants-2, 691 s)
   release 1.5 bench,      23 of 30      18 of 20      5, 10, 12, 13, 24, 28, 29; 90, 93
   fold of 9ba8a7a
   (so-mutants-3, 715 s)
   ======================  ============  ============  ==================================

Both versions of the new fold draw the same mutants, with the line numbers
of rtl/aenc_xform.sv moved, and every verdict is the same.

The chip-wide count stays below the bar of 26, and the mutants row stays in
signoff/pending. Its reason for 29 is wrong and should say that no pin
sequence reaches the mutant (``tb/mutant29/prove.sh``). signoff/pending is
not part of this work, so it was left as it is.

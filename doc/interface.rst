=====================
thrips-aenc interface
=====================

This is what a board designer and a host driver see of the chip: its pins,
their protocols and timing, and the registers behind the SPI port. The
processing behind them is specified in the plan (doc/plan.rst).

Pins
====

.. table:: Signal pins

   ==================  ===  =====  ============  ================================================
   pin                 dir  side   timed by      use
   ==================  ===  =====  ============  ================================================
   ``clk``             in   west   -             core clock, 85 MHz
   ``tdm_bclk``        in   west   -             TDM bit clock, 12.288 MHz, asynchronous
   ``tdm_fsync``       in   west   ``tdm_bclk``  frame sync
   ``tdm_data[3:0]``   in   west   ``tdm_bclk``  four TDM lines, eight 32-bit slots each
   ``out_clk``         out  east   ``clk``       forwarded ``clk / 4``
   ``out_valid``       out  east   ``out_clk``   nibble valid
   ``out_sync``        out  east   ``out_clk``   first nibble of channel 0 in a block
   ``out_last``        out  east   ``out_clk``   last nibble of each chunk
   ``out_data[3:0]``   out  east   ``out_clk``   stream nibble, first bit in bit 3
   ``spi_sclk``        in   north  -             SPI clock, up to 10 MHz, mode 0
   ``spi_csn``         in   north  ``spi_sclk``  SPI select, active low
   ``spi_mosi``        in   north  ``spi_sclk``  SPI data in
   ``spi_miso``        out  north  ``spi_sclk``  SPI data out, low when not sending
   ``irq``             out  north  -             interrupt, active high level
   ``test_mode``       in   north  -             test mode, low in use
   ``scan_en``         in   north  ``clk``       scan shift enable
   ``scan_in[3:0]``    in   north  ``clk``       scan chain inputs
   ``scan_out[3:0]``   out  north  ``clk``       scan chain outputs, low while ``test_mode`` is low
   ``rst_n``           in   south  -             reset, active low, asynchronous
   ``err``             out  south  -             sticky error flag, active high
   ==================  ===  =====  ============  ================================================

.. table:: Pin timing

   =============================  =====================================================
   interface                      budget
   =============================  =====================================================
   TDM in                         valid from 33 ns after a rising ``tdm_bclk`` edge to
                                  the next rising edge, which samples it
   SPI in                         ``spi_mosi`` and ``spi_csn`` change after a falling
                                  ``spi_sclk`` edge and are valid 45 ns after it
   SPI out                        ``spi_miso`` changes after a rising edge, valid 45 ns
                                  before the next rising edge, which the host samples
   output port                    ``out_*`` valid 23.5 ns before each rising ``out_clk``
                                  edge into 10 pF, and held to the edge
   ``rst_n``, ``irq``, ``err``    asynchronous at the board; bounded inside to one
                                  ``clk`` period
   scan                           ``clk`` at 50 ns, 20% of the period for scan pins
   =============================  =====================================================

TDM input
=========

Each line carries eight slots of 32 bit clocks, 256 bit clocks a frame at
48 kHz. The chip samples ``tdm_data`` and ``tdm_fsync`` on the rising edge of
``tdm_bclk``. ``tdm_fsync`` is high for exactly the first bit clock of slot 0.
Each slot holds a 24-bit two's complement sample, MSB first, in its first 24
bits; the last eight bits are ignored. Slot ``s`` of line ``l`` is channel
``8l + s``.

After a reset the receiver waits for ``tdm_fsync`` and is then locked. Once
locked it expects ``tdm_fsync`` high at the first bit of every frame and low
everywhere else. A missing or misplaced ``tdm_fsync`` sets ``ERR.TDM_SYNC`` and
drops the frame in progress. A frame counts only once its 256th bit clock is
sampled, so a misplaced ``tdm_fsync`` in bits 248 to 255 drops it too. A
misplaced one is taken as the start of a new frame at once; after a missing
one the receiver waits for the next. A dropped frame is not counted by the
window, so the audio simply has a gap.

SPI
===

The port is an SPI target in mode 0: the host changes ``spi_mosi`` after the
falling edge and the chip samples it on the rising edge. ``spi_miso`` changes
after the rising edge of ``spi_sclk`` and the host samples it on the next
rising edge, one clock later than in plain mode 0, because 45 ns of output
delay leaves too little of a half period.

A transfer starts when ``spi_csn`` falls and ends when it rises. It is a command
byte, a 16-bit word address (MSB first), and then data in 32-bit words, MSB
first. The address advances by one after each word, from 0xFFFF to 0x0000.
Between transfers ``spi_csn`` stays high for at least 50 ns.

.. table:: Commands

   ====  =====  =================================================================
   code  name   bytes after the address
   ====  =====  =================================================================
   0x02  write  32-bit words; each is written when its last bit is sampled
   0x0B  read   one dummy byte, then 32-bit words from the chip
   ====  =====  =================================================================

Other command codes are ignored to the end of the transfer. A write word that
``spi_csn`` cuts short is dropped. On a read the chip fetches the first word
when the last address bit has been sampled, and the dummy byte gives it eight
``spi_sclk`` periods to do so; the first data bit goes out after the rising
edge that samples the last dummy bit. Each further word is fetched when the
previous one starts. A read of an address that holds no register returns zero.
A read has no side effects.

Registers are written in the ``clk`` domain about four ``clk`` cycles after the
last bit of their word. Two writes to one register in one transfer land in
order.

Registers
=========

All registers are 32 bits. Unlisted bits read as zero and ignore writes.
RW1C bits clear where a one is written.

.. table:: Register map

   =========  ===============  ======  ===========================================
   address    name             access  contents
   =========  ===============  ======  ===========================================
   0x0000     ``ID``           RO      0x41454E43
   0x0001     ``CAPS``         RO      [3:0] LANES, [15:8] version 1
   0x0002     ``CTRL``         RW      [0] RUN, [1] TABLES_LOADED, [4] ENC_RST,
                                       [5] TDM_RST
   0x0003     ``CFG``          RW      [7:0] THR_OFFSET (signed), [9:8] BLOCK_MODE
   0x0004     ``STATUS``       RO      [0] BUSY, [1] STOPPED, [2] TDM_LOCKED,
                                       [3] BAND_CLEAR, [6:4] BLOCK (in frame)
   0x0005     ``ERR``          RW1C    [0] TDM_SYNC, [2] OVERRUN, [3] TABLE_BUSY
   0x0006     ``IRQ_EN``       RW      [0] FRAME, [1] BLOCK, [8] ERR
   0x0007     ``IRQ_STATUS``   RW1C    [0] FRAME, [1] BLOCK
   0x0008     ``FRAME_COUNT``  RO      [15:0] frames sent since the encoder reset
   0x0009     ``LOOP_PASSES``  RO      [6:0] passes of the worst channel-block
   0x000A     ``LOOP_SPAN``    RO      [13:0] its loop span in cycles
   0x000B     ``LOOP_STAGE``   RO      [13:0] its stage cycles
   0x000C     ``LOOP_WHERE``   RO      [4:0] its channel, [10:8] its block
   0x1000     ``TABLE``        RW      table word ``w`` bits 63:32 at
   to 0x13FF                           ``0x1000 + 2w``, bits 31:0 at ``0x1000 + 2w + 1``
   =========  ===============  ======  ===========================================

All registers reset to zero on ``rst_n`` only; the soft resets leave them
alone. ``TABLE`` reads the table memory, which no reset clears.

CTRL
----

``RUN`` and ``TABLES_LOADED`` together let the engine start a frame. The engine
looks at them when a ready block would begin a frame, and a frame once begun
runs all six blocks. ``ENC_RST`` and ``TDM_RST`` hold their resets for as long
as they are set (plan, Resets). Setting ``ENC_RST`` also clears the frame
count and the loop figures' frame state, not the registers.

CFG
---

``THR_OFFSET`` is added to every threshold (plan, Masking model), so a negative
value asks for less noise. ``BLOCK_MODE`` is 0 or 3 for the transient
detector's choice, 1 for long blocks only and 2 for short blocks only. Both
are read when a channel-block enters the stage that uses them.

A chunk's block switch bit says which transform made its coefficients: the
512-point MDCT of a long block, or the block-switched pair of the AC-3
standard for a short one (plan, Transform). A decoder inverts either with the
same window and overlaps it with its neighbours by 256 samples, and gets the
samples back across every switch, and also when ``BLOCK_MODE`` changes between
blocks.

STATUS
------

``BUSY`` is set while a frame is in progress or any stage holds a
channel-block. ``STOPPED`` is ``RUN`` clear and ``BUSY`` clear, the state in
which tables may be written. ``TDM_LOCKED`` follows the receiver. It clears
at a reset or a missing ``tdm_fsync`` and sets at the next ``tdm_fsync``.
``BAND_CLEAR`` is set from the start of an encoder reset, also while
``ENC_RST`` is held, until its sweep ends. ``BLOCK`` is the index in its frame
of the block the packer is on, and holds its value between frames.

ERR
---

.. table:: Error bits

   ===  ==============  ===============================================================
   bit  name            set when
   ===  ==============  ===============================================================
   0    ``TDM_SYNC``    the locked receiver finds ``tdm_fsync`` missing or misplaced
   2    ``OVERRUN``     a block became ready while the transform was still on the
                        last one; the new block is dropped and the last one's
                        unread channels lose their older half (Where requests meet)
   3    ``TABLE_BUSY``  a table write arrived while the engine was not stopped; the
                        write is dropped
   ===  ==============  ===============================================================

``err`` is high while any ``ERR`` bit is set.

IRQ
---

``IRQ_STATUS.BLOCK`` is set when the output port has sent the last nibble of a
block's burst, and ``IRQ_STATUS.FRAME`` when that block was block 5 of a frame.
The event reaches the status register a few ``clk`` cycles after the nibble
leaves. An encoder reset that begins in the update cycle of the last nibble
(the ``clk`` cycle in which it first stands on ``out_data``) or in one of the
five ``clk`` cycles after it cancels the event, so the burst arrives complete
with ``out_last`` and neither bit is set. One that begins earlier cuts the
burst (Where requests meet), and one that begins later lets both bits set.
This holds for an encoder reset of any length from ``CTRL.ENC_RST``, and once
such a reset is over the block no longer counts towards ``STATUS.BUSY``. An
encoder reset from test mode (plan, Test mode) reaches the regions through
the reset stages' bypass muxes, which no timing mode checks, so the regions
may see it a cycle apart. Such a reset must hold ``test_mode`` low for more
than one ``clk`` period, and it is sure to cancel the event only when it
begins at least one cycle inside the interval above.
``irq`` is high while ``IRQ_STATUS & IRQ_EN[1:0]`` is not zero, or while
``IRQ_EN.ERR`` and ``err`` are both set.

Loop figures
------------

``LOOP_PASSES``, ``LOOP_SPAN``, ``LOOP_STAGE`` and ``LOOP_WHERE`` describe the
channel-block with the most stage cycles in the last frame whose quantizing is
complete (plan, Cycle budget). They change when the quantizer finishes
channel 31 of block 5, and hold their value until the next frame. The host reads
them after the ``FRAME`` interrupt.

TABLE
-----

Writing the high half of a table word holds it; writing the low half writes
the whole word into ``u_tables``. Reads return either half of the stored word.
While the engine is not stopped, table writes are dropped and set
``ERR.TABLE_BUSY``, and table reads return zero.

Output port
===========

``out_clk`` runs from reset onwards, high for two ``clk`` cycles and low for two.
The output signals change only in the ``clk`` cycle after a rising edge of
``out_clk``, so the receiver samples them on the rising edge. A block's burst
is 32 chunks, channel 0 first, of 256 nibbles each, one nibble a ``out_clk``
cycle, with ``out_valid`` high throughout. ``out_sync`` marks the first nibble
of channel 0 and ``out_last`` the last nibble of each chunk. Outside a burst
all outputs but ``out_clk`` are low.

Latency
=======

A block's burst starts when the packer has all 32 of its chunks, so the
latency follows the pipeline of the plan (Units and pipeline, Cycle budget).
It is measured from the rising ``tdm_bclk`` edge that samples the last sample
bit of slot 7 (bit 247) in the block's 256th frame, to the rising ``out_clk``
edge at which ``out_sync`` is first high for that block. The transform and
masking of channel 0 come first. The quantizer then takes the 32
channel-blocks one after another whenever a channel-block needs more cycles
than the transform, and the packer finishes the last chunk after it.

.. table:: Latency from a block's last sample to its burst

   =====  ==========================  ================  ==========================
   LANES  passes of each               ``clk`` cycles    time at 85 MHz
          channel-block
   =====  ==========================  ================  ==========================
   2      96 (the most)               about 431,200     about 5.07 ms
   4      96                          about 234,600     about 2.76 ms
   2      6 (the fewest), short       about 84,700      about 1.00 ms
          blocks forced
   2      6, long blocks forced       about 92,900      about 1.09 ms
   2      6, long blocks chosen by    about 97,800      about 1.15 ms
          the detector
   =====  ==========================  ================  ==========================

With 96 passes the quantizer sets the pace. Its 32 jobs of
``passes x (256 / LANES + 8) + 320`` cycles take 428,032 cycles at LANES 2 and
231,424 at LANES 4, and the transform and masking of channel 0 ahead of them
and the packer's last chunk after them add 3,150 more in the testbench's pace
run (431,181.5 and 234,573.5 cycles). With the
fewest passes the transform sets the pace, at the plan's cycles for one
channel-block (Stages). Its 32 channel-blocks take 32 x 2,602 = 83,264
cycles when ``CFG.BLOCK_MODE`` forces short blocks, 32 x 2,858 = 91,456 when
it forces long ones, and 32 x 3,011 = 96,352 for long blocks that the
detector chose (silence, for example). The slot hand-over, masking and
quantizing of channel 31 and the packer add about 1,450. The slot handshake
into ``clk`` and the phase of ``out_clk`` add a few ``clk`` cycles of spread.
Because the masking and packer figures are approximate and the passes depend
on the audio, the testbench does not check the latency to the cycle. Its pace
run, with 96 passes in every channel-block, checks a bound instead: the burst
must start within the transform of channel 0, the plan's 400 cycles of
masking, the 32 jobs and its 350 cycles of packing, which is 431,640 cycles at
LANES 2 and 235,032 at LANES 4. Even the worst case stays below one block
period (453,333 cycles).

Where requests meet
===================

.. table:: Requests on one resource

   ====================================  ===========================================================
   requests                              outcome
   ====================================  ===========================================================
   SPI table write, engine running       the write is dropped and ``ERR.TABLE_BUSY`` set; the
                                         engine never sees a partly loaded table
   SPI register write during a soft      it takes effect; registers are never reset by a soft reset
   reset
   SPI write to ``CTRL`` and a frame     the engine reads ``RUN`` once per frame start; a write
   start in one cycle                    that lands in the same cycle counts for that frame
   SPI read and write of one register    the transfer order decides; reads have no side effects
   ``ERR`` bit set and cleared in one    the new event wins and the bit stays set
   cycle
   spectrum write and a loop read        the write waits for a turnaround or idle cycle (plan,
                                         Spectrum store and write credits); no output changes
   packer write and output port read     the port reads first; the packer's word goes one cycle
   of ``u_obuf``                         later from its write buffer; no output changes
   packer and port on one half           the packer waits for the port to finish the half
   transform and window writer on one    meet only with clocks outside the limits of the
   slot                                  integration notes (Clocks); the new block is dropped and
                                         ``ERR.OVERRUN`` set, the channels of the block under
                                         transform that it has not yet read get a silent older
                                         half (the channel being read, in part), and the next
                                         block taken takes the dropped block's place in the frame
   ``rst_n`` during an SPI transfer      the rest of the transfer is ignored; the next transfer
                                         whose ``spi_csn`` falls at least 100 ns after ``rst_n``
                                         rises and after ``spi_csn`` was high is accepted
   ``CTRL.ENC_RST`` during a burst       the port stops at its next update cycle with no
                                         ``out_last``; ``out_clk`` keeps running
   ``CTRL.TDM_RST`` or ``ENC_RST``       the frame in transfer is dropped; capture restarts at the
   during a TDM frame                    next ``tdm_fsync`` after the reset ends
   ====================================  ===========================================================

Start-up
========

A host brings the chip up in this order:

#. Hold ``rst_n`` low for at least two ``clk`` and two ``tdm_bclk`` periods.
#. Write the 288 table words (plan, Tables), then ``CTRL`` with
   ``TABLES_LOADED`` and ``RUN``.
#. Start the TDM frames. The first 256 frames form block 0 of frame 0, and
   its chunks come out about two block periods later.

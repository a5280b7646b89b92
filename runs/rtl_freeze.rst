==========
RTL freeze
==========

The RTL is frozen at commit 4dbf147 (rtl/ as of that commit, LANES = 2).
From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message and in a run record.

The freeze rests on these results, all on that RTL:

.. table:: State at the freeze

   ===========================================  ===============================================
   item                                         result
   ===========================================  ===============================================
   bench, both levels                           5 runs pass; turnaround 8, block 13,376 cycles
   coverage                                     98.9% of lines, 98.7% of branches (chip)
   mutants                                      24 of 30 and 18 of 20 (chip), 29 of 30 and
                                                16 of 20 (partition)
   gate simulation, partition netlist           pass from three random starts and all ones
   reset from an unknown state                  RTL and final netlists pass
   scan shift, final netlist                    4 chains of 1,710, 1,710, 1,710, 1,709
   partition sign-off                           SIGNOFF PASS (signoff-quant-2.rst)
   ===========================================  ===============================================

The outline that 52% utilization at the first synthesis gives, and that the
locked limits can now take: a die of 3,110 x 3,110 um with a core of
2,434.56 x 2,430.54 um at (337.92, 340.20) um and a 440.16 x 438.48 um notch
in its south-east corner; the partition ``quant`` 665.28 x 914.76 um with a
core of 655.68 x 907.2 um. The chip's core is set by the north row of strips
(its cells fill 38% of the area outside notch, macros and halos); the
partition's by 52% of its own.

Changes after the freeze
========================

Release 1.4 changes the chip's RTL (not the partition's) for reasons from
the run records of S26 and S28.

.. table:: RTL changes of release 1.4

   ==================================  ============================================  ==========================
   change                              reason (report)                               files
   ==================================  ============================================  ==========================
   a reset stage a region              worst setup path of S26 and S28: recovery     aenc_resets.sv,
   (doc/plan.rst, Resets)              from ``u_resets.enc_q`` to                    aenc_core.sv,
                                       ``u_window.addr_q[61]`` at +0.104 ns through  aenc_window.sv
                                       about 70 repair buffers from the south
                                       corridor to the north band
   register read index taken on the    worst data path of S26 and S28:               aenc_spi.sv
   read pulse, read mux in the next    ``u_spi.req_addr_q[11]`` to
   cycle                               ``u_spi.rd_hold_q[20]`` at +0.200 ns, a
                                       one-period bound across the read mux
   a stage of its own for the output   trial G20 (runs/resets.rst): the clk group's  aenc_resets.sv,
   port, which samples the encoder     worst path, +0.662 ns, ran from the packer's  aenc_core.sv
   reset as data                       stage to ``u_outport.shift_q[59]`` 1.1 mm
                                       away
   ==================================  ============================================  ==========================

The RTL bench passed all six runs after each of these changes (tb/run_bench.sh).

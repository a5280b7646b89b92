====
Runs
====

One line a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the plan's uncertainty; hold is before the
clock tree, slow / fast corner. Overflow is the trial global route's. Each
run's record is the section named in the last column.

.. table:: Runs

   ======  =====  ===================================  =========  ======  ===============  ========  ===  ========  ====================
   run     level  stage and change                     WNS ns     TNS ns  hold ns          overflow  DRC  util      record
   ======  =====  ===================================  =========  ======  ===============  ========  ===  ========  ====================
   P1      quant  placement, 865 um outline, LANES 4   +1.496     0       -0.395 / -0.169  -         -    56.7%     placement.rst, P1
   P2      aenc   placement, 760 x 700 stand-in,       -          -       -                2,628     -    -         placement.rst, P2
                  53 um corridors
   P3      aenc   placement, 660 x 800 stand-in,       -          -       -                7         -    -         placement.rst, P2
                  100 um corridors
   P4      quant  placement, 665 x 915 um, LANES 2     +1.494     0       -0.478 / -0.200  0         -    64.4%     placement.rst, P4
   P5      aenc   placement, u_xstore in east column   +0.28      -       -                1,320     -    -         placement.rst, P5
   P6      aenc   placement, u_xstore in the bay       -0.07      -       -                19        -    -         placement.rst, P5
                  under u_obuf
   P7      aenc   placement, u_xstore flush east,      +1.078     0       -0.755 / -0.313  1         -    49.7%     placement.rst, P5
                  setup repair after placement
   R1      quant  routed, shift-mode hold repair       +1.284     0       +0.387 / +0.136  0         0    68.2%     stages.txt
   R2      aenc   routed, shift-mode hold repair       +0.580     0       +0.320 / +0.120  0         0    52.5%     stages.txt
   S1      quant  full sign-off of R1's first build    +1.284     0       +0.022 (fast)    -         0    70.6%     signoff-quant-1.rst
   S2      quant  full sign-off of R1: PASS            +1.280     0       +0.123 (fast)    -         0    71.3%     signoff-quant-2.rst
   S3      aenc   full sign-off of R2, stopped: port   -          -       -0.272 (slow)    -         -    -         signoff-aenc-1.rst
                  budgets at pads, then pad hold
   R3      aenc   R2 rebuilt with the pads' budgets    +0.651     0       +0.345 / +0.127  0         0    -         signoff-aenc-2.rst
   S4      aenc   full sign-off of R3: FAIL on rtl     +0.615     0       +0.119 (fast)    -         19   -         signoff-aenc-2.rst
                  and density; slack, lvs pass
   A1      aenc   3,050 um die, R3's columns,          +1.034     0       -0.632 / -       1,366     -    64.1%     floorplan.rst
                  grt stopped (GRT-0232)
   D1      aenc   S5 turned up, tables under S5        +0.169     0       -                721       -    -         floorplan.rst
   E1      aenc   u_obuf on the notch bay              +0.801     0       -0.695 / -       1,326     -    -         floorplan.rst
   E3      aenc   u_obuf under S2, u_band below,       +0.576     0       -0.677 / -       0         -    65.3%     floorplan.rst
                  transform store on the notch bay
   E4      aenc   E3 with the SPI shifter regioned     +1.312     0       -0.701 / -       682       -    -         floorplan.rst
   R4      quant  625 x 953 um outline, spectrum       +1.285     0       +0.359 / +0.131  0         0    69.2%     stages.txt
                  pins east
   R5      aenc   E3 routed                            -1.416     -5.37   +0.362 / +0.091  0         0    65.5%     timing-spi.rst
   R6      aenc   R5 after the ECO stage (hold cells   +0.119     0       +0.362 / +0.091  -         0    65.5%     timing-spi.rst
                  out of the SPI input paths)
   R7      aenc   E3 with three delay cells ahead of   +1.356     0       +0.308 / +0.106  0         0    65.4%     timing-spi.rst
                  the spi_sclk mux
   S5      quant  full sign-off of R4: PASS            +1.281     0       +0.128 (fast)    -         0    -         signoff-quant-3.rst
   S6      aenc   full sign-off of R7: FAIL on three   +1.218     0       +0.072 (fast)    -         0    -         signoff-aenc-3.rst
                  stale density rows; DRC clean
   S7      aenc   full sign-off of R7 with the rows    +1.218     0       +0.072 (fast)    -         0    -         signoff-aenc-3.rst
                  taken out: OPEN
   S8      quant  --release run of R4: PASS            +1.281     0       +0.128 (fast)    -         0    -         release-1.0.rst
   S9      aenc   --release run of R7: FAIL on the     +1.218     0       +0.072 (fast)    -         0    -         release-1.0.rst
                  three pending rows
   S10     quant  --release run of R4 with the bench   +1.281     0       +0.128 (fast)    -         0    -         release-1.1.rst
                  of release 1.1: PASS
   S11     aenc   --release run of R7 with the bench   +1.218     0       +0.072 (fast)    -         0    -         release-1.1.rst
                  of release 1.1: FAIL on the three
                  pending rows
   S12     quant  make signoff from a clean checkout:  +1.281     0       +0.128 (fast)    -         0    -         release-1.1.rst
                  whole run of the rebuilt partition:
                  PASS
   S13     aenc   make signoff from a clean checkout:  +1.218     0       +0.072 (fast)    -         0    -         release-1.1.rst
                  whole run of the rebuilt chip: OPEN
   P8      aenc   F1: S4 under S1, partition on the    +0.518     0       -0.673 / -0.280  19,169    -    70.2%     floorplan.rst
                  south edge, 3,050 x 3,007 um
   P9      aenc   F2: wider hub, partition 685 x 869   +1.203     0       -0.634 / -0.262  0         -    67.7%     floorplan.rst
                  um, 3,110 x 2,993 um
   P10     aenc   F3: partition on the north edge,     +0.153     0       -0.600 / -0.249  152,796   -    78.8%     floorplan.rst
                  3,050 x 3,019 um
   P11     aenc   F4: E3 with five-row middle bands,   +0.914     0       -0.680 / -0.282  3,799     -    70.6%     floorplan.rst
                  3,050 x 3,015 um
   P12     aenc   F5: F2 at 3,090 x 2,995 um, S0's     +1.238     0       -0.635 / -0.262  0         -    69.3%     floorplan.rst
                  band trimmed, west channel 100 um
   R8      quant  665 x 896 um outline for F5          +1.382     0       +0.390 / +0.133  0         0    68.9%     stages.txt
   R9      aenc   F5 routed, ECO thins repair chains   +0.416     0       +0.275 / +0.120  0         0    71.9%     stages.txt
                  (148 out) and adds 3 hold cells
   R10     aenc   R9 with antenna repair in the ECO    +0.416     0       +0.275 / +0.120  0         0    71.9%     release-1.2.rst
                  stage (1 diode)
   S14     quant  full sign-off of R8: FAIL on the     +1.378     0       +0.133 (fast)    -         0    -         release-1.2.rst
                  stale record only
   S15     aenc   sign-off of R9, slack, power,        +0.104     0       +0.042 (fast)    -         -    -         release-1.2.rst
                  routing and others (--only)
   S16     quant  --release run of R8: PASS            +1.378     0       +0.133 (fast)    -         0    -         release-1.2.rst
   S17     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         release-1.2.rst
                  of 2d87864: PASS
   S18     aenc   make signoff from a clean checkout   +0.104     0       +0.042 (fast)    -         0    -         release-1.2.rst
                  of 2d87864: OPEN on the three rows
   S19     quant  --release run of the rebuilt R8:     +1.378     0       +0.133 (fast)    -         0    -         release-1.2.rst
                  PASS
   S20     aenc   --release run of R10: FAIL; run      +0.104     0       +0.042 (fast)    -         -    -         release-1.2.rst
                  without the partition's run in its
                  default folder (see record)
   S21     quant  --release run of R8 in its default   +1.378     0       +0.133 (fast)    -         0    -         release-1.2.rst
                  folder: PASS
   S22     aenc   --release run of R10 after S21:      +0.104     0       +0.042 (fast)    -         0    -         release-1.2.rst
                  FAIL on the three rows only
   S23     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         release-1.3.rst
                  of 730f7dc: PASS
   S24     aenc   make signoff from a clean checkout   -          -       -                -         -    -         release-1.3.rst
                  of 730f7dc, stopped: design fails
                  on the bench's binds
   S25     quant  --release run of R8 with the bench   +1.378     0       +0.133 (fast)    -         0    -         release-1.3.rst
                  of release 1.3: PASS
   S26     aenc   --release run of R10 with the bench  +0.104     0       +0.042 (fast)    -         0    -         release-1.3.rst
                  of release 1.3: FAIL on the three
                  rows only
   S27     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         release-1.3.rst
                  of 2966b9d: PASS
   S28     aenc   make signoff from a clean checkout   +0.104     0       +0.042 (fast)    -         0    -         release-1.3.rst
                  of 2966b9d: OPEN on the three rows
   G1-G22  aenc   trials of the reset stages to the    -          -       -                -         -    -         resets.rst
                  ECO (runs/resets.rst)
   R11     aenc   G22: reset stages, hubs, SPI read    +0.842     0       +0.189 / +0.121  0         0    72.1%     release-1.4.rst
                  index, port stage, density 0.71
   S29     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         release-1.4.rst
                  of b0f1cad: PASS
   S30     aenc   make signoff from a clean checkout   +0.611     0       +0.113 (fast)    -         0    -         release-1.4.rst
                  of b0f1cad: FAIL on the record only
   S31     quant  --release run of R8 at f65d2c5:      +1.378     0       +0.133 (fast)    -         0    -         release-1.4.rst
                  PASS
   S32     aenc   --release run of R11 at f65d2c5:     +0.611     0       +0.113 (fast)    -         0    -         release-1.4.rst
                  FAIL on the three rows only
   R12     aenc   release 1.5 patch on R11's routed    -          -       -                -         0    -         eco-1.5.rst
                  database, no repair, fold_high_q
   S33     aenc   slack, frozen, equiv, electrical,    -4.056     -79.43  +0.113 (fast)    -         -    -         eco-1.5.rst
                  clocks of R12: equiv passes
   R13     aenc   patch repaired, cone gates reused,   -          -       -                -         0    -         eco-1.5.rst
                  half from step_q, aim 0.5 ns
   S34     aenc   timing checks of R13                 +0.159     0       +0.113 (fast)    -         -    -         eco-1.5.rst
   R14     aenc   R13 with the repair aiming at 1.0    -          -       -                -         0    -         eco-1.5.rst
   S35     aenc   slack, frozen of R14                 +0.164     0       +0.113 (fast)    -         -    -         eco-1.5.rst
   R15     aenc   R14 with every cone gate new         -          -       -                -         0    -         eco-1.5.rst
   S36     aenc   slack, frozen, electrical of R15     +0.218     0       +0.113 (fast)    -         -    -         eco-1.5.rst
   R16     aenc   R15 with both sums of each fold      -          -       -                -         0    -         eco-1.5.rst
   S37     aenc   slack, frozen, electrical of R16     +0.491     0       +0.113 (fast)    -         -    -         eco-1.5.rst
   R17     aenc   R16 with the repair aiming at 1.5:   -          -       -                -         0    -         eco-1.5.rst
                  the layout of release 1.5
   S38     aenc   slack, frozen, electrical of R17:    +0.510     0       +0.113 (fast)    -         -    -         eco-1.5.rst
                  all pass
   S39     aenc   layout and timing groups of R17      -          -       -                -         -    -         eco-1.5.rst
                  (its DRC and LVS read R16's GDS and
                  are discarded)
   R18     aenc   R17's patch with tbl_addr_q left     -          -       -                -         0    -         eco-1.5.rst
                  out of PATCH_REGISTERS
   S40     aenc   equiv of R18: fails on               -          -       -                -         -    -         eco-1.5.rst
                  tbl_addr_q[4] and [5]
   S41     aenc   drc, lvs, routing, ir, power, rtl    -          -       -                -         -    -         release-1.5.rst
                  of R17 without the partition's
                  report: stopped in DRC
   S42     aenc   --release run of R17 at 164ec84:     +0.510     0       +0.113 (fast)    -         -    -         release-1.5.rst
                  killed for memory in its DRC, the
                  last check, beside S44
   S43     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         release-1.5.rst
                  of e011d31 (R8 unchanged): PASS
   S44     aenc   make signoff from a clean checkout   +0.510     0       +0.113 (fast)    -         0    -         release-1.5.rst
                  of e011d31: OPEN on the three rows
   P13     aenc   CI's placement of the patched RTL    +1.301     0       -0.693 / -0.287  -         -    68.7%     eco-form.rst
                  through the frozen floorplan
                  (aenc_eco): equivalent to the RTL
   S45     quant  make signoff from a clean checkout   +1.378     0       +0.133 (fast)    -         0    -         eco-form.rst
                  of ac3f70e (R8 unchanged): PASS
   S46     aenc   make signoff of ac3f70e, the ECO's   +0.510     0       +0.113 (fast)    -         0    -         eco-form.rst
                  configuration on R17 rebuilt: FAIL
                  on record (no row for aenc_eco),
                  open on the three rows
   S47     aenc   --record, bench, size, placement,    +0.510     0       +0.113 (fast)    -         -    -         eco-form.rst
                  routing, power, slack and sdc
   S48     aenc   --record, constrained, exceptions    -          -       -                -         -    -         eco-form.rst
   S49     aenc   --release in the working tree:       +0.510     0       +0.113 (fast)    -         -    -         eco-form.rst
                  stopped; its partition GDS was not
                  the one S45 signed off (lvs error)
   S50     aenc   --release of R17 rebuilt from a      +0.510     0       +0.113 (fast)    -         0    -         eco-form.rst
                  clean checkout: FAIL on the three
                  pending rows only
   ======  =====  ===================================  =========  ======  ===============  ========  ===  ========  ====================

Utilization is of the rows open to cells (P and R runs) or of the core (S
runs). Hold of the routed runs is after the clock tree, slow / fast corner;
of the sign-off runs, the worst over all corners. DRC is the router's checker
for R runs and the kit's deck for S runs.

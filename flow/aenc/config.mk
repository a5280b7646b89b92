# Chip level: pad ring, core and the quant partition as a hard macro

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
LEVEL_DIR := $(PROJECT_ROOT)/flow/aenc

export DESIGN_NAME = aenc_chip
export DESIGN_NICKNAME = aenc
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/aenc_func.sdc
MODE_SDCS = $(SDC_FILE) $(PROJECT_ROOT)/constraints/aenc_shift.sdc

# Sources: the RTL's own list, else every file of rtl/. The partition is
# built at its own level and stays a black box here.
RTL_LIST = $(PROJECT_ROOT)/rtl/aenc.f
RTL_FILES ?= $(if $(wildcard $(RTL_LIST)),$(call file_list,$(RTL_LIST)),\
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
SYNTH_PARAMETERS =
SYNTH_BLACKBOXES = aenc_quant
LEVEL_BLOCKS = quant

# Checks: rst_n is asynchronous at the board and bounded by a maximum delay
# alone, and out_clk is the forwarded clock's own port
CHECKS_EXEMPT = rst_n out_clk

# Equivalence: functional mode, every clock, without the scan outputs
EQ_CLOCKS = clk tdm_bclk spi_sclk
EQ_CONSTANTS = scan_en=0
EQ_REMOVED_PORTS = scan_out

# Macros: the top's SRAMs and the partition's abstract
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
QUANT_VIEWS ?= $(PROJECT_ROOT)/build/quant/abstract
QUANT_LEF ?= $(QUANT_VIEWS)/aenc_quant.lef
QUANT_LIB_slow ?= $(QUANT_VIEWS)/aenc_quant_slow.lib
QUANT_LIB_fast ?= $(QUANT_VIEWS)/aenc_quant_fast.lib
QUANT_LIB_typ ?= $(QUANT_VIEWS)/aenc_quant_typ.lib
QUANT_SCAN ?= $(QUANT_VIEWS)/aenc_quant_scan.txt
QUANT_GDS ?= $(PROJECT_ROOT)/build/quant/final.gds

# The SRAMs' Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a figure
# in farads that no cell can meet. The flow reads copies under build/ that
# say 0.064 pF, where the delay tables end, as the partition does.
VIEWS_DIR = $(PROJECT_ROOT)/build/aenc/views
FIXED_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SRAMS:%=%_$(corner).lib))
VIEW_FIX = s/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/

# Pad cells and bond pads, listed here once for synthesis and the flow alike
IO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(IO_LEFS) $(QUANT_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAMS:%=$(VIEWS_DIR)/%_slow_1p08V_125C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(QUANT_LIB_slow)
export ADDITIONAL_FAST_LIBS = $(SRAMS:%=$(VIEWS_DIR)/%_fast_1p32V_m55C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(QUANT_LIB_fast)
export ADDITIONAL_TYP_LIBS = $(SRAMS:%=$(VIEWS_DIR)/%_typ_1p20V_25C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(QUANT_LIB_typ)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAMS:%=$(PLATFORM_DIR)/gds/%.gds) $(QUANT_GDS)

# Floorplan rules: strips at least 8 um apart, corridors of 90 um beside the
# partition, and at most 52% cell utilization outside the notch, macros and
# halos at the first synthesis of the complete RTL (23,464 cells, 377,395
# um2). The die grows in steps of 10 um; at 3,050 um the north row binds and
# the cells take 46.9%. Each capture band holds ten rows between two halos.
# The corridors' blockage leaves 40% of their rows to buffers and stations.
include $(LEVEL_DIR)/plan.mk
export AENC_CORRIDOR_DENSITY = 40
export AENC_UTILIZATION = 52
export AENC_CELL_AREA ?= 377395
export MACRO_PLACE_HALO = 20 20

# Four delay cells, about 2.5 ns at the slow corner and 0.9 ns at the fast,
# ahead of the spi_sclk clock mux in the functional mode (sclk_skew.tcl).
# The fourth came with the reset stages: the shift mode's hold cells on
# spi_mosi left its setup at +0.34 ns with three (runs/resets.rst).
export LEVEL_CTS_TCL = $(LEVEL_DIR)/sclk_skew.tcl
export AENC_SCLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export AENC_SCLK_DELAY_CELLS = 4

# make clocks fails above this spread of clk at the registers, slow corner (ns)
CLOCK_SKEW_CLOCK = clk
CLOCK_SKEW_LIMIT = 0.20

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/die.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
LEVEL_HOOKS = $(AENC_PLAN_FILES) $(QUANT_SCAN) $(LEVEL_CTS_TCL)

# Scan flip-flops swapped in after the floorplan and stitched by location
# after the first global placement. Each chain runs through the top's own
# flip-flops into the partition's chain of the same number, and the top
# takes as many as make the four whole chains equal.
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Reset hubs ahead of the first repair: each reset stage's loads outside its
# own region get a buffer at their centre (doc/plan.rst, Resets)
export PRE_RESIZE_TCL = $(LEVEL_DIR)/reset_hubs.tcl
export SCAN_CHAINS = 4
export SCAN_NO_TAIL = *meta_q*
export SCAN_BLOCK = u_core.u_quant
export SCAN_BLOCK_LENGTHS = $(QUANT_SCAN)

# Signals on Metal2 to Metal5, supplies up to TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global route capacity cuts. All north-south wires beside the partition
# pass its two corridors, where any cut overflowed (13,059 tracks at 0.65,
# 0.5 and 0.15, 80 at 0.05 on every layer), so the router gets the full
# tracks here.
export ROUTE_ADJUSTMENTS = Metal2 0 Metal3 0 Metal4 0 Metal5 0
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_route.tcl

# Trial global route: overflow counted over the corridors beside each macro
ROUTE_TRIAL_MARGIN = $(AENC_CORRIDOR)

# GDS: seal ring and fill. The fill keeps out of the partition's outline on
# the layers that the partition fills itself.
GDS_FINISH = $(LEVEL_DIR)/gds_finish.sh
GDS_FINISH_FILES = $(COMMON_DIR)/fill.sh $(COMMON_DIR)/fill.py

# Placement: the pads drive and receive the ports, so no port buffers
export DONT_BUFFER_PORTS = 1

# Placement density a little above release 1.3's 0.70: with the reset stages,
# 0.70 left 29 edges of global routing overflow in the west channel's
# junction, 0.71 none (runs/resets.rst)
export PLACE_DENSITY = 0.71

# The ECO mends up to 120 hold endpoints one by one. In one trial of the
# reset stages, taking out the repair's repeater chains left 85 shift-mode
# endpoints under its target (runs/resets.rst).
ECO_HOLD_MOST = 120


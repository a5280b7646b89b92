# Quantizer partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
LEVEL_DIR := $(PROJECT_ROOT)/flow/quant

export DESIGN_NAME = aenc_quant
export DESIGN_NICKNAME = quant
export SDC_FILE = $(PROJECT_ROOT)/constraints/quant_func.sdc
MODE_SDCS = $(SDC_FILE) $(PROJECT_ROOT)/constraints/quant_shift.sdc

# Sources: the RTL's own list, else the partition's files and the wrappers
RTL_LIST = $(PROJECT_ROOT)/rtl/quant.f
WRAPPERS = aenc_sram_256x48 aenc_clk_gate aenc_sync aenc_rst_sync
RTL_FILES ?= $(if $(wildcard $(RTL_LIST)),$(call file_list,$(RTL_LIST)),\
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/aenc_quant*.sv)) $(wildcard $(PROJECT_ROOT)/rtl/aenc_loopctl.sv) \
  $(WRAPPERS:%=$(PROJECT_ROOT)/rtl/%.sv))
SYNTH_PARAMETERS =
SYNTH_BLACKBOXES =

# Equivalence: functional mode, without the scan outputs that the RTL ties low
EQ_CLOCKS = clk
EQ_CONSTANTS = scan_en=0
EQ_REMOVED_PORTS = scan_out

# Spectrum store macros. Their Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, a figure in farads that no cell can meet; the delay tables end
# at 0.064 pF. The flow reads copies under build/ that say 0.064, and the SDC
# holds those pins to the same limit.
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
VIEWS_DIR = $(PROJECT_ROOT)/build/quant/views
FIXED_VIEWS = $(SRAM)_slow_1p08V_125C.lib $(SRAM)_fast_1p32V_m55C.lib $(SRAM)_typ_1p20V_25C.lib
VIEW_FIX = s/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(VIEWS_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VIEWS_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(VIEWS_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Floorplan: one macro on the north and one on the south edge, pins towards
# the logic between them. The outline is frozen so that the top can plan
# around it. size.tcl makes it as wide as the top's hub between its west and
# east macro columns less a corridor on each side, and tall enough for the
# cells of the first synthesis at LANES 2 (11,540 cells, 217,012 um2) to
# take PARTITION_UTILIZATION percent of the core outside macros and halos.
include $(PROJECT_ROOT)/flow/aenc/plan.mk
export PARTITION_CELL_AREA = 217012
export PARTITION_UTILIZATION = 53
export PARTITION_MARGIN = 4.8 3.78
# The spectrum stores fill the width less 10 um a side, which is their halo
export MACRO_PLACE_HALO = 10 20
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
LEVEL_HOOKS = $(AENC_PLAN_FILES)

# Signals stay on Metal1 to Metal4, so the top can cross on Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Global route capacity cuts. Without Metal5, Metal3 carries the upright
# long wires and keeps most of its capacity.
export ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_NO_TAIL = *meta_q*

# Trial global route: overflow counted over the halos of the macros
ROUTE_TRIAL_MARGIN = 20

# Abstract: the layers that the partition routes are closed over the whole block
ABSTRACT_CLOSED_LAYERS = Metal1 Metal2 Metal3 Metal4

# GDS: the partition brings its own Activ, GatPoly and metal fill on the
# layers that its abstract closes. The chip's fill keeps out of its outline
# on those layers and fills Metal5 and TopMetal over it, where the top routes.
GDS_FINISH = $(COMMON_DIR)/fill.sh
GDS_FINISH_FILES = $(COMMON_DIR)/fill.py
export FILL_LAYERS = Activ GatPoly $(ABSTRACT_CLOSED_LAYERS)

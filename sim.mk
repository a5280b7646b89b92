# Reset from an unknown state, and scan shift of stitched netlists

include $(ROOT)/tools/sim.mk

VERIF_DIR := $(ROOT)/build/verif
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS ?= kit

# The RTL's four-state reset runs on the sources under SIM_SOURCES, the
# tree's own or an ECO's patched copy
SIM_SOURCES ?= $(ROOT)
RESET_X_RTL ?= $(SIM_SOURCES)/rtl/aenc.f
RESET_X_RUN_NS ?= 25000
RESET_X_LIMIT ?= 600
SCAN_SHIFT_LIMIT ?= 900
SCAN_RESET_LIMIT ?= 300

# The Makefile's NETLIST is the level's synthesized netlist, so only a
# NETLIST from the command line selects one here
SIM_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))

# Models: the kit's SRAMs and pads, and for netlists the kit's cells. With
# CELL_MODELS=liberty the sequential cells come from their Liberty functions
# instead, and the clock gate, which Liberty leaves without one, from sim/cells.
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,2048x64 1024x64 512x64 256x48,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
PAD_MODELS = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PAD_LIBERTY = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
LIBERTY_MODELS = $(VERIF_DIR)/cells/sequential.v

ifeq ($(CELL_MODELS),liberty)
  NETLIST_MODELS = $(LIBERTY_MODELS) $(ROOT)/sim/cells/sg13g2_slgcp_1.v
else ifeq ($(CELL_MODELS),kit)
  NETLIST_MODELS =
else
  $(error CELL_MODELS is kit or liberty)
endif

NETLIST_MODEL_ARGS = $(addprefix --source ,$(SRAM_MODELS) $(NETLIST_MODELS)) \
  $(addprefix --library ,$(KIT_CELL_MODELS) $(PAD_MODELS)) --define FUNCTIONAL
RTL_MODEL_ARGS = $(addprefix --source ,$(SRAM_MODELS) $(wildcard $(ROOT)/sim/cells/*.v)) \
  $(addprefix --library ,$(PAD_MODELS)) --define FUNCTIONAL

.PHONY: reset-x scan-shift scan-reset

$(LIBERTY_MODELS): $(CELL_LIBERTY) $(ROOT)/tests/scan/liberty_models.py
	@python3 $(ROOT)/tests/scan/liberty_models.py $(CELL_LIBERTY) $@

reset-x: $(if $(and $(SIM_NETLIST),$(filter liberty,$(CELL_MODELS))),$(LIBERTY_MODELS))
	@python3 $(SIM_SOURCES)/tests/reset_x/run_reset_x.py --simulator "$(FOUR_STATE_RUN)" \
	  --out $(VERIF_DIR)/reset_x \
	  --run-ns $(RESET_X_RUN_NS) --limit $(RESET_X_LIMIT) \
	  $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST) $(if $(PARTITION),--partition $(PARTITION)) \
	  $(NETLIST_MODEL_ARGS),--rtl-list $(RESET_X_RTL) $(RTL_MODEL_ARGS))

scan-shift: $(if $(filter liberty,$(CELL_MODELS)),$(LIBERTY_MODELS))
	@python3 $(ROOT)/tests/scan/run_scan_shift.py --simulator "$(FOUR_STATE_RUN)" \
	  --out $(VERIF_DIR)/scan \
	  --limit $(SCAN_SHIFT_LIMIT) \
	  $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST),--level $(LEVEL)) \
	  $(if $(PARTITION),--partition $(PARTITION)) $(NETLIST_MODEL_ARGS)

# Reset values come from the cells' Liberty, the pads' included
scan-reset: $(if $(filter liberty,$(CELL_MODELS)),$(LIBERTY_MODELS))
	@python3 $(ROOT)/tests/scan/run_scan_reset.py --simulator "$(FOUR_STATE_RUN)" \
	  --out $(VERIF_DIR)/scan \
	  --limit $(SCAN_RESET_LIMIT) \
	  --liberty $(CELL_LIBERTY) --liberty $(PAD_LIBERTY) \
	  $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST),--level $(LEVEL)) \
	  $(if $(PARTITION),--partition $(PARTITION)) $(NETLIST_MODEL_ARGS)

# Hand-off of the signed-off levels, included by the Makefile

.PHONY: handoff bond_list turnaround

HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_WORK ?= $(ROOT)/build/handoff-runs

# The layouts that signoff/aenc_eco.toml and signoff/quant.toml name lie below
# HANDOFF_SOURCE, and the runs' own outputs in INTEG_SIGNOFF_aenc and
# INTEG_SIGNOFF_quant (integ.mk), with the run names INTEG_RUN_aenc and
# INTEG_RUN_quant
HANDOFF_SOURCE ?= $(ROOT)
HANDOFF_ABSTRACT = $(HANDOFF_SOURCE)/build/quant/abstract

# Bond list

bond_list: $(HANDOFF_WORK)/bond_list.rst
	@cmp -s $< $(ROOT)/doc/bond_list.rst || cp $< $(ROOT)/doc/bond_list.rst

$(HANDOFF_WORK)/bond_list.rst: FORCE
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/bond_list.py --def $(HANDOFF_SOURCE)/build/$(INTEG_CHIP)/final.def \
	  $(addprefix --lef ,$(INTEG_CHIP_LEFS) $(HANDOFF_ABSTRACT)/aenc_quant.lef) \
	  --pads $(ROOT)/flow/aenc/pads.tcl --interface $(ROOT)/doc/interface.rst --out $@ --csv $(@D)/bond_list.csv

# Loop turnaround: the workload run on both routed netlists with the kit's
# cell models, against the bus plan's loop and the sign-off runs' figures

HANDOFF_NETLIST_aenc ?= $(HANDOFF_SOURCE)/build/$(INTEG_CHIP)/final.v
HANDOFF_NETLIST_quant ?= $(HANDOFF_SOURCE)/build/quant/final.v
TURNAROUND_LIMIT ?= 3600
TURNAROUND = $(HANDOFF_WORK)/turnaround/turnaround.rpt

turnaround: $(TURNAROUND)

# The bench and cases are the chip's present ones, the ECO's patched copy
TURNAROUND_SOURCES = $(ROOT)/build/$(INTEG_CHIP)/source

$(TURNAROUND): $(HANDOFF_NETLIST_aenc) $(HANDOFF_NETLIST_quant) $(ROOT)/doc/bus_plan.rst $(ROOT)/scripts/turnaround.py \
  $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/eco/*.patch) | bus_plan
	@mkdir -p $(@D)
	@$(BLOCK_ENV) $(MAKE) --no-print-directory LEVEL=$(INTEG_CHIP) source
	python3 $(ROOT)/scripts/turnaround.py --simulator "$(FOUR_STATE_RUN)" --sources $(TURNAROUND_SOURCES) \
	  --netlist $(HANDOFF_NETLIST_aenc) --partition $(HANDOFF_NETLIST_quant) $(NETLIST_MODEL_ARGS) \
	  --limit $(TURNAROUND_LIMIT) --plan $(ROOT)/doc/bus_plan.rst \
	  --rtl-run $(INTEG_SIGNOFF_aenc)/report.json,$(INTEG_RUN_aenc) \
	  --gatesim "chip netlist, partition RTL=$(INTEG_SIGNOFF_aenc)/gatesim/final,$(INTEG_RUN_aenc)" \
	  --gatesim "partition netlist, chip RTL=$(INTEG_SIGNOFF_quant)/gatesim/final,$(INTEG_RUN_quant)" \
	  --out $(@D)

# LEF of the chip, every used layer closed over the die

HANDOFF_CHIP_LEF = $(HANDOFF_WORK)/aenc_chip.lef

$(HANDOFF_CHIP_LEF): $(HANDOFF_SOURCE)/build/$(INTEG_CHIP)/final.def $(ROOT)/scripts/chip_lef.tcl
	@mkdir -p $(@D)
	CHIP_LEFS="$(INTEG_CHIP_LEFS) $(HANDOFF_ABSTRACT)/aenc_quant.lef" CHIP_DEF=$< CHIP_LEF=$@ \
	  $(PNR_RUN) -threads $(THREADS) $(ROOT)/scripts/chip_lef.tcl > $(@D)/chip_lef.log 2>&1 \
	  || { tail -n 20 $(@D)/chip_lef.log; exit 1; }

# The folder, rebuilt from the sign-off runs each time, then checked view by
# view against them

HANDOFF_TOP_aenc = aenc_chip
HANDOFF_TOP_quant = aenc_quant
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LIB_slow_1p08V_125C = slow
HANDOFF_LIB_typ_1p20V_25C = typ
HANDOFF_LIB_fast_1p32V_m40C = fast
HANDOFF_DOCUMENTS = doc/bond_list.rst doc/bus_plan.rst doc/integration.rst doc/interface.rst

# Layers that each GDS must fill: every layer with a density rule on the
# chip, and on the partition the layers that the chip's fill leaves to it
# (Activ, GatPoly and the metals that its abstract closes)
HANDOFF_FILL_aenc = Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
HANDOFF_FILL_quant = Activ,GatPoly,Metal1,Metal2,Metal3,Metal4

handoff: bus_plan bond_list $(TURNAROUND) $(HANDOFF_CHIP_LEF)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib verilog spef sdc doc)
	cp $(HANDOFF_SOURCE)/build/$(INTEG_CHIP)/final.gds $(HANDOFF_DIR)/gds/aenc_chip.gds
	cp $(HANDOFF_SOURCE)/build/quant/final.gds $(HANDOFF_DIR)/gds/aenc_quant.gds
	cp $(HANDOFF_CHIP_LEF) $(HANDOFF_ABSTRACT)/aenc_quant.lef $(HANDOFF_DIR)/lef/
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_ABSTRACT)/aenc_quant_$(HANDOFF_LIB_$(corner)).lib $(HANDOFF_DIR)/lib/aenc_quant_$(corner).lib &&) true
	$(foreach level,aenc quant,\
	  cp $(INTEG_SIGNOFF_$(level))/layout/final.v $(HANDOFF_DIR)/verilog/$(HANDOFF_TOP_$(level)).v && \
	  cp $(INTEG_SIGNOFF_$(level))/layout/final.pg.v $(HANDOFF_DIR)/verilog/$(HANDOFF_TOP_$(level))_pg.v &&) true
	$(foreach level,aenc quant,$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(INTEG_SIGNOFF_$(level))/parasitics/$(corner).spef $(HANDOFF_DIR)/spef/$(HANDOFF_TOP_$(level))_$(corner).spef &&)) true
	$(foreach level,aenc quant,$(foreach mode,$(HANDOFF_MODES),\
	  cp $(ROOT)/constraints/$(level)_$(mode).sdc $(HANDOFF_DIR)/sdc/$(HANDOFF_TOP_$(level))_$(mode).sdc &&)) true
	cp $(addprefix $(ROOT)/,$(HANDOFF_DOCUMENTS)) $(HANDOFF_WORK)/bond_list.csv $(TURNAROUND) $(HANDOFF_DIR)/doc/
	python3 $(ROOT)/scripts/handoff_check.py --handoff $(HANDOFF_DIR) --root $(ROOT) --source $(HANDOFF_SOURCE) \
	  --chip aenc=signoff/$(INTEG_CHIP).toml,$(INTEG_SIGNOFF_aenc),$(INTEG_RUN_aenc) \
	  --block quant=signoff/quant.toml,$(INTEG_SIGNOFF_quant),$(INTEG_RUN_quant) \
	  --kit-layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --fill aenc=$(HANDOFF_FILL_aenc) --fill quant=$(HANDOFF_FILL_quant) --seal aenc \
	  $(addprefix --document ,$(HANDOFF_DOCUMENTS)) --copy $(HANDOFF_WORK)/bond_list.csv --result $(TURNAROUND) \
	  --out $(HANDOFF_DIR)/manifest.txt

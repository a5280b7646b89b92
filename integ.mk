# Flat timing, IR-drop shares and the bus plan of the routed levels, included by the Makefile

.PHONY: integ flat_timing ir_split bus_plan

integ: flat_timing ir_split bus_plan

INTEG_DIR := $(ROOT)/build/integ
INTEG_LIMIT ?= 1800
INTEG_BLOCK = u_core.u_quant
INTEG_OPEN_RUN = timeout $(INTEG_LIMIT) openroad -exit -no_splash -threads $(THREADS)
INTEG_OPEN_PYTHON = timeout $(INTEG_LIMIT) openroad -python -exit -no_splash
INTEG_TIMER = timeout $(INTEG_LIMIT) $(PNR_RUN) -threads $(THREADS)

# Routed layouts and the partition's abstract. These are results of the
# levels' own flows, so no rule here names a view as a prerequisite: make
# would then run those flows. The sessions fail on a view they cannot read.
# The chip is the frozen design with its ECO (INTEG_CHIP's layout, RTL and
# sign-off run).
INTEG_CHIP ?= aenc_eco
INTEG_DEF_aenc ?= $(ROOT)/build/$(INTEG_CHIP)/final.def
INTEG_DEF_quant ?= $(ROOT)/build/quant/final.def
INTEG_ABSTRACT_SOURCE ?= $(ROOT)/build/quant/abstract

# Every step reads copies taken when a layout changes, so that a level
# rebuilt during a run cannot mix two layouts in one result
INTEG_INPUTS = $(INTEG_DIR)/inputs
INTEG_ABSTRACT = $(INTEG_INPUTS)/abstract
INTEG_ABSTRACT_FILES = aenc_quant.lef aenc_quant_slow.lib aenc_quant_fast.lib aenc_quant_typ.lib
INTEG_LAYOUT_aenc = $(INTEG_INPUTS)/aenc.def
INTEG_LAYOUT_quant = $(INTEG_INPUTS)/quant.def

$(INTEG_LAYOUT_aenc): $(INTEG_DEF_aenc)
	@mkdir -p $(@D)
	cp $< $@

$(INTEG_LAYOUT_quant): $(INTEG_DEF_quant)
	@mkdir -p $(@D) $(INTEG_ABSTRACT)
	cp $< $@
	cd $(INTEG_ABSTRACT_SOURCE) && cp $(INTEG_ABSTRACT_FILES) $(INTEG_ABSTRACT)/

# Runs a command with its output in a log, and shows the log's end if it fails
integ_logged = @echo "integ: $(1)"; mkdir -p $(INTEG_DIR)/logs && ( $(2) ) > $(INTEG_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(INTEG_DIR)/logs/$(1).log; echo "integ: $(1) failed, see $(INTEG_DIR)/logs/$(1).log"; exit 1; }

# Views. The SRAMs' Liberty files are the mended copies that the chip's
# flow reads.
INTEG_SRAMS = 2048x64 1024x64 512x64 256x48
INTEG_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
INTEG_LEFS_quant = $(INTEG_CELL_LEFS) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
INTEG_CHIP_LEFS = $(INTEG_CELL_LEFS) $(INTEG_SRAMS:%=$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_%_c2_bm_bist.lef) \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
INTEG_LEFS_aenc = $(INTEG_CHIP_LEFS) $(INTEG_ABSTRACT)/aenc_quant.lef

INTEG_SRAM_CORNER_slow = slow_1p08V_125C
INTEG_SRAM_CORNER_fast = fast_1p32V_m55C
INTEG_SRAM_CORNER_typ = typ_1p20V_25C
INTEG_IO_CORNER_slow = slow_1p08V_3p0V_125C
INTEG_IO_CORNER_fast = fast_1p32V_3p6V_m40C
INTEG_IO_CORNER_typ = typ_1p2V_3p3V_25C
integ_libs = $(CELL_LIB_$(1)) \
  $(INTEG_SRAMS:%=$(ROOT)/build/$(INTEG_CHIP)/views/RM_IHPSG13_1P_%_c2_bm_bist_$(INTEG_SRAM_CORNER_$(1)).lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_$(INTEG_IO_CORNER_$(1)).lib

# Parasitics and netlist of each level, from its routed DEF with the flow's
# extraction rules

define integ_level_rule
$(INTEG_DIR)/$(1)/level.spef: $(INTEG_LAYOUT_$(1)) $(INTEG_LAYOUT_quant) $(ROOT)/scripts/extract_level.tcl
	@mkdir -p $$(@D)
	$$(call integ_logged,extract_$(1),LEVEL_LEFS="$(INTEG_LEFS_$(1))" LEVEL_DEF=$(INTEG_LAYOUT_$(1)) LEVEL_SPEF=$$@ \
	  LEVEL_NETLIST=$$(@D)/level.v $$(INTEG_OPEN_RUN) $(ROOT)/scripts/extract_level.tcl)

$(INTEG_DIR)/$(1)/level.v: $(INTEG_DIR)/$(1)/level.spef ;

$(INTEG_DIR)/$(1)/%.spef: $(INTEG_DIR)/$(1)/level.spef
	sed -e '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(INTEG_CAP_SCALE_$$*) PF/' $$< > $$@.tmp
	@! cmp -s $$< $$@.tmp || { echo "integ: $$< has no '*C_UNIT 1 PF' line to scale"; rm $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
endef

# The rules are nominal. The kit's minimum and maximum rule sets lie about
# 12% either side in capacitance, so the slow corner takes 1.12 times the
# extracted capacitance and the fast corner 0.88, as sign-off's corners do.
INTEG_CAP_SCALE_slow = 1.12
INTEG_CAP_SCALE_fast = 0.88

$(foreach level,aenc quant,$(eval $(call integ_level_rule,$(level))))

# Timing sessions, one corner each: the chip flat with the partition's own
# netlist and parasitics under its instance, the chip with the partition's
# abstract, and the partition alone

INTEG_TIMING = $(INTEG_DIR)/timing
INTEG_VIEWS = flat aenc quant
INTEG_CORNERS = slow fast

integ_netlists_flat = $(INTEG_DIR)/quant/level.v $(INTEG_DIR)/aenc/level.v
integ_netlists_aenc = $(INTEG_DIR)/aenc/level.v
integ_netlists_quant = $(INTEG_DIR)/quant/level.v
integ_session_libs_flat = $(call integ_libs,$(1))
integ_session_libs_aenc = $(call integ_libs,$(1)) $(INTEG_ABSTRACT)/aenc_quant_$(1).lib
integ_session_libs_quant = $(call integ_libs,$(1))
integ_session_lefs_flat = $(INTEG_CHIP_LEFS)
integ_session_lefs_aenc = $(INTEG_LEFS_aenc)
integ_session_lefs_quant = $(INTEG_LEFS_quant)
integ_top_flat = aenc_chip
integ_top_aenc = aenc_chip
integ_top_quant = aenc_quant
integ_sdc_flat = $(ROOT)/constraints/aenc_func.sdc
integ_sdc_aenc = $(ROOT)/constraints/aenc_func.sdc
integ_sdc_quant = $(ROOT)/constraints/quant_func.sdc
integ_spef_flat = $(INTEG_DIR)/aenc/$(1).spef
integ_spef_aenc = $(INTEG_DIR)/aenc/$(1).spef
integ_spef_quant = $(INTEG_DIR)/quant/$(1).spef

# A session's settings: view, corner
integ_session = INTEG_VIEW=$(1) INTEG_CORNER=$(2) INTEG_LIBS="$(call integ_session_libs_$(1),$(2))" \
  INTEG_LEFS="$(integ_session_lefs_$(1))" INTEG_NETLISTS="$(integ_netlists_$(1))" INTEG_TOP=$(integ_top_$(1)) \
  INTEG_SPEF=$(call integ_spef_$(1),$(2)) INTEG_BLOCK_SPEF=$(INTEG_DIR)/quant/$(2).spef INTEG_BLOCK=$(INTEG_BLOCK) \
  INTEG_SDC=$(integ_sdc_$(1))

define integ_timing_rule
$(INTEG_TIMING)/$(1)_$(2).rpt: $(integ_netlists_$(1)) $(call integ_spef_$(1),$(2)) $(if $(filter flat,$(1)),$(INTEG_DIR)/quant/$(2).spef) \
  $(integ_sdc_$(1)) $(ROOT)/scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	$$(call integ_logged,timing_$(1)_$(2),$(call integ_session,$(1),$(2)) INTEG_REPORT=$$@ \
	  $$(INTEG_TIMER) $(ROOT)/scripts/flat_timing.tcl)
endef
$(foreach view,$(INTEG_VIEWS),$(foreach corner,$(INTEG_CORNERS),$(eval $(call integ_timing_rule,$(view),$(corner)))))

INTEG_TIMING_REPORTS = $(foreach view,$(INTEG_VIEWS),$(foreach corner,$(INTEG_CORNERS),$(INTEG_TIMING)/$(view)_$(corner).rpt))

# Flat timing against each level's own figures; fails on a negative path, a
# driver without parasitics or a SPEF that did not match the netlist
flat_timing: $(INTEG_DIR)/flat_timing.pass

$(INTEG_DIR)/flat_timing.pass: $(INTEG_TIMING_REPORTS) $(ROOT)/scripts/flat_timing.py
	@rm -f $@
	python3 $(ROOT)/scripts/flat_timing.py --reports $(INTEG_TIMING) --logs $(INTEG_DIR)/logs \
	  --level quant=$(ROOT)/build/quant/final.rpt --level aenc=$(ROOT)/build/$(INTEG_CHIP)/final.rpt \
	  --out $(INTEG_DIR)/flat_timing.rpt
	@touch $@

# Static IR drop of each level at the typical corner, fed by the chip's
# supply pads and by the partition's own supply pins, against the shares of
# the plan. A full sign-off run of the same layout takes the place of these
# in the verdict, and the split prints both.

INTEG_IR = $(INTEG_DIR)/ir
INTEG_IR_ACTIVITY ?= 0.1
INTEG_IR_PAD_REACH ?= 100
INTEG_IR_SUPPLY = 1.2
INTEG_SIGNOFF_aenc ?= $(ROOT)/build/signoff/$(INTEG_CHIP)
INTEG_SIGNOFF_quant ?= $(ROOT)/build/signoff/quant

integ_ir_libs_quant = $(call integ_libs,typ)
integ_ir_libs_aenc = $(call integ_libs,typ) $(INTEG_ABSTRACT)/aenc_quant_typ.lib

# Instance powers, from a session with the timing views
define integ_ir_power_rule
$(INTEG_IR)/$(1).power: $(INTEG_DIR)/$(1)/level.spef $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/scripts/ir_drop.tcl
	@mkdir -p $$(@D)
	$$(call integ_logged,ir_power_$(1),IR_STEP=power IR_LEVEL=$(1) IR_LIBS="$(integ_ir_libs_$(1))" \
	  IR_LEFS="$(INTEG_LEFS_$(1))" IR_DEF=$(INTEG_LAYOUT_$(1)) IR_SPEF=$(INTEG_DIR)/$(1)/level.spef \
	  IR_SDC=$(ROOT)/constraints/$(1)_func.sdc IR_ACTIVITY=$(INTEG_IR_ACTIVITY) IR_POWER=$$@ \
	  $$(INTEG_OPEN_RUN) $(ROOT)/scripts/ir_drop.tcl)
endef
$(foreach level,aenc quant,$(eval $(call integ_ir_power_rule,$(level))))

# The grid, solved on those powers alone
integ_ir_grid = IR_STEP=grid IR_LEVEL=$(1) IR_LEFS="$(INTEG_LEFS_$(1))" IR_DEF=$(INTEG_LAYOUT_$(1)) \
  IR_POWER=$(INTEG_IR)/$(1).power IR_PAD_REACH=$(INTEG_IR_PAD_REACH) IR_SUPPLY=$(INTEG_IR_SUPPLY) \
  IR_REPORT=$(INTEG_IR)/$(1).rpt

$(INTEG_IR)/quant.rpt: $(INTEG_IR)/quant.power $(ROOT)/scripts/ir_drop.tcl
	$(call integ_logged,ir_quant,$(call integ_ir_grid,quant) $(INTEG_OPEN_RUN) $(ROOT)/scripts/ir_drop.tcl)

# The partition's abstract has no power, so its own run's figure is drawn
# at its instance
$(INTEG_IR)/aenc.rpt: $(INTEG_IR)/aenc.power $(INTEG_IR)/quant.rpt $(ROOT)/scripts/ir_drop.tcl
	$(call integ_logged,ir_aenc,$(call integ_ir_grid,aenc) IR_BLOCK=$(INTEG_BLOCK) \
	  IR_BLOCK_POWER=$$(awk '$$1 == "power_w" {print $$2}' $(INTEG_IR)/quant.rpt) \
	  $(INTEG_OPEN_RUN) $(ROOT)/scripts/ir_drop.tcl)

ir_split: $(INTEG_IR)/split.pass

$(INTEG_IR)/split.pass: $(INTEG_IR)/quant.rpt $(INTEG_IR)/aenc.rpt $(ROOT)/scripts/ir_split.py FORCE
	@rm -f $@
	python3 $(ROOT)/scripts/ir_split.py --total 3.0 --out $(INTEG_IR)/split.rpt \
	  --level aenc=$(INTEG_IR)/aenc.rpt,$(INTEG_SIGNOFF_aenc),$(INTEG_LAYOUT_aenc),2.0 \
	  --level quant=$(INTEG_IR)/quant.rpt,$(INTEG_SIGNOFF_quant),$(INTEG_LAYOUT_quant),1.0
	@touch $@

# Bus plan: routed lengths and layers from both levels' DEF, stations traced
# through the netlists and checked against the RTL, the quantizer's loop
# against the RTL and the plan, setup slack from a flat session at the slow
# corner. doc/bus_plan.rst is replaced only when every station matches and
# both DEF files are the ones that the named sign-off runs judged.

INTEG_BUS = $(INTEG_DIR)/bus

# Runs of runs/runs.rst whose reports stand in build/signoff; a new
# sign-off of either level needs its name here
INTEG_RUN_aenc ?= S50
INTEG_RUN_quant ?= S45

define integ_nets_rule
$(INTEG_BUS)/$(1)_nets.json: $(INTEG_LAYOUT_$(1)) $(INTEG_LAYOUT_quant) $(ROOT)/scripts/net_lengths.py
	@mkdir -p $$(@D)
	$$(call integ_logged,nets_$(1),NET_LEFS="$(INTEG_LEFS_$(1))" NET_DEF=$(INTEG_LAYOUT_$(1)) NET_OUT=$$@ \
	  $$(INTEG_OPEN_PYTHON) $(ROOT)/scripts/net_lengths.py)
endef
$(foreach level,aenc quant,$(eval $(call integ_nets_rule,$(level))))

$(INTEG_BUS)/trace.json: $(INTEG_BUS)/aenc_nets.json $(INTEG_BUS)/quant_nets.json $(ROOT)/scripts/bus_plan.py \
  $(wildcard $(ROOT)/build/$(INTEG_CHIP)/source/rtl/aenc_*.sv) $(ROOT)/doc/plan.rst
	python3 $(ROOT)/scripts/bus_plan.py trace --top $(INTEG_BUS)/aenc_nets.json --block $(INTEG_BUS)/quant_nets.json \
	  --rtl $(ROOT)/build/$(INTEG_CHIP)/source/rtl --plan $(ROOT)/doc/plan.rst --queries $(INTEG_BUS)/queries.txt --out $@

$(INTEG_BUS)/slacks.tsv: $(INTEG_BUS)/trace.json $(INTEG_TIMING)/flat_slow.rpt
	$(call integ_logged,bus_slacks,$(call integ_session,flat,slow) INTEG_REPORT=$(INTEG_BUS)/flat_slow.rpt \
	  INTEG_QUERIES=$(INTEG_BUS)/queries.txt INTEG_SLACKS=$@ $(INTEG_TIMER) $(ROOT)/scripts/flat_timing.tcl)

bus_plan: $(INTEG_BUS)/bus_plan.pass
	@cmp -s $(INTEG_BUS)/bus_plan.rst $(ROOT)/doc/bus_plan.rst || cp $(INTEG_BUS)/bus_plan.rst $(ROOT)/doc/bus_plan.rst

$(INTEG_BUS)/bus_plan.pass: $(INTEG_BUS)/trace.json $(INTEG_BUS)/slacks.tsv $(ROOT)/scripts/bus_plan.py FORCE
	@rm -f $@
	python3 $(ROOT)/scripts/bus_plan.py write --trace $(INTEG_BUS)/trace.json --slacks $(INTEG_BUS)/slacks.tsv \
	  --signoff aenc=$(INTEG_SIGNOFF_aenc)/report.json,$(INTEG_LAYOUT_aenc),$(INTEG_RUN_aenc) \
	  --signoff quant=$(INTEG_SIGNOFF_quant)/report.json,$(INTEG_LAYOUT_quant),$(INTEG_RUN_quant) \
	  --out $(INTEG_BUS)/bus_plan.rst
	@touch $@

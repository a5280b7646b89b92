# Synthesis and layout, one level at a time (LEVEL=quant or aenc)

LEVEL ?= quant
ROOT := $(CURDIR)

ifeq ($(wildcard $(ROOT)/flow/$(LEVEL)/config.mk),)
  $(error no flow/$(LEVEL)/config.mk)
endif

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/$(LEVEL)/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all blocks block_finals source synth floorplan place cts grt route eco patch_base patch patch_changes final clocks checks equivalence abstract route_trial image records ci clean FORCE
.DEFAULT_GOAL := all
all: place

# Stages rerun on the content of their inputs, not on file dates. Each keeps a
# hash of its inputs in build/LEVEL/stamps and rewrites it only when the hash
# differs, so a stage whose inputs came back unchanged is skipped.
STAMP = python3 $(ROOT)/flow/common/stamp.py
SYNTH_DIR := $(ROOT)/build/synth/$(LEVEL)
BUILD_DIR := $(ROOT)/build/$(LEVEL)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
.PRECIOUS: $(STAMPS)/%_report.sha
STOCK_RESULTS := $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LEVEL_FLOW := $(STOCK_FLOW) DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD_DIR)/orfs
VIEW_FILES := $(FIXED_VIEWS:%=$(VIEWS_DIR)/%)
MODE_SDCS ?= $(SDC_FILE)

# Runs a command with its output in a log, and shows the log's end if it fails
logged = @echo "$(LEVEL): $(1)"; mkdir -p $(LOGS) && ( $(2) ) > $(LOGS)/$(1).log 2>&1 \
  || { tail -n 40 $(LOGS)/$(1).log; echo "$(LEVEL): $(1) failed, see $(LOGS)/$(1).log"; exit 1; }

# Libraries of one corner: the cells', then the level's macros and blocks
corner_libs = $(CELL_LIB_$(1)) $(ADDITIONAL_$(shell echo $(1) | tr a-z A-Z)_LIBS)

# Configuration and views that every layout stage reads, a block's abstract
# among them
LEVEL_FILES = $(ROOT)/flow/common/config.mk $(ROOT)/flow/$(LEVEL)/config.mk $(LEVEL_INCLUDES) $(ROOT)/tools/tools.mk \
  $(VIEW_FILES) $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS) \
  $(call corner_libs,slow) $(call corner_libs,fast)

# Sources of an ECO level (ECO_PATCHES): a copy of the tree's RTL, bench,
# cases, model and simulation models with the patches applied, and its
# design description for sign-off. The tree keeps the frozen design.

ifneq ($(ECO_PATCHES),)
ECO_TREES = rtl tb tests model sim
ECO_DESIGN := $(BUILD_DIR)/design.json
SOURCE_PREREQUISITES := $(ECO_DESIGN)

source: $(ECO_DESIGN)

$(STAMPS)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ROOT)/scripts/eco_source.py $(ROOT)/design.json \
	  $(shell cd $(ROOT) && find $(ECO_TREES) -type f -not -name '*.pyc' | LC_ALL=C sort)

$(ECO_DESIGN): $(STAMPS)/source.sha
	@rm -f $@
	python3 $(ROOT)/scripts/eco_source.py --out $(ECO_SOURCE_DIR) $(ECO_PATCHES:%=--patch %) \
	  --design-out $@ --flow-config flow/$(LEVEL)/config.mk
else
source:
endif

# Synthesis

NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
NETLIST_SDC := $(SYNTH_DIR)/$(DESIGN_NAME).sdc
SYNTH_LIBS = $(call corner_libs,slow)
SYNTH_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)
SYNTH_SETTINGS = top=$(DESIGN_NAME) parameters=$(SYNTH_PARAMETERS) boxes=$(SYNTH_BLACKBOXES) \
  dont_use=$(DONT_USE_CELLS) gates=$(CLOCK_GATE_CELLS) threads=$(THREADS) tools=$(TOOL_VERSIONS)

synth: $(NETLIST) $(NETLIST_SDC)

# Abstracts of the hardened blocks that the level holds (LEVEL_BLOCKS), and
# their final layouts for the level's GDS. A block's make runs without the
# variables that this level's makefiles export.
BLOCK_ENV = env $(addprefix -u ,$(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name))))

blocks:
	@$(foreach block,$(LEVEL_BLOCKS),$(BLOCK_ENV) $(MAKE) --no-print-directory LEVEL=$(block) abstract &&) true

block_finals:
	@$(foreach block,$(LEVEL_BLOCKS),$(BLOCK_ENV) $(MAKE) --no-print-directory LEVEL=$(block) final &&) true

# Run-time copies of the kit's views that the level mends (FIXED_VIEWS, by the
# sed expression VIEW_FIX); a copy that the expression leaves unchanged fails
ifneq ($(FIXED_VIEWS),)
$(VIEWS_DIR)/%: $(PLATFORM_DIR)/lib/% $(ROOT)/flow/$(LEVEL)/config.mk
	@mkdir -p $(VIEWS_DIR)
	sed -e '$(VIEW_FIX)' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "$(VIEW_FIX) changes nothing in $<"; rm $@.tmp; exit 1; }
	@mv $@.tmp $@
endif

$(SYNTH_DIR)/synth.sha: blocks $(VIEW_FILES) $(SOURCE_PREREQUISITES) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) \
	  --setting "$(SYNTH_SETTINGS)"

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(call logged,synth,\
	  SYNTH_TOP="$(DESIGN_NAME)" SYNTH_OUT="$(SYNTH_DIR)" SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_SDC="$(SDC_FILE)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_CLOCK_GATES="$(CLOCK_GATE_CELLS)" \
	  SYNTH_THREADS=$(THREADS) $(SYNTH_RUN))
	@cat $(SYNTH_DIR)/counts.txt

$(NETLIST_SDC): $(NETLIST)
	@cp $(SDC_FILE) $@

# Floorplan: outline, macros, rows, power grid, pin sides and scan flip-flops

# Every file that a level's hooks source or read besides their own, such as
# shared geometry, is named in its LEVEL_HOOKS
ifeq ($(strip $(LEVEL_HOOKS)),)
  $(error flow/$(LEVEL)/config.mk names no LEVEL_HOOKS)
endif

FLOORPLAN_HOOKS = $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) \
  $(IO_CONSTRAINTS) $(TAPCELL_TCL) $(PDN_TCL) $(MAKE_TRACKS) $(FOOTPRINT_TCL) $(LEVEL_HOOKS)

floorplan: $(BUILD_DIR)/floorplan.odb

$(STAMPS)/floorplan.sha: $(NETLIST) $(NETLIST_SDC) FORCE
	@$(STAMP) $@ $(NETLIST) $(NETLIST_SDC) $(FLOORPLAN_HOOKS) $(LEVEL_FILES) $(ROOT)/flow/common/write_def.tcl \
	  --setting "$(TOOL_VERSIONS)"

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(STOCK_RESULTS)
	@cp $(NETLIST) $(STOCK_RESULTS)/1_2_yosys.v
	@cp $(NETLIST_SDC) $(STOCK_RESULTS)/1_2_yosys.sdc
	$(call logged,floorplan,$(LEVEL_FLOW) do-1_synth do-floorplan)
	@grep -h "^Partition\|^Cells\|^Scan" $(LOGS)/floorplan.log || true
	@cp $(STOCK_RESULTS)/2_floorplan.sdc $(BUILD_DIR)/floorplan.sdc
	$(call logged,floorplan_def,STAGE_DB=$(STOCK_RESULTS)/2_floorplan.odb \
	  STAGE_DEF=$(BUILD_DIR)/floorplan.def $(PNR_RUN) $(ROOT)/flow/common/write_def.tcl)
	@cp $(STOCK_RESULTS)/2_floorplan.odb $@

# Placement: global placement, scan stitching, port buffers and repair_design,
# detailed placement

PLACE_HOOKS = $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
  $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL) $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(LEVEL_HOOKS)
PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
  do-3_5_place_dp do-3_place do-3_place.sdc

place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.rpt

$(STAMPS)/place.sha: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.sdc $(PLACE_HOOKS) $(LEVEL_FILES) \
	  $(ROOT)/flow/common/write_def.tcl --setting "$(TOOL_VERSIONS)"

$(BUILD_DIR)/place.odb: $(STAMPS)/place.sha
	@cp $(BUILD_DIR)/floorplan.odb $(STOCK_RESULTS)/2_floorplan.odb
	@cp $(BUILD_DIR)/floorplan.sdc $(STOCK_RESULTS)/2_floorplan.sdc
	$(call logged,place,$(LEVEL_FLOW) $(PLACE_STEPS))
	@grep -h "^Scan chain" $(LOGS)/place.log || true
	@cp $(STOCK_RESULTS)/3_place.sdc $(BUILD_DIR)/place.sdc
	$(call logged,place_def,STAGE_DB=$(STOCK_RESULTS)/3_place.odb STAGE_DEF=$(BUILD_DIR)/place.def \
	  STAGE_NETLIST=$(BUILD_DIR)/place.v $(PNR_RUN) $(ROOT)/flow/common/write_def.tcl)
	@cp $(STOCK_RESULTS)/3_place.odb $@

# Stages behind placement, each in the stock flow from the database of the
# one before: the name, the stage before, the stock steps, the stock files
# that they write (database, then constraints), the hooks that they source
# and up to two commands that follow the stock steps
define stock_stage
$(1): $$(BUILD_DIR)/$(1).odb $$(BUILD_DIR)/$(1).rpt

$$(STAMPS)/$(1).sha: $$(BUILD_DIR)/$(2).odb FORCE
	@$$(STAMP) $$@ $$(BUILD_DIR)/$(2).odb $$(BUILD_DIR)/$(2).sdc $$(SDC_FILE) $(5) $$(LEVEL_FILES) \
	  $$(ROOT)/flow/common/write_def.tcl --setting "$$(TOOL_VERSIONS)"

$$(BUILD_DIR)/$(1).odb: $$(STAMPS)/$(1).sha
	@cp $$(BUILD_DIR)/$(2).odb $$(STOCK_RESULTS)/$$(STOCK_DB_$(2))
	@cp $$(BUILD_DIR)/$(2).sdc $$(STOCK_RESULTS)/$$(basename $$(STOCK_DB_$(2))).sdc
	$$(call logged,$(1),$$(LEVEL_FLOW) $(3))
	$(6)
	$(7)
	@cp $$(STOCK_RESULTS)/$(4).sdc $$(BUILD_DIR)/$(1).sdc
	$$(call logged,$(1)_def,STAGE_DB=$$(STOCK_RESULTS)/$(4).odb STAGE_DEF=$$(BUILD_DIR)/$(1).def \
	  STAGE_NETLIST=$$(BUILD_DIR)/$(1).v $$(PNR_RUN) $$(ROOT)/flow/common/write_def.tcl)
	@cp $$(STOCK_RESULTS)/$(4).odb $$@
endef

# Stock file names of the stages that the next one starts from
STOCK_DB_place = 3_place.odb
STOCK_DB_cts = 4_cts.odb
STOCK_DB_grt = 5_1_grt.odb
STOCK_DB_route = 5_route.odb

# Clock trees, then timing repair at both corners against the port delays
# read again (POST_CTS_TCL), then repair in the shift mode, where the test
# clock muxes put clk on every register and scan_en and test_mode switch.
# Each stage up to the routed one repeats the shift repair on its own wires.
SHIFT_SDC = $(filter-out $(SDC_FILE),$(MODE_SDCS))
shift_repair = $(if $(SHIFT_SDC),$(call logged,$(1)_shift,STAGE_DB=$(STOCK_RESULTS)/$(2) STAGE_WIRES=$(3) \
  MODE_SDC=$(SHIFT_SDC) LIBS_slow="$(call corner_libs,slow)" LIBS_fast="$(call corner_libs,fast)" \
  LIBS_typ="$(call corner_libs,typ)" $(PNR_RUN) $(ROOT)/flow/common/mode_repair.tcl))
SHIFT_FILES = $(SHIFT_SDC) $(ROOT)/flow/common/mode_repair.tcl

$(eval $(call stock_stage,cts,place,do-4_1_cts do-4_cts,4_cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) \
  $(SHIFT_FILES) $(LEVEL_HOOKS),$$(call shift_repair,cts,4_cts.odb,placement)))

# Global route with repair on its wires and antenna repair. Detailed routing
# starts only from a global route without overflow.
$(eval $(call stock_stage,grt,cts,do-5_1_grt,5_1_grt,$(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) \
  $(ROOT)/flow/common/route_layers.tcl $(SHIFT_FILES) $(LEVEL_HOOKS),$$(call shift_repair,grt,5_1_grt.odb,global_routing)))

# Detailed route with antenna repair, the shift repair on extracted wires
# with an incremental route, and fill cells
$(eval $(call stock_stage,route,grt,do-5_2_route,5_route,\
  $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(POST_FILLCELL_TCL) $(SHIFT_FILES) $(LEVEL_HOOKS),\
  $$(call shift_repair,route,5_2_route.odb,extraction),\
  $$(call logged,route_fill,$$(LEVEL_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc)))

$(STAMPS)/grt_overflow.sha: $(BUILD_DIR)/grt.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/grt.odb

$(BUILD_DIR)/grt.overflow: $(STAMPS)/grt_overflow.sha
	@overflow=$$(sed -n '/Final congestion report/,/^Total/p' $(LOGS)/grt.log | awk '$$1 == "Total" {print $$NF}' | tail -n 1); \
	  [ -n "$$overflow" ] || { echo "$(LEVEL): no congestion summary in $(LOGS)/grt.log"; exit 1; }; \
	  echo "global route overflow $$overflow" > $@; cat $@; \
	  [ "$$overflow" = 0 ] || { echo "$(LEVEL): detailed routing waits for a global route without overflow"; rm $@; exit 1; }

$(STAMPS)/route.sha: $(BUILD_DIR)/grt.overflow

# ECO on the routed database: the hold cells on paths that still miss setup
# come out, as far as every hold slack in both modes at the fast and typical
# corners allows, repeater chains on those paths are thinned, drivers over
# their load or slew limit go up one size, and the nets that change are routed
# again. Where it changed anything, the hold and removal checks that it
# shortened get delay cells at their pins, in each mode. The extraction is nominal, so the
# slow corner reads it with 1.12 times the capacitance and the fast corner
# with 0.88, as sign-off's corners do, and the typical corner as it is.

ECO_DIR = $(BUILD_DIR)/eco
ECO_FILES = $(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_select.py $(ROOT)/flow/common/eco_apply.tcl \
  $(ROOT)/flow/common/fill_rows.tcl $(ROOT)/flow/common/eco_hold_pins.tcl \
  $(ROOT)/flow/common/route_layers.tcl $(ROOT)/flow/common/write_def.tcl
# Repeater chains on paths that miss setup keep one buffer every 400 um. Hold
# and removal checks that the ECO leaves under 0.05 ns get a delay cell at
# their pin, up to 40 of them.
ECO_CHAIN_STEP ?= 400
ECO_CHAIN_CELL ?= sg13g2_buf_8
ECO_HOLD_TARGET ?= 0.05
ECO_HOLD_MOST ?= 40
ECO_HOLD_CELL ?= sg13g2_dlygate4sd1_1
# Antenna repair after the ECO keeps 30% below the limits
ECO_ANTENNA_MARGIN ?= 30
ECO_DIODE_CELL ?= sg13g2_antennanp
ECO_HOLD_VIEWS = $(foreach mode,func shift,$(foreach corner,fast typ,$(mode)_$(corner)))
ECO_CAP_slow = 1.12
ECO_CAP_fast = 0.88
ECO_CAP_typ = 1
eco_sdc = $(if $(filter func,$(1)),$(SDC_FILE),$(SHIFT_SDC))
eco_timing = CORNER_LIBS="$(call corner_libs,$(2))" STAGE_DB=$(BUILD_DIR)/route.odb MODE_SDC=$(call eco_sdc,$(1)) \
  STAGE_SPEF=$(ECO_DIR)/$(2).spef $(PNR_RUN) $(ROOT)/flow/common/eco_timing.tcl
eco_hold = ECO_STEP=hold ECO_CANDIDATES=$(ECO_DIR)/setup.txt ECO_OUT=$(ECO_DIR)/hold_$(1)_$(2).txt $(call eco_timing,$(1),$(2))
eco_scale = sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(ECO_CAP_$(2)) PF/' $(BUILD_DIR)/route_$(1).spef > $(ECO_DIR)/$(2).spef \
  && grep -q '^\*C_UNIT $(ECO_CAP_$(2)) PF$$' $(ECO_DIR)/$(2).spef

eco: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.rpt

$(STAMPS)/eco.sha: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.rpt FORCE
	@$(STAMP) $@ $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.sdc $(BUILD_DIR)/route_slow.spef $(BUILD_DIR)/route_fast.spef \
	  $(MODE_SDCS) $(ECO_FILES) $(LEVEL_FILES) --setting "$(SHIFT_SDC) $(HOLD_SLACK_MARGIN) $(ECO_CHAIN_STEP) $(ECO_CHAIN_CELL) \
	  $(ECO_HOLD_TARGET) $(ECO_HOLD_MOST) $(ECO_HOLD_CELL) $(ECO_ANTENNA_MARGIN) $(ECO_DIODE_CELL) $(TOOL_VERSIONS)"

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sha
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@$(call eco_scale,slow,slow) && $(call eco_scale,fast,fast) && $(call eco_scale,slow,typ) \
	  || { echo "$(LEVEL): no '*C_UNIT 1 PF' line to scale in the route stage's SPEF"; exit 1; }
	$(call logged,eco_setup,ECO_STEP=setup ECO_OUT=$(ECO_DIR)/setup.txt ECO_ELECTRICAL=$(ECO_DIR)/electrical.txt \
	  ECO_CHAINS=$(ECO_DIR)/chains.txt ECO_CHAIN_STEP=$(ECO_CHAIN_STEP) \
	  $(call eco_timing,func,slow))
	$(call logged,eco_hold_func_fast,$(call eco_hold,func,fast))
	$(call logged,eco_hold_func_typ,$(call eco_hold,func,typ))
	$(call logged,eco_hold_shift_fast,$(call eco_hold,shift,fast))
	$(call logged,eco_hold_shift_typ,$(call eco_hold,shift,typ))
	python3 $(ROOT)/flow/common/eco_select.py --setup $(ECO_DIR)/setup.txt \
	  --hold $(ECO_HOLD_VIEWS:%=$(ECO_DIR)/hold_%.txt) --hold-margin $(HOLD_SLACK_MARGIN) \
	  --out $(ECO_DIR)/cells.txt --report $(ECO_DIR)/select.rpt
	$(call logged,eco_apply,CORNER_LIBS="$(call corner_libs,slow)" STAGE_DB=$(BUILD_DIR)/route.odb STAGE_OUT=$(ECO_DIR)/eco.odb \
	  ECO_CELLS=$(ECO_DIR)/cells.txt ECO_ELECTRICAL=$(ECO_DIR)/electrical.txt ECO_DRC=$(ECO_DIR)/drc.rpt \
	  ECO_CHAINS=$(ECO_DIR)/chains.txt ECO_CHAIN_CELL=$(ECO_CHAIN_CELL) ECO_CHANGED=$(ECO_DIR)/changed \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) ECO_DIODE_CELL=$(ECO_DIODE_CELL) \
	  $(PNR_RUN) $(ROOT)/flow/common/eco_apply.tcl)
	@if [ -e $(ECO_DIR)/changed ]; then for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  echo "$(LEVEL): eco_hold $$mode"; ( STAGE_DB=$(ECO_DIR)/eco.odb MODE_SDC=$$sdc LIBS_slow="$(call corner_libs,slow)" \
	    LIBS_fast="$(call corner_libs,fast)" LIBS_typ="$(call corner_libs,typ)" ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_HOLD_MOST=$(ECO_HOLD_MOST) ECO_HOLD_CELL=$(ECO_HOLD_CELL) $(PNR_RUN) $(ROOT)/flow/common/eco_hold_pins.tcl ) \
	    > $(LOGS)/eco_hold_$$mode.log 2>&1 || { tail -n 40 $(LOGS)/eco_hold_$$mode.log; echo "$(LEVEL): eco_hold $$mode failed"; exit 1; }; \
	  grep "^ECO hold" $(LOGS)/eco_hold_$$mode.log; done; fi
	@if [ -e $(ECO_DIR)/changed ]; then echo "$(LEVEL): eco_fill"; \
	  STAGE_DB=$(ECO_DIR)/eco.odb $(PNR_RUN) $(ROOT)/flow/common/fill_rows.tcl > $(LOGS)/eco_fill.log 2>&1 \
	    || { tail -n 40 $(LOGS)/eco_fill.log; echo "$(LEVEL): eco_fill failed"; exit 1; }; fi
	@cp $(BUILD_DIR)/route.sdc $(BUILD_DIR)/eco.sdc
	$(call logged,eco_def,STAGE_DB=$(ECO_DIR)/eco.odb STAGE_DEF=$(BUILD_DIR)/eco.def \
	  STAGE_NETLIST=$(BUILD_DIR)/eco.v $(PNR_RUN) $(ROOT)/flow/common/write_def.tcl)
	@cp $(ECO_DIR)/eco.odb $@

# Patch: a functional ECO on the routed database of the frozen design's level
# (PATCH_BASE_LEVEL, its eco stage), for a level that sets PATCH_REGISTERS.
# The input cones of the registers whose next state the RTL changed come from
# this level's synthesized netlist (eco_patch.py), every other cell and wire
# stays, and the hold ECO then mends the endpoints that the new paths leave
# under ECO_HOLD_TARGET in each mode.

PATCH_DIR = $(BUILD_DIR)/patch
PATCH_BASE = $(ROOT)/build/$(PATCH_BASE_LEVEL)
PATCH_FILES = $(ROOT)/flow/common/eco_patch.py $(ROOT)/flow/common/eco_patch.tcl \
  $(ROOT)/flow/common/eco_hold_pins.tcl $(ROOT)/flow/common/fill_rows.tcl $(ROOT)/flow/common/write_def.tcl
FINAL_FROM = $(if $(PATCH_REGISTERS),patch,eco)
# Setup slack that the patch's repair aims for on placement estimates
PATCH_SETUP_MARGIN ?= 1.5
# Gates of the new cones that the database has already are taken (on), or
# every cone gate is new (off), so that repair may size all of it
PATCH_REUSE ?= off

patch: $(BUILD_DIR)/patch.odb

patch_base:
	@[ -n "$(PATCH_BASE_LEVEL)" ] || { echo "$(LEVEL): no PATCH_BASE_LEVEL"; exit 1; }
	@$(BLOCK_ENV) $(MAKE) --no-print-directory LEVEL=$(PATCH_BASE_LEVEL) eco

$(STAMPS)/patch.sha: patch_base $(NETLIST) FORCE
	@$(STAMP) $@ $(PATCH_BASE)/eco.odb $(PATCH_BASE)/eco.v $(PATCH_BASE)/eco.sdc $(NETLIST) $(MODE_SDCS) \
	  $(PATCH_FILES) $(LEVEL_FILES) --setting "$(PATCH_REGISTERS) $(PATCH_TWINS) $(SCAN_CELLS) $(ECO_HOLD_TARGET) \
	  $(ECO_HOLD_MOST) $(ECO_HOLD_CELL) $(ECO_ANTENNA_MARGIN) $(ECO_DIODE_CELL) $(PATCH_SETUP_MARGIN) $(PATCH_REUSE) $(TOOL_VERSIONS)"

$(BUILD_DIR)/patch.odb: $(STAMPS)/patch.sha
	@[ -n "$(PATCH_REGISTERS)" ] || { echo "$(LEVEL): no PATCH_REGISTERS"; exit 1; }
	@rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_DIR)
	$(call logged,patch_commands,python3 $(ROOT)/flow/common/eco_patch.py --base $(PATCH_BASE)/eco.v \
	  --new $(NETLIST) --liberty $(CELL_LIB_slow) --registers $(PATCH_REGISTERS) $(PATCH_TWINS:%=--twin %) \
	  --scan-cells $(SCAN_CELLS) --reuse $(PATCH_REUSE) --commands $(PATCH_DIR)/commands.tcl --report $(PATCH_DIR)/patch.rpt)
	@head -n 3 $(PATCH_DIR)/patch.rpt
	$(call logged,patch,CORNER_LIBS="$(call corner_libs,slow)" STAGE_DB=$(PATCH_BASE)/eco.odb \
	  STAGE_OUT=$(PATCH_DIR)/patch.odb PATCH_COMMANDS=$(PATCH_DIR)/commands.tcl PATCH_DRC=$(PATCH_DIR)/drc.rpt \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) ECO_DIODE_CELL=$(ECO_DIODE_CELL) PATCH_SDC=$(SDC_FILE) \
	  PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) $(PNR_RUN) $(ROOT)/flow/common/eco_patch.tcl)
	@for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  echo "$(LEVEL): patch_hold $$mode"; ( STAGE_DB=$(PATCH_DIR)/patch.odb MODE_SDC=$$sdc LIBS_slow="$(call corner_libs,slow)" \
	    LIBS_fast="$(call corner_libs,fast)" LIBS_typ="$(call corner_libs,typ)" ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_HOLD_MOST=$(ECO_HOLD_MOST) ECO_HOLD_CELL=$(ECO_HOLD_CELL) $(PNR_RUN) $(ROOT)/flow/common/eco_hold_pins.tcl ) \
	    > $(LOGS)/patch_hold_$$mode.log 2>&1 || { tail -n 40 $(LOGS)/patch_hold_$$mode.log; echo "$(LEVEL): patch_hold $$mode failed"; exit 1; }; \
	  grep "^ECO hold" $(LOGS)/patch_hold_$$mode.log; done
	$(call logged,patch_fill,STAGE_DB=$(PATCH_DIR)/patch.odb $(PNR_RUN) $(ROOT)/flow/common/fill_rows.tcl)
	@cp $(PATCH_BASE)/eco.sdc $(BUILD_DIR)/patch.sdc
	$(call logged,patch_def,STAGE_DB=$(PATCH_DIR)/patch.odb STAGE_DEF=$(BUILD_DIR)/patch.def \
	  STAGE_NETLIST=$(BUILD_DIR)/patch.v $(PNR_RUN) $(ROOT)/flow/common/write_def.tcl)
	@cp $(PATCH_DIR)/patch.odb $@

# What the patch changed against the database that it started from; fails if
# the die, the pins, the supplies' wiring or a macro changed
patch_changes: $(BUILD_DIR)/patch.odb
	python3 $(ROOT)/scripts/def_changes.py $(PATCH_BASE)/eco.def $(BUILD_DIR)/patch.def --nets $(PATCH_DIR)/nets.txt

# Final: the stock final step writes the database, DEF, netlist and SPEF.
# The GDS merges the cells', macros' and blocks' layouts into the routed
# design, and a level may finish it with a script of its own (GDS_FINISH),
# such as the chip's seal ring and fill.

final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.rpt

$(STAMPS)/final.sha: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(FINAL_FROM).odb $(BUILD_DIR)/$(FINAL_FROM).sdc $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL) \
	  $(LEVEL_FILES) --setting "$(TOOL_VERSIONS)"

$(BUILD_DIR)/final.odb: $(STAMPS)/final.sha
	@mkdir -p $(STOCK_RESULTS)
	@cp $(BUILD_DIR)/$(FINAL_FROM).odb $(STOCK_RESULTS)/5_route.odb
	@cp $(BUILD_DIR)/$(FINAL_FROM).sdc $(STOCK_RESULTS)/5_route.sdc
	$(call logged,final,$(LEVEL_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@for kind in sdc def v; do cp $(STOCK_RESULTS)/6_final.$$kind $(BUILD_DIR)/final.$$kind || exit 1; done
	@cp $(STOCK_RESULTS)/6_final.odb $@

$(STAMPS)/gds.sha: $(BUILD_DIR)/final.odb block_finals FORCE
	@$(STAMP) $@ $(BUILD_DIR)/final.def $(CELL_GDS_FILE) $(ADDITIONAL_GDS) $(GDS_FINISH) $(GDS_FINISH_FILES) \
	  $(ROOT)/flow/common/config.mk $(ROOT)/flow/$(LEVEL)/config.mk

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call logged,gds,$(LEVEL_FLOW) do-gds)
	@rm -f $@
	$(if $(GDS_FINISH),$(call logged,gds_finish,GDS_IN=$(STOCK_RESULTS)/6_final.gds GDS_DEF=$(BUILD_DIR)/final.def \
	  GDS_OUT=$@.tmp FILL_PARTS=$(THREADS) $(GDS_FINISH)) \
	  && mv $@.tmp $@,cp $(STOCK_RESULTS)/6_final.gds $@)

# Timing of each stage at both corners: behind the tree with propagated
# clocks, on global routes from their guides, and extracted once routed
REPORT_TREE_place = 0
REPORT_WIRES_place = placement
REPORT_TREE_cts = 1
REPORT_WIRES_cts = placement
REPORT_TREE_grt = 1
REPORT_WIRES_grt = global_routing
REPORT_TREE_route = 1
REPORT_WIRES_route = extraction
REPORT_TREE_eco = 1
REPORT_WIRES_eco = extraction
REPORT_TREE_final = 1
REPORT_WIRES_final = extraction

$(STAMPS)/%_report.sha: $(BUILD_DIR)/%.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$*.odb $(BUILD_DIR)/$*.def $(SDC_FILE) $(ROOT)/flow/common/report.tcl

# A routed stage is timed in the open timer from its DEF, as sign-off times it
OPEN_RUN = openroad -exit -no_splash -threads $(THREADS)
stage_input = $(if $(filter extraction,$(REPORT_WIRES_$(1))),\
  STAGE_DEF=$(BUILD_DIR)/$(1).def STAGE_LEFS="$(SYNTH_LEFS)" $(OPEN_RUN),STAGE_DB=$(BUILD_DIR)/$(1).odb $(PNR_RUN))

report_corner = STAGE_SDC=$(SDC_FILE) CORNER=$(2) STAGE_TREE=$(REPORT_TREE_$(1)) STAGE_WIRES=$(REPORT_WIRES_$(1)) \
  CORNER_LIBS="$(call corner_libs,$(2))" REPORT=$(BUILD_DIR)/$(1)_$(2).rpt \
  $(call stage_input,$(1)) $(ROOT)/flow/common/report.tcl

$(BUILD_DIR)/%.rpt: $(STAMPS)/%_report.sha
	$(call logged,report_$*_slow,$(call report_corner,$*,slow))
	$(call logged,report_$*_fast,$(call report_corner,$*,fast))
	@cat $(BUILD_DIR)/$*_slow.rpt $(BUILD_DIR)/$*_fast.rpt > $@
	@cat $@

# Clock insertion delay and skew at the registers of the final layout, at
# both corners. CLOCKS_STAGE=cts or grt reads an earlier stage on its
# estimated wires. The report fails where the registers of CLOCK_SKEW_CLOCK
# spread by more than CLOCK_SKEW_LIMIT (ns) at the slow corner.

CLOCKS_STAGE ?= final

clocks: $(BUILD_DIR)/clocks.rpt

$(STAMPS)/clocks.sha: $(BUILD_DIR)/$(CLOCKS_STAGE).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(CLOCKS_STAGE).odb $(BUILD_DIR)/$(CLOCKS_STAGE).def $(SDC_FILE) \
	  $(ROOT)/flow/common/clock_report.tcl --setting "$(CLOCKS_STAGE) $(CLOCK_SKEW_CLOCK) $(CLOCK_SKEW_LIMIT)"

clock_corner = STAGE_SDC=$(SDC_FILE) CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" \
  STAGE_WIRES=$(REPORT_WIRES_$(CLOCKS_STAGE)) REPORT=$(BUILD_DIR)/clocks_$(1).rpt \
  $(call stage_input,$(CLOCKS_STAGE)) $(ROOT)/flow/common/clock_report.tcl

$(BUILD_DIR)/clocks.rpt: $(STAMPS)/clocks.sha
	$(call logged,clocks_slow,$(call clock_corner,slow))
	$(call logged,clocks_fast,$(call clock_corner,fast))
	@{ cat $(BUILD_DIR)/clocks_slow.rpt; tail -n +2 $(BUILD_DIR)/clocks_fast.rpt; } > $@
	@cat $@
	@[ -z "$(CLOCK_SKEW_LIMIT)" ] || awk -v clock=$(CLOCK_SKEW_CLOCK) -v limit=$(CLOCK_SKEW_LIMIT) \
	  '$$1 == clock && $$2 == "slow" && $$3 == "registers" { skew = $$8 } \
	  END { if (skew == "") { print "$(LEVEL): no registers of " clock " at the slow corner"; exit 1 } \
	    if (skew > limit + 0) { printf "$(LEVEL): %s spreads its registers by %.3f ns at the slow corner, over the limit of %.3f ns\n", \
	      clock, skew, limit; exit 1 } }' $(BUILD_DIR)/clocks_slow.rpt

# Reset nets of clk (source, loads by region, repeaters, recovery slack) and
# data slews on the final layout at the slow corner. RESET_SPEF may name
# sign-off's own parasitics instead of the flow's.
RESET_SPEF ?= $(BUILD_DIR)/final_slow.spef
SLEW_LIMIT ?= 1.263
reset_inputs = STAGE_DB=$(BUILD_DIR)/final.odb STAGE_SDC=$(SDC_FILE) SPEF=$(RESET_SPEF) \
  CORNER_LIBS="$(call corner_libs,slow)"

.PHONY: resets
resets: $(BUILD_DIR)/final.odb
	$(call logged,reset_table,$(reset_inputs) REPORT=$(BUILD_DIR)/resets.rpt $(PNR_RUN) $(ROOT)/scripts/reset_table.tcl)
	$(call logged,slew_report,$(reset_inputs) SLEW_LIMIT=$(SLEW_LIMIT) REPORT=$(BUILD_DIR)/slews.rpt \
	  $(PNR_RUN) $(ROOT)/scripts/slew_report.tcl)
	@cat $(BUILD_DIR)/resets.rpt $(BUILD_DIR)/slews.rpt

# Checks of the placed level, which fail on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or placement, or a supply
# that misses a cell

checks: $(BUILD_DIR)/place.checks

$(STAMPS)/checks.sha: $(BUILD_DIR)/place.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/place.odb $(MODE_SDCS) $(ROOT)/flow/common/checks.tcl

$(BUILD_DIR)/place.checks: $(STAMPS)/checks.sha
	@rm -f $@ $@.tmp; mkdir -p $(LOGS); failed=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); echo "$(LEVEL): checks with $$mode"; \
	  STAGE_DB=$(BUILD_DIR)/place.odb STAGE_SDC=$$sdc CORNER_LIBS="$(call corner_libs,slow)" \
	    CHECKS_EXEMPT="$(CHECKS_EXEMPT)" \
	    REPORT=$(BUILD_DIR)/checks_$$mode.rpt $(PNR_RUN) $(ROOT)/flow/common/checks.tcl \
	    > $(LOGS)/checks_$$mode.log 2>&1 || { failed=1; tail -n 20 $(LOGS)/checks_$$mode.log; }; \
	  cat $(BUILD_DIR)/checks_$$mode.rpt >> $@.tmp 2>/dev/null || echo "$$mode: no report" >> $@.tmp; \
	done; \
	cat $@.tmp; [ $$failed = 0 ] && mv $@.tmp $@

# Equivalence of a stage's netlist (EQ_STAGE, the placed one unless the level
# says otherwise), scan chains included, with the RTL

EQ_STAGE ?= place
equivalence: $(BUILD_DIR)/equivalence/pass

EQ_NETLIST_FILE = $(if $(filter synth,$(EQ_STAGE)),$(NETLIST),$(BUILD_DIR)/$(EQ_STAGE).v)
EQ_INPUT = $(if $(filter synth,$(EQ_STAGE)),$(NETLIST),$(BUILD_DIR)/$(EQ_STAGE).odb)

$(STAMPS)/equivalence.sha: $(EQ_INPUT) $(NETLIST) $(SOURCE_PREREQUISITES) FORCE
	@$(STAMP) $@ $(EQ_NETLIST_FILE) $(RTL_FILES) $(EQUIVALENCE_SCRIPT) \
	  --setting "$(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVED_PORTS) $(EQ_HELD_PINS) $(EQ_TIED_OUTPUTS) $(TOOL_VERSIONS)"

$(BUILD_DIR)/equivalence/pass: $(STAMPS)/equivalence.sha
	@rm -f $@
	$(call logged,equivalence,EQ_DIR=$(BUILD_DIR)/equivalence EQ_TOP=$(DESIGN_NAME) \
	  EQ_NETLIST=$(EQ_NETLIST_FILE) EQ_RTL="$(RTL_FILES)" EQ_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  EQ_BLACKBOXES="$(SYNTH_BLACKBOXES)" EQ_LIBS="$(SYNTH_LIBS)" EQ_HINTS=$(SYNTH_DIR)/stages \
	  EQ_CLOCKS="$(EQ_CLOCKS)" EQ_CONSTANTS="$(EQ_CONSTANTS)" EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" \
	  EQ_HELD_PINS="$(EQ_HELD_PINS)" EQ_TIED_OUTPUTS="$(EQ_TIED_OUTPUTS)" \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE_RUN))
	@tail -n 1 $(LOGS)/equivalence.log
	@touch $@

# Abstract of the routed level: LEF with the real shapes above the closed
# layers, and one Liberty per corner, each from a session of its own and an
# SDC without driving cells

ABSTRACT_DIR := $(BUILD_DIR)/abstract
ABSTRACT_STAGE ?= final
ABSTRACT_CORNERS = slow fast typ
ABSTRACT_LEF := $(ABSTRACT_DIR)/$(DESIGN_NAME).lef
ABSTRACT_LIBS := $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)

ABSTRACT_SCAN := $(ABSTRACT_DIR)/$(DESIGN_NAME)_scan.txt

abstract: $(ABSTRACT_LEF) $(ABSTRACT_LIBS) $(ABSTRACT_SCAN)

$(STAMPS)/abstract.sha: $(BUILD_DIR)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(ABSTRACT_STAGE).odb $(SDC_FILE) $(ROOT)/flow/common/abstract_lef.tcl \
	  $(ROOT)/flow/common/abstract_lib.tcl $(ROOT)/flow/common/scan_lengths.tcl --setting "$(ABSTRACT_CLOSED_LAYERS) $(TOOL_VERSIONS)"

$(ABSTRACT_LEF): $(STAMPS)/abstract.sha
	@mkdir -p $(ABSTRACT_DIR)
	$(call logged,abstract_lef,STAGE_DB=$(BUILD_DIR)/$(ABSTRACT_STAGE).odb ABSTRACT_LEF=$@ \
	  ABSTRACT_CLOSED_LAYERS="$(ABSTRACT_CLOSED_LAYERS)" $(PNR_RUN) $(ROOT)/flow/common/abstract_lef.tcl)

# Chain lengths, which the parent's stitching needs to balance its chains
$(ABSTRACT_SCAN): $(STAMPS)/abstract.sha
	@mkdir -p $(ABSTRACT_DIR)
	$(call logged,abstract_scan,STAGE_DB=$(BUILD_DIR)/$(ABSTRACT_STAGE).odb SCAN_LENGTHS=$@ \
	  $(PNR_RUN) $(ROOT)/flow/common/scan_lengths.tcl)

$(ABSTRACT_DIR)/abstract.sdc: $(STAMPS)/abstract.sha
	@mkdir -p $(ABSTRACT_DIR)
	@sed -e '/^ *set_driving_cell/d' $(SDC_FILE) > $@

$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract.sha $(ABSTRACT_DIR)/abstract.sdc
	$(call logged,abstract_$*,STAGE_DB=$(BUILD_DIR)/$(ABSTRACT_STAGE).odb \
	  STAGE_SDC=$(ABSTRACT_DIR)/abstract.sdc CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" \
	  STAGE_TREE=$(REPORT_TREE_$(ABSTRACT_STAGE)) STAGE_WIRES=$(REPORT_WIRES_$(ABSTRACT_STAGE)) \
	  ABSTRACT_LIB=$@ $(PNR_RUN) $(ROOT)/flow/common/abstract_lib.tcl)

# Trial global route of the placed level, for the overflow beside its macros.
# The layout goes no further.

route_trial: $(BUILD_DIR)/route_trial.rpt

$(STAMPS)/route_trial.sha: $(BUILD_DIR)/place.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/place.odb $(FASTROUTE_TCL) $(ROOT)/flow/common/route_trial.tcl \
	  --setting "$(ROUTE_TRIAL_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(TOOL_VERSIONS)"

$(BUILD_DIR)/route_trial.rpt: $(STAMPS)/route_trial.sha
	$(call logged,route_trial,STAGE_DB=$(BUILD_DIR)/place.odb REPORT=$@ THREADS=$(THREADS) \
	  ROUTE_TRIAL_MARGIN=$(ROUTE_TRIAL_MARGIN) $(PNR_RUN) $(ROOT)/flow/common/route_trial.tcl)
	@routed=$$(sed -n '/Final congestion report/,/^Total/p' $(LOGS)/route_trial.log | awk '$$1 == "Total" {print $$NF}'); \
	  counted=$$(awk 'NR == 1 {print $$4}' $@); \
	  [ -n "$$routed" ] && [ "$$routed" = "$$counted" ] \
	  || { echo "$(LEVEL): overflow $$counted in the report, '$$routed' in the router's summary"; rm -f $@; exit 1; }
	@cat $@

# Pictures of the placed and of the routed layout (IMAGE_STAGES)

IMAGE_STAGES ?= place
.PRECIOUS: $(STAMPS)/%_image.sha

image: $(IMAGE_STAGES:%=$(BUILD_DIR)/%.png)

$(STAMPS)/%_image.sha: $(BUILD_DIR)/%.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$*.def $(ROOT)/flow/common/image.tcl

$(BUILD_DIR)/%.png: $(STAMPS)/%_image.sha
	$(call logged,image_$*,QT_QPA_PLATFORM=offscreen STAGE_DEF=$(BUILD_DIR)/$*.def IMAGE=$@ \
	  IMAGE_LEFS="$(SYNTH_LEFS)" openroad -exit -no_splash $(ROOT)/flow/common/image.tcl)

# Pictures and worst paths kept in runs/, each refused unless its DEF or
# report is the one that runs/run_keys.csv gives for the run named
RECORD_LAYOUT_aenc ?= R17
RECORD_LAYOUT_quant ?= R8
RECORD_SIGNOFF_aenc ?= S42
RECORD_SIGNOFF_quant ?= S21
RECORD_SIGNOFF_DIR ?= $(ROOT)/build/signoff/$(LEVEL)
RECORDS = $(ROOT)/scripts/run_records.py --keys $(ROOT)/runs/run_keys.csv --level $(LEVEL)

records: $(BUILD_DIR)/place.rpt
	$(RECORDS) --run $(RECORD_LAYOUT_$(LEVEL)) --out $(ROOT)/runs/place_$(LEVEL).png picture \
	  --build $(BUILD_DIR) --stage place --lefs "$(SYNTH_LEFS)" --image-script $(ROOT)/flow/common/image.tcl
	$(RECORDS) --run $(RECORD_LAYOUT_$(LEVEL)) --out $(ROOT)/runs/final_$(LEVEL).png picture \
	  --build $(BUILD_DIR) --stage final --lefs "$(SYNTH_LEFS)" --image-script $(ROOT)/flow/common/image.tcl
	$(RECORDS) --run $(RECORD_LAYOUT_$(LEVEL)) --out $(ROOT)/runs/place_$(LEVEL)_paths.txt stage-paths \
	  --build $(BUILD_DIR)
	$(RECORDS) --run $(RECORD_SIGNOFF_$(LEVEL)) --out $(ROOT)/runs/final_$(LEVEL)_paths.txt signoff-paths \
	  --signoff $(RECORD_SIGNOFF_DIR)

# A level through placement, with its checks and equivalence

ci:
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) place checks equivalence

clean:
	rm -rf $(BUILD_DIR) $(SYNTH_DIR)

FORCE:

# Continuous integration
include $(ROOT)/ci.mk

# Hand-off of the signed-off levels
include $(ROOT)/handoff.mk

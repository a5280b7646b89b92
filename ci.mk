# Continuous integration, included by the Makefile: make test

CI_DIR = $(ROOT)/build/ci
CI_PASSED = $(CI_DIR)/passed
CI_CORES ?= 4
CI_STEP_LIMIT ?= 3600
SIGNOFF ?= signoff
CHECK_TARGETS = python3 $(ROOT)/scripts/check_targets.py

# The level that this make read exports its flow settings, and a flow of
# another level would take them from the environment. Every step therefore
# runs without the variables that the makefiles define.
CI_ENV = env $(addprefix -u ,$(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name))))

# Checks of the sources at each level, mutants included
CI_FUNCTION = lock,design,bench,coverage,mutants

CI_STEPS = model signoff-quant signoff-aenc rules reset-x flow-quant early-quant targets-quant scan-quant flow-aenc early-aenc targets-aenc scan-aenc

# The chip is the frozen design with an ECO's patches (LEVEL=aenc_eco), so its
# steps read the patched copy of the sources and its own layout and sign-off
# configuration
CHIP = aenc_eco
CHIP_SOURCES = $(ROOT)/build/$(CHIP)/source
CHIP_SOURCE = $(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) source

.PHONY: test $(CI_STEPS:%=ci-%)

# Every step runs, and the run fails if any step fails or cannot run. A step
# that needs another's results is not run when that one fails, and counts
# as failed.
test:
	@rm -rf $(CI_PASSED) && mkdir -p $(CI_PASSED)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k $(CI_STEPS:%=ci-%) || true; \
	  passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    if [ -e $(CI_PASSED)/$$step ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed or did not run"; fi; \
	  done; \
	  echo "ci: took $$(( $$(date +%s) - start )) s"; \
	  echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The reference model's self-checks, its expected streams against the case
# files, and a decoder's reconstruction from its coefficients
ci-model:
	@echo "ci: reference model"
	@$(CHIP_SOURCE)
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) python3 $(CHIP_SOURCES)/model/check_model.py --quick
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) python3 $(CHIP_SOURCES)/model/run_cases.py --check
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) python3 $(CHIP_SOURCES)/model/check_reconstruction.py
	@touch $(CI_PASSED)/model

# Sources, testbench and lock
ci-signoff-quant:
	@echo "ci: signoff $(CI_FUNCTION) on quant"
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(SIGNOFF) run $(ROOT)/signoff/quant.toml -j $(CI_CORES) --only $(CI_FUNCTION) \
	  --out $(CI_DIR)/signoff-quant
	@touch $(CI_PASSED)/signoff-quant

ci-signoff-aenc:
	@echo "ci: signoff $(CI_FUNCTION) on $(CHIP)"
	@$(CHIP_SOURCE)
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(SIGNOFF) run $(ROOT)/signoff/$(CHIP).toml -j $(CI_CORES) --only $(CI_FUNCTION) \
	  --out $(CI_DIR)/signoff-aenc
	@touch $(CI_PASSED)/signoff-aenc

# The partition through placement with the flow's checks, and equivalence of
# the placed netlist with the RTL
ci-flow-quant:
	@echo "ci: partition flow"
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory LEVEL=quant ci
	@touch $(CI_PASSED)/flow-quant

# The chip's present RTL through placement on the partition's abstract, with
# the flow's checks and equivalence of the placed netlist with the RTL
ci-flow-aenc: ci-flow-quant
	@echo "ci: chip flow"
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory LEVEL=quant abstract
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory LEVEL=$(CHIP) ci
	@touch $(CI_PASSED)/flow-aenc

# Constraints of each level on its placed layout
ci-early-quant:
	@echo "ci: early signoff on quant"
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(SIGNOFF) run $(ROOT)/signoff/quant.toml -j $(CI_CORES) \
	  --early $(ROOT)/build/quant/place.def --out $(CI_DIR)/early-quant
	@touch $(CI_PASSED)/early-quant

ci-early-aenc: ci-flow-aenc
	@echo "ci: early signoff on $(CHIP)"
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(SIGNOFF) run $(ROOT)/signoff/$(CHIP).toml -j $(CI_CORES) \
	  --early $(ROOT)/build/$(CHIP)/place.def --out $(CI_DIR)/early-aenc
	@touch $(CI_PASSED)/early-aenc

# Floorplan and scan targets
ci-targets-quant: ci-flow-quant
	@echo "ci: targets of quant"
	@$(CI_ENV) $(CHECK_TARGETS) quant --def $(ROOT)/build/quant/place.def
	@touch $(CI_PASSED)/targets-quant

ci-targets-aenc: ci-flow-aenc
	@echo "ci: targets of $(CHIP)"
	@$(CI_ENV) $(CHECK_TARGETS) $(CHIP) --def $(ROOT)/build/$(CHIP)/place.def --partition-def quant=$(ROOT)/build/quant/place.def
	@touch $(CI_PASSED)/targets-aenc

# The memory and unit port rules, which sign-off's bench may not carry since
# they reach inside the design: the six runs, the pace run, and all seven
# again from all ones, on the RTL with the rules bound
ci-rules:
	@echo "ci: bench runs with the memory and unit port rules"
	@$(CHIP_SOURCE)
	@$(CI_ENV) timeout $(CI_STEP_LIMIT) $(CHIP_SOURCES)/tb/run_bench.sh --out $(CI_DIR)/rules
	@touch $(CI_PASSED)/rules

# Four-state reset of the RTL, scan shift through the placed netlists, and at
# the chip every chain bit reset by rst_n in test mode
ci-reset-x:
	@echo "ci: reset from an unknown state"
	@$(CHIP_SOURCE)
	@$(CI_ENV) $(MAKE) --no-print-directory reset-x SIM_SOURCES=$(CHIP_SOURCES)
	@touch $(CI_PASSED)/reset-x

ci-scan-quant: ci-flow-quant
	@echo "ci: scan shift through quant"
	@$(CI_ENV) $(MAKE) --no-print-directory LEVEL=quant scan-shift NETLIST=$(ROOT)/build/quant/place.v
	@touch $(CI_PASSED)/scan-quant

ci-scan-aenc: ci-flow-aenc
	@echo "ci: scan shift through $(CHIP)"
	@$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) scan-shift NETLIST=$(ROOT)/build/$(CHIP)/place.v \
	  PARTITION=$(ROOT)/build/quant/place.v
	@$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) scan-reset NETLIST=$(ROOT)/build/$(CHIP)/place.v \
	  PARTITION=$(ROOT)/build/quant/place.v
	@touch $(CI_PASSED)/scan-aenc

include $(ROOT)/sim.mk
include $(ROOT)/integ.mk

# Every level from its sources to GDS, the project's own checks on the final
# layouts, and each level's whole sign-off. Not part of CI: it takes about an
# hour and a half. Every step runs even when one before it fails, and the
# target fails at the end if any did.
SIGNOFF_STEPS = layouts equivalence reset-x scan-shift scan-reset targets run-quant run-aenc integ

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-%)
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory signoff-$$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

signoff-layouts:
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=quant final abstract
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=aenc final
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) place final patch_changes

# The present RTL's synthesized netlist, which sign-off's equiv check holds
# the patched layout to, and its placed netlist
signoff-equivalence:
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) equivalence EQ_STAGE=synth
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) equivalence

signoff-reset-x:
	$(CI_ENV) $(MAKE) --no-print-directory reset-x NETLIST=$(ROOT)/build/$(CHIP)/final.v PARTITION=$(ROOT)/build/quant/final.v

signoff-scan-shift signoff-scan-reset: signoff-%:
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) $* NETLIST=$(ROOT)/build/$(CHIP)/final.v PARTITION=$(ROOT)/build/quant/final.v

signoff-targets:
	$(CI_ENV) $(CHECK_TARGETS) quant --def $(ROOT)/build/quant/final.def
	$(CI_ENV) $(CHECK_TARGETS) $(CHIP) --def $(ROOT)/build/$(CHIP)/final.def --partition-def quant=$(ROOT)/build/quant/final.def

signoff-run-quant:
	$(CI_ENV) $(SIGNOFF) run $(ROOT)/signoff/quant.toml -j 6

signoff-run-aenc:
	$(CI_ENV) $(MAKE) --no-print-directory LEVEL=$(CHIP) source
	$(CI_ENV) $(SIGNOFF) run $(ROOT)/signoff/$(CHIP).toml -j 6

signoff-integ:
	$(CI_ENV) $(MAKE) --no-print-directory integ

# Nacalar-CIC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build/flow
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= sdc/func.sdc
export BUILD NUM_CORES SDC

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL))"
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/nacalar_cic/base
ORFS_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/nacalar_cic/base

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

.PHONY: all synth floorplan scan pdn global_place detail_place cts flow
all flow: detail_place
synth floorplan scan pdn global_place detail_place cts: %: $(BUILD)/%.odb

# Stage signatures
# Each stage has a hash of its scripts, settings and the signature of the
# stage before it. The file is rewritten only when the hash changes, so a stage
# reruns when the content of its inputs changes, never for a file date alone.
define signature
	@mkdir -p $(BUILD)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sig: FORCE
	$(call signature,$(RTL) flow/config.mk flow/synth.sdc,$(RTL))
$(BUILD)/floorplan.sig: $(BUILD)/synth.sig FORCE
	$(call signature,$< flow/setup.tcl flow/floorplan.tcl)
$(BUILD)/scan.sig: $(BUILD)/floorplan.sig FORCE
	$(call signature,$< flow/setup.tcl flow/scan.tcl)
$(BUILD)/pdn.sig: $(BUILD)/scan.sig FORCE
	$(call signature,$< flow/setup.tcl flow/pdn.tcl)
$(BUILD)/global_place.sig: $(BUILD)/pdn.sig FORCE
	$(call signature,$< flow/setup.tcl flow/global_place.tcl $(wildcard flow/stitch.tcl) $(sort $(wildcard sdc/*.sdc)),$(SDC))
$(BUILD)/detail_place.sig: $(BUILD)/global_place.sig FORCE
	$(call signature,$< flow/setup.tcl flow/detail_place.tcl $(sort $(wildcard sdc/*.sdc)),$(SDC))
$(BUILD)/cts.sig: $(BUILD)/detail_place.sig FORCE
	$(call signature,$< flow/setup.tcl flow/cts.tcl flow/balance.tcl flow/repair.tcl \
	  $(sort $(wildcard sdc/*.sdc)),$(SDC) $(HOLD_MODES))

# Synthesis in ORFS
$(BUILD)/synth.odb: $(BUILD)/synth.sig
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth > /dev/null
	/usr/bin/time -f "synth: %e s, %M kB" $(ORFS) synth 2>&1 | tee $(BUILD)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Our own stages in OpenROAD
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig | $(BUILD)/synth.odb
$(BUILD)/scan.odb: $(BUILD)/scan.sig | $(BUILD)/floorplan.odb
$(BUILD)/pdn.odb: $(BUILD)/pdn.sig | $(BUILD)/scan.odb
$(BUILD)/global_place.odb: $(BUILD)/global_place.sig | $(BUILD)/pdn.odb
$(BUILD)/detail_place.odb: $(BUILD)/detail_place.sig | $(BUILD)/global_place.odb
$(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/pdn.odb $(BUILD)/global_place.odb $(BUILD)/detail_place.odb:
	/usr/bin/time -f "$(@F): %e s, %M kB" $(OPENROAD) flow/$(basename $(notdir $@)).tcl 2>&1 \
	  | tee $(BUILD)/$(basename $(notdir $@)).log

# Clock trees: build, balance for test mode, setup repair at the slow corner
# and hold repair in every mode with its own clocking at both corners, each
# corner in a session of its own
HOLD_MODES := func shift capture bist tap
$(BUILD)/cts.odb: $(BUILD)/cts.sig | $(BUILD)/detail_place.odb
	@set -e; rm -f $(BUILD)/cts.log; \
	run() { script=$$1; shift; env "$$@" /usr/bin/time -f "$$script $$*: %e s, %M kB" \
	  $(OPENROAD) $$script 2>&1 | tee -a $(BUILD)/cts.log; }; \
	run flow/cts.tcl CORNERS=slow; \
	run flow/balance.tcl CORNERS=slow; \
	run flow/repair.tcl CORNERS=slow MODE=func REPAIR=setup; \
	for mode in $(HOLD_MODES); do for corner in slow fast; do \
	  run flow/repair.tcl CORNERS=$$corner MODE=$$mode REPAIR=hold; \
	done; done

# Pictures of a stage, as build/flow/STAGE.png
.PHONY: image-%
image-%: $(BUILD)/%.odb
	echo 'read_db $<; write_def $(BUILD)/$*.def' | $(OPENROAD) > /dev/null
	klayout -zz -r flow/image.py -rd def=$(BUILD)/$*.def -rd png=$(BUILD)/$*.png \
	  -rd lefs="$(LEFS)" > /dev/null 2>&1

# Floorplan and layer rules on the placed design, and once on a damaged copy
# that the check must reject
.PHONY: check-floorplan check-floorplan-rejects
check-floorplan: $(BUILD)/detail_place.odb
	ODB=$< BASIS=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-rejects: $(BUILD)/detail_place.odb
	$(OPENROAD) tests/cases/floorplan_damage.tcl > $(BUILD)/damaged.log
	! ODB=$(BUILD)/damaged.odb BASIS=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/damaged_check.log
	@for rule in square utilization keep-out pads macros layers; do \
	  grep -q "FAIL $$rule" $(BUILD)/damaged_check.log || { echo "damaged copy passed $$rule"; exit 1; }; \
	done
	@grep -q "FAIL keep-out: routed wires" $(BUILD)/damaged_check.log || { echo "damaged copy passed the keep-out wiring"; exit 1; }

# The flow's own checks, each once on a copy with one fault that it must stop on
FAULTS := unmatched:names.objects.that.are.not.in.the.design unconstrained:points.untimed \
  macro:off.the.site.grid supply:supply.pins.left.unconnected
.PHONY: flow-rejects
flow-rejects: $(BUILD)/pdn.odb
	@for case in $(FAULTS); do \
	  fault=$${case%%:*}; message=$${case#*:}; \
	  if FAULT=$$fault $(OPENROAD) tests/cases/flow_faults.tcl > $(BUILD)/fault_$$fault.log 2>&1; then \
	    echo "the flow passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -q "Error: .*$$message" $(BUILD)/fault_$$fault.log || { echo "the $$fault fault stopped the flow for another reason"; exit 1; }; \
	  echo "flow stopped on the $$fault fault"; \
	done

# Worst slack by mode, corner and clock, as build/flow/STAGE_timing.txt;
# clocks are propagated from the clock tree stage on
MODES := func shift capture bist tap
.PHONY: timing-%
timing-%: $(BUILD)/%.odb
	@rm -f $(BUILD)/$*_timing.txt
	@for mode in $(MODES); do for corner in slow fast; do \
	  ODB=$< MODE=$$mode CORNERS=$$corner PROPAGATED=$(if $(filter cts route,$*),1,0) \
	    PATHS=$(BUILD)/$*_paths_$${mode}_$$corner.txt $(OPENROAD) scripts/mode_timing.tcl 2>&1 \
	    | grep '^TIMING\|^LATENCY\|^ELECTRICAL' | tee -a $(BUILD)/$*_timing.txt; \
	done; done

# Sign-off
.PHONY: signoff-bench early
signoff-bench: eco13-sources
	signoff run signoff/nacalar_cic.toml --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES)
early: $(BUILD)/detail_place.odb
	signoff run signoff/release_1.0.toml --early $<

# Continuous integration
CI_STEPS := signoff-bench flow flow-rejects early check-floorplan check-floorplan-rejects \
  hold-share-rejects power-loads-rejects reports-rejects atpg-cases atpg-sat-cases
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# Clock tree, routing, finishing and sign-off stages
-include flow/finish.mk
-include flow/checks.mk
-include flow/power.mk
-include flow/views.mk
-include flow/reports.mk
-include eco/eco.mk
-include eco13/eco13.mk

# Stuck-at patterns of the final netlist, their replay and their test cases
include atpg/atpg.mk
include atpg/replay.mk
ATPG_CASES_SAT := $(ATPG_PYTHON) atpg/sat_atpg.py
include tests/cases/atpg/cases.mk
atpg-cases: $(ATPG_VENV)/installed

.PHONY: atpg-sat-cases
atpg-sat-cases: $(ATPG_VENV)/installed
	$(ATPG_PYTHON) tests/cases/atpg_sat/run.py

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# design
export TOP := camrose_jd
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))' 2>/dev/null)
export RTL_FILES := $(call design_field,files)
export RTL_INCLUDES := $(call design_field,inc)

# constraints
export SDC_FUNC := constraints/$(TOP).func.sdc
export SDC_SHIFT := constraints/$(TOP).shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT)

# flow settings
export BUILD_DIR ?= build/$(TOP)
include flow/settings.mk
LOG_DIR := $(BUILD_DIR)/logs
HASH_DIR := $(BUILD_DIR)/hash
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all check signoff-sources signoff-early check-floorplan
.PHONY: synth floorplan pdn gplace scan place groute run-tcl clean-flow

all: groute

# checks run by CI
check: signoff-sources place signoff-early check-floorplan check-reset-x

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: $(BUILD_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(BUILD_DIR)/6_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $<

# stage inputs
# Each stage's hash file changes only when the content of the committed files or the settings
# that the stage reads change, so a touched but unchanged input redoes nothing.
$(HASH_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(STAGE_INPUTS_$*) ; echo '$(foreach v,$(STAGE_SETTINGS_$*),$(v)=$($(v)))' ; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

STAGE_INPUTS_synth = $(RTL_FILES) flow/synth.tcl flow/unit_cells.py
STAGE_SETTINGS_synth = $(SYNTH_SETTINGS) RTL_FILES RTL_INCLUDES SLOW_LIBS
STAGE_INPUTS_floorplan = flow/common.tcl flow/floorplan.tcl
STAGE_SETTINGS_floorplan = $(FLOORPLAN_SETTINGS)
STAGE_INPUTS_pdn = flow/common.tcl flow/pdn.tcl
STAGE_SETTINGS_pdn = $(PDN_SETTINGS)
STAGE_INPUTS_gplace = flow/common.tcl flow/gplace.tcl $(SDC_FILES)
STAGE_SETTINGS_gplace = $(GPLACE_SETTINGS)
STAGE_INPUTS_scan = flow/common.tcl flow/scan.tcl $(SDC_FILES)
STAGE_SETTINGS_scan = $(SCAN_SETTINGS)
STAGE_INPUTS_place = flow/common.tcl flow/place.tcl $(SDC_FILES)
STAGE_SETTINGS_place = $(PLACE_SETTINGS)
STAGE_INPUTS_groute = flow/common.tcl flow/groute.tcl flow/congestion_map.py $(SDC_FILES)
STAGE_SETTINGS_groute = $(GROUTE_SETTINGS)

# flow stages
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gplace: $(BUILD_DIR)/4_gplace.odb
scan: $(BUILD_DIR)/5_scan.odb
place: $(BUILD_DIR)/6_place.odb
groute: $(BUILD_DIR)/7_groute.odb

$(BUILD_DIR)/1_synth.v: $(HASH_DIR)/synth.sha
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); echo synth; \
	  yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/synth.time
	python3 flow/unit_cells.py $(BUILD_DIR)/reports/synth_units.json $(TOP) $(BUILD_DIR)/reports/synth_flat.json \
	  > $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(HASH_DIR)/floorplan.sha
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(HASH_DIR)/pdn.sha
$(BUILD_DIR)/4_gplace.odb: $(BUILD_DIR)/3_pdn.odb $(HASH_DIR)/gplace.sha
$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/4_gplace.odb $(HASH_DIR)/scan.sha
$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_scan.odb $(HASH_DIR)/place.sha
$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/6_place.odb $(HASH_DIR)/groute.sha

$(BUILD_DIR)/%.odb:
	@mkdir -p $(LOG_DIR)
	@stage=$(word 2,$(subst _, ,$*)); start=$$(date +%s); echo "$$stage"; \
	  $(OPENROAD) flow/$$stage.tcl > $(LOG_DIR)/$$stage.log 2>&1 || { tail -20 $(LOG_DIR)/$$stage.log; exit 1; }; \
	  echo "$$stage $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$$stage.time

# tools
# make run-tcl SCRIPT=file.tcl runs a script of one's own with the flow's settings
run-tcl:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(BUILD_DIR)

# reference model, unit benches and the top-level testbench
include model/model.mk
include tests/units/units.mk
include tb/bench.mk
include tests/own/own.mk

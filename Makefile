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
# Every flow tool runs with only the variables that the flow's scripts read (flow/clean_env.sh).
FLOW_TOOL := flow/clean_env.sh
OPENROAD := $(FLOW_TOOL) openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all check signoff signoff-eco signoff-extra-rules signoff-sources signoff-early check-floorplan manifest
.PHONY: synth floorplan pdn gplace scan place groute cts repair grt route eco opens hold final run-tcl clean-flow

all: groute

# checks run by CI
# The flow stops after global placement, scan stitching and the spare set; the sign-off source checks
# run beside it. Placement with repair and everything after it is left to make signoff.
CHECK_JOBS ?= 3
CHECK_SIGNOFF_JOBS ?= 7
check:
	$(MAKE) -k -j $(CHECK_JOBS) signoff-sources signoff-early check-floorplan check-reset-x check-reply-holdoff check-antenna-cases SIGNOFF_JOBS=$(CHECK_SIGNOFF_JOBS)

# full sign-off of the routed design in both modes, with the project's own checks
SIGNOFF_JOBS ?= 10
# The functional ECO revision follows on the base's final database, whatever the base's verdict.
signoff: $(BUILD_DIR)/final.gds
	@so=0; signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) || so=1; \
	  $(MAKE) -k check-reset-x check-clock-tree check-floorplan-final check-scan-shift check-antenna-strict \
	    SCAN_SHIFT_ODB=$(BUILD_DIR)/final.odb || so=1; \
	  $(MAKE) signoff-eco || so=1; \
	  $(MAKE) manifest || so=1; \
	  [ $$so -eq 0 ]

ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
signoff-eco: $(BUILD_DIR)/final.gds
	@so=0; $(MAKE) eco-functional synth-eco || exit 1; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD_DIR) -D base=$(BUILD_DIR) -D eco=$(ECO_DIR) \
	    -j $(SIGNOFF_JOBS) --out $(ECO_BUILD_DIR)/signoff || so=1; \
	  $(MAKE) -k check-reset-x-eco check-scan-shift check-antenna-strict SCAN_SHIFT_ODB=$(ECO_BUILD_DIR)/final.odb \
	    ANTENNA_GDS=$(ECO_BUILD_DIR)/final.gds OWN_DIR=build/own_eco || so=1; \
	  [ $$so -eq 0 ]

# The kit's extra DRC rules, left out of the main configuration as at a release, run once on the final
# GDS from a run-time copy of the configuration with only that setting changed.
signoff-extra-rules: $(BUILD_DIR)/final.gds
	sed 's/^extra_rules = false/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD_DIR)/$(TOP)_extra.toml
	grep -q '^extra_rules = true' $(BUILD_DIR)/$(TOP)_extra.toml
	signoff run $(BUILD_DIR)/$(TOP)_extra.toml -D build=$(BUILD_DIR) --only drc -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff_extra_rules

# stage outputs of both revisions, by size and sha256, to compare one build with another
MANIFEST_FILES := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_gplace.odb 5_scan.odb 6_place.odb 8_cts.odb 9_repair.odb \
  10_grt.odb 11_route.odb 12_eco.odb 13_opens.odb 14_hold.odb final.odb final.v final.def final.gds
manifest:
	@{ echo "# stage outputs by size and sha256, written by make manifest"; \
	for dir in $(BUILD_DIR) $(ECO_BUILD_DIR); do \
	  for name in $(MANIFEST_FILES); do \
	    [ -f $$dir/$$name ] || continue; \
	    echo "$$(basename $$dir)/$$name $$(stat -c %s $$dir/$$name) $$(sha256sum < $$dir/$$name | cut -d' ' -f1)"; \
	  done; \
	done; } > $(BUILD_DIR)/manifest.txt
	@grep -q '/final.gds ' $(BUILD_DIR)/manifest.txt || { echo "manifest: no final GDS in $(BUILD_DIR)"; exit 1; }
	@cat $(BUILD_DIR)/manifest.txt

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff_sources

signoff-early: $(BUILD_DIR)/5_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(BUILD_DIR)/5_scan.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $<

check-floorplan-final: $(BUILD_DIR)/final.odb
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

FLOW_COMMON = flow/common.tcl flow/layer_rc.tcl flow/clean_env.sh flow/mirroring.tcl flow/mirror_session.tcl
STAGE_INPUTS_synth = $(RTL_FILES) flow/synth.tcl flow/unit_cells.py flow/clean_env.sh
STAGE_SETTINGS_synth = $(SYNTH_SETTINGS) RTL_FILES RTL_INCLUDES SLOW_LIBS
STAGE_INPUTS_floorplan = $(FLOW_COMMON) flow/floorplan.tcl
STAGE_SETTINGS_floorplan = $(FLOORPLAN_SETTINGS)
STAGE_INPUTS_pdn = $(FLOW_COMMON) flow/pdn.tcl
STAGE_SETTINGS_pdn = $(PDN_SETTINGS)
STAGE_INPUTS_gplace = $(FLOW_COMMON) flow/gplace.tcl flow/lane_fences.tcl flow/unloaded_cells.tcl flow/port_registers.tcl flow/tie_cells.tcl $(SDC_FILES)
STAGE_SETTINGS_gplace = $(GPLACE_SETTINGS)
STAGE_INPUTS_scan = $(FLOW_COMMON) flow/scan.tcl $(SDC_FILES)
STAGE_SETTINGS_scan = $(SCAN_SETTINGS)
STAGE_INPUTS_place = $(FLOW_COMMON) flow/place.tcl flow/lane_fences.tcl $(SDC_FILES)
STAGE_SETTINGS_place = $(PLACE_SETTINGS)
STAGE_INPUTS_groute = $(FLOW_COMMON) flow/groute.tcl flow/congestion_map.py $(SDC_FILES)
STAGE_SETTINGS_groute = $(GROUTE_SETTINGS)
STAGE_INPUTS_cts = $(FLOW_COMMON) flow/cts.tcl $(SDC_FILES)
STAGE_SETTINGS_cts = $(CTS_SETTINGS)
STAGE_INPUTS_repair = $(FLOW_COMMON) flow/repair.tcl flow/lane_fences.tcl $(SDC_FILES)
STAGE_SETTINGS_repair = $(REPAIR_SETTINGS)
STAGE_INPUTS_grt = $(FLOW_COMMON) flow/grt.tcl flow/macro_diodes.tcl $(SDC_FILES)
STAGE_SETTINGS_grt = $(GRT_SETTINGS) $(REPAIR_SETTINGS)
STAGE_INPUTS_route = $(FLOW_COMMON) flow/route.tcl
STAGE_SETTINGS_route = $(ROUTE_SETTINGS)
STAGE_INPUTS_eco = $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco_common.tcl flow/eco.tcl flow/eco_patches.tcl flow/eco_scratch_route.tcl $(SDC_FILES)
STAGE_SETTINGS_eco = $(ECO_SETTINGS)
STAGE_INPUTS_opens = $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco_common.tcl flow/opens.tcl flow/open_nets.py flow/eco_patches.tcl flow/eco_scratch_route.tcl $(SDC_FILES)
STAGE_SETTINGS_opens = $(ECO_SETTINGS)
STAGE_INPUTS_hold = $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco_common.tcl flow/eco.tcl flow/hold.tcl flow/eco_patches.tcl flow/eco_scratch_route.tcl $(SDC_FILES)
STAGE_SETTINGS_hold = $(ECO_SETTINGS)
STAGE_INPUTS_final = $(FLOW_COMMON) flow/final.tcl flow/macro_diodes.tcl flow/unloaded_cells.tcl $(SDC_FILES)
STAGE_SETTINGS_final = EXTRACTION_SLOW_CAP_SCALE EXTRACTION_FAST_CAP_SCALE ANTENNA_CELL MACRO_DIODE_REACH

# flow stages
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gplace: $(BUILD_DIR)/4_gplace.odb
scan: $(BUILD_DIR)/5_scan.odb
place: $(BUILD_DIR)/6_place.odb
groute: $(BUILD_DIR)/7_groute.odb
cts: $(BUILD_DIR)/8_cts.odb
repair: $(BUILD_DIR)/9_repair.odb
grt: $(BUILD_DIR)/10_grt.odb
route: $(BUILD_DIR)/11_route.odb
eco: $(BUILD_DIR)/12_eco.odb
opens: $(BUILD_DIR)/13_opens.odb
hold: $(BUILD_DIR)/14_hold.odb
final: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/1_synth.v: $(HASH_DIR)/synth.sha
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); echo synth; \
	  $(FLOW_TOOL) yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/synth.time
	python3 flow/unit_cells.py $(BUILD_DIR)/reports/synth_units.json $(TOP) $(BUILD_DIR)/reports/synth_flat.json \
	  > $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(HASH_DIR)/floorplan.sha
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(HASH_DIR)/pdn.sha
$(BUILD_DIR)/4_gplace.odb: $(BUILD_DIR)/3_pdn.odb $(HASH_DIR)/gplace.sha
$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/4_gplace.odb $(HASH_DIR)/scan.sha
$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_scan.odb $(HASH_DIR)/place.sha
$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/6_place.odb $(HASH_DIR)/groute.sha
$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/6_place.odb $(HASH_DIR)/cts.sha
$(BUILD_DIR)/9_repair.odb: $(BUILD_DIR)/8_cts.odb $(HASH_DIR)/repair.sha
$(BUILD_DIR)/10_grt.odb: $(BUILD_DIR)/9_repair.odb $(HASH_DIR)/grt.sha
$(BUILD_DIR)/11_route.odb: $(BUILD_DIR)/10_grt.odb $(HASH_DIR)/route.sha
$(BUILD_DIR)/12_eco.odb: $(BUILD_DIR)/11_route.odb $(HASH_DIR)/eco.sha
$(BUILD_DIR)/13_opens.odb: $(BUILD_DIR)/12_eco.odb $(HASH_DIR)/opens.sha
$(BUILD_DIR)/14_hold.odb: $(BUILD_DIR)/13_opens.odb $(HASH_DIR)/hold.sha

$(BUILD_DIR)/%.odb:
	@mkdir -p $(LOG_DIR)
	@stage=$(word 2,$(subst _, ,$*)); start=$$(date +%s); echo "$$stage"; \
	  $(OPENROAD) flow/$$stage.tcl > $(LOG_DIR)/$$stage.log 2>&1 || { tail -20 $(LOG_DIR)/$$stage.log; exit 1; }; \
	  echo "$$stage $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$$stage.time

# final views and GDS
# The layout's technology file is made at run time in the build folder, because KLayout finds the
# LEF files relative to the DEF. Some of the SRAMs' bit-cell kit cells are empty in the kit's own
# layout, so those alone may stay empty.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/14_hold.odb $(HASH_DIR)/final.sha
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); echo final; \
	  $(OPENROAD) flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -20 $(LOG_DIR)/final.log; exit 1; }; \
	  echo "final $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/final.time

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(STDCELL_LEF) \
	  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef) \
	  --reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map > $(LOG_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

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
include eco/eco.mk
include flow/handoff.mk

# functional ECO revision
# The frozen RTL stays as it is, so that make rebuilds the base database. The ECO revision is the
# frozen RTL copied under the build folder with the patches below applied.
ECO_DIR ?= build/eco
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_DESIGN_JSON ?= $(ECO_DIR)/design_eco.json
ECO_BUILD_DIR ?= build/$(TOP)_eco
ECO_BENCH_DIR ?= build/bench_eco
ECO_PATCHES := eco/keep_12db.patch

ifneq ($(filter rtl rtl/ ./rtl .,$(ECO_RTL_DIR)),)
$(error ECO_RTL_DIR must not be the frozen rtl/ folder)
endif

ECO_BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_BASE_FILES))

# bench runs of the ECO revision, one a line, else the base list
ECO_RUNS_FILE := tests/cases/eco_runs.txt
ECO_RUNS = $(if $(wildcard $(ECO_RUNS_FILE)),$(shell grep -v '^[[:space:]]*$$' $(ECO_RUNS_FILE) | paste -sd '|'))
ECO_BENCH_RUNS ?= $(if $(ECO_RUNS),$(ECO_RUNS),$(BENCH_RUN_LIST))

.PHONY: eco-rtl bench-eco bench-one-eco synth-eco

eco-rtl: $(ECO_RTL_DIR)/.patched $(ECO_DESIGN_JSON)

# Every hunk must apply exactly (no fuzz), so that a change of the frozen RTL under a hunk stops the
# build here. The stamp is written before the copy, so the copied files are never older than it.
$(ECO_RTL_DIR)/.patched: $(wildcard rtl/*) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	touch $@
	cp -r rtl/. $(ECO_RTL_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $(ECO_RTL_DIR) < $$patch_file || exit 1; \
	done

$(ECO_RTL_FILES): $(ECO_RTL_DIR)/.patched

# rewritten only when its content changes
$(ECO_DESIGN_JSON): design.json eco/design_eco.py FORCE
	@mkdir -p $(@D)
	@python3 eco/design_eco.py design.json $(ECO_RTL_DIR) '$(ECO_BENCH_RUNS)' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

# the top-level testbench on the ECO revision, in a folder of its own
bench-eco: eco-rtl
	$(MAKE) bench BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL='$(ECO_RTL_FILES)' BENCH_RUNS='$(ECO_BENCH_RUNS)'

# one run, for example: make bench-one-eco BENCH_ARGS="+test=case +case=NAME"
bench-one-eco: eco-rtl
	$(MAKE) bench-one BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL='$(ECO_RTL_FILES)'

synth-eco: eco-rtl
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

# functional ECO on the base revision's routed database
# The base's final.odb is read, not built: it is not a prerequisite, so that a change of the flow's
# scripts since the base was routed does not rebuild the base first. Its content is part of the
# stage's inputs, and the stage stops if it is missing.
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_LOG_DIR := $(ECO_BUILD_DIR)/logs
ECO_FUNCTIONAL_SETTINGS = $(ECO_SETTINGS) CLOCK_RC_LAYER DONT_USE_CELLS

.PHONY: eco-functional check-reset-x-eco

# The ECO's own final views are made by a make of the ECO's build folder, where these rules are left out.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR)))
eco-functional: $(ECO_BUILD_DIR)/final.gds

$(ECO_BUILD_DIR)/hash/eco_functional.sha: FORCE
	@mkdir -p $(@D)
	@[ -f $(ECO_BASE_DIR)/final.odb ] || { echo "eco: $(ECO_BASE_DIR)/final.odb is missing" >&2; exit 1; }
	@{ sha256sum $(ECO_BASE_DIR)/final.odb | cut -d' ' -f1 ; cat $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco_common.tcl flow/eco_functional.tcl flow/eco_scratch_route.tcl flow/eco_patches.tcl $(SDC_FUNC) ; \
	   echo '$(foreach v,$(ECO_FUNCTIONAL_SETTINGS),$(v)=$($(v)))' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD_DIR)/12_eco.odb: $(ECO_BUILD_DIR)/hash/eco_functional.sha
	@mkdir -p $(ECO_LOG_DIR)
	@start=$$(date +%s); echo eco_functional; \
	  BUILD_DIR=$(ECO_BUILD_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) $(OPENROAD) flow/eco_functional.tcl \
	    > $(ECO_LOG_DIR)/eco_functional.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_functional.log; exit 1; }; \
	  echo "eco_functional $$(( $$(date +%s) - start )) s" | tee $(ECO_LOG_DIR)/eco_functional.time

$(ECO_BUILD_DIR)/13_opens.odb: $(ECO_BUILD_DIR)/12_eco.odb flow/opens.tcl flow/open_nets.py
	@start=$$(date +%s); echo opens; \
	  BUILD_DIR=$(ECO_BUILD_DIR) $(OPENROAD) flow/opens.tcl > $(ECO_LOG_DIR)/opens.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/opens.log; exit 1; }; \
	  echo "opens $$(( $$(date +%s) - start )) s" | tee $(ECO_LOG_DIR)/opens.time

$(ECO_BUILD_DIR)/final.odb: $(ECO_BUILD_DIR)/13_opens.odb
	@start=$$(date +%s); echo final; \
	  BUILD_DIR=$(ECO_BUILD_DIR) FINAL_FROM=13_opens $(OPENROAD) flow/final.tcl > $(ECO_LOG_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/final.log; exit 1; }; \
	  echo "final $$(( $$(date +%s) - start )) s" | tee $(ECO_LOG_DIR)/final.time

# The layout is streamed by the flow's own rule in the ECO's build folder, with final.odb taken as built.
$(ECO_BUILD_DIR)/final.gds: $(ECO_BUILD_DIR)/final.odb
	rm -f $@
	$(MAKE) BUILD_DIR=$(ECO_BUILD_DIR) -o $< $@

endif

# four-state reset check on the ECO revision's synthesized netlist, as check-reset-x on the base's
# The routed netlist's scan outputs show unreset flops through the stitched chains, which the
# check counts as unknown (run r30).
check-reset-x-eco: synth-eco
	scripts/check_reset_x.sh $(ECO_BUILD_DIR)/1_synth.v $(OWN_DIR)/reset_x_eco

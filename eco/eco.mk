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

UNITS_DIR := build/units
UNITS := jd_pivot jd_ranker jd_loader jd_output
# the benches read their vectors from this fixed folder, whatever UNITS_DIR is
UNITS_VECTORS := build/units/vectors/pivot.hex

# the clock gate wrapper instantiates a kit cell, so its simulation model is compiled too
UNITS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNITS_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

UNIT_SOURCES_jd_pivot := rtl/jd_pivot.sv rtl/jd_pivot_table.sv
UNIT_SOURCES_jd_ranker := rtl/jd_ranker.sv
UNIT_SOURCES_jd_loader := rtl/jd_loader.sv
UNIT_SOURCES_jd_output := rtl/jd_output.sv

.PHONY: units units-build

units-build: $(foreach unit,$(UNITS),$(UNITS_DIR)/$(unit)/bench)

$(UNITS_VECTORS): tests/units/unit_vectors.py model/jd_model.py
	python3 tests/units/unit_vectors.py $(dir $(UNITS_VECTORS))

.SECONDEXPANSION:
$(UNITS_DIR)/%/bench: tests/units/%_tb.sv $$(UNIT_SOURCES_$$*) rtl/clock_gate.sv
	mkdir -p $(@D)
	verilator $(UNITS_FLAGS) --top-module $*_tb --Mdir $(@D)/obj -o ../bench \
	  $(UNITS_CELL_MODELS) $(UNIT_SOURCES_$*) rtl/clock_gate.sv $< > $(@D)/build.log 2>&1 \
	  || (tail -40 $(@D)/build.log; false)

# each bench passes when it prints PASS and its unit name
units: $(UNITS_VECTORS) units-build
	@failed=0; \
	for unit in $(UNITS); do \
	  $(UNITS_DIR)/$$unit/bench > $(UNITS_DIR)/$$unit/run.log 2>&1 || true; \
	  grep "^$$unit:" $(UNITS_DIR)/$$unit/run.log || true; \
	  if grep -qx "PASS $$unit" $(UNITS_DIR)/$$unit/run.log && ! grep -q '^ERROR' $(UNITS_DIR)/$$unit/run.log; then \
	    echo "PASS $$unit"; \
	  else \
	    echo "FAIL $$unit"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

OWN_DIR := build/own

.PHONY: check-reset-x check-scan-shift

# four-state reset check on the synthesized netlist, the RTL being beyond Icarus
check-reset-x: $(BUILD_DIR)/1_synth.v
	scripts/check_reset_x.sh $< $(OWN_DIR)/reset_x

SCAN_SHIFT_ODB ?= $(BUILD_DIR)/6_place.odb
check-scan-shift: $(SCAN_SHIFT_ODB)
	scripts/check_scan_shift.sh $< $(BUILD_DIR)/reports/scan_chains.txt $(OWN_DIR)/scan_shift

# clock insertion delay and skew at the slow corner, on the routed design
.PHONY: check-clock-tree
CLOCK_TREE_ODB ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
check-clock-tree: $(CLOCK_TREE_ODB)
	CLOCK_ODB=$< CLOCK_SPEF=$(CLOCK_SPEF) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	  2>&1 | tee $(BUILD_DIR)/reports/clock_tree.txt | grep -E '^(PASS|FAIL|clk_|gated|  gate)'; \
	grep -q '^PASS check-clock-tree' $(BUILD_DIR)/reports/clock_tree.txt

# the ECO stages' clock-wire comparison: unchanged by FIXED and ROUTED again, and a moved point shows
.PHONY: check-eco-route-key
ROUTE_KEY_ODB ?= $(BUILD_DIR)/11_route.odb
check-eco-route-key: $(ROUTE_KEY_ODB)
	ROUTE_KEY_ODB=$< openroad -no_init -no_splash -threads $(THREADS) -exit tests/own/eco_route_key.tcl \
	  2>&1 | tee $(BUILD_DIR)/reports/eco_route_key.txt | grep -E '^(PASS|FAIL|round|moved|changed)'; \
	grep -q '^PASS eco-route-key' $(BUILD_DIR)/reports/eco_route_key.txt

# jd_command's reply hold-off never gates a command at the documented rst_jd_n length (mutant 8 of
# the sign-off draw); the datapath is cut away, with its ports taken from rtl/jd_core.sv
.PHONY: check-reply-holdoff
HOLDOFF_DIR := build/own/reply_holdoff
check-reply-holdoff:
	mkdir -p $(HOLDOFF_DIR)
	{ awk '/^module jd_core/,/\);/' rtl/jd_core.sv; echo endmodule; } > $(HOLDOFF_DIR)/jd_core_ports.sv
	grep -q '^endmodule' $(HOLDOFF_DIR)/jd_core_ports.sv
	sby -f -d $(HOLDOFF_DIR)/prove tests/own/reply_holdoff.sby prove > $(HOLDOFF_DIR)/prove.log 2>&1 \
	  || { tail -5 $(HOLDOFF_DIR)/prove.log; echo "FAIL check-reply-holdoff: proof not passed"; exit 1; }
	sby -f -d $(HOLDOFF_DIR)/cover tests/own/reply_holdoff.sby cover > $(HOLDOFF_DIR)/cover.log 2>&1 \
	  || { tail -5 $(HOLDOFF_DIR)/cover.log; echo "FAIL check-reply-holdoff: no command reached after a release"; exit 1; }
	@echo "PASS check-reply-holdoff"

# antenna ratios of the final GDS with the kit's antenna deck read strictly
# (scripts/check_antenna_strict.sh): a diode or driver protects a gate only from the metal that joins
# it. The deck takes over half an hour on the block.
.PHONY: check-antenna-strict check-antenna-cases
ANTENNA_GDS ?= $(BUILD_DIR)/final.gds
ANTENNA_THREADS ?= 4
check-antenna-strict: $(ANTENNA_GDS)
	scripts/check_antenna_strict.sh $< $(TOP) $(OWN_DIR)/antenna_strict $(ANTENNA_THREADS)

# the strict check on three small layouts (tests/own/antenna_cases.py): an inverter under a large
# Metal3 plate must fail it, the same with a diode joined on Metal2 and one under a small plate pass
ANTENNA_CASES_DIR := $(OWN_DIR)/antenna_cases
check-antenna-cases:
	mkdir -p $(ANTENNA_CASES_DIR)
	klayout -b -r tests/own/antenna_cases.py -rd stdcell=$(STDCELL_DIR)/gds/sg13g2_stdcell.gds \
	  -rd out=$(abspath $(ANTENNA_CASES_DIR))
	! scripts/check_antenna_strict.sh $(ANTENNA_CASES_DIR)/plate.gds antenna_case $(ANTENNA_CASES_DIR)/plate 2 \
	  > $(ANTENNA_CASES_DIR)/plate.txt 2>&1 || { cat $(ANTENNA_CASES_DIR)/plate.txt; echo "FAIL check-antenna-cases: the plate passed"; exit 1; }
	grep -q '^over Ant.b_Metal3' $(ANTENNA_CASES_DIR)/plate.txt \
	  || { cat $(ANTENNA_CASES_DIR)/plate.txt; echo "FAIL check-antenna-cases: the plate failed without a Metal3 marker"; exit 1; }
	scripts/check_antenna_strict.sh $(ANTENNA_CASES_DIR)/plate_diode.gds antenna_case $(ANTENNA_CASES_DIR)/plate_diode 2
	scripts/check_antenna_strict.sh $(ANTENNA_CASES_DIR)/small.gds antenna_case $(ANTENNA_CASES_DIR)/small 2
	@echo "PASS check-antenna-cases"

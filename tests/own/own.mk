OWN_DIR := build/own

.PHONY: check-reset-x check-scan-shift

# four-state reset check on the synthesized netlist, the RTL being beyond Icarus
check-reset-x: $(BUILD_DIR)/1_synth.v
	scripts/check_reset_x.sh $< $(OWN_DIR)/reset_x

check-scan-shift: $(BUILD_DIR)/6_place.odb
	scripts/check_scan_shift.sh $< $(BUILD_DIR)/reports/scan_chains.txt $(OWN_DIR)/scan_shift

source flow/common.tcl
source flow/mirroring.tcl
source flow/lane_fences.tcl

load_stage_corners 8_cts
read_constraints $::env(SDC_FUNC) 1
set_max_transition $::env(DATA_SLEW_TARGET) [current_design]
estimate_parasitics -placement

# timing repair at both corners
# The test controls are freed while repair runs, so shift paths through the scan muxes get their
# hold buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(MAX_UTILIZATION) -verbose
remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)
estimate_parasitics -placement
# A removed chain leaves its driver on the chain's whole load. A second pass by sizes and swaps only
# did not restore such nets (r48's first repair: a nand2_2 on 73 fF and an o21ai_1 at 0.605 ns into
# the output stage's entry registers, -0.414 ns before the removal and -0.670 ns after), so the nets
# are held to the slew target again and the second pass may buffer.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(MAX_UTILIZATION) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
# the repairs' buffers join no fence, so lane buffers that they put outside their pocket are
# moved in as in the place stage
place_lane_buffers
detailed_placement
for {set pass 0} {$pass < 2 && [place_lane_buffers] > 0} {incr pass} {
  detailed_placement
}
mirror_in_session 9_repair
check_placement -verbose

# reports
estimate_parasitics -placement
write_timing $reports/repair_timing.txt "mode func, propagated clocks, placement parasitics, after repair"

write_stage 9_repair

source flow/common.tcl

load_stage 5_scan
read_constraints $::env(SDC_FUNC)

# electrical repair
# Case analysis holds the test controls constant in the functional mode, and repair_design leaves a
# constant net alone. They are freed while it runs, so that scan_en gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair on placement parasitics, before the tree
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
check_constraints
check_supplies

# reports
estimate_parasitics -placement
set channel [open $reports/place_timing.txt w]
puts $channel "corner slow_1p08V_125C, mode func, ideal clocks, placement parasitics"
puts $channel "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $channel "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $channel "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $channel
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt

write_stage 6_place

source flow/common.tcl

load_stage_corners 10_grt
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

# detailed route
# The global route reached up to TopMetal1 at zero capacity, and the detailed router stops at Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_stage 11_route

source flow/common.tcl

load_stage_corners 10_grt
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/route_antennas.txt

write_stage 11_route

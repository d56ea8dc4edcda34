source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_patches.tcl

load_stage_corners 12_eco
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]
remove_fillers

# nets whose extracted wire leaves a pin unreached
# Run r52's detailed route left spare_low, the spares' 315-pin tie net, in two pieces with six pins
# cut off, with no marker from the router, and the sign-off parasitics check failed on it. Such
# nets lose their wires and are routed again in the scratch session, as the ECO stage routes its
# own.
proc open_nets {prefix} {
  extract_scaled $prefix
  set names [split [string trim [exec python3 flow/open_nets.py ${prefix}_nominal.spef]] \n]
  file delete ${prefix}_nominal.spef ${prefix}_slow.spef ${prefix}_fast.spef
  return [lsearch -all -inline -not -exact $names {}]
}

set opens [open_nets $build/13_opens_before]
puts "opens: [llength $opens] nets with a pin that their wire does not reach: [lrange $opens 0 9]"

if {[llength $opens] > 0} {
  lassign [routed_wires] wires_before clock_nets
  start_global_route
  end_global_route opens
  set touched [dict create]
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "opens: no net $name in the database"
    }
    if {[clock_net $net]} {
      error "opens: the clock net $name is open"
    }
    dict set touched $name $net
  }
  route_touched $touched opens
  if {[check_antennas -report_file $reports/opens_antennas.txt]} {
    error "opens: antenna violations remain ($reports/opens_antennas.txt)"
  }
  check_placement -verbose
  lassign [rerouted_nets $wires_before] rerouted clock_changed
  puts "opens: [llength $rerouted] nets rerouted, [llength $clock_changed] of [llength $clock_nets] clock nets changed"
  if {[llength $clock_changed] > 0} {
    error "opens: clock nets changed, [lrange $clock_changed 0 9]"
  }
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_stage 13_opens

if {[llength $opens] > 0} {
  set left [open_nets $build/13_opens_after]
  if {[llength $left] > 0} {
    error "opens: [llength $left] nets still open after their route, [lrange $left 0 9]"
  }
}

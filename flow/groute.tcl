source flow/common.tcl

load_stage 6_place
set block [ord::get_db_block]

# layers and adjustments
# Metal2 and Metal3 carry most pin access, so their capacity is derated harder, which also keeps
# detailed routing quick.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
write_guides $build/7_groute.guide

# timing on global-route parasitics
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing
set channel [open $reports/groute_timing.txt w]
puts $channel "corner slow_1p08V_125C, mode func, ideal clocks, global-route parasitics"
puts $channel "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $channel "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $channel

# congestion map inputs
set tech [ord::get_db_tech]
set channel [open $reports/groute_layout.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [macros] {
  set box [$inst getBBox]
  puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set direction [[$tech findLayer $layer] getDirection]
  if {$direction eq "HORIZONTAL"} {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  puts $channel "layer $layer $direction $pitch $adjustment"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

write_stage 7_groute
exec python3 flow/congestion_map.py $build/7_groute.guide $reports/groute_layout.txt $reports/groute_congestion.png \
  > $reports/groute_corridors.txt

source flow/common.tcl
source flow/macro_diodes.tcl

load_stage_corners 9_repair
read_constraints $::env(SDC_FUNC) 1

# layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(GROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Overflow stops the stage, since detailed routing of an overflowed route does not converge.
set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
# The router's overflow rounds detour nets freely, which left 1,647 nets over 300 um longer than
# their bounding box and slow WNS at -3.67 ns; routing resistance-aware, with the most critical
# tenth of the nets first, kept the overflow at zero and the slack at -1.62 ns (run r12).
global_route -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware -critical_nets_percentage 10 \
  -verbose {*}$congestion \
  -congestion_report_file $reports/grt_congestion.rpt

# timing repair on global-route parasitics
estimate_parasitics -global_routing
write_timing $reports/grt_timing_before_repair.txt "mode func, propagated clocks, global-route parasitics, before repair"
if {$::env(GRT_REPAIR)} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_repair.rpt
}

# antenna diodes at the SRAMs
# One beside each SRAM input and each gate that an SRAM output drives (flow/macro_diodes.tcl),
# legalized with every other cell held, and routed in an incremental round.
global_route -start_incremental
set macro_diodes [place_macro_diodes grt]
global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_diodes.rpt
puts "grt: [llength $macro_diodes] diodes at the SRAMs"
check_macro_diodes grt

# antennas
# Every placed cell is held FIRM while diodes go in, one round at a time. The repair legalizes the
# whole block after each round, which turned the cells mirrored at the repair stage back to their
# rows' orientation and had the router reroute all their nets around the others' wires (run r32).
if {$::env(ANTENNA_REPAIR)} {
  set diodes 0
  for {set round 1} {$round <= 5} {incr round} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set total [repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$total == $diodes} {
      break
    }
    set diodes $total
  }
}
check_antennas -report_file $reports/grt_antennas.txt

# fill
# Fill goes in before detailed routing, and takes no decap cells, which break the Metal1 rules.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# reports
estimate_parasitics -global_routing
write_timing $reports/grt_timing.txt "mode func, propagated clocks, global-route parasitics"

write_stage 10_grt

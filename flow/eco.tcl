source flow/common.tcl

load_stage_corners 11_route
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]

# Fillers come out before the parasitics are read, since removing cells afterwards leaves the
# resizer's parasitics inconsistent (EST-0104).
remove_fillers

# routed parasitics
# The flow's extraction leaves via resistance out, so it reads setup too well; capacitance, slew
# and hold, which this stage repairs, depend little on it.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/12_eco_extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/12_eco_extracted.spef
  }
}
extract_routed
write_timing $reports/eco_timing_before.txt "mode func, propagated clocks, extracted parasitics (no via resistance), before the ECO"

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repairs
# Only cells that the repair adds or resizes may move, so every other cell is locked while the
# placement is legalized.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, resized or moved, counted for the log (every wire is routed again below)
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets touched"

# guides
# Every signal wire is destroyed, the whole design is routed globally again and then in detail.
# global_route does nothing on a database that still holds detailed wires (run r14 pass C, whose
# ECO so kept the route stage's guides and left the new cells' nets to the detailed router without
# guides). A detailed route of this version does not take over the wires that an earlier session
# routed: in run r12 pass B it misread the wires to off-grid SRAM and port pins as diagonal steps
# and stopped (DRT-1010), and in pass C's first try, with those wires destroyed, it routed every
# net again over the old ones (1,498,026 violations after its first iteration). Within this
# session, the antenna rounds' detailed routes continue from its own result.
set n_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr n_wires
  }
}
puts "eco: wires of $n_wires nets destroyed before global routing"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(GROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware -critical_nets_percentage 10 \
  {*}$congestion \
  -congestion_report_file $reports/eco_congestion.rpt

# antennas on the new guides
# The route stage's diodes were placed for its own guides: after the full route of run r17 pass D,
# 277 nets broke the antenna rule (63 after the route stage), and two rounds of diodes and
# rerouting were needed. Diodes placed on the new guides first leave fewer nets to those rounds.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)

# detailed route, then antenna repair on the routed wires
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
check_antennas -report_file $reports/eco_antennas.txt
check_placement -verbose
check_supplies

# The database is written before the extraction, which drops the router's minimum-area patches
# from the wires (run r14 pass C wrote it after, and the sign-off routing check found 18,742
# minimum-area misses on Metal2 to Metal4).
write_stage 12_eco

# reports
extract_routed
write_timing $reports/eco_timing.txt "mode func, propagated clocks, extracted parasitics (no via resistance), after the ECO"

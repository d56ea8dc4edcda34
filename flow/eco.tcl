source flow/common.tcl

load_stage_corners 11_route
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]

# Fillers come out before the parasitics are read, since removing cells afterwards leaves the
# resizer's parasitics inconsistent (EST-0104).
remove_fillers

# routed parasitics
# The nominal extraction is read at both corners, so slow setup reads better than at sign-off
# (run r24: -1.813 ns here against -2.519 ns scaled to the slow corner's capacitance); slew,
# capacitance and hold, which this stage repairs, depend less on the scale.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/12_eco_extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/12_eco_extracted.spef
  }
}

# The extraction joins each wire's segments into paths in connection order and drops the
# router's minimum-area patches. A later detailed route reads a path that turns into the extended
# point at an off-grid SRAM or port pin as one diagonal segment and stops (DRT-1010 on 2,511 nets
# of run r23's database), so the wires as routed are copied before the extraction and put back.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend routed $net $copy
  }
}
extract_routed
foreach {net copy} $routed {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
unset routed

# clock tree
# Registers on the tree keep their size, since a resized register moves its clock pin and the
# tree's wire to it (repair resized eleven sg13g2_sdfrbpq cells of run r17 pass D's database).
set sink_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE"} {
        dict set sink_cells [$master getName] 1
      }
    }
  }
}
set families {}
foreach name [dict keys $sink_cells] {
  set cell [lindex [get_lib_cells */$name] 0]
  if {![$cell is_buffer] && ![$cell is_inverter] && [regsub {_[0-9]+$} $name {_*} family]} {
    lappend families $family
  }
}
set_dont_use [lsort -unique $families]

write_timing $reports/eco_timing_before.txt "mode func, propagated clocks, nominal extracted parasitics, before the ECO"

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The global router follows the repairs from here on. At the end it routes again only the nets
# that they change, around the wires of all others, and removes those nets' wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(GROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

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

# nets whose pins were added, resized or moved
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $touched] nets touched"

set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware \
  -critical_nets_percentage 10 {*}$congestion \
  -congestion_report_file $reports/eco_congestion.rpt

# A touched net that the global router left wired would keep a stub to the old pin position.
set stale 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
}
puts "eco: $stale touched nets kept their wires through the global route and lost them here"

# antennas
# The check reads the kept wires and, for the touched nets, wires that it builds from their
# guides and leaves in the database. Those are removed again, as are the wires of nets that get
# a diode.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route in detail"

# detailed route
# The router keeps every net that has a wire and routes the others; in later iterations it may
# reroute kept nets where violations lie.
filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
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
write_timing $reports/eco_timing.txt "mode func, propagated clocks, nominal extracted parasitics, after the ECO"

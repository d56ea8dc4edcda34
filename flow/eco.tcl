source flow/common.tcl
source flow/eco_common.tcl

load_stage_corners 11_route
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]

# Fillers come out before the parasitics are read, since removing cells afterwards leaves the
# resizer's parasitics inconsistent (EST-0104).
remove_fillers

# routed parasitics
# The repairs read the extraction scaled to the sign-off corners, as the final stage does. On the
# nominal extraction the slow corner read 0.6 ns kinder than sign-off and its slew and capacitance
# misses stayed (run r24: -1.097 ns here against -1.695 ns in the final stage).
extract_scaled $build/12_eco_extracted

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

write_timing $reports/eco_timing_before.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, before the ECO"

# cells, pins and wires as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
set wires_before [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [route_key $net]
    if {[clock_net $net] && [$net getWire] ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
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
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES) -max_utilization $::env(MAX_UTILIZATION) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only cells that the repair added or resized may move.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
legalize $movable

# nets whose pins were added, removed, resized or moved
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
set removed 0
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rewired 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {![dict exists $touched $name]} {
      dict set touched $name [$block findNet $name]
      incr rewired
    }
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets touched ($rewired by their pins alone)"
dict for {name net} $touched {
  if {[clock_net $net]} {
    error "eco: the repairs changed the clock net $name"
  }
}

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

# A net that keeps its pins can still lose part of its wire in the repairs: run r42's hold repair
# reconnected the pins of reg_wdata[11] and reg_wdata[18], whose wires then joined the input buffer
# to its diode but no longer reached the port, and the sign-off routing check found both open. Every
# other net whose wire differs from the route stage's is routed again as well.
set rewritten {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $wires_before $name]} {
    continue
  }
  if {[dict get $wires_before $name] ne [route_key $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
    lappend rewritten $name
  }
}
puts "eco: [llength $rewritten] nets with their pins kept and their wires changed, routed again: [lrange $rewritten 0 9]"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route in detail"

# detailed route
# The router keeps every net that has a wire and routes the others; in later iterations it may
# reroute kept nets where violations lie, but never a FIXED one, so the clock nets are FIXED
# through the routes (run r24's ECO rerouted 17 clock nets in part) and ROUTED again after.
filler_placement $::env(FILL_CELLS)
global_connect
if {$::env(ECO_FIXED_CLOCKS)} {
  foreach name $clock_nets {
    set_wire_type [$block findNet $name] FIXED
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route_eco $reports/eco_drc.rpt
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route_eco $reports/eco_drc.rpt
}
if {$::env(ECO_FIXED_CLOCKS)} {
  foreach name $clock_nets {
    set_wire_type [$block findNet $name] ROUTED
  }
}
if {[check_antennas -report_file $reports/eco_antennas.txt]} {
  error "eco: antenna violations remain after $::env(ECO_ANTENNA_ROUNDS) repair rounds ($reports/eco_antennas.txt)"
}
check_placement -verbose
check_supplies

# wires changed
set rerouted 0
set clock_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [route_key $net]} {
    incr rerouted
    if {[clock_net $net]} {
      lappend clock_changed $name
    }
  }
}
set report [open $reports/eco.txt w]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "nets_touched [dict size $touched]"
puts $report "nets_rerouted $rerouted"
puts $report "clock_nets [llength $clock_nets]"
puts $report "clock_nets_changed [llength $clock_changed]"
foreach name $clock_changed {
  puts $report "clock_net_changed $name"
}
close $report
puts "eco: $rerouted nets rerouted, [llength $clock_changed] of [llength $clock_nets] clock nets changed"

# With the clock wires FIXED a changed clock net fails the stage; its database is kept under another
# name to be read. Without, the count is only reported.
if {$::env(ECO_FIXED_CLOCKS) && [llength $clock_changed] > 0} {
  write_db $build/12_eco_rejected.odb
  error "eco: [llength $clock_changed] clock nets changed, [lrange $clock_changed 0 9]"
}

# The database is written before the extraction, which drops the router's minimum-area patches
# from the wires (run r14 pass C wrote it after, and the sign-off routing check found 18,742
# minimum-area misses on Metal2 to Metal4).
write_stage 12_eco

# reports
extract_scaled $build/12_eco_final
write_timing $reports/eco_timing.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, after the ECO"

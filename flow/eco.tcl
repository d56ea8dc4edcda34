source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_patches.tcl

# The ECO stage reads the routed database and writes 12_eco; the hold stage (flow/hold.tcl) runs the
# same script again on the opens stage's database, with ECO_FROM and ECO_TO set.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "11_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "12_eco"}]
set eco_stage [lindex [split $eco_to _] 1]
load_stage_corners $eco_from
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]

# Fillers come out before the parasitics are read, since removing cells afterwards leaves the
# resizer's parasitics inconsistent (EST-0104).
remove_fillers

# Buffers that drive nothing come out here too, as the first part of the power recovery. Release
# 1.0 carries 73 placement buffers on SRAM address and data nets whose pins were handed back to
# their first nets after global placement. The nets that drove them are routed again.
set power_area_before [rsz::design_area]
set power_leakage_before [lindex [sta::design_power [sta::find_scene slow]] 2]
set unloaded {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    lappend unloaded $inst
  }
}
set unloaded_inputs {}
foreach inst $unloaded {
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    lappend unloaded_inputs [$input getName]
  }
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set power_area_saved [expr {($power_area_before - [rsz::design_area]) * 1e12}]
set power_leakage_saved [expr {($power_leakage_before - [lindex [sta::design_power [sta::find_scene slow]] 2]) * 1e6}]

# routed parasitics
# The repairs read the extraction scaled to the sign-off corners, as the final stage does. On the
# nominal extraction the slow corner read 0.6 ns kinder than sign-off and its slew and capacitance
# misses stayed (run r24: -1.097 ns here against -1.695 ns in the final stage).
extract_scaled $build/${eco_to}_extracted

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

write_timing $reports/${eco_stage}_timing_before.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, before the ECO"

# cells, pins and wires as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
lassign [routed_wires] wires_before clock_nets

# The global router follows the repairs from here on. At the end it routes again only the nets
# that they change, around the wires of all others, and removes those nets' wires.
start_global_route

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend slacks "$corner setup [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns" \
      "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
  }
  return [join $slacks ", "]
}

# repairs
unset_case_analysis [get_ports {scan_en test_mode}]
if {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES) -max_utilization $::env(MAX_UTILIZATION) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
puts "eco: after the timing repairs [worst_slacks]"

# power recovery
# Cells off the clock network are downsized, widest first, each to the smallest size of its
# kind at which the cell's output and the drivers of its inputs keep ECO_POWER_SLACK of setup slack
# (or what they had, if less), hold keeps its margin likewise, the output slew stays within
# ECO_POWER_SLEW (or what it was) and no pin of the output net misses a slew, capacitance or fanout
# limit; a size that fails is undone and the next larger one tried. The slew bound stands in for
# the repairs' margins, since no resizer command may follow these swaps (EST-0104), and it keeps the
# cell's load far below its capacitance limit. Each try costs an incremental timing update of up to
# 0.2 s, so the tries are capped at ECO_POWER_TRIES. Cells that the repairs above added are left
# alone: their nets carry placement estimates, which the swap leaves stale, and a trial that read
# them passed six wire buffers at SRAM pins that missed the pins' 0.6 ns slew limit after the route.
set drives [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set usable [regexp {^(sg13g2_.+)_([0-9]+)$} $name -> family drive]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend drives $family $drive
    }
  }
}
set clocked_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [clock_net $net]} {
    dict set clocked_nets [$net getName] 1
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $before [$inst getName]] || [$inst isDoNotTouch] || [$master getType] ne "CORE"
      || ![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> family drive]
      || ![dict exists $drives $family] || [lindex [lsort -integer [dict get $drives $family]] 0] >= $drive} {
    continue
  }
  set outputs 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clocked_nets [$net getName]]} {
      set clocked 1
    }
    incr outputs [$iterm isOutputSignal]
  }
  if {!$clocked && $outputs == 1} {
    lappend candidates [list $inst [$master getWidth]]
  }
}
set candidates [lsort -integer -decreasing -index 1 $candidates]
set power_area_before [rsz::design_area]
set power_leakage_before [lindex [sta::design_power [sta::find_scene slow]] 2]

proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

set power_floor $::env(ECO_POWER_SLACK)
set hold_floor $::env(ECO_HOLD_MARGIN)
set tries 0
set downsized [dict create]
foreach candidate $candidates {
  if {$tries >= $::env(ECO_POWER_TRIES)} {
    break
  }
  set inst [lindex $candidate 0]
  set name [$inst getName]
  set output ""
  set drivers {}
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set output $pin
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers $driver
      }
    }
  }
  if {$output eq "" || [pin_slack $output max] < $power_floor} {
    continue
  }
  set net [get_nets -quiet -of_objects $output]
  set watched [concat [list $output] $drivers]
  set slew_before [get_property $output slew_max]
  set setup_before {}
  set hold_before {}
  foreach pin $watched {
    lappend setup_before [expr {min($power_floor, [pin_slack $pin max])}]
    lappend hold_before [expr {min($hold_floor, [pin_slack $pin min])}]
  }
  regexp {^(sg13g2_.+)_([0-9]+)$} [[$inst getMaster] getName] -> family drive
  set original [[$inst getMaster] getName]
  foreach smaller [lsort -integer -increasing [dict get $drives $family]] {
    if {$smaller >= $drive || $tries >= $::env(ECO_POWER_TRIES)} {
      break
    }
    replace_cell $name ${family}_$smaller
    incr tries
    set ok [expr {[get_property $output slew_max] <= max($::env(ECO_POWER_SLEW), $slew_before)}]
    foreach pin $watched setup $setup_before hold $hold_before {
      if {[pin_slack $pin max] < $setup || [pin_slack $pin min] < $hold} {
        set ok 0
        break
      }
    }
    if {$ok && $net ne ""} {
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net
      set ok [expr {[string trim [sta::redirect_string_end]] eq ""}]
    }
    if {$ok} {
      dict set downsized $name [list $original ${family}_$smaller]
      break
    }
    replace_cell $name $original
  }
}
set power_area_saved [expr {$power_area_saved + ($power_area_before - [rsz::design_area]) * 1e12}]
set power_leakage_saved [expr {$power_leakage_saved + ($power_leakage_before - [lindex [sta::design_power [sta::find_scene slow]] 2]) * 1e6}]
puts "eco: power recovery removed [llength $unloaded] unloaded buffers and downsized [dict size $downsized] of [llength $candidates] candidate cells in $tries tries, [format %.1f $power_area_saved] um2 and [format %.3f $power_leakage_saved] uW of leakage at slow saved"
puts "eco: after power recovery [worst_slacks]"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A repair can take an SRAM pin or an SRAM-driven gate off its diode's net: such pins get a diode
# of their own, which is legalized and routed with the repairs' cells.
set macro_diodes [add_macro_diodes eco]
puts "eco: [llength $macro_diodes] diodes added at the SRAMs"

# Only cells that the repair added or resized may move, and none with a pin under a clock wire on
# Metal1 or Metal2, since the route holds every clock wire.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
legalize_clear $movable
# a diode that the legalization moved out of reach gets another beside its pin
for {set round 0} {$round < 2} {incr round} {
  set more [add_macro_diodes eco]
  if {[llength $more] == 0} {
    break
  }
  puts "eco: [llength $more] more diodes at the SRAMs"
  legalize_clear $more
  set macro_diodes [concat $macro_diodes $more]
}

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
set removed [llength $unloaded]
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name $unloaded_inputs {
  dict set touched $name [$block findNet $name]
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

end_global_route $eco_stage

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
# A clock net over the ratio gets its diode like any other net, and is then routed again in the
# scratch session instead of being held: in r50 the detailed route left clk_jd_tree_3_2212_out at a
# Metal4 ratio of 214 at a pad buffer's input, which no repair can mend without changing the net.
# Every such net is reported as a changed clock net, and any other changed clock net still fails the
# stage.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [clock_net $net] && [$net getName] ni $::clock_nets_free} {
        lappend ::clock_nets_free [$net getName]
      }
    }
  }
}
puts "eco: [llength $::clock_nets_free] clock nets get an antenna diode and are routed again: $::clock_nets_free"
set touched [dict merge $touched [new_cell_nets $before $::clock_nets_free]]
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
# The touched nets are routed in a session of their own with every clock net held as special
# wiring. Routed in this session with the clock wires FIXED, the route stopped at 32 Metal2 shorts
# beside the new cells (run r36d), and with them free it rerouted some of them (20 of 3,183 clock
# nets in release 1.0).
route_touched $touched $eco_stage
if {[check_antennas -report_file $reports/${eco_stage}_antennas.txt]} {
  error "eco: antenna violations remain after $::env(ECO_ANTENNA_ROUNDS) repair rounds ($reports/${eco_stage}_antennas.txt)"
}
check_placement -verbose
check_supplies
check_macro_diodes eco

# wires changed
lassign [rerouted_nets $wires_before] rerouted clock_changed
set report [open $reports/${eco_stage}.txt w]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "nets_touched [dict size $touched]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "clock_nets [llength $clock_nets]"
puts $report "clock_nets_changed [llength $clock_changed]"
puts $report "clock_nets_with_diode [llength $::clock_nets_free]"
puts $report "macro_diodes_added [llength $macro_diodes]"
puts $report "power_buffers_removed [llength $unloaded]"
puts $report "power_cells_downsized [dict size $downsized]"
puts $report "power_tries $tries"
puts $report "power_area_saved_um2 [format %.1f $power_area_saved]"
puts $report "power_leakage_saved_uw [format %.3f $power_leakage_saved]"
foreach name $clock_changed {
  puts $report "clock_net_changed $name"
}
dict for {name sizes} $downsized {
  puts $report "power_downsized $name [join $sizes { }]"
}
close $report
puts "eco: [llength $rerouted] nets rerouted, [llength $clock_changed] of [llength $clock_nets] clock nets changed"

# A clock net whose wire changed fails the stage, unless it got an antenna diode; the database is
# kept under another name to be read.
set clock_unplanned {}
foreach name $clock_changed {
  if {$name ni $::clock_nets_free} {
    lappend clock_unplanned $name
  }
}
if {[llength $clock_unplanned] > 0} {
  write_db $build/${eco_to}_rejected.odb
  error "eco: [llength $clock_unplanned] clock nets changed without a diode, [lrange $clock_unplanned 0 9]"
}

# The database is written before the extraction, which drops the router's minimum-area patches
# from the wires (run r14 pass C wrote it after, and the sign-off routing check found 18,742
# minimum-area misses on Metal2 to Metal4).
write_stage $eco_to

# reports
extract_scaled $build/${eco_to}_final
write_timing $reports/${eco_stage}_timing.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, after the ECO"

source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_patches.tcl

# base revision's routed database
load_stage_corners final $::env(ECO_BASE_DIR)
read_constraints $::env(SDC_FUNC) 1
set block [ord::get_db_block]

# cells as in the base
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Fillers come out before any parasitics are read (EST-0104, as in the ECO stage) and go back
# for each detailed route. Their names follow their rows and sites, so unchanged gaps get the
# same fillers again.
remove_fillers

proc sequential {inst} {
  return [expr {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# The registers of one RTL name in the ranker, by bit.
proc registers {name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [string map [list NAME $name] {^u_core\.u_ranker\.NAME(\\?\[([0-9]+)\\?\])?\$}] [$inst getName] -> bus bit]
        && [sequential $inst]} {
      dict set found [expr {$bus eq "" ? 0 : $bit}] $inst
    }
  }
  if {[dict size $found] == 0} {
    error "eco: no register u_core.u_ranker.$name"
  }
  return $found
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] drives nothing"
  }
  return $net
}

# Nets of the combinational fan-in of a net, down to registers, macros and ports.
proc fan_in {net} {
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set source [output_iterm $net]
    if {$source eq "" || [sequential [$source getInst]]} {
      continue
    }
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $seen
}

# The sense of a cell's arc from one input pin to its output: 0 positive, 1 negative.
proc arc_sense {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(xor|xnor)} $cell] || ([string match sg13g2_mux* $cell] && [string match S* $pin])} {
    error "eco: [[$iterm getInst] getName]/$pin is not unate"
  }
  set sense [regexp {^sg13g2_(inv|nand|nor|[ao][0-9]+oi|[ao][0-9]+ai)} $cell]
  if {[string match *_N $pin]} {
    set sense [expr {!$sense}]
  }
  return $sense
}

# keep term
# Synthesis may split live_a && power_mantissa_a > bound over more than one net before the keep
# bits' write logic. The net taken lies in the fan-in of every keep bit and reaches live_a, the
# mantissa and the bound but neither the code select nor compare_valid, and the fan-in of the
# others of its kind lies inside its own. Its sense against live_a says whether it is the keep
# term or its inverse, so the new compare goes in by an AND or by an OR of its inverse.
set keep_flops [dict values [registers keep]]
set common ""
foreach flop $keep_flops {
  set cone [fan_in [[$flop findITerm D] getNet]]
  if {$common eq ""} {
    set common $cone
  } else {
    set common [dict filter $common script {name net} {dict exists $cone $name}]
  }
}
set wanted [list [output_net [dict get [registers live_a] 0]]]
foreach register {power_mantissa_a bound} {
  lappend wanted [output_net [lindex [dict values [registers $register]] 0]]
}
set unwanted {}
foreach register {code_a compare_valid} {
  foreach inst [dict values [registers $register]] {
    lappend unwanted [[output_net $inst] getName]
  }
}
set candidates [dict create]
dict for {name net} $common {
  set cone [fan_in $net]
  set ok 1
  foreach source $wanted {
    if {![dict exists $cone [$source getName]]} {
      set ok 0
    }
  }
  foreach source $unwanted {
    if {[dict exists $cone $source]} {
      set ok 0
    }
  }
  if {$ok} {
    dict set candidates $name $cone
  }
}
set keep_net ""
dict for {name cone} $candidates {
  if {[llength [dict filter $candidates script {other unused} {expr {![dict exists $cone $other]}}]] == 0} {
    set keep_net [$block findNet $name]
  }
}
if {$keep_net eq ""} {
  error "eco: no single keep term among [dict size $candidates] candidate nets"
}
set keep_cone [dict get $candidates [$keep_net getName]]
set senses {}
set stack [list [list [lindex $wanted 0] 0]]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net sense
  set stack [lreplace $stack end end]
  if {$net eq $keep_net} {
    lappend senses $sense
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [sequential [$iterm getInst]]} {
      continue
    }
    set source [output_iterm [$iterm getInst]]
    if {$source eq ""} {
      error "eco: [[$iterm getInst] getName] has no output"
    }
    set output [$source getNet]
    if {[dict exists $keep_cone [$output getName]]} {
      lappend stack [list $output [expr {$sense ^ [arc_sense $iterm]}]]
    }
  }
}
set senses [lsort -unique $senses]
if {[llength $senses] != 1} {
  error "eco: live_a reaches the keep term net [$keep_net getName] with senses $senses"
}
set keep_inverted [lindex $senses 0]
set keep_driver [[output_iterm $keep_net] getInst]
puts "eco: keep term on net [$keep_net getName] (inverted $keep_inverted), driven by [$keep_driver getName] ([[$keep_driver getMaster] getName]), [llength $keep_flops] keep bits"

# parasitics of the base
# The base is extracted here rather than read from the final stage's files, whose fast corner
# carries 0.786 of the nominal capacitance instead of 0.88.
extract_scaled $build/eco_base_extracted

set keep_pins {}
foreach flop $keep_flops {
  lappend keep_pins [get_pins "[$flop getName]/D"]
}
proc keep_slack {} {
  set path [lindex [find_timing_paths -to $::keep_pins -path_delay max -scenes slow] 0]
  return [format %.3f [sta::time_sta_ui [$path slack]]]
}
set keep_slack_before [keep_slack]
write_timing $reports/eco_functional_timing_before.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, base revision"
report_checks -to $keep_pins -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow \
  > $reports/eco_functional_keep_before.txt

# wires as in the base
lassign [routed_wires] wires_before clock_nets
start_global_route

# compare cells
# Each cell goes where its inputs are, from the operand registers down the tree, and the last one
# beside the keep term's loads. A free spare of the kind within spare_reach um of that place is
# rewired instead, after it leaves the tie net and loses its dont_touch, since odb refuses to rewire
# a dont_touch cell. The spare region lies about 100 um from the operand registers (run r30).
set spare_reach 30
set dbu [$block getDefUnits]
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_gate_* [$inst getName]]} {
    lappend free $inst
  }
}
set used {}
set added_cells {}
set places [dict create]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  global places
  if {[dict exists $places [$net getName]]} {
    return [dict get $places [$net getName]]
  }
  return [center [[output_iterm $net] getInst]]
}

# One cell of the given kind at the given place, or at the mean place of its inputs, with its inputs
# on the given nets and its output on a new net.
proc gate {kind name connections {place {}}} {
  global free used added_cells places block dbu spare_reach
  if {$place eq ""} {
    set x 0
    set y 0
    dict for {pin net} $connections {
      lassign [net_place $net] px py
      set x [expr {$x + $px / double([dict size $connections])}]
      set y [expr {$y + $py / double([dict size $connections])}]
    }
    set place [list [expr {round($x)}] [expr {round($y)}]]
  }
  lassign $place x y
  set inst ""
  set nearest [expr {$spare_reach * $dbu}]
  foreach spare $free {
    if {[[$spare getMaster] getName] eq "sg13g2_$kind"} {
      lassign [center $spare] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance <= $nearest} {
        set inst $spare
        set nearest $distance
      }
    }
  }
  if {$inst ne ""} {
    set free [lsearch -all -inline -not -exact $free $inst]
    lappend used $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  } else {
    set master [[ord::get_db] findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      error "eco: no cell sg13g2_$kind"
    }
    set inst [odb::dbInst_create $block $master eco_$name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added_cells [list $inst $x $y]
  }
  set output [odb::dbNet_create $block eco_${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [dict get $connections [[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {$inst in $used} {
    set place [center $inst]
  }
  dict set places [$output getName] $place
  return $output
}

# shifted compare
# near_strongest is {power_mantissa_a, 4'd0} >= {4'd0, power_mantissa_max}. It holds when a mantissa
# bit above 11 is set, or else when power_mantissa_a[11:0] > power_mantissa_max[15:4], or when the
# two are equal and power_mantissa_max[3:0] is zero. The greater and equal terms of the 12 bit
# pairs are merged two at a time in four levels, with the low-bits term entering at the third.
# Levels alternate between inverted and true signals, so that every merge is one o21ai and one nor2
# (inverted inputs) or one a21oi and one nand2 (true inputs), with no inverter in the path.
set mantissa {}
set strongest {}
foreach bit [lsort -integer [dict keys [registers power_mantissa_a]]] {
  lappend mantissa [output_net [dict get [registers power_mantissa_a] $bit]]
}
foreach bit [lsort -integer [dict keys [registers power_mantissa_max]]] {
  lappend strongest [output_net [dict get [registers power_mantissa_max] $bit]]
}
if {[llength $mantissa] != 16 || [llength $strongest] != 16} {
  error "eco: [llength $mantissa] mantissa and [llength $strongest] strongest register bits, 16 each expected"
}

# bit pairs, most significant first, as not greater and not equal
set nodes {}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  set a [lindex $mantissa $bit]
  set b [lindex $strongest [expr {$bit + 4}]]
  set greater [gate nand2b_1 greater_n_$bit [dict create A_N $b B $a]]
  set equal [gate xor2_1 equal_n_$bit [dict create A $a B $b]]
  lappend nodes [list $greater $equal]
}
set low_nonzero [gate or4_1 low_nonzero [dict create A [lindex $strongest 0] B [lindex $strongest 1] \
  C [lindex $strongest 2] D [lindex $strongest 3]]]

# merge tree
# A group's equal term is made only where a lower group is merged into it later.
set inverted 1
set level 0
while {[llength $nodes] > 1 || $low_nonzero ne ""} {
  incr level
  if {$inverted && [llength $nodes] % 2 == 1} {
    lappend nodes [list $low_nonzero ""]
    set low_nonzero ""
  }
  set merged {}
  for {set i 0} {$i < [llength $nodes]} {incr i 2} {
    lassign [lindex $nodes $i] greater_high equal_high
    lassign [lindex $nodes [expr {$i + 1}]] greater_low equal_low
    set name ${level}_[expr {$i / 2}]
    if {$inverted} {
      set greater [gate o21ai_1 greater_$name [dict create A1 $equal_high A2 $greater_low B1 $greater_high]]
    } else {
      set greater [gate a21oi_1 greater_n_$name [dict create A1 $equal_high A2 $greater_low B1 $greater_high]]
    }
    set equal ""
    set lowest [expr {$i + 2 >= [llength $nodes] && $low_nonzero eq ""}]
    if {$equal_low ne "" && !$lowest} {
      if {$inverted} {
        set equal [gate nor2_1 equal_$name [dict create A $equal_high B $equal_low]]
      } else {
        set equal [gate nand2_1 equal_n_$name [dict create A $equal_high B $equal_low]]
      }
    }
    lappend merged [list $greater $equal]
  }
  set nodes $merged
  set inverted [expr {!$inverted}]
}
if {!$inverted} {
  error "eco: the merge tree ended on a true signal"
}
set high_zero [gate nor4_1 high_zero [dict create A [lindex $mantissa 12] B [lindex $mantissa 13] \
  C [lindex $mantissa 14] D [lindex $mantissa 15]]]
set near_strongest [gate nand2_1 near_strongest [dict create A $high_zero B [lindex $nodes 0 0]]]

# the one AND into the keep term
# The keep term's driver sits by the operand registers and its loads about 600 um away beside the
# keep bits, so the compare is sent there through a buf_4 and joins the keep term at its loads.
set loads {}
set load_x 0
set load_y 0
foreach iterm [$keep_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  set load_x [expr {$load_x + $x / double([llength $loads])}]
  set load_y [expr {$load_y + $y / double([llength $loads])}]
}
set near_sent [gate buf_4 near_strongest_sent [dict create A $near_strongest]]
set keep_place [list [expr {round($load_x)}] [expr {round($load_y)}]]
if {$keep_inverted} {
  set keep_term [gate nand2b_1 keep_term_n [dict create A_N $keep_net B $near_sent] $keep_place]
} else {
  set keep_term [gate and2_1 keep_term [dict create A $keep_net B $near_sent] $keep_place]
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $keep_term
}
puts "eco: compare in $level merge levels, [llength $added_cells] new cells, [llength $used] spare gates rewired, [llength $loads] keep term loads moved to [$keep_term getName]"

# new cells, clear of the clock wires
set movable {}
foreach cell $added_cells {
  lappend movable [lindex $cell 0]
}
legalize_clear $movable
set displacement 0
foreach cell $added_cells {
  lassign $cell inst x y
  lassign [center $inst] cx cy
  set displacement [expr {max($displacement, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
puts "eco: new cells legalized, at most [format %.1f $displacement] um from their places"

# nets whose pins changed
set touched [dict create]
foreach inst [concat $used $movable] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[llength $used] > 0} {
  dict set touched spare_low [$block findNet spare_low]
}

set compare_nets [dict size $touched]
puts "eco: $compare_nets nets touched"
end_global_route eco_functional
route_touched $touched eco_functional
remove_fillers
extract_scaled $build/eco_functional_extracted

# repair of the ECO's nets
# Every other net and every cell is dont_touch while hold, slew and capacitance are repaired, so
# the repair can only buffer the nets that the ECO made or rewired.
set eco_nets [dict create]
dict for {name net} $touched {
  if {$name ne "spare_low"} {
    dict set eco_nets $name $net
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
global_route -start_incremental
set cells_before_repair [llength [$block getInsts]]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
puts "eco: repair added $repair_cells cells"

if {$repair_cells > 0} {
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend repaired $inst
    }
  }
  legalize_clear $repaired
  set touched [dict create]
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  end_global_route eco_functional
  route_touched $touched eco_functional
  extract_scaled $build/eco_functional_extracted
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}

if {[check_antennas -report_file $reports/eco_functional_antennas.txt]} {
  error "eco: antenna violations remain after the stage ($reports/eco_functional_antennas.txt)"
}
check_placement -verbose
check_supplies

# figures
# Fillers are counted apart, and a filler of the base at the same place counts as kept.
set added 0
set resized 0
set moved 0
set fillers_added 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  set filler [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $before $name]} {
    if {$filler} {
      incr fillers_added
    } else {
      incr added
    }
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr [expr {$filler ? "fillers_added" : "resized"}]
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr [expr {$filler ? "fillers_added" : "moved"}]
  }
}
set removed 0
set fillers_removed 0
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    if {[string match sg13g2_fill_* [lindex $cell 0]]} {
      incr fillers_removed
    } else {
      incr removed
    }
  }
}
lassign [rerouted_nets $wires_before] rerouted clock_changed

set keep_slack_after [keep_slack]
write_timing $reports/eco_functional_timing.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners, ECO revision"
report_checks -to $keep_pins -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow \
  > $reports/eco_functional_keep.txt
report_checks -through [get_nets [$near_strongest getName]] -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow \
  >> $reports/eco_functional_keep.txt
report_checks -through [get_nets [$keep_net getName]] -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow \
  >> $reports/eco_functional_keep.txt

set report [open $reports/eco_functional.txt w]
puts $report "keep_net [$keep_net getName]"
puts $report "keep_slack_slow_before_ns $keep_slack_before"
puts $report "keep_slack_slow_after_ns $keep_slack_after"
puts $report "compare_cells_added [llength $added_cells]"
puts $report "spare_gates_rewired [llength $used]"
puts $report "new_cells_displacement_um [format %.1f $displacement]"
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "fillers_added $fillers_added"
puts $report "fillers_removed $fillers_removed"
puts $report "nets_touched $compare_nets"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "clock_nets_changed [llength $clock_changed]"
foreach name $clock_changed {
  puts $report "clock_net_changed $name"
}
foreach inst $used {
  puts $report "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $added_cells {
  set inst [lindex $cell 0]
  lassign [center $inst] x y
  puts $report "new [$inst getName] [[$inst getMaster] getName] [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
close $report
puts "eco: keep term slack at slow $keep_slack_before ns before, $keep_slack_after ns after"
puts "eco: $added cells added ([llength $added_cells] in the compare), [llength $used] spares rewired, $resized resized, $moved moved, $removed removed, [llength $rerouted] nets rerouted, [llength $clock_changed] of [llength $clock_nets] clock nets changed"

# A clock net whose wire changed fails the stage; its database is kept under another name to be read.
if {[llength $clock_changed] > 0} {
  write_db $build/12_eco_rejected.odb
  error "eco: [llength $clock_changed] clock nets changed, [lrange $clock_changed 0 9]"
}
write_stage 12_eco

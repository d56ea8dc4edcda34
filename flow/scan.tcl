source flow/common.tcl

load_stage 4_gplace
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "scan: no master $name"
  }
  return $found
}

# The port whose clock reaches a flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set source [output_iterm $net]
    if {$source eq ""} {
      error "scan: the clock of [$inst getName] has no driver"
    }
    set cell [[$source getInst] getMaster]
    if {[string match *lgcp* [$cell getName]]} {
      set net [[[$source getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* [$cell getName]] || [string match sg13g2_inv_* [$cell getName]]} {
      set net [[[$source getInst] findITerm A] getNet]
    } else {
      error "scan: the clock of [$inst getName] comes from [[$source getInst] getName]"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# A box in the core that keeps clear of the macros and their halos.
proc clear_of_macros {left bottom side} {
  set core [[ord::get_db_block] getCoreArea]
  if {$left < [$core xMin] || $bottom < [$core yMin] || $left + $side > [$core xMax] || $bottom + $side > [$core yMax]} {
    return 0
  }
  foreach inst [macros] {
    set box [$inst getBBox]
    if {$left < [$box xMax] + [dbu $::env(MACRO_HALO)] && [$box xMin] - [dbu $::env(MACRO_HALO)] < $left + $side
        && $bottom < [$box yMax] + [dbu $::env(MACRO_HALO)] && [$box yMin] - [dbu $::env(MACRO_HALO)] < $bottom + $side} {
      return 0
    }
  }
  return 1
}

# A buffer at the port, on its own net, so that every scan pin has a driver or load of its own.
proc port_buffer {port inner_net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create [ord::get_db_block] [master sg13g2_buf_2] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $port]
    $bterm connect $port_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $port_net
  }
}

# spares
# Four scan flops and 150 gates, inputs tied, go in a region beside the power ranker for later ECOs.
# The flops join the chains and the clock tree like any other, so they are not dont_touch.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match *u_ranker.* [$inst getName]]} {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "scan: no u_ranker instance found for the spares"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]

set tie [odb::dbInst_create $block [master sg13g2_tielo] spare_tie]
set tie_net [new_net spare_low]
[$tie findITerm L_LO] connect $tie_net
set spares [list $tie]
set spare_mix {
  sg13g2_nand2_1 30 sg13g2_nor2_1 30 sg13g2_inv_1 20 sg13g2_and2_1 15 sg13g2_or2_1 15
  sg13g2_xor2_1 10 sg13g2_mux2_1 10 sg13g2_a21oi_1 10 sg13g2_o21ai_1 10
}
set count 0
foreach {cell number} $spare_mix {
  for {set i 0} {$i < $number} {incr i} {
    set gate [odb::dbInst_create $block [master $cell] spare_gate_$count]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spares $gate
    incr count
  }
}
if {$count != $::env(SPARE_GATES)} {
  error "scan: $count spare gates, $::env(SPARE_GATES) expected"
}
set clock_net [[$block findBTerm clk_jd] getNet]
set tie_high [odb::dbInst_create $block [master sg13g2_tiehi] spare_tie_high]
set high_net [new_net spare_high]
[$tie_high findITerm L_HI] connect $high_net
lappend spares $tie_high
for {set i 0} {$i < $::env(SPARE_FLOPS)} {incr i} {
  set flop [odb::dbInst_create $block [master sg13g2_sdfrbpq_1] spare_flop_$i]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm RESET_B] connect $high_net
  lappend spares $flop
}
# The spare gates are dont_touch, which global_connect honours, so they get their supplies first.
global_connect
foreach inst $spares {
  if {[string match spare_gate_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The spares fill under a tenth of their region.
set spare_area 0
foreach inst $spares {
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set spare_side [expr {round(sqrt($spare_area / 0.08))}]
# The region is the nearest spot to the middle of the ranker that keeps clear of the macros and
# their halos, within the core.
set centre_x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - $spare_side / 2}]
set centre_y [expr {[lindex $ys [expr {[llength $ys] / 2}]] - $spare_side / 2}]
set step [expr {$spare_side / 4}]
set spare_left ""
for {set ring 0} {$ring < 40 && $spare_left eq ""} {incr ring} {
  set nearest ""
  for {set i -$ring} {$i <= $ring} {incr i} {
    for {set j -$ring} {$j <= $ring} {incr j} {
      if {max(abs($i), abs($j)) != $ring} {
        continue
      }
      set left [expr {$centre_x + $i * $step}]
      set bottom [expr {$centre_y + $j * $step}]
      set distance [expr {$i * $i + $j * $j}]
      if {[clear_of_macros $left $bottom $spare_side] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $left $bottom]
      }
    }
  }
  if {$nearest ne ""} {
    lassign $nearest distance spare_left spare_bottom
  }
}
if {$spare_left eq ""} {
  error "scan: no room for the spare region near the ranker"
}
# The spares are spread over a square beside the ranker and legalized with the other cells. A
# placement region held them there, but detailed placement then failed to place a spare in it on
# some netlists (DPL-0017 on spare_tie, inclusive and exclusive alike, runs r05 and r06).
set columns [expr {int(ceil(sqrt([llength $spares])))}]
set pitch [expr {$spare_side / $columns}]
set index 0
foreach inst $spares {
  $inst setLocation [expr {$spare_left + ($index % $columns) * $pitch}] [expr {$spare_bottom + ($index / $columns) * $pitch}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "spares: [llength $spares] cells in a region of [microns $spare_side] um at ([microns $spare_left], [microns $spare_bottom])"

# scan enable
# All scan flops and clock gates take scan_en through one port buffer. repair_design builds its tree.
set enable_net [new_net scan_enable]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  $iterm disconnect
  $iterm connect $enable_net
}
port_buffer scan_en $enable_net
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $cell]} {
    lappend flops $inst
    set enable [$inst findITerm SCE]
  } elseif {[string match *lgcp* $cell]} {
    set enable [$inst findITerm SCE]
  } else {
    continue
  }
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $enable_net
}

# chains
# clk_jd flops fill chains 0 to 6 and clk_ctl flops chain 7, balanced within each domain. A domain is
# cut into vertical strips of equal count. Each chain climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the scan pins in the south.
set domains [dict create clk_jd {} clk_ctl {}]
foreach flop $flops {
  set port [clock_port $flop]
  if {![dict exists $domains $port]} {
    error "scan: [$flop getName] is clocked from $port"
  }
  lassign [location $flop] x y
  dict lappend domains $port [list $flop $x $y]
}

proc serpentine {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {([llength $members] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  set order {}
  foreach member [concat $up $down] {
    lappend order [lindex $member 0]
  }
  return $order
}

# A chain that ends on a synchronizer would put its first stage on a scan output.
proc end_clear_of_synchronizers {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match -nocase *sync* [[lindex $order $i] getName]]} {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "scan: a chain of synchronizers only"
}

set chains {}
foreach {port count} [list clk_jd $::env(SCAN_CHAINS_JD) clk_ctl 1] {
  set members [lsort -integer -index 1 [dict get $domains $port]]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$total * $strip / $count}]
    set last [expr {$total * ($strip + 1) / $count - 1}]
    lappend chains [list $port [end_clear_of_synchronizers [serpentine [lrange $members $first $last]]]]
  }
}

set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain port order
  set previous [new_net scan_in_$index]
  port_buffer scan_in\[$index\] $previous
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net [$flop getName]_q]
      [$flop findITerm Q] connect $previous
    }
  }

  # The scan output was tied low in the RTL until now.
  [$block findBTerm scan_out\[$index\]] disconnect
  port_buffer scan_out\[$index\] $previous
  puts $report "chain $index $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report

# Ties that served the scan outputs alone are gone.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect
write_stage 5_scan

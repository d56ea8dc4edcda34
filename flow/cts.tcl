source flow/common.tcl

load_stage_corners 6_place
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set fanout_limit $::env(CTS_FANOUT)
set leaf_span [dbu $::env(CTS_LEAF_SPAN)]
set registers {}
foreach clock {clk_jd clk_ctl} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
}

# SRAM clock pins
# The SRAMs come off the clock while the tree is built. Each then gets a buffer of its own among the
# heads of the top tree, one stage long against the three below every other head, so that it is
# clocked ahead of its capture flops and of the registers that drive its inputs.
foreach inst [macros] {
  [$inst findITerm A_CLK] disconnect
}

# geometry
proc pin_item {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Splits the items into parts of nearly equal count, cutting the longer side of their box each time.
proc split_items {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set low [expr {$parts / 2}]
  set cut [expr {round(double([llength $items]) * $low / $parts)}]
  return [concat [split_items [lrange $items 0 $cut-1] $low] \
    [split_items [lrange $items $cut end] [expr {$parts - $low}]]]
}

# A point inside an SRAM or its halo goes to the nearest point outside, and one off the core to its
# edge, so that the legalizer keeps a head and its group buffers together instead of scattering
# them round the macro.
set blockages {}
set halo [dbu [expr {$::env(MACRO_HALO) + 2}]]
foreach inst [macros] {
  set box [$inst getBBox]
  lappend blockages [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc outside_macros {x y} {
  lassign $::core_box core_left core_bottom core_right core_top
  foreach box $::blockages {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves {}
    if {$left > $core_left} {
      lappend moves [list [expr {$x - $left}] $left $y]
    }
    if {$right < $core_right} {
      lappend moves [list [expr {$right - $x}] $right $y]
    }
    if {$bottom > $core_bottom} {
      lappend moves [list [expr {$y - $bottom}] $x $bottom]
    }
    if {$top < $core_top} {
      lappend moves [list [expr {$top - $y}] $x $top]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list [expr {min(max($x, $core_left), $core_right)}] [expr {min(max($y, $core_bottom), $core_top)}]]
}

proc parts_for {count} {
  return [expr {($count + $::fanout_limit - 1) / $::fanout_limit}]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Leaf clusters hold at most eight flops and are halved again while wider than the leaf span, as the
# flops along an SRAM's pin edge or a port register would otherwise hang on one long leaf wire.
proc leaf_parts {items} {
  set parts {}
  foreach part [split_items $items [parts_for [llength $items]]] {
    if {[llength $part] > 1 && [span $part] > $::leaf_span} {
      foreach half [split_items $part 2] {
        lappend parts {*}[leaf_parts $half]
      }
    } else {
      lappend parts $part
    }
  }
  return $parts
}

# A new tree buffer at x y, fed by the given net, driving the given pins.
# Its output net takes a name of its own: a net and a cell of one name break the netlist's reading
# in Yosys (run r24's sign-off: "Cannot add cell clk_ctl_entry").
proc add_buffer {master name x y input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  lassign [outside_macros $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_item {inst} {
  return [pin_item [$inst findITerm A]]
}

# register groups
# Every group has the same three stages: its head (the clock gate, or a buffer for ungated flops),
# one group buffer for up to eight leaf buffers, and leaf buffers for up to eight flops each. The
# group buffers stand beside the head, because the gate is too weak to drive a long wire.
proc build_group {clock sinks head_net x y} {
  set leaves {}
  foreach part [leaf_parts [lmap sink $sinks {pin_item $sink}]] {
    lassign [centroid $part] leaf_x leaf_y
    set leaf [add_buffer $::env(CTS_LEAF_BUFFER) ${clock}_leaf_[incr ::tree_count] $leaf_x $leaf_y "" \
      [lmap item $part {lindex $item 0}]]
    lappend leaves [input_item $leaf]
  }
  foreach part [split_items $leaves [parts_for [llength $leaves]]] {
    add_buffer $::env(CTS_GROUP_BUFFER) ${clock}_group_[incr ::tree_count] $x $y $head_net \
      [lmap item $part {lindex $item 0}]
  }
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# top tree
# The heads are cut in two along the core's width and then its height, then in four, then into
# nodes of at most eight heads, so that every head sits the same number of buffers from the pin.
# Each node's buffer stands at the centre of the heads below it.
proc build_node {clock items input level} {
  lassign [centroid $items] x y
  set node [add_buffer $::env(CTS_TREE_BUFFER) ${clock}_tree_${level}_[incr ::tree_count] $x $y $input {}]
  set output [[$node findITerm X] getNet]
  if {[llength $items] <= $::fanout_limit} {
    foreach item $items {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $output
    }
    return
  }
  if {$level < 2} {
    set parts 2
  } elseif {[llength $items] > 4 * $::fanout_limit} {
    set parts 4
  } else {
    set parts [parts_for [llength $items]]
  }
  foreach part [split_items $items $parts] {
    build_node $clock $part $output [expr {$level + 1}]
  }
}

set tree_count 0
set pad_count 0
set balanced {}
set gate_master $::env(CLOCK_GATE_CELL)
foreach clock {clk_jd clk_ctl} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set heads {}
  set ungated {}
  foreach load [loads $root] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq $gate_master} {
      # each gate at the centre of its flops, ahead of a group of its own
      set output [[$inst findITerm GCLK] getNet]
      set sinks [loads $output]
      lassign [outside_macros {*}[centroid [lmap sink $sinks {pin_item $sink}]]] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $output setSigType CLOCK
      build_group $clock $sinks $output $x $y
      lappend heads [pin_item $load]
      set lead 0
      foreach pattern $::env(CTS_LATE_GATES) {
        if {[string match $pattern [$inst getName]]} {
          set lead [expr {-$::env(CTS_LATE_LAG)}]
        }
      }
      lappend balanced [list $clock $load $sinks $lead]
    } elseif {[dict exists $registers $load]} {
      lappend ungated [pin_item $load]
    } else {
      error "cts: $clock reaches [$inst getName] ([[$inst getMaster] getName]), neither a clock gate nor a register"
    }
  }

  # ungated flops in groups of about the size of a gated group
  set group_size [expr {$fanout_limit * $fanout_limit}]
  foreach part [split_items $ungated [expr {([llength $ungated] + $group_size - 1) / $group_size}]] {
    if {$part eq ""} {
      continue
    }
    lassign [centroid $part] x y
    set head [add_buffer $::env(CTS_HEAD_BUFFER) ${clock}_head_[incr tree_count] $x $y "" {}]
    set sinks [lmap item $part {lindex $item 0}]
    build_group $clock $sinks [[$head findITerm X] getNet] $x $y
    lappend heads [input_item $head]
    lappend balanced [list $clock [$head findITerm A] $sinks 0]
  }

  if {$clock eq "clk_jd"} {
    foreach inst [macros] {
      set pin [pin_item [$inst findITerm A_CLK]]
      set buffer [add_buffer $::env(CTS_LEAF_BUFFER) ${clock}_sram_[incr tree_count] {*}[lrange $pin 1 2] "" \
        [list [lindex $pin 0]]]
      lappend heads [input_item $buffer]
      lappend balanced [list $clock [$buffer findITerm A] [list [lindex $pin 0]] $::env(CTS_SRAM_LEAD)]
    }
  }

  # entry buffer at the pin, then the top tree
  set box [$port getBBox]
  set entry [add_buffer $::env(CTS_TREE_BUFFER) ${clock}_entry [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $root {}]
  build_node $clock $heads [[$entry findITerm X] getNet] 0
  puts "cts: $clock [llength $heads] heads, [llength $ungated] ungated flops"
}
detailed_placement

# constraints on the built tree
# The SDC is read again with the tree in place, so clocks propagate and the port delays count from
# the mean arrival at the registers.
read_constraints $::env(SDC_FUNC) 1
estimate_parasitics -placement

# sizing
# A tree buffer goes up a size while the slew at any of its loads at the slow corner is over the limit.
# Only the flops' and the tree's own pins are read, which covers every leaf.
set sizes $::env(CTS_BUFFERS)
set slew_limit $::env(CTS_SLEW_LIMIT)
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [loads [[$inst findITerm X] getNet]] {
    if {[dict exists $::registers $iterm]} {
      set pin [dict get $::registers $iterm]
    } elseif {[string match clk_* [[$iterm getInst] getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } else {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
for {set round 0} {$round < 2} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {![string match clk_* [$inst getName]] || $index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    if {[load_slew $inst] > $slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
      incr resized
    }
  }
  puts "cts: $resized tree buffers sized up"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# balancing
# Each head's branch is balanced to the mean arrival at its own flops at the slow corner, so that a
# gate's own delay into its group counts. Heads whose flops arrive late, mostly gates of wide
# 64- to 80-flop groups, and SRAMs short of their lead first move up the top tree to the ancestor
# node that brings them nearest the median. The rest get delay buffers between the top tree and the head, up to the latest
# arrival left. The SRAMs are balanced to that arrival less their lead.
proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [dict get $::registers $sink] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}

proc driver {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

proc head_arrivals {} {
  set arrivals {}
  foreach head $::balanced {
    lassign $head clock input sinks lead
    lappend arrivals [expr {[mean_arrival $sinks] + $lead}]
  }
  return $arrivals
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

estimate_parasitics -placement
set arrivals [head_arrivals]
set medians {}
set order {}
foreach head $balanced arrival $arrivals {
  lassign $head clock input sinks lead
  if {$lead == 0} {
    dict lappend medians $clock $arrival
  }
  lappend order [list $arrival $clock $input]
}
dict for {clock values} $medians {
  dict set medians $clock [median $values]
}
set lifted 0
foreach candidate [lsort -real -decreasing -index 0 $order] {
  lassign $candidate arrival clock input
  set median [dict get $medians $clock]
  set node [driver $input]
  set start [output_arrival $node]
  set best [expr {abs($arrival - $median)}]
  set chosen ""
  set ancestor $node
  while {[string match ${clock}_tree_* [[set ancestor [driver [$ancestor findITerm A]]] getName]]} {
    set output [[$ancestor findITerm X] getNet]
    set moved [expr {$arrival - $start + [output_arrival $ancestor]}]
    if {abs($moved - $median) < $best && [llength [loads $output]] < $fanout_limit} {
      set best [expr {abs($moved - $median)}]
      set chosen $output
    }
  }
  if {$chosen ne ""} {
    $input disconnect
    $input connect $chosen
    incr lifted
  }
}
puts "cts: $lifted heads moved up the top tree"

proc remove_pad {clock input} {
  set pad [driver $input]
  if {![string match ${clock}_pad_* [$pad getName]]} {
    return 0
  }
  set net [[$pad findITerm X] getNet]
  $input disconnect
  $input connect [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  incr ::pads -1
  return 1
}

proc padded {clock input} {
  return [string match ${clock}_pad_* [[driver $input] getName]]
}

# The target is the latest arrival among the flop heads without a delay buffer, so that no delay
# buffer stands in front of every head. The second round mends what the first round's buffers and
# legalization moved.
set pad_delay $::env(CTS_PAD_DELAY)
set pads 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set arrivals [head_arrivals]
  set targets {}
  foreach head $balanced arrival $arrivals {
    lassign $head clock input sinks lead
    if {$lead == 0 && ![padded $clock $input]} {
      dict lappend targets $clock $arrival
    }
  }
  dict for {clock values} $targets {
    dict set targets $clock [tcl::mathfunc::max {*}$values]
    puts [format "cts: %s round %d, heads %.3f to %.3f ns" $clock $round \
      [tcl::mathfunc::min {*}[lmap head $balanced arrival $arrivals {expr {[lindex $head 0] eq $clock ? $arrival : [continue]}}]] \
      [dict get $targets $clock]]
  }
  foreach head $balanced arrival $arrivals {
    lassign $head clock input sinks lead
    set count [expr {round(([dict get $targets $clock] - $arrival) / $pad_delay)}]
    while {$count < 0 && [remove_pad $clock $input]} {
      incr count
    }
    if {$count <= 0} {
      continue
    }
    set net [$input getNet]
    lassign [lrange [pin_item $input] 1 2] x y
    for {set index 0} {$index < $count} {incr index} {
      set pad [add_buffer $::env(CTS_PAD_BUFFER) ${clock}_pad_[incr pad_count] $x $y $net {}]
      set net [[$pad findITerm X] getNet]
      incr pads
    }
    $input disconnect
    $input connect $net
  }
  detailed_placement
}
estimate_parasitics -placement
puts "cts: $pads delay buffers"
set arrivals {}
foreach head $balanced arrival [head_arrivals] {
  dict lappend arrivals [lindex $head 0] $arrival
}
dict for {clock values} $arrivals {
  puts [format "cts: %s head arrivals %.3f to %.3f ns" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

global_connect

# reports
write_timing $reports/cts_timing.txt "mode func, propagated clocks, placement parasitics, before repair"

write_stage 8_cts

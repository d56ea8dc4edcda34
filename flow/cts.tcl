source flow/common.tcl

load_stage_corners 6_place
read_constraints $::env(SDC_FUNC)

# SRAM clock pins
# The SRAMs are taken off the clock while the tree is built, so that the tree builder does not give
# them a macro tree of their own. Each is hung afterwards on the tree net that feeds its own capture
# gate, which clocks it ahead of its capture flops and of the registers that drive its inputs and
# shortens the hold repair that its long hold times need.
set block [ord::get_db_block]
foreach inst [macros] {
  [$inst findITerm A_CLK] disconnect
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# A copy of a tree buffer, on the same input net, takes over the given loads. It keeps the level
# count of the loads that it serves, so their arrival stays that of their neighbours.
proc clone_tree_buffer {net loads} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  incr ::tree_clones
  set name treeclone_$::tree_clones
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$clone findITerm A] connect $parent
  [$clone findITerm X] connect $output
  set x 0
  set y 0
  foreach load $loads {
    $load disconnect
    $load connect $output
    set box [[$load getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $clone setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $clone setPlacementStatus PLACED
  return $output
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_buffer {iterm} {
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] in $::env(CTS_BUFFERS)}]
}

# Each SRAM gets its own copy of the buffer that drives its capture gate, since its clock pin
# load would break the slew limit on a shared leaf. The copy goes up the tree while its input
# net has no room under the fanout limit.
set tree_clones 0
set fanout_limit $::env(CTS_CLUSTER_SIZE)
foreach inst [macros] {
  set wrapper [string range [$inst getName] 0 end-[string length .macro]]
  set gate [$block findInst $wrapper.u_capture_gate.u_cell]
  if {$gate eq "NULL"} {
    error "cts: no capture gate for [$inst getName]"
  }
  set net [[$gate findITerm CLK] getNet]
  if {![is_tree_buffer [$net getFirstOutput]]} {
    error "cts: the capture gate of [$inst getName] has no tree buffer"
  }
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  while {[llength [tree_loads $parent]] >= $fanout_limit} {
    set net $parent
    if {![is_tree_buffer [$net getFirstOutput]]} {
      error "cts: no tree net with room for [$inst getName]"
    }
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  [$inst findITerm A_CLK] connect $net
  clone_tree_buffer $net [list [$inst findITerm A_CLK]]
  puts "cts: [$inst getName] clocked by a copy of the driver of [$net getName]"
}

# Tree buffers that drive more than the fanout limit, which the tree builder leaves at the roots
# of small gated trees, hand their extra loads to a copy.
set split 1
while {$split} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer [$net getFirstOutput]]} {
      continue
    }
    set loads [tree_loads $net]
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    set loads [lsort -command {apply {{a b} {
      expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
    }}} $loads]
    set half [expr {[llength $loads] / 2}]
    clone_tree_buffer $net [lrange $loads $half end]
    set split 1
  }
}
puts "cts: $tree_clones tree buffer copies"
detailed_placement

# constraints on the built tree
# The SDC is read again with the tree in place, so clocks propagate and the port delays count from
# the mean arrival at the registers.
read_constraints $::env(SDC_FUNC) 1
estimate_parasitics -placement

# reports
write_timing $reports/cts_timing.txt "mode func, propagated clocks, placement parasitics, before repair"

write_stage 8_cts

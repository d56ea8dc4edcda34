# The two pockets between an edge bank and an inner one, from the south row's halo to the banks'
# upper ends, and the lane whose cells each holds.
proc lane_pockets {} {
  set halo [dbu $::env(MACRO_HALO)]
  set bank {}
  foreach k {0 1 2 3} {
    lappend bank [[find_macro u_mem_fac$k] getBBox]
  }
  set south [expr {[[[find_macro u_mem_cb1] getBBox] yMax] + $halo}]
  set top [[lindex $bank 0] yMax]
  set pockets [dict create]
  foreach {k left right} {0 0 1 3 2 3} {
    dict set pockets $k [list [expr {[[lindex $bank $left] xMax] + $halo}] $south \
      [expr {[[lindex $bank $right] xMin] - $halo}] $top]
  }
  return $pockets
}

proc lane_of {inst} {
  if {![[$inst getMaster] isBlock]
      && [regexp {^u_core\.(?:u_lanes\.g_lane\\?\[|g_fac\\?\[|u_mem_fac)([03])} [$inst getName] -> k]} {
    return $k
  }
  return ""
}

proc lane_buffer {inst} {
  return [expr {[lane_of $inst] eq "" && [regexp {^sg13g2_(?:buf|inv)_} [[$inst getMaster] getName]]}]
}

proc buffer_nets {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  return [list $in $out]
}

# the cell that drives a buffer's tree, or NULL for a port
proc lane_tree_root {inst} {
  while {[lane_buffer $inst]} {
    set net [lindex [buffer_nets $inst] 0]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set inst $next
  }
  return $inst
}

# the cells that a buffer reaches through further buffers, NULL for a port
proc lane_tree_loads {inst} {
  set net [lindex [buffer_nets $inst] 1]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  if {[llength [$net getBTerms]] > 0} {
    lappend loads NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[lane_buffer $load]} {
      lappend loads {*}[lane_tree_loads $load]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

proc lane_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# lane buffers
# The resizer's buffers join no fence, and the global placer puts the cells that it creates during
# timing-driven placement in its top-level region, which the fences exclude, so the buffers of a
# lane's own nets were pushed out of the pocket (run r24: 537 of lane 0's 1,116). A buffer whose
# tree starts and ends in one lane's cells and that stands outside the lane's pocket is moved to
# the nearest point 10 um inside the pocket's edge, so that legalization leaves it there, and then
# three times to the middle of its own nets' other pins. Putting each such buffer straight at the
# middle of its tree's driver and loads stretched chains of them instead (run h28: FAC3's port,
# pending to wdata, from +0.23 to -0.76 ns).
proc place_lane_buffers {} {
  set block [ord::get_db_block]
  set pockets [lane_pockets]
  set margin [dbu 10]
  set moved {}
  foreach inst [$block getInsts] {
    if {![lane_buffer $inst]} {
      continue
    }
    set root [lane_tree_root $inst]
    if {$root eq "NULL"} {
      continue
    }
    set k [lane_of $root]
    if {$k eq ""} {
      continue
    }
    set loads [lane_tree_loads $inst]
    if {[llength $loads] == 0} {
      continue
    }
    set own 1
    foreach load $loads {
      if {$load eq "NULL" || [lane_of $load] ne $k} {
        set own 0
        break
      }
    }
    lassign [dict get $pockets $k] left bottom right top
    set box [$inst getBBox]
    if {!$own || ([$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top)} {
      continue
    }
    lappend moved $inst [list [expr {$left + $margin}] [expr {$bottom + $margin}] \
      [expr {$right - $margin - [[$inst getMaster] getWidth]}] [expr {$top - $margin - [[$inst getMaster] getHeight]}]]
    lane_buffer_move $inst [$box xMin] [$box yMin] {*}[lindex $moved end]
  }

  for {set pass 0} {$pass < 3} {incr pass} {
    foreach {inst limits} $moved {
      set x 0
      set y 0
      set count 0
      foreach net [buffer_nets $inst] {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            lassign [lane_centre [$iterm getInst]] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
          }
        }
      }
      set master [$inst getMaster]
      lane_buffer_move $inst [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}] \
        {*}$limits
    }
  }

  set counts [dict create 0 0 3 0]
  foreach {inst limits} $moved {
    dict incr counts [lane_of [lane_tree_root $inst]]
  }
  puts "lane buffers: moved into the pockets, lane 0 [dict get $counts 0], lane 3 [dict get $counts 3]"
  return [expr {[llength $moved] / 2}]
}

proc lane_buffer_move {inst x y left bottom right top} {
  $inst setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
  $inst setPlacementStatus PLACED
}

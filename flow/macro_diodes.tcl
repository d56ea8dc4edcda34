# antenna diodes at the SRAMs
# The check_antennas and repair_antennas commands count a net's metal against its gates from the
# LEF's antenna values, and see neither the metal nor the gates inside an SRAM, nor where along the
# net a driver or diode joins it. In the GDS a gate is protected on a layer only by a driver or
# diode that the metal up to that layer joins to it. On r54's layout the kit's antenna deck, with
# that reading, found four SRAM address inputs (FAC2's A_ADDR[0], [5] and [7], RSP0's A_ADDR[4])
# at ratios of 222 to 254 against 200, on Metal3 and Metal4, while the flow's check passed.
# Every SRAM input pin therefore gets a diode beside it, and so does every gate that an SRAM output
# drives, whatever the flow's check reads, unless a standard-cell driver of the net stands there.
# A diode or driver counts as beside a pin when it is on the pin's net within MACRO_DIODE_REACH um
# of it. The diodes go in before global routing, and the ECO stages
# add one wherever a repair moved a pin off the net of its diode.

# Every pin that needs a diode beside it: {iterm x y}, with the place where its diode is wanted.
# An SRAM pin's diode is wanted just outside the SRAM's nearest edge, a gate's at its pin.
proc macro_diode_pins {} {
  set step [dbu 2]
  set pins {}
  foreach macro [macros] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x - [$box xMin] < $step} {
          set x [expr {[$box xMin] - $step}]
        } elseif {[$box xMax] - $x < $step} {
          set x [expr {[$box xMax] + $step}]
        } elseif {$y - [$box yMin] < $step} {
          set y [expr {[$box yMin] - $step}]
        } else {
          set y [expr {[$box yMax] + $step}]
        }
        lappend pins [list $iterm $x $y]
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master getName] eq $::env(ANTENNA_CELL)
              || [[$load getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          set pin [$load getBBox]
          lappend pins [list $load [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        }
      }
    }
  }
  return $pins
}

proc diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The distance in um from the pin to the nearest diode or standard-cell driver on its net, or -1
# if the net has neither. A driver's diffusion protects the gates as a diode does, from the metal
# that joins it: so the deck reads it, and so a tie cell beside a row of tied SRAM inputs serves
# them. Placing a diode for every one of the 3,832 pins instead filled the rows in front of the
# SRAMs, so that 8 diodes of r55's grt stage stood 40 to 46 um off their pins after four rounds.
proc macro_diode_distance {iterm} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getName] ne $::env(ANTENNA_CELL) && ([$master isBlock] || ![$other isOutputSignal])} {
      continue
    }
    lassign [diode_center $inst] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Pins with no diode beside them: {iterm x y distance}.
proc macro_diode_misses {} {
  set misses {}
  foreach entry [macro_diode_pins] {
    set distance [macro_diode_distance [lindex $entry 0]]
    if {$distance < 0 || $distance > $::env(MACRO_DIODE_REACH)} {
      lappend misses [concat $entry [list $distance]]
    }
  }
  return $misses
}

# A diode for each pin without one, left unplaced at its wanted place; the caller legalizes them.
# A free diode within reach is moved to the pin's net instead, and listed in ::macro_diodes_rewired.
# Pins of one net share a new diode within half the reach of its place, which leaves the other half
# for the legalization: the tied inputs (bit masks, the BIST inputs, A_DLY) stand in rows along an
# SRAM's edge on shared tie nets, and a diode for each of the 3,832 pins moved some up to 32 um in a
# trial on r55's scan stage placement. Returns the new cells.
proc add_macro_diodes {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set share [dbu [expr {$::env(MACRO_DIODE_REACH) / 2.0}]]
  set reach [dbu $::env(MACRO_DIODE_REACH)]
  set placed [dict create]
  set added {}
  set n 0
  # A diode of this file whose net no longer has a pin that needs one is free, as when a hold
  # buffer comes in between a driver and an SRAM input and the diode stays on the driver's side.
  set needed [dict create]
  foreach entry [macro_diode_pins] {
    dict set needed [[lindex $entry 0] getNet] 1
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master && [string match macro_diode_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || ![dict exists $needed $net]} {
        lappend free $inst
      }
    }
  }
  set ::macro_diodes_rewired {}
  foreach miss [macro_diode_misses] {
    lassign $miss iterm x y
    set net [$iterm getNet]
    # a free diode within reach of the pin moves to the pin's net, where it stands
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reused ""
    foreach inst $free {
      lassign [diode_center $inst] dx dy
      if {abs($dx - $px) + abs($dy - $py) <= $reach} {
        set reused $inst
        break
      }
    }
    if {$reused ne ""} {
      set free [lsearch -all -inline -not -exact $free $reused]
      [$reused findITerm A] disconnect
      [$reused findITerm A] connect $net
      lappend ::macro_diodes_rewired $reused
      continue
    }
    set shared 0
    if {[dict exists $placed [$net getName]]} {
      foreach {px py} [dict get $placed [$net getName]] {
        if {abs($px - $x) + abs($py - $y) <= $share} {
          set shared 1
          break
        }
      }
    }
    if {$shared} {
      continue
    }
    dict lappend placed [$net getName] $x $y
    while {[$block findInst "macro_diode_${tag}_$n"] ne "NULL"} {
      incr n
    }
    set inst [odb::dbInst_create $block $master "macro_diode_${tag}_$n"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend added $inst
  }
  global_connect
  return $added
}

# Diodes added and legalized, with every other cell held, until each pin has one within reach or
# a round adds none. Where the rows near a pin are full, the first two rounds' diodes land out of
# reach (r55's grt stage: 8 of 3,832 pins at 40 to 46 um after three such rounds), so from the third
# round on the placed cells within MACRO_DIODE_REACH / 2 of each new diode's place may move as well.
# Returns the new cells.
proc place_macro_diodes {tag} {
  set all {}
  set window [dbu [expr {$::env(MACRO_DIODE_REACH) / 2.0}]]
  for {set round 1} {$round <= 4} {incr round} {
    set new [add_macro_diodes $tag]
    if {[llength $new] == 0} {
      break
    }
    set movable $new
    if {$round >= 3} {
      set boxes {}
      foreach inst $new {
        lassign [diode_center $inst] x y
        lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [diode_center $inst] x y
        foreach box $boxes {
          lassign $box xl yl xh yh
          if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            lappend movable $inst
            break
          }
        }
      }
    }
    legalize [lsort -unique $movable]
    puts "$tag: round $round placed [llength $new] diodes at the SRAMs, [expr {[llength [lsort -unique $movable]] - [llength $new]}] other cells free to move"
    set all [concat $all $new]
  }
  return $all
}

# Only the given cells are legalized: every other placed cell is LOCKED for the detailed placement
# and PLACED again after it.
proc legalize {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The stage stops on a pin without a diode beside it.
proc check_macro_diodes {stage} {
  set pins [macro_diode_pins]
  set misses [macro_diode_misses]
  set farthest 0
  foreach entry $pins {
    set farthest [expr {max($farthest, [macro_diode_distance [lindex $entry 0]])}]
  }
  if {[llength $misses] > 0} {
    set names {}
    foreach miss [lrange $misses 0 9] {
      set iterm [lindex $miss 0]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([format %.1f [lindex $miss 3]] um)"
    }
    error "$stage: [llength $misses] of [llength $pins] SRAM inputs and SRAM-driven gates have no diode within $::env(MACRO_DIODE_REACH) um: [join $names {, }]"
  }
  puts "$stage: all [llength $pins] SRAM inputs and SRAM-driven gates have a diode within [format %.1f $farthest] um"
}

# port registers
# A register that drives an output port, or takes an input port alone, through buffers only, is
# moved with those buffers to just inside its pin once global placement is done. The placer had
# left the burst-buffer address registers 786 to 940 um from their pins (r45), so the neighbour,
# which decodes that address straight into its SRAM, saw up to 228 fF of wire inside the block. The
# long wire moves to the register's own inputs and loads, which have the whole cycle.
proc buffer_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the register behind a port and the buffers between them, nearest the pin first, or nothing
proc port_register {bterm} {
  set net [$bterm getNet]
  set chain {}
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return {}
      }
      set inst [$driver getInst]
    } else {
      set loads [net_loads $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
        return {}
      }
      set inst [[lindex $loads 0] getInst]
    }
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $chain]
    }
    if {![buffer_cell $inst]} {
      return {}
    }
    lappend chain $inst
    set next [signal_pins $inst [expr {[$bterm getIoType] eq "OUTPUT" ? "input" : "output"}]]
    if {[llength $next] != 1} {
      return {}
    }
    set net [[lindex $next 0] getNet]
  }
  return {}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the point that lies the given distance inside the core from the middle of a pin
proc inside_pin {bterm distance} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sides [list \
    [expr {$x - [$core xMin]}] [list [expr {[$core xMin] + $step}] $y] \
    [expr {[$core xMax] - $x}] [list [expr {[$core xMax] - $step}] $y] \
    [expr {$y - [$core yMin]}] [list $x [expr {[$core yMin] + $step}]] \
    [expr {[$core yMax] - $y}] [list $x [expr {[$core yMax] - $step}]]]
  set best ""
  foreach {gap point} $sides {
    if {$best eq "" || $gap < $best} {
      set best $gap
      set target $point
    }
  }
  return $target
}

proc pin_distance {bterm inst} {
  set box [$bterm getBBox]
  lassign [inst_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
}

proc place_port_registers {reach report} {
  set channel [open $report w]
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    if {[regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} continue
    set found [port_register $bterm]
    if {$found eq ""} continue
    lassign $found register chain
    set before [pin_distance $bterm $register]
    if {$before > $reach} {
      set step 4.0
      foreach inst [concat $chain [list $register]] {
        lassign [inside_pin $bterm $step] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        set step [expr {$step + 6.0}]
      }
      incr moved
    }
    puts $channel [format "%s %s %.1f %.1f" [$bterm getName] [$register getName] $before [pin_distance $bterm $register]]
  }
  close $channel
  puts "gplace: $moved port registers moved to their pins (over $reach um away)"
}

# The extraction rewrites the routed wires, which a later detailed route then misreads (DRT-1010),
# so each net's wire is copied before it and put back after.
# adjust_rc multiplies by the ratio of its factor to the one given before, and that last factor
# carries into the next extraction of the session: with factor over scale as in the final stage,
# the fast corner came out at 0.786 of nominal and a second extraction's slow corner at 1.43 (run
# r30). Each corner takes its own factor, and the factor returns to 1.
proc extract_scaled {prefix} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  set block [ord::get_db_block]
  # Placement estimates first, from the fitted layer RC of each corner, so that a net that the
  # repairs add or change after this gets an estimate of its wire; the extraction read after it
  # replaces the estimate of every routed net (r38's database read -0.822 ns either way). Without
  # it the repairs sized their new nets on wire-load models (EST-0027): r38's ECO buffered the
  # synchronized reset with a sg13g2_buf_1 that drove 534.5 fF after routing, which failed
  # recovery by 1.024 ns at sign-off. On the same database, with the estimate, repair_design put
  # sg13g2_buf_8 and sg13g2_buf_2 cells on four and three of those nets and resized three drivers.
  estimate_parasitics -placement
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend routed $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  foreach corner {slow fast} factor [list $::env(EXTRACTION_SLOW_CAP_SCALE) $::env(EXTRACTION_FAST_CAP_SCALE)] {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  foreach {net copy} $routed {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
}

# Every routed wire as its whole encoding, so that a change of any segment or via shows.
# The loop runs over the encoding's entries (length), not its shapes (count), which are fewer.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set key {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend key [$wire getOpcode $i] [$wire getData $i]
  }
  return $key
}

# A net's wire as a list of its decoded steps (paths, points, vias, rectangles, pins), without the
# wire type, from which set_wire_type writes it again.
proc wire_steps {net} {
  set steps {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $steps
  }
  # This odb's Tcl interface cannot return a rectangle step's offsets, so they are read from the
  # encoding itself (opcode 14, then three operands).
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend steps [list path [$decoder getLayer]] }
      1 { lappend steps [list junction [$decoder getJunctionValue]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list via [$decoder getVia] [$decoder getJunctionId]] }
      7 { lappend steps [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
      8 {
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      default { error "eco: step $op in the wire of [$net getName] is not handled" }
    }
  }
  return $steps
}

# The net's wire encoded again from its steps, every path of the given type. The detailed router
# neither rips up nor rewrites a net whose wire is FIXED.
proc set_wire_type {net type} {
  set steps [wire_steps $net]
  if {[llength $steps] > 0} {
    encode_wire $net $steps $type
  }
}

proc encode_wire {net steps type} {
  set wire [odb::dbWire_create [ord::get_db_block]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path { $encoder newPath [lindex $values 0] $type }
      junction { $encoder newPath [dict get $junctions [lindex $values 0]] $type }
      short { $encoder newPathShort [dict get $junctions [lindex $values 0]] [lindex $values 1] $type }
      virtual { $encoder newPathVirtualWire [dict get $junctions [lindex $values 0]] [lindex $values 1] $type }
      point { dict set junctions [lindex $values 2] [$encoder addPoint {*}[lrange $values 0 1]] }
      point_ext { dict set junctions [lindex $values 3] [$encoder addPoint {*}[lrange $values 0 2]] }
      via { dict set junctions [lindex $values 1] [$encoder addVia [lindex $values 0]] }
      tech_via { dict set junctions [lindex $values 1] [$encoder addTechVia [lindex $values 0]] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [lindex $values 0] }
      bterm { $encoder addBTerm [lindex $values 0] }
    }
  }
  $encoder end
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
}

# A wire's geometry and pins from its decoded steps, with each junction named by the step that made
# it rather than by its place in the encoding, so that a wire written again in another encoding
# (set_wire_type) keeps its key and a moved segment or via does not.
proc wire_geometry {net} {
  set ordinal [dict create]
  set key {}
  set index 0
  foreach step [wire_steps $net] {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      point { dict set ordinal [lindex $values 2] $index; lappend key [list point {*}[lrange $values 0 1]] }
      point_ext { dict set ordinal [lindex $values 3] $index; lappend key [list point_ext {*}[lrange $values 0 2]] }
      via - tech_via { dict set ordinal [lindex $values 1] $index; lappend key [list [lindex $step 0] [[lindex $values 0] getName]] }
      junction { lappend key [list junction [dict get $ordinal [lindex $values 0]]] }
      short - virtual { lappend key [list [lindex $step 0] [dict get $ordinal [lindex $values 0]] [[lindex $values 1] getName]] }
      path { lappend key [list path [[lindex $values 0] getName]] }
      iterm { lappend key [list iterm [[[lindex $values 0] getInst] getName] [[[lindex $values 0] getMTerm] getName]] }
      bterm { lappend key [list bterm [[lindex $values 0] getName]] }
      default { lappend key $step }
    }
    incr index
  }
  return $key
}

# Clock nets are compared by geometry, since they are written again after their FIXED routes, and
# every other net by its encoding, which is faster to read.
proc route_key {net} {
  if {[clock_net $net]} {
    return [wire_geometry $net]
  }
  return [wire_key $net]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The pins of every signal net, so that a net whose pins a repair changed (a new buffer, a removed
# one, a swapped or cloned pin) is found by comparison, not only through the cells that changed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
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

# A later detailed route in the session keeps the pin access of the first and works it out only
# for cells added since, unless some cell other than a filler has none yet, when the whole block
# is done again (14 to 20 minutes at 4 threads, run r29).
# A route on a routed block can stop with DRT-1231 (a pin without an access point) on a net that
# the ECO did not touch, or with DRT-0206 when a kept net that the router ripped up in a late
# iteration ends with a pin unconnected (run r35b). The named pin's cell or the named nets then lose
# their wires, and the route runs again, up to ECO_ROUTE_RETRIES times.
set ::eco_routes 0
proc detailed_route_eco {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set access {}
    if {$::eco_routes > 0} {
      set unreached 0
      foreach inst [$block getInsts] {
        if {[$inst getPinAccessIdx] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
          incr unreached
        }
      }
      puts "eco: detailed route [expr {$::eco_routes + 1}], $unreached cells without pin access"
      if {$unreached == 0} {
        set access -no_pin_access
      }
    }
    # The router prints the nets of DRT-0206 to standard output outside its logger, which tee does
    # not see, so the stage's own log is read from where this route began.
    set log $::env(BUILD_DIR)/reports/eco_route_log.txt
    set output ""
    catch {set output [file readlink /proc/[pid]/fd/1]}
    set offset [expr {$output ne "" && [file isfile $output] ? [file size $output] : 0}]
    set failed [catch {
      tee -file $log [list detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 {*}$access]
    } message]
    incr ::eco_routes
    if {!$failed} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$output ne "" && [file isfile $output]} {
      set channel [open $output]
      seek $channel $offset
      append text [read $channel]
      close $channel
    }
    # names are taken from the captures, since reading a log line as a list would drop the
    # backslashes of escaped brackets (u_core.u_sequencer.column\[1\])
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set breaks {}
    foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
      lappend breaks $name
    }
    set pins [lsort -unique $pins]
    set breaks [lsort -unique $breaks]
    set named [expr {($message eq "DRT-1231" && [llength $pins] > 0) || ($message eq "DRT-0206" && [llength $breaks] > 0)}]
    if {!$named || $attempt >= $::env(ECO_ROUTE_RETRIES)} {
      error "eco: detailed route failed ($message) after $attempt retries"
    }
    set cleared 0
    foreach name $breaks {
      set net [$block findNet $name]
      if {$net eq "NULL" || [clock_net $net]} {
        error "eco: DRT-0206 on $name, which is a clock net or none"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      puts "eco: DRT-0206 on [$net getName]"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set nets {}
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          lappend nets [$iterm getNet]
        }
      } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
        lappend nets [$bterm getNet]
      } else {
        error "eco: DRT-1231 names $pin, which is neither a cell pin nor a port"
      }
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          if {[clock_net $net]} {
            error "eco: DRT-1231 on $pin, whose net [$net getName] is a clock net"
          }
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco: DRT-1231 on $pin"
    }
    puts "eco: detailed route retried with $cleared more nets unrouted"
  }
}

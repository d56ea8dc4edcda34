# legalize, and the diodes at the SRAMs
source flow/macro_diodes.tcl

# The extraction rewrites the routed wires, which a later detailed route then misreads (DRT-1010),
# so each net's wire is copied before it and put back after.
proc extract_scaled {prefix} {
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
  extract_corners $prefix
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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

# Every signal net's wire key, and the names of the routed clock nets.
# clock nets that a stage routes again instead of holding
set ::clock_nets_free {}

proc routed_wires {} {
  set wires [dict create]
  set clocks {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [route_key $net]
      if {[clock_net $net] && [$net getWire] ne "NULL"} {
        lappend clocks [$net getName]
      }
    }
  }
  return [list $wires $clocks]
}

# The signal nets whose wire differs from its key, and the clock nets among them.
proc rerouted_nets {wires_before} {
  set rerouted {}
  set clocks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [route_key $net]} {
      lappend rerouted $name
      if {[clock_net $net]} {
        lappend clocks $name
      }
    }
  }
  return [list $rerouted $clocks]
}

proc start_global_route {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(GROUTE_TOP_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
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

# The new cells' pins must not lie under a clock wire on Metal1 or Metal2, which the router may
# not move: on r43's base the compare's cells eco_equal_n_2_0, eco_greater_1_1 and eco_greater_n_2_1
# were legalized with pins under a Metal2 stub of clk_jd_leaf_1579_out, which the scratch route
# could not clear (run r44c) and which the sign-off found shorted in r43's first ECO revision. A cell with
# such a pin is legalized again away from a placement blockage over that wire piece, up to eight
# times, and the blockages are removed after. The base's hold buffers need more rounds than the
# compare's cells: in r50, 85 of its 90 new cells had such a pin, and 13, 3 and 1 still had one after
# the first three rounds.
proc clock_low_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $::clock_nets {
    set wire [[$block findNet $name] getWire]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[lindex $shape 1] getBottomLayer]
        set box [lrange $shape 4 7]
      } else {
        set layer [lindex $shape 1]
        set box [lrange $shape 2 5]
      }
      if {[$layer getName] in {Metal1 Metal2}} {
        lappend boxes $box
      }
    }
    foreach patch [rect_boxes $wire] {
      lassign $patch layer xl yl xh yh
      if {[$layer getName] in {Metal1 Metal2}} {
        lappend boxes [list $xl $yl $xh $yh]
      }
    }
  }
  return $boxes
}

proc pins_under_clock {insts boxes} {
  set margin 200
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      set xl [expr {[$pin xMin] - $margin}]
      set xh [expr {[$pin xMax] + $margin}]
      foreach box $boxes {
        lassign $box bxl byl bxh byh
        if {$bxl < $xh && $bxh > $xl && $byl < [$pin yMax] && $byh > [$pin yMin]} {
          lappend found [list $inst $box]
        }
      }
    }
  }
  return $found
}

# The new cells also keep a site free on each side, since the compare's 50 cells stand among the
# ranker's registers, where the route is dense (r44d's route left Metal2 shorts between old nets
# beside them).
proc legalize_clear {movable} {
  set block [ord::get_db_block]
  set boxes [clock_low_boxes]
  set names {}
  foreach inst $movable {
    lappend names [$inst getName]
  }
  set_placement_padding -instances $names -left 1 -right 1
  legalize $movable
  set blockages {}
  for {set round 0} {1} {incr round} {
    set conflicts [pins_under_clock $movable $boxes]
    if {[llength $conflicts] == 0} {
      break
    }
    if {$round >= 8} {
      error "eco: [llength $conflicts] pins of new cells still lie under clock wires, first [[lindex $conflicts 0 0] getName]"
    }
    set moved [dict create]
    foreach conflict $conflicts {
      lassign $conflict inst box
      lassign $box xl yl xh yh
      lappend blockages [odb::dbBlockage_create $block [expr {$xl - 300}] $yl [expr {$xh + 300}] $yh]
      dict set moved [$inst getName] $inst
    }
    puts "eco: [dict size $moved] new cells with pins under clock wires, legalized again ([dict keys $moved])"
    legalize [dict values $moved]
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set_placement_padding -instances $names -left 0 -right 0
}

# Nets that a route must redo lose their wires and are routed in a session of their own, in which
# every clock net is held as special wiring (flow/eco_scratch_route.tcl). In this session the
# detailed router neither saw a FIXED clock wire as an obstacle nor kept from rerouting it: r42b's
# and r43's routes here reported no violation, and the sign-off's routing and lvs checks then found
# Metal2 shorts between held clock wires and the new nets. The global route of this session gives
# the changed nets' guides. The wires of the changed nets, and of the other signal nets that the
# router moved beside them, replace theirs here.
set ::scratch_routes 0
proc route_in_scratch {touched stage} {
  global build reports
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  incr ::scratch_routes
  set prefix $build/eco_scratch_$::scratch_routes
  set names {}
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      error "eco: net $name, to be routed in the scratch session, still has a wire"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names $name
    }
  }
  set channel [open $prefix.nets w]
  puts $channel [join $names \n]
  close $channel
  set held_names {}
  foreach name $::clock_nets {
    if {$name ni $::clock_nets_free} {
      lappend held_names $name
    }
  }
  set channel [open $prefix.held w]
  puts $channel [join $held_names \n]
  close $channel
  # Every signal net but the held ones keeps its guides from the session's global route, so that the
  # router can move the nets beside the changed ones within their own guides. With the changed
  # nets' guides alone (run r44d), it moved 470 neighbours outside any guide, took 64 iterations
  # and 22 minutes and still ended at 5 violations on r43's base.
  write_guides $prefix.all.guide
  set held [dict create]
  foreach name $held_names {
    dict set held $name 1
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $prefix.all.guide]
  set out [open $prefix.guide w]
  set keep 0
  set depth 0
  set guided 0
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    if {$depth == 0 && $text ne "(" && $text ne ""} {
      set keep [expr {![dict exists $held $text]}]
      incr guided [dict exists $wanted $text]
    } elseif {$text eq "("} {
      incr depth
    } elseif {$text eq ")"} {
      incr depth -1
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $prefix.all.guide
  if {$guided != [llength $names]} {
    error "eco: the global route gave guides to $guided of [llength $names] changed nets"
  }
  write_def $prefix.def
  set ::env(SCRATCH_DEF) $prefix.def
  set ::env(SCRATCH_NETS) $prefix.nets
  set ::env(SCRATCH_HELD) $prefix.held
  set ::env(SCRATCH_GUIDES) $prefix.guide
  set ::env(SCRATCH_WIRES) $prefix.wires
  set ::env(SCRATCH_DRC) $reports/${stage}_scratch_${::scratch_routes}_drc.rpt
  file delete $prefix.wires
  puts "eco: scratch route $::scratch_routes of [llength $names] nets"
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/eco_scratch_route.tcl \
                > $prefix.log 2>@1} message]} {
    error "eco: the scratch route failed ($message), see $prefix.log"
  }
  # the new wires, encoded again on this database from their steps
  set channel [open $prefix.wires]
  set changed 0
  set moved 0
  while {[gets $channel line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || ([clock_net $net] && $name ni $::clock_nets_free)} {
      error "eco: the scratch route returned net $name, which is no signal net here"
    }
    if {[dict exists $touched $name]} {
      incr changed
    } else {
      incr moved
    }
    if {[$net getWire] ne "NULL" && [dict exists $touched $name]} {
      error "eco: net $name, routed in the scratch session, has a wire here"
    }
    set resolved {}
    foreach step $steps {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        path { lappend resolved [list path [find_layer $tech [lindex $values 0]]] }
        short - virtual { lappend resolved [list [lindex $step 0] [lindex $values 0] [find_layer $tech [lindex $values 1]]] }
        junction - point - point_ext - rect { lappend resolved $step }
        via {
          set via [$block findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "eco: the scratch route used block via [lindex $values 0], which this database lacks"
          }
          lappend resolved [list via $via [lindex $values 1]]
        }
        tech_via {
          set via [$tech findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "eco: no tech via [lindex $values 0]"
          }
          lappend resolved [list tech_via $via [lindex $values 1]]
        }
        iterm {
          set inst [$block findInst [lindex $values 0]]
          set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $values 1]]}]
          if {$iterm eq "NULL"} {
            error "eco: no pin [join $values /] for the wire of $name"
          }
          lappend resolved [list iterm $iterm]
        }
        bterm {
          set bterm [$block findBTerm [lindex $values 0]]
          if {$bterm eq "NULL"} {
            error "eco: no port [lindex $values 0] for the wire of $name"
          }
          lappend resolved [list bterm $bterm]
        }
        default { error "eco: step [lindex $step 0] of the wire of $name is not handled" }
      }
    }
    encode_wire $net $resolved ROUTED
  }
  close $channel
  if {$changed != [llength $names]} {
    error "eco: the scratch route returned $changed of [llength $names] changed nets"
  }
  file delete $prefix.def
  puts "eco: scratch route $::scratch_routes, wires spliced for $changed changed nets and $moved nets routed again beside them"
}

proc find_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco: no layer $name"
  }
  return $layer
}

# The signal nets of every cell that the given dict does not name, none of which may be a clock net.
proc new_cell_nets {known {clocks_allowed {}}} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          if {[clock_net $net] && [$net getName] ni $clocks_allowed} {
            error "eco: new cell [$inst getName] is on clock net [$net getName]"
          }
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc end_global_route {stage} {
  global reports
  set congestion {}
  if {$::env(ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware \
    -critical_nets_percentage 10 {*}$congestion -congestion_report_file $reports/${stage}_congestion.rpt
}

# The touched nets lose what is left of their wires and are routed in the scratch session, after a
# global route that gave them guides.
proc route_touched {touched stage} {
  set block [ord::get_db_block]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  route_in_scratch $touched $stage
  # Diodes that the antenna repair adds join nets whose wires then no longer reach every pin: those
  # nets are routed again in the scratch session on guides from an incremental global route.
  for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    remove_fillers
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] 1
    }
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    set diode_nets [new_cell_nets $cells $::clock_nets_free]
    puts "eco: antenna round [expr {$round + 1}], diodes on [dict size $diode_nets] nets"
    end_global_route $stage
    dict for {name net} $diode_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {[dict size $diode_nets] > 0} {
      route_in_scratch $diode_nets $stage
    }
  }
}

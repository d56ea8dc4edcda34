source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_patches.tcl

# base revision's routed database
define_corners slow fast
read_db $::env(ECO_BASE_DIR)/final.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source flow/layer_rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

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
    set source [driver $net]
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
    set output [[driver_of [$iterm getInst]] getNet]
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
set keep_driver [[driver $keep_net] getInst]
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
set wires_before [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [route_key $net]
    if {[clock_net $net] && [$net getWire] ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GROUTE_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(GROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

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
  return [center [[driver $net] getInst]]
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

# The new cells' pins must not lie under a clock wire on Metal1 or Metal2, which the router may
# not move: on r43's base the compare's cells eco_equal_n_2_0, eco_greater_1_1 and eco_greater_n_2_1
# were legalized with pins under a Metal2 stub of clk_jd_leaf_1579_out, which the scratch route
# could not clear (run r44c) and which the sign-off found shorted in r43's first ECO revision. A cell with
# such a pin is legalized again away from a placement blockage over that wire piece, up to three
# times, and the blockages are removed after.
proc clock_low_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  set shape [odb::dbWirePathShape]
  set path [odb::dbWirePath]
  foreach name $::clock_nets {
    set wire [[$block findNet $name] getWire]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set low [[$via getBottomLayer] getName]
          if {$low ni {Metal1 Metal2}} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    if {$round >= 3} {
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

# Nets that a route must redo lose their wires and are routed in a session of their own, in which
# every clock net is held as special wiring (flow/eco_scratch_route.tcl). In this session the
# detailed router neither saw a FIXED clock wire as an obstacle nor kept from rerouting it: r42b's
# and r43's routes here reported no violation, and the sign-off's routing and lvs checks then found
# Metal2 shorts between held clock wires and the new nets. The global route of this session gives
# the changed nets' guides. The wires of the changed nets, and of the other signal nets that the
# router moved beside them, replace theirs here.
set ::scratch_routes 0
proc route_in_scratch {touched} {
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
  set channel [open $prefix.held w]
  puts $channel [join $::clock_nets \n]
  close $channel
  # Every signal net but the held ones keeps its guides from the session's global route, so that the
  # router can move the nets beside the changed ones within their own guides. With the changed
  # nets' guides alone (run r44d), it moved 470 neighbours outside any guide, took 64 iterations
  # and 22 minutes and still ended at 5 violations on r43's base.
  write_guides $prefix.all.guide
  set held [dict create]
  foreach name $::clock_nets {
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
  set ::env(SCRATCH_DRC) $reports/eco_functional_scratch_${::scratch_routes}_drc.rpt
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
    if {$net eq "NULL" || [$net isSpecial] || [clock_net $net]} {
      error "eco: the scratch route returned net $name, which is no signal net here"
    }
    if {[dict exists $touched $name]} {
      incr changed
    } else {
      incr moved
    }
    if {[$net getWire] ne "NULL"} {
      if {[dict exists $touched $name]} {
        error "eco: net $name, routed in the scratch session, has a wire here"
      }
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $block]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach step $steps {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        path { $encoder newPath [find_layer $tech [lindex $values 0]] ROUTED }
        junction { $encoder newPath [dict get $junctions [lindex $values 0]] ROUTED }
        short { $encoder newPathShort [dict get $junctions [lindex $values 0]] [find_layer $tech [lindex $values 1]] ROUTED }
        virtual { $encoder newPathVirtualWire [dict get $junctions [lindex $values 0]] [find_layer $tech [lindex $values 1]] ROUTED }
        point { dict set junctions [lindex $values 2] [$encoder addPoint {*}[lrange $values 0 1]] }
        point_ext { dict set junctions [lindex $values 3] [$encoder addPoint {*}[lrange $values 0 2]] }
        via {
          set via [$block findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "eco: the scratch route used block via [lindex $values 0], which this database lacks"
          }
          dict set junctions [lindex $values 1] [$encoder addVia $via]
        }
        tech_via {
          set via [$tech findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "eco: no tech via [lindex $values 0]"
          }
          dict set junctions [lindex $values 1] [$encoder addTechVia $via]
        }
        rect { $encoder addRect {*}$values }
        iterm {
          set inst [$block findInst [lindex $values 0]]
          set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $values 1]]}]
          if {$iterm eq "NULL"} {
            error "eco: no pin [join $values /] for the wire of $name"
          }
          $encoder addITerm $iterm
        }
        bterm {
          set bterm [$block findBTerm [lindex $values 0]]
          if {$bterm eq "NULL"} {
            error "eco: no port [lindex $values 0] for the wire of $name"
          }
          $encoder addBTerm $bterm
        }
        default { error "eco: step [lindex $step 0] of the wire of $name is not handled" }
      }
    }
    $encoder end
    $wire attach $net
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

proc route_touched {touched} {
  global reports
  set block [ord::get_db_block]
  set congestion {}
  if {$::env(ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware \
    -critical_nets_percentage 10 {*}$congestion -congestion_report_file $reports/eco_functional_congestion.rpt
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  route_in_scratch $touched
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
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            if {[clock_net $net]} {
              error "eco: antenna repair put a diode on clock net [$net getName]"
            }
            dict set diode_nets [$net getName] $net
          }
        }
      }
    }
    puts "eco: antenna round [expr {$round + 1}], diodes on [dict size $diode_nets] nets"
    global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -resistance_aware \
      -critical_nets_percentage 10 {*}$congestion -congestion_report_file $reports/eco_functional_congestion.rpt
    dict for {name net} $diode_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {[dict size $diode_nets] > 0} {
      route_in_scratch $diode_nets
    }
  }
}

set compare_nets [dict size $touched]
puts "eco: $compare_nets nets touched"
route_touched $touched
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
  route_touched $touched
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
set rerouted 0
set clock_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set key [route_key $net]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $key} {
    incr rerouted
    if {[clock_net $net]} {
      lappend clock_changed $name
    }
  }
}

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
puts $report "nets_rerouted $rerouted"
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
puts "eco: $added cells added ([llength $added_cells] in the compare), [llength $used] spares rewired, $resized resized, $moved moved, $removed removed, $rerouted nets rerouted, [llength $clock_changed] of [llength $clock_nets] clock nets changed"

# A clock net whose wire changed fails the stage; its database is kept under another name to be read.
if {[llength $clock_changed] > 0} {
  write_db $build/12_eco_rejected.odb
  error "eco: [llength $clock_changed] clock nets changed, [lrange $clock_changed 0 9]"
}
write_stage 12_eco

# A wire's rectangle patches, as layer and box. odb's path iterator leaves them out, and
# without them r44e's route put power_mantissa_a[15] 0.18 um from a Metal2 patch of
# clk_jd_leaf_1587_out, which the sign-off's drc (M2.b) and routing checks found. A patch's offsets
# count from the point before it, on the layer where the decoder stands.
proc rect_boxes {wire} {
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
    }
  }
  set boxes {}
  if {[llength $offsets] == 0} {
    return $boxes
  }
  set points [dict create]
  set x ""
  set y ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op {
      1 - 2 - 3 { lassign [dict get $points [$decoder getJunctionValue]] x y }
      4 {
        lassign [$decoder getPoint] x y
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      6 - 7 { dict set points [$decoder getJunctionId] [list $x $y] }
      8 {
        lassign [lindex $offsets 0] x1 y1 x2 y2
        set offsets [lrange $offsets 1 end]
        lappend boxes [list [$decoder getLayer] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
      }
    }
  }
  if {[llength $offsets] > 0} {
    error "scratch: [llength $offsets] rectangle patches of [[$wire getNet] getName] were not decoded"
  }
  return $boxes
}

# A wire's segments and vias from odb's path iterator, as {segment layer xl yl xh yh} with the
# segment's extensions and width included, or {via via x y xl yl xh yh} with its place and box.
proc wire_shapes {wire} {
  set shapes {}
  set shape [odb::dbWirePathShape]
  set path [odb::dbWirePath]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        if {$via eq "NULL"} {
          error "eco: a via of [[$wire getNet] getName] has neither a tech nor a block via"
        }
        lappend shapes [list via $via [$point getX] [$point getY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list segment [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

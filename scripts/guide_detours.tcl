# Per-net dump of a global route for scripts/guide_counts.py: name, type, pins, guide length, half
# perimeter of the pins, the pins' box and the guides' box (um).
# Run as: DETOUR_ODB=DATABASE.odb DETOUR_OUT=FILE openroad -no_init -exit scripts/guide_detours.tcl
read_db $::env(DETOUR_ODB)
set block [ord::get_db_block]
set out [open $::env(DETOUR_OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sigtype [$net getSigType]
  if {$sigtype ne "SIGNAL" && $sigtype ne "CLOCK"} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set len 0
  set gx0 1e12; set gy0 1e12; set gx1 -1e12; set gy1 -1e12
  foreach g $guides {
    set b [$g getBox]
    if {[$b xMin]<$gx0} {set gx0 [$b xMin]}; if {[$b yMin]<$gy0} {set gy0 [$b yMin]}
    if {[$b xMax]>$gx1} {set gx1 [$b xMax]}; if {[$b yMax]>$gy1} {set gy1 [$b yMax]}
    set w [expr {[$b xMax]-[$b xMin]}]; set h [expr {[$b yMax]-[$b yMin]}]
    incr len [expr {$w > $h ? $w : $h}]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12; set n 0
  foreach it [$net getITerms] {
    set b [$it getBBox]
    set cx [expr {([$b xMin]+[$b xMax])/2}]; set cy [expr {([$b yMin]+[$b yMax])/2}]
    if {$cx<$x0} {set x0 $cx}; if {$cx>$x1} {set x1 $cx}; if {$cy<$y0} {set y0 $cy}; if {$cy>$y1} {set y1 $cy}; incr n
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    set cx [expr {([$b xMin]+[$b xMax])/2}]; set cy [expr {([$b yMin]+[$b yMax])/2}]
    if {$cx<$x0} {set x0 $cx}; if {$cx>$x1} {set x1 $cx}; if {$cy<$y0} {set y0 $cy}; if {$cy>$y1} {set y1 $cy}; incr n
  }
  if {$n < 2} continue
  puts $out "[$net getName] $sigtype $n [expr {$len/1000.0}] [expr {($x1-$x0+$y1-$y0)/1000.0}] [expr {$x0/1000.0}] [expr {$y0/1000.0}] [expr {$x1/1000.0}] [expr {$y1/1000.0}] [expr {$gx0/1000.0}] [expr {$gy0/1000.0}] [expr {$gx1/1000.0}] [expr {$gy1/1000.0}]"
}
close $out

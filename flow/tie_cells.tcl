# shared tie cells
# repair_tie_fanout gives every constant pin a tie cell of its own, and those made up 14,611 cells
# and 5.5% of r45's cell area, most of them holding the reset pins of flops without a reset. After
# global placement the ties of one kind within a bin of the given size are merged, up to the
# kit's fanout limit a cell, into the first of them, which keeps each tie net
# inside its bin.
proc share_ties {bin fanout} {
  set block [ord::get_db_block]
  set step [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
    set output [lindex [signal_pins $inst output] 0]
    if {$output eq ""} continue
    set box [$inst getBBox]
    set key [list $master [expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]]
    dict lappend groups $key $inst
  }
  set removed 0
  dict for {key ties} $groups {
    while {[llength $ties] > 0} {
      set kept [lindex $ties 0]
      set kept_net [[lindex [signal_pins $kept output] 0] getNet]
      set loads [llength [net_loads $kept_net]]
      set rest {}
      foreach tie [lrange $ties 1 end] {
        set net [[lindex [signal_pins $tie output] 0] getNet]
        set moving [net_loads $net]
        if {$loads + [llength $moving] > $fanout || [llength [$net getBTerms]] > 0} {
          lappend rest $tie
          continue
        }
        foreach iterm $moving {
          $iterm disconnect
          $iterm connect $kept_net
        }
        incr loads [llength $moving]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
      set ties $rest
    }
  }
  puts "gplace: $removed tie cells merged into their neighbours"
}

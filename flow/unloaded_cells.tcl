# cells without a load
# A cell whose outputs reach no input pin and no port does nothing but add area, leakage and input
# load to the nets that drive it. No sign-off check flags one, so the flow stops on any. The spare
# gates are left out, since they wait unconnected for a later ECO.
proc unloaded_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable] || [string match spare_gate_* [$inst getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$outputs > 0 && $loads == 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc check_unloaded_cells {stage} {
  set names [unloaded_cells]
  if {[llength $names]} {
    error "$stage: [llength $names] cells drive no load ([join [lrange $names 0 9] { }][expr {[llength $names] > 10 ? { ...} : {}}])"
  }
  puts "$stage: no cell without a load"
}

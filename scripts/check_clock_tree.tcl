# usage: openroad -exit scripts/check_clock_tree.tcl, with CLOCK_ODB set to a database after the clock tree
set limit_ns 3.0
set clocks {clk_jd clk_ctl}
set odb_file $::env(CLOCK_ODB)
set build [file dirname $odb_file]

proc fail {message} {
  puts "FAIL check-clock-tree: $message"
  exit 1
}

if {![file isfile $odb_file]} {
  fail "no database at $odb_file"
}
read_db $odb_file
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
source flow/layer_rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# parasitics
# A routed database is timed on the sign-off command's slow-corner SPEF, given as CLOCK_SPEF, because
# the flow's own extraction is nominal and read 40% short; anything earlier is estimated from
# placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(CLOCK_SPEF)] || ![file isfile $::env(CLOCK_SPEF)]} {
    fail "routed database without the sign-off SPEF (CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# sinks: flop and latch clock pins, and the SRAMs' clock pins
set failed 0
foreach clock $clocks {
  set sinks [all_registers -clock_pins -clock $clock]
  # every SRAM is clocked by clk_jd; all_registers already returns the SRAMs' clock pins that it
  # recognizes as register clocks, so a pin is added only when it is not among them
  if {$clock eq "clk_jd"} {
    set listed {}
    foreach pin $sinks {
      dict set listed [get_full_name $pin] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::env(SRAM_MASTERS)} {
        set pin [get_pins [$inst getName]/A_CLK]
        if {![dict exists $listed [get_full_name $pin]]} {
          lappend sinks $pin
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
  }
  set latest -1e9
  set earliest 1e9
  set total 0.0
  set flops 0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$clock has no arrival at [get_full_name $pin]"
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
    }
    set total [expr {$total + $late}]
  }
  set mean [expr {$total / [llength $sinks]}]

  # flops apart from the SRAMs
  # all_registers returns the SRAMs' clock pins too, and their deliberate lead would otherwise
  # read as skew among the flops, so they are measured on their own against the flops' mean.
  set flop_late -1e9
  set flop_early 1e9
  set flop_total 0.0
  set srams {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set late [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] in $::env(SRAM_MASTERS)} {
      lappend srams $late
      continue
    }
    if {$late > $flop_late} {
      set flop_late $late
      set flop_latest [get_full_name $pin]
    }
    if {$late < $flop_early} {
      set flop_early $late
      set flop_earliest [get_full_name $pin]
    }
    set flop_total [expr {$flop_total + $late}]
    incr flops
  }
  puts [format "%s sinks %d insertion_max_ns %.3f insertion_min_ns %.3f mean_ns %.3f skew_ns %.3f latest %s" \
    $clock [llength $sinks] $latest $earliest $mean [expr {$latest - $earliest}] $latest_pin]
  if {$flops == 0} {
    fail "$clock reaches no flop"
  }
  set flop_mean [expr {$flop_total / $flops}]
  puts [format "%s flops %d flop_min_ns %.3f flop_mean_ns %.3f flop_max_ns %.3f flop_skew_ns %.3f earliest %s latest %s" \
    $clock $flops $flop_early $flop_mean $flop_late [expr {$flop_late - $flop_early}] $flop_earliest $flop_latest]
  if {[llength $srams]} {
    puts [format "%s srams %d sram_lead_ns min %.3f max %.3f (from the flops' mean)" $clock [llength $srams] \
      [expr {$flop_mean - [tcl::mathfunc::max {*}$srams]}] [expr {$flop_mean - [tcl::mathfunc::min {*}$srams]}]]
  }
  if {$latest > $limit_ns} {
    puts "FAIL check-clock-tree: $clock insertion delay [format %.3f $latest] ns is over $limit_ns ns"
    set failed 1
  }
}
# gated groups
# Each clock gate's latency to its flops: the mean arrival at the flops it reaches through tree
# buffers, less the arrival at the gate's clock pin.
proc group_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[group_sinks [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getIoType] eq "INPUT"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

set gate_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set sinks [group_sinks [$gclk getNet]]
  if {[llength $sinks] == 0} continue
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set total 0.0
  set group_min 1e9
  set group_max -1e9
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + $late}]
    if {$late < $group_min} {set group_min $late}
    if {$late > $group_max} {set group_max $late}
  }
  set latency [expr {$total / [llength $sinks] - $gate_arrival}]
  lappend gate_rows [list $latency [$inst getName] [llength $sinks] [expr {$group_max - $group_min}]]
}
if {[llength $gate_rows] == 0} {
  fail "no clock gate ($::env(CLOCK_GATE_CELL)) with flops found"
}
set gate_rows [lsort -real -index 0 $gate_rows]
set latencies [lmap row $gate_rows {lindex $row 0}]
puts [format "gated groups %d gate_to_flop_latency_ns min %.3f median %.3f max %.3f" [llength $gate_rows] \
  [lindex $latencies 0] [lindex $latencies [expr {[llength $latencies] / 2}]] [lindex $latencies end]]
foreach row [concat [lrange $gate_rows 0 2] [lrange $gate_rows end-2 end]] {
  puts [format "  gate %s flops %d latency_ns %.3f group_skew_ns %.3f" [lindex $row 1] [lindex $row 2] \
    [lindex $row 0] [lindex $row 3]]
}

if {$failed} {
  exit 1
}
puts "PASS check-clock-tree: insertion delay of every clock within $limit_ns ns (slow corner)"

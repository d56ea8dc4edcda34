# usage: TECH_LEF=<the platform's sg13g2_tech.lef> MODEL_LIB=build/camrose_jd/handoff/camrose_jd_CORNER.lib \
#   openroad -no_init -no_splash -threads 2 -exit scripts/model_port_timing.tcl
# make run-tcl would drop both variables, since the flow's tools run with only the flow's own.
set top camrose_jd
set load_pf 0.010
set periods {clk_jd 7.299 clk_ctl 15.384}

proc fail {message} {
  puts "FAIL model-port-timing: $message"
  exit 1
}

proc format_ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# inputs
if {![info exists ::env(MODEL_LIB)] || ![file isfile $::env(MODEL_LIB)]} {
  fail "no Liberty model at MODEL_LIB"
}
set model_lib $::env(MODEL_LIB)
set model_lef [file join [file dirname $model_lib] $top.lef]
if {[info exists ::env(MODEL_LEF)]} {
  set model_lef $::env(MODEL_LEF)
}
if {![file isfile $model_lef]} {
  fail "no abstract at $model_lef"
}
set work build/model_port_timing
if {[info exists ::env(MODEL_WORK)]} {
  set work $::env(MODEL_WORK)
}
file mkdir $work

read_lef $::env(TECH_LEF)
read_lef $model_lef
read_liberty $model_lib
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  fail "$model_lib has no cell $top"
}

# wrapper netlist
# Every port of the model goes straight to a top-level port of the same name.
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set range ""
  regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  lappend declarations "  [get_property $port direction] $range $name"
  lappend connections ".$name\($name\)"
}
$iterator finish
set wrapper $work/model_top.v
set file [open $wrapper w]
puts $file "module model_top ("
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "  $top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top

# clocks at the clock ports, no latency outside the block
# The clocks are propagated. With ideal clocks OpenSTA takes the model's clock-tree arcs off every
# arc (macro clock tree delay), so the figures would no longer be those at the clock pin.
set_cmd_units -time ns -capacitance pF
foreach {clock period} $periods {
  if {[llength [get_ports -quiet $clock]] != 1} {
    fail "$model_lib has no clock port $clock"
  }
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_jd -group clk_ctl

# ports
# Each port is constrained against both clocks at 0 ns. The clocks are asynchronous, so only the
# clock of the port's own arcs times it, and a figure then is the arc seen from outside.
set clock_ports [get_ports [dict keys $periods]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set first 1
foreach clock [dict keys $periods] {
  set add [expr {$first ? {} : {-add_delay}}]
  set_input_delay 0 -clock $clock {*}$add $inputs
  set_output_delay 0 -clock $clock {*}$add $outputs
  set first 0
}
set_load $load_pf $outputs

# worst figures by port group
# A group is the ports of one interface prefix, direction and clock. With delays of 0, an output's
# arrival is its clock to output, and an input's setup and hold requirements are the clock period
# less its setup slack and the negative of its hold slack.
set figures [dict create]
set members [dict create]
set untimed {}
proc keep_worst {key field value compare} {
  global figures
  if {![dict exists $figures $key $field] || [expr "$value $compare [dict get $figures $key $field]"]} {
    dict set figures $key $field $value
  }
}
foreach port [concat $outputs $inputs] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set prefix [lindex [split $name _] 0]
  set timed 0
  foreach delay {max min} {
    if {$direction eq "output"} {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1]
    }
    foreach end $ends {
      set clock [get_name [get_property $end endpoint_clock]]
      set slack [get_property $end slack]
      set key [list $prefix $direction $clock]
      set base [regsub {\[[0-9]+\]$} $name {}]
      if {![dict exists $members $key] || $base ni [dict get $members $key]} {
        dict lappend members $key $base
      }
      if {$direction eq "output"} {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        if {$delay eq "max"} {
          keep_worst $key clock_to_output_max $arrival >
        } else {
          keep_worst $key clock_to_output_min $arrival <
        }
      } elseif {$delay eq "max"} {
        keep_worst $key setup [expr {[dict get $periods $clock] - $slack}] >
      } else {
        keep_worst $key hold [expr {-$slack}] >
      }
      incr timed
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}

# report
puts "model $model_lib, load [expr {$load_pf * 1000}] fF on every output, clocks at the clock pins"
puts [format "%-44s %-8s %10s %10s %10s %10s" "ports" "clock" "out max" "out min" "setup" "hold"]
foreach key [lsort [dict keys $members]] {
  set row [dict get $figures $key]
  set values {}
  foreach field {clock_to_output_max clock_to_output_min setup hold} {
    lappend values [format_ns [expr {[dict exists $row $field] ? [dict get $row $field] : ""}]]
  }
  puts [format "%-44s %-8s %10s %10s %10s %10s" [join [dict get $members $key] {, }] [lindex $key 2] {*}$values]
}
puts "untimed: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"

set outputs_timed 0
set inputs_timed 0
dict for {key row} $figures {
  if {[dict exists $row clock_to_output_max]} {
    incr outputs_timed
  }
  if {[dict exists $row setup]} {
    incr inputs_timed
  }
}
if {!$outputs_timed || !$inputs_timed} {
  fail "no clock-to-output or no setup arc in $model_lib"
}
puts "PASS model-port-timing"

# usage: make run-tcl SCRIPT=scripts/derive_layer_rc.tcl RC_ODB=build/camrose_jd/11_route.odb RC_RUN=NAME \
#   BUILD_DIR=DIR THREADS=2
# Writes RC_TABLE (default flow/layer_rc.tcl) and DIR/reports/layer_rc.txt. DIR is a folder of its own,
# never the flow's, and RC_ODB is only read.
source flow/common.tcl

set odb_file $::env(RC_ODB)
set run [expr {[info exists ::env(RC_RUN)] ? $::env(RC_RUN) : $odb_file}]
set table_file [expr {[info exists ::env(RC_TABLE)] ? $::env(RC_TABLE) : "flow/layer_rc.tcl"}]
set report_file $reports/layer_rc.txt
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
set bins {0 100 500 1000}
set long_um 500

# The sign-off extracts once with the nominal rules and times slow and fast with every capacitance
# 12% above and below it (the C_UNIT of its SPEFs), resistance unchanged. The table is fitted at
# nominal and written at slow, with the fast values for sessions that define a fast corner.
set slow_scale 1.12
set fast_scale 0.88

if {![file isfile $odb_file]} {
  error "derive_layer_rc: no database at $odb_file"
}
read_db $odb_file
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed length by layer and vias by cut layer
proc cut_layer {via} {
  set name [$via getName]
  if {![info exists ::cut_of($name)]} {
    set ::cut_of($name) [[[$via getBottomLayer] getUpperLayer] getName]
  }
  return $::cut_of($name)
}

set decoder [odb::dbWireDecoder]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  lappend nets $name
  set db_net($name) $net
  set kind($name) [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach layer $layers {
    set length($name,$layer) 0.0
  }
  foreach cut $cuts {
    set vias($name,$cut) 0
  }
  set previous {}
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set layer [[$decoder getLayer] getName]
        lassign [$decoder getPoint] x y
        if {$previous ne {} && [lindex $previous 0] eq $layer && [info exists length($name,$layer)]} {
          set length($name,$layer) [expr {$length($name,$layer)
            + double(abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])) / $dbu}]
        }
        set previous [list $layer $x $y]
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        if {$op == $odb::dbWireDecoder_VIA} {
          set cut [cut_layer [$decoder getVia]]
        } else {
          set cut [cut_layer [$decoder getTechVia]]
        }
        if {[info exists vias($name,$cut)]} {
          incr vias($name,$cut)
        }
        lassign [$decoder getPoint] x y
        set previous [list [[$decoder getLayer] getName] $x $y]
      } \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set previous {}
      }
  }
  set routed($name) 0.0
  foreach layer $layers {
    set routed($name) [expr {$routed($name) + $length($name,$layer)}]
  }
}

# extraction, as the final stage and the sign-off run it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach name $nets {
  set net $db_net($name)
  set extracted_cap($name) [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  set extracted_res($name) [$net getTotalResistance]
}

# least squares
# Coefficients that come out negative are set to zero one at a time, most negative first, and the
# rest fitted again.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set i 0} {$i < $size} {incr i} {
    lappend matrix_rows [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix_rows $row $column]) > abs([lindex $matrix_rows $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix_rows $pivot]
    lset matrix_rows $pivot [lindex $matrix_rows $column]
    lset matrix_rows $column $swap
    set lead [lindex $matrix_rows $column $column]
    if {abs($lead) < 1e-12} {
      error "derive_layer_rc: singular fit"
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix_rows $row $column] / $lead}]
      for {set k $column} {$k <= $size} {incr k} {
        lset matrix_rows $row $k [expr {[lindex $matrix_rows $row $k] - $factor * [lindex $matrix_rows $column $k]}]
      }
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix_rows $i $size] / [lindex $matrix_rows $i $i]}]
  }
  return $solution
}

proc fit {names target columns} {
  upvar #0 $target y
  set size [llength $columns]
  set gram [lrepeat $size [lrepeat $size 0.0]]
  set moment [lrepeat $size 0.0]
  set used [lrepeat $size 0]
  foreach name $names {
    set x {}
    foreach column $columns {
      lappend x [set ::[lindex $column 0]($name,[lindex $column 1])]
    }
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} {
        continue
      }
      lset used $i 1
      lset moment $i [expr {[lindex $moment $i] + $xi * $y($name)}]
      for {set j 0} {$j < $size} {incr j} {
        lset gram $i $j [expr {[lindex $gram $i $j] + $xi * [lindex $x $j]}]
      }
    }
  }
  set active {}
  for {set i 0} {$i < $size} {incr i} {
    if {[lindex $used $i]} {
      lappend active $i
    }
  }
  while {1} {
    set matrix [lmap i $active {lmap j $active {lindex $gram $i $j}}]
    set vector [lmap i $active {lindex $moment $i}]
    set solution [solve $matrix $vector]
    set worst -1
    set lowest 0.0
    foreach i $active value $solution {
      if {$value < $lowest} {
        set lowest $value
        set worst $i
      }
    }
    if {$worst < 0} {
      break
    }
    set active [lsearch -all -inline -not $active $worst]
  }
  set coefficients [lrepeat $size 0.0]
  foreach i $active value $solution {
    lset coefficients $i $value
  }
  return $coefficients
}

proc predict {name coefficients columns} {
  set sum 0.0
  foreach column $columns coefficient $coefficients {
    set sum [expr {$sum + $coefficient * [set ::[lindex $column 0]($name,[lindex $column 1])]}]
  }
  return $sum
}

proc bin_of {name} {
  set bin [lindex $::bins 0]
  foreach edge $::bins {
    if {$::routed($name) >= $edge} {
      set bin $edge
    }
  }
  return $bin
}

proc bin_label {edge} {
  set index [lsearch $::bins $edge]
  set next [lindex $::bins [expr {$index + 1}]]
  if {$next eq ""} {
    return "over $edge um"
  }
  if {$edge == 0} {
    return "under $next um"
  }
  return "$edge-$next um"
}

set signal_nets {}
set clock_nets {}
set long_nets {}
foreach name $nets {
  if {$extracted_cap($name) <= 0 || $extracted_res($name) <= 0} {
    continue
  }
  lappend $kind($name)_nets $name
  if {$kind($name) eq "signal" && $routed($name) > $long_um} {
    lappend long_nets $name
  }
}

set cap_columns [lmap layer $layers {list length $layer}]
set res_columns [concat $cap_columns [lmap cut $cuts {list vias $cut}]]
set cap_fit [fit $signal_nets extracted_cap $cap_columns]
set cap_fit_long [fit $long_nets extracted_cap $cap_columns]
set res_fit [fit $signal_nets extracted_res $res_columns]
set res_fit_long [fit $long_nets extracted_res $res_columns]

proc residuals {names target coefficients columns} {
  upvar #0 $target y
  set lines {}
  foreach edge $::bins {
    set count 0
    set fitted 0.0
    set measured 0.0
    set squares 0.0
    foreach name $names {
      if {[bin_of $name] != $edge} {
        continue
      }
      set value [predict $name $coefficients $columns]
      incr count
      set fitted [expr {$fitted + $value}]
      set measured [expr {$measured + $y($name)}]
      set squares [expr {$squares + (($value - $y($name)) / $y($name)) ** 2}]
    }
    if {$count > 0} {
      lappend lines [format "  %-16s %8d %10.3f %10.1f" [bin_label $edge] $count [expr {$fitted / $measured}] \
        [expr {100.0 * sqrt($squares / $count)}]]
    }
  }
  return [join $lines \n]
}

# platform values
set platform_file $::env(PLATFORM_DIR)/setRC.tcl
set channel [open $platform_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set platform_res($layer) $r
    set platform_cap($layer) $c
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut r]} {
    set platform_res($cut) $r
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> type r c]} {
    set platform_res($type) $r
    set platform_cap($type) $c
  }
}
close $channel

# placement lengths
# A placement estimate with 1 ohm and 1 fF per um gives each net's Steiner length, against which the
# wire values for placement and the tree are fitted.
read_constraints $::env(SDC_FUNC) 1
set scene [lindex [sta::scenes] 0]
proc wire_caps {array_name} {
  upvar #0 $array_name caps
  foreach name $::nets {
    set caps($name) [expr {[[sta::find_net $name] wire_capacitance $::scene max] * 1e15}]
  }
}
proc worst_slack {} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
set_wire_rc -signal -resistance 0.001 -capacitance 0.001
set_wire_rc -clock -resistance 0.001 -capacitance 0.001
estimate_parasitics -placement
wire_caps steiner

foreach name $nets {
  set placed($name,length) $steiner($name)
}
foreach type {signal clock} {
  set wire_cap($type) [lindex [fit [set ${type}_nets] extracted_cap {{placed length}}] 0]
  set wire_res($type) [lindex [fit [set ${type}_nets] extracted_res {{placed length}}] 0]
}

# table
# The slow values go in without -corner, because set_wire_rc -layer reads only the layer values that
# such a call sets.
set channel [open $table_file w]
puts $channel "# generated by scripts/derive_layer_rc.tcl from $run ($odb_file, [clock format [file mtime $odb_file] -format {%Y-%m-%d %H:%M}]), do not edit"
puts $channel "# capacitance at the slow corner, fitted to the nominal extraction of [llength $signal_nets] signal nets"
foreach layer $layers c [lmap value $cap_fit {expr {$value * $slow_scale * 1e-3}}] r [lrange $res_fit 0 4] {
  if {$c <= 0 || $r <= 0} {
    puts $channel "# $layer: too little wire to fit, platform value"
    set c $platform_cap($layer)
    set r $platform_res($layer)
  } else {
    set r [expr {$r * 1e-3}]
  }
  set table_cap($layer) $c
  set table_res($layer) $r
  puts $channel [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $r $c]
}
foreach cut $cuts r [lrange $res_fit 5 end] {
  if {$r <= 0} {
    puts $channel "# $cut: too few vias to fit, platform value"
    set r $platform_res($cut)
  } else {
    set r [expr {$r * 1e-3}]
  }
  set table_res($cut) $r
  puts $channel [format "set_layer_rc -via %s -resistance %.5e" $cut $r]
}
foreach cut {TopVia1 TopVia2} {
  puts $channel [format "set_layer_rc -via %s -resistance %.5e" $cut $platform_res($cut)]
}
puts $channel "# wire values per um of Steiner length at placement"
foreach type {signal clock} {
  puts $channel [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $type \
    [expr {$wire_res($type) * 1e-3}] [expr {$wire_cap($type) * $slow_scale * 1e-3}]]
}
puts $channel "if {\[sta::find_scene fast\] ne \"NULL\"} {"
foreach layer $layers {
  puts $channel [format "  set_layer_rc -corner fast -layer %s -resistance %.5e -capacitance %.5e" $layer \
    $table_res($layer) [expr {$table_cap($layer) * $fast_scale / $slow_scale}]]
}
foreach type {signal clock} {
  puts $channel [format "  set_wire_rc -corner fast -%s -resistance %.5e -capacitance %.5e" $type \
    [expr {$wire_res($type) * 1e-3}] [expr {$wire_cap($type) * $fast_scale * 1e-3}]]
}
puts $channel "}"
close $channel

# estimates with the platform's values and with the table
# The global-route estimate reads the grt stage's global route, which the routed database keeps.
if {![grt::have_routes]} {
  error "derive_layer_rc: $odb_file holds no global route"
}
foreach source {platform table} file [list $platform_file $table_file] {
  source $file
  set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
  estimate_parasitics -placement
  wire_caps place_$source
  set wns(place_$source) [worst_slack]
  estimate_parasitics -global_routing
  wire_caps grt_$source
  set wns(grt_$source) [worst_slack]
}
report_wire_length -summary -global_route -detailed_route

# extraction at the slow corner
set spef_file $build/layer_rc_slow.spef
write_spef $spef_file
exec sed -i "1,20s/^\\*C_UNIT 1 PF$/*C_UNIT $slow_scale PF/" $spef_file
set channel [open $spef_file]
set header [read $channel 1000]
close $channel
if {![string match "*C_UNIT $slow_scale PF*" $header]} {
  error "derive_layer_rc: $spef_file does not carry the slow scale"
}
read_spef $spef_file
file delete $spef_file
wire_caps extracted_slow
set wns(extracted) [worst_slack]

# report
proc ratio_table {title group_of groups} {
  set lines [list $title [format "  %-16s %8s %10s %9s %9s %9s %9s %9s" group nets "ext pF" "place pf" "place tb" "grt pf" \
    "grt tb" "tb median"]]
  foreach group $groups {
    set count 0
    set ratios {}
    array set sum {extracted 0.0 place_platform 0.0 place_table 0.0 grt_platform 0.0 grt_table 0.0}
    foreach name $::nets {
      if {[$group_of $name] ne $group} {
        continue
      }
      incr count
      if {$::extracted_slow($name) > 0} {
        lappend ratios [expr {$::grt_table($name) / $::extracted_slow($name)}]
      }
      foreach estimate [array names sum] {
        set values [expr {$estimate eq "extracted" ? "extracted_slow" : $estimate}]
        set sum($estimate) [expr {$sum($estimate) + [set ::${values}($name)]}]
      }
    }
    if {$count == 0} {
      continue
    }
    set line [format "  %-16s %8d %10.3f" $group $count [expr {$sum(extracted) * 1e-3}]]
    foreach estimate {place_platform place_table grt_platform grt_table} {
      append line [format " %9.3f" [expr {$sum($estimate) / $sum(extracted)}]]
    }
    append line [format " %9.3f" [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]]
    lappend lines $line
  }
  return [join $lines \n]
}
proc length_group {name} {
  if {$::kind($name) eq "clock"} {
    return clock
  }
  return [bin_label [bin_of $name]]
}
proc layer_group {name} {
  if {$::kind($name) eq "clock"} {
    return clock
  }
  set best ""
  set most 0.0
  foreach layer $::layers {
    if {$::length($name,$layer) > $most} {
      set most $::length($name,$layer)
      set best $layer
    }
  }
  return $best
}
proc detour_group {name} {
  if {$::kind($name) eq "signal" && $::routed($name) > $::steiner($name) + 300} {
    return detoured
  }
  return ""
}

set channel [open $report_file w]
puts $channel "Layer RC of $run ($odb_file), written to $table_file"
puts $channel "[llength $signal_nets] signal nets ([llength $long_nets] over $long_um um) and [llength $clock_nets] clock nets, extraction with [file tail $::env(PLATFORM_DIR)]/rcx_patterns.rules"
puts $channel ""
puts $channel "Routed length by layer (um)"
foreach layer $layers {
  set sum 0.0
  foreach name $nets {
    set sum [expr {$sum + $length($name,$layer)}]
  }
  puts $channel [format "  %-8s %12.0f" $layer $sum]
}
puts $channel ""
puts $channel "Capacitance per um (fF/um), nominal; the table holds the fit times $slow_scale"
puts $channel [format "  %-8s %9s %9s %9s %9s" layer platform fit "fit long" table]
foreach layer $layers c $cap_fit c_long $cap_fit_long {
  puts $channel [format "  %-8s %9.4f %9.4f %9.4f %9.4f" $layer [expr {$platform_cap($layer) * 1e3}] $c $c_long \
    [expr {$table_cap($layer) * 1e3}]]
}
puts $channel ""
puts $channel "Resistance per um (ohm/um) and per via (ohm)"
puts $channel [format "  %-8s %9s %9s %9s %9s" layer platform fit "fit long" table]
foreach layer [concat $layers $cuts] r $res_fit r_long $res_fit_long {
  puts $channel [format "  %-8s %9.4f %9.4f %9.4f %9.4f" $layer [expr {$platform_res($layer) * 1e3}] $r $r_long \
    [expr {$table_res($layer) * 1e3}]]
}
puts $channel ""
puts $channel "Wire values per um of Steiner length"
puts $channel [format "  %-8s %9s %9s %9s %9s" type "c pf" "c fit" "r pf" "r fit"]
foreach type {signal clock} {
  puts $channel [format "  %-8s %9.4f %9.4f %9.4f %9.4f" $type [expr {$platform_cap($type) * 1e3}] $wire_cap($type) \
    [expr {$platform_res($type) * 1e3}] $wire_res($type)]
}
puts $channel ""
puts $channel "Fit residuals, signal nets: fitted over extracted, and RMS of the relative error (%)"
puts $channel "capacitance"
puts $channel [residuals $signal_nets extracted_cap $cap_fit $cap_columns]
puts $channel "capacitance, long-net fit"
puts $channel [residuals $signal_nets extracted_cap $cap_fit_long $cap_columns]
puts $channel "resistance"
puts $channel [residuals $signal_nets extracted_res $res_fit $res_columns]
puts $channel ""
puts $channel "Estimated over extracted wire capacitance at the slow corner (pf platform, tb table)"
puts $channel [ratio_table "by routed length" length_group \
  [concat [lmap edge $bins {bin_label $edge}] clock]]
puts $channel [ratio_table "by layer with the most wire" layer_group [concat $layers clock]]
puts $channel ""
puts $channel [ratio_table "signal nets routed over 300 um beyond their Steiner length" detour_group detoured]
set database_sum 0.0
set spef_sum 0.0
foreach name $nets {
  set database_sum [expr {$database_sum + $extracted_cap($name) * $slow_scale}]
  set spef_sum [expr {$spef_sum + $extracted_slow($name)}]
}
puts $channel [format "The SPEF read back holds %.4f of the database's extracted capacitance times %s." \
  [expr {$spef_sum / $database_sum}] $slow_scale]
puts $channel ""
puts $channel "Worst setup slack at the slow corner (ns), same constraints and database"
foreach source {place_platform place_table grt_platform grt_table extracted} \
  label {"placement, platform" "placement, table" "global route, platform" "global route, table" "extraction"} {
  puts $channel [format "  %-24s %8.3f" $label $wns($source)]
}
puts $channel ""
puts $channel "Longest signal nets (pF at the slow corner)"
puts $channel [format "  %-40s %8s %8s %8s %8s" net um extracted "grt pf" "grt tb"]
set by_length [lsort -real -decreasing -index 0 [lmap name $signal_nets {list $routed($name) $name}]]
foreach pair [lrange $by_length 0 9] {
  set name [lindex $pair 1]
  puts $channel [format "  %-40s %8.0f %8.4f %8.4f %8.4f" $name $routed($name) [expr {$extracted_slow($name) * 1e-3}] \
    [expr {$grt_platform($name) * 1e-3}] [expr {$grt_table($name) * 1e-3}]]
}
close $channel

set channel [open $reports/layer_rc_nets.txt w]
puts $channel "net kind routed_um steiner_um extracted_ff extracted_ohm extracted_slow_ff place_platform_ff place_table_ff grt_platform_ff grt_table_ff $layers $cuts"
foreach name $nets {
  set line [list $name $kind($name)]
  foreach value [list $routed($name) $steiner($name) $extracted_cap($name) $extracted_res($name) $extracted_slow($name) \
    $place_platform($name) $place_table($name) $grt_platform($name) $grt_table($name)] {
    lappend line [format %.3f $value]
  }
  foreach layer $layers {
    lappend line [format %.3f $length($name,$layer)]
  }
  foreach cut $cuts {
    lappend line $vias($name,$cut)
  }
  puts $channel [join $line " "]
}
close $channel
puts "derive_layer_rc: wrote $table_file and $report_file"

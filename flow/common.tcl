set top $::env(TOP)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach master $::env(SRAM_MASTERS) {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  source flow/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# From the clock tree on, repair and reports see the slow and the fast corner together.
proc load_stage_corners {name {folder ""}} {
  if {$folder eq ""} {
    set folder $::env(BUILD_DIR)
  }
  define_corners slow fast
  read_db $folder/$name.odb
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Routed parasitics at each corner. The extraction rules are nominal, and the sign-off command's
# slow and fast SPEF carry 1.12 and 0.88 times its capacitance with the same resistance (run r17
# pass D), so the flow scales its own extraction alike; read at nominal, slow setup came out about
# 1 ns better than at sign-off. The process corner is defined once a session.
proc extract_corners {prefix} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  # adjust_rc scales by the ratio of its factor to the last one given, and that factor carries into
  # the next extraction of the session, so each corner is given its own factor and the factor
  # returns to 1 (with factor over scale the fast corner came out at 0.786 of nominal and a second
  # extraction's slow corner at 1.43, run r30)
  foreach corner {slow fast} factor [list $::env(EXTRACTION_SLOW_CAP_SCALE) $::env(EXTRACTION_FAST_CAP_SCALE)] {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

proc write_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# Every object query in the SDC must match something, so a constraint on a renamed or
# removed object stops the flow instead of being dropped with a warning.
proc read_constraints {sdc {tree_built 0}} {
  set ::clock_tree_built $tree_built
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Endpoints without a clock or a bound would pass every timing report unseen. Only the
# asynchronous inputs, which a set_max_delay bounds, may go without an input delay.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay]} {
    error "constraints: check_setup found unconstrained or unclocked paths"
  }
  foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
      if {$port ni $::env(ASYNC_INPUTS)} {
        error "constraints: input $port has no input delay"
      }
    }
  }
}

# The output pin on a net or of an instance, or an empty string.
proc output_iterm {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(SRAM_MASTERS)} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {key} {
  set found {}
  foreach inst [macros] {
    if {[string match -nocase "*$key*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $key"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every supply pin is on its net, and each net reaches the block's pins.
proc check_supplies {args} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# worst slack at each corner, then the worst paths
proc write_timing {file title} {
  set channel [open $file w]
  puts $channel $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel "$corner wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $channel "$corner hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
  puts $channel "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  close $channel
  report_clock_skew >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow >> $file
  report_checks -path_delay min -digits 3 -scenes fast >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# Setup repair strings single-load rebuffer cells in series on some paths (run r25: 48 on one path,
# about 5.6 ns). Chains of at least the given length are removed, by name, since remove_buffers
# with no names strips every buffer, the clock tree's too.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [chain_buffer [lindex $loads 0]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set inner [dict values $next]
  set names {}
  dict for {head tail} $next {
    if {$head in $inner} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  puts "repair: [llength $names] buffers removed from chains of $min_length or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

proc chain_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

source flow/common.tcl
source flow/mirroring.tcl
source flow/lane_fences.tcl

load_stage 5_scan
read_constraints $::env(SDC_FUNC)
set_max_transition $::env(DATA_SLEW_TARGET) [current_design]

# electrical repair
# Case analysis holds the test controls constant in the functional mode, and repair_design leaves a
# constant net alone. They are freed while it runs, so that scan_en gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair on placement parasitics, before the tree
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

# Repair leaves chains of single buffers in series (rebuffer*), pure delay on the path they sit
# on: six of them, 0.6 ns, on r12's worst placed path. The links of such chains are removed and
# setup repaired once more by sizing and swaps only, which took the frozen RTL's placement from
# -0.588 to -0.517 ns (run r16).
proc repair_chain_links {} {
  set series [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    lassign [buffer_nets $inst] in out
    if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBTerms]] > 0 || [llength [$out getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach net [list $in $out] {
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr count
        }
      }
      lappend loads $count
    }
    if {$loads eq {1 1}} {
      dict set series [$inst getName] [list [$in getName] [$out getName]]
    }
  }
  set inputs [dict create]
  set outputs [dict create]
  dict for {name nets} $series {
    dict set inputs [lindex $nets 0] $name
    dict set outputs [lindex $nets 1] $name
  }
  set links {}
  dict for {name nets} $series {
    if {[dict exists $outputs [lindex $nets 0]] || [dict exists $inputs [lindex $nets 1]]} {
      lappend links $name
    }
  }
  puts "place: [llength $links] buffers in chains removed"
  # remove_buffers with no argument would remove every buffer
  if {[llength $links] > 0} {
    remove_buffers {*}$links
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) -skip_buffering
  }
}
repair_chain_links

# legal placement
# A lane buffer that legalization still put outside its pocket is moved in again.
place_lane_buffers
detailed_placement
for {set pass 0} {$pass < 2 && [place_lane_buffers] > 0} {incr pass} {
  detailed_placement
}
mirror_in_session 6_place
check_placement -verbose

# checks
check_constraints
check_supplies

# reports
estimate_parasitics -placement
set channel [open $reports/place_timing.txt w]
puts $channel "corner slow_1p08V_125C, mode func, ideal clocks, placement parasitics"
puts $channel "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $channel "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $channel "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $channel
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt

write_stage 6_place

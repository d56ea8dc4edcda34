source flow/common.tcl

load_stage 3_pdn
read_constraints $::env(SDC_FUNC)

# port buffers
buffer_ports -inputs -outputs

# global placement
# The routability mode estimates congestion on the signal layers alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven]
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}

# macro pin proxies
# The global placer reads a macro's pins where they would be if it were unturned (run r21: the
# cells of a turned bank's wrapper sat in a line along the bank's lower edge, extending east of it).
# For global placement each macro signal pin therefore hands its net to a fixed one-pin cell just
# outside the pin, and gets it back afterwards.
set block [ord::get_db_block]
set proxy_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set proxies {}
foreach macro [macros] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [dbu 2]
    if {$x - [$box xMin] < $step} {
      set x [expr {[$box xMin] - $step}]
    } elseif {[$box xMax] - $x < $step} {
      set x [expr {[$box xMax] + $step}]
    } elseif {$y - [$box yMin] < $step} {
      set y [expr {[$box yMin] - $step}]
    } else {
      set y [expr {[$box yMax] + $step}]
    }
    set proxy [odb::dbInst_create $block $proxy_master "pin_proxy_[llength $proxies]"]
    $proxy setLocation [expr {$x - [$proxy_master getWidth] / 2}] [expr {$y - [$proxy_master getHeight] / 2}]
    $proxy setPlacementStatus FIRM
    $iterm disconnect
    [$proxy findITerm A] connect $net
    lappend proxies $proxy $iterm $net
  }
}
puts "gplace: [expr {[llength $proxies] / 3}] macro pins held by proxies"

global_placement {*}$options

foreach {proxy iterm net} $proxies {
  odb::dbInst_destroy $proxy
  $iterm connect $net
}

estimate_parasitics -placement
report_tns
report_wns

write_stage 4_gplace

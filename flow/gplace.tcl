source flow/common.tcl
source flow/lane_fences.tcl

load_stage 3_pdn
read_constraints $::env(SDC_FUNC)
set_max_transition $::env(DATA_SLEW_TARGET) [current_design]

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

# lane fences
# The placer measures wire by bounding box and does not see that a bank blocks every layer but
# Metal5, so without fences it put parts of a lane and of its bank's port on the far side of a bank
# (run r23: 208 of FAC1's port cells and 196 of lane 1's behind FAC1, their nets detoured round the
# bank's end). The two pockets between the edge banks and the inner ones hold lanes 0 and 3 with
# their banks' ports and wrappers and nothing else. Lanes 1 and 2 share the centre with the spine,
# since fencing them too left the result path only the channels and gaps (run r24's first try).
# The fences hold for global placement only, because the legalizer's fence mode reorders the
# fenced cells (a trial on run h28's placement moved them 124 um on average against 2.4 um for
# the rest), and the clock tree is placed freely.
set fences [dict create]
dict for {k pocket} [lane_pockets] {
  set region [odb::dbRegion_create $block lane$k]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$pocket
  dict set fences $k [list $region [odb::dbGroup_create $region lane$k]]
}
set fenced [dict create 0 0 3 0]
foreach inst [$block getInsts] {
  set k [lane_of $inst]
  if {$k ne ""} {
    [lindex [dict get $fences $k] 1] addInst $inst
    dict incr fenced $k
  }
}
puts "gplace: fenced cells, lane 0 [dict get $fenced 0], lane 3 [dict get $fenced 3]"

global_placement {*}$options

dict for {k fence} $fences {
  lassign $fence region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The timing-driven placer may have buffered a proxy's net, which leaves the proxy on the buffer's
# output net. The macro pin takes the net that its proxy holds now, so that such a buffer drives the
# pin; handed back to its first net, the pin left the buffer driving nothing (73 placement buffers
# without a load in r43's and r45's final netlists).
set rebuffered 0
foreach {proxy iterm net} $proxies {
  set held [[$proxy findITerm A] getNet]
  odb::dbInst_destroy $proxy
  if {$held ne "NULL" && $held ne $net} {
    set net $held
    incr rebuffered
  }
  $iterm connect $net
}
puts "gplace: $rebuffered macro pins handed back behind a placement buffer"

source flow/port_registers.tcl
source flow/tie_cells.tcl
share_ties $::env(TIE_BIN) $::env(TIE_FANOUT)

source flow/unloaded_cells.tcl
check_unloaded_cells gplace

place_lane_buffers

place_port_registers $::env(PORT_REGISTER_REACH) $reports/port_registers.txt

estimate_parasitics -placement
report_tns
report_wns

write_stage 4_gplace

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

# lane fences
# The placer measures wire by bounding box and does not see that a bank blocks every layer but
# Metal5, so without fences it put parts of a lane and of its bank's port on the far side of a bank
# (run r23: 208 of FAC1's port cells and 196 of lane 1's behind FAC1, their nets detoured round the
# bank's end). Each lane, its bank's port and wrapper are fenced between its bank's pins and the next
# bank's back, as the floorplan plans them, for global placement only: the fences are removed before
# legalization, so that buffers and the clock tree added later are placed freely.
set halo [dbu $::env(MACRO_HALO)]
set bank {}
foreach k {0 1 2 3} {
  lappend bank [[find_macro u_mem_fac$k] getBBox]
}
set south [expr {[[[find_macro u_mem_cb1] getBBox] yMax] + $halo}]
set top [[lindex $bank 0] yMax]
set centre_top [dbu $::env(CENTRE_FENCE_TOP)]
set middle [expr {([[lindex $bank 1] xMax] + [[lindex $bank 2] xMin]) / 2}]
set fence_boxes [list \
  [list [expr {[[lindex $bank 0] xMax] + $halo}] $south [expr {[[lindex $bank 1] xMin] - $halo}] $top] \
  [list [expr {[[lindex $bank 1] xMax] + $halo}] $south $middle $centre_top] \
  [list $middle $south [expr {[[lindex $bank 2] xMin] - $halo}] $centre_top] \
  [list [expr {[[lindex $bank 2] xMax] + $halo}] $south [expr {[[lindex $bank 3] xMin] - $halo}] $top]]
set fences {}
foreach k {0 1 2 3} box $fence_boxes {
  set region [odb::dbRegion_create $block lane$k]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region lane$k]
  lappend fences $region $group
}
set fenced [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_core\.(?:u_lanes\.g_lane\\?\[|g_fac\\?\[|u_mem_fac)(\d)} $name -> k]} {
    [lindex $fences [expr {2 * $k + 1}]] addInst $inst
    dict incr fenced $k
  }
}
puts "gplace: fenced cells by lane [dict get $fenced 0] [dict get $fenced 1] [dict get $fenced 2] [dict get $fenced 3]"

global_placement {*}$options

foreach {region group} $fences {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

foreach {proxy iterm net} $proxies {
  odb::dbInst_destroy $proxy
  $iterm connect $net
}

estimate_parasitics -placement
report_tns
report_wns

write_stage 4_gplace

source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $top
set block [ord::get_db_block]

# netlist clean-up
# The buffers that ABC adds for its own load model are removed, and repair_design buffers again
# from placed wires.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# scan flops
# Every flop becomes the scan flop with the same pins and its name. scan_replace would rename them,
# and it crashes once the power grid exists. The chains are stitched after global placement.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
  if {$scan_master eq "NULL"} {
    error "floorplan: $master [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

# core size
# The core holds the standard cells (scan flops included) and the macros at the starting
# utilization, in a landscape outline of the set aspect ratio. CELL_AREA_UM2 fixes the cell
# area at RTL freeze.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 follow the cells' pin grid (0.48 um across, 0.42 um up) rather than the
# platform's tracks, which miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro places
# The broadcast memories fill flush rows on the north and south edges with their pins facing the
# core, each row with one gap: the register port's in the north, the clock and scan entry in the
# south. Each factor bank is turned upright beside its own lane, so that it blocks vertical routing
# over its 119 um width only and Metal5 crosses it. The lanes take the south half between the
# banks, and the spine the north half.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set macro_height [microns [[[find_macro cor0] getMaster] getHeight]]
set row_north [expr {$core_top - $macro_height}]
set row_south $core_bottom

proc place_macro_at {key x y orient} {
  set inst [find_macro $key]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {round([dbu $x] / double($grid)) * $grid}] [expr {round([dbu $y] / double($grid)) * $grid}]
  $inst setPlacementStatus FIRM
}

proc macro_width {key} {
  return [microns [[[find_macro $key] getMaster] getWidth]]
}

# An edge row is flush with both side edges, its neighbours stand MACRO_JOINT_GAP apart, and the
# slack between its two groups is its gap.
proc place_edge_row {west east y orient} {
  set x $::core_left
  foreach key $west {
    if {$x != $::core_left} {
      set x [expr {$x + $::env(MACRO_JOINT_GAP)}]
    }
    place_macro_at $key $x $y $orient
    set x [expr {$x + [macro_width $key]}]
  }
  set gap_left $x
  set x $::core_right
  foreach key [lreverse $east] {
    if {$x != $::core_right} {
      set x [expr {$x - $::env(MACRO_JOINT_GAP)}]
    }
    set x [expr {$x - [macro_width $key]}]
    place_macro_at $key $x $y $orient
  }
  return [list $gap_left $x]
}

set gap_north [place_edge_row {cb0 rsp0} {cor0 sol0} $row_north R0]
set gap_south [place_edge_row {cb1 rsp1} {cor1 sol1} $row_south MX]

# Turned R90 a bank's pins face east, turned R270 west. MXR90 would face them west too and keep
# the supply bands where R90 has them, but the global placer then reads the pins on the east side
# (run r21: the wrappers' cells of such a bank sat behind it).
# The banks stand on the south row like teeth: each lane lies between its bank's pins and the next
# bank's back, open to the spine above.
set bank_width $macro_height
set bank_height [macro_width fac0]
set bank_bottom [expr {$row_south + $macro_height + $::env(BANK_ROW_CHANNEL)}]
set bank_top [expr {$bank_bottom + $bank_height}]
place_macro_at fac0 $core_left $bank_bottom R90
place_macro_at fac1 [expr {$core_left + $::env(BANK_INNER_OFFSET)}] $bank_bottom R90
place_macro_at fac2 [expr {$core_right - $::env(BANK_INNER_OFFSET) - $bank_width}] $bank_bottom R270
place_macro_at fac3 [expr {$core_right - $bank_width}] $bank_bottom R270

# macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [macros]
if {[llength $placed] != 12} {
  error "floorplan: [llength $placed] macros, 12 expected"
}
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
# The burst-buffer port enters on the west edge and the symbol port on the east edge, each just
# above the bank at that edge. The register port, clk_ctl and rst_ctl_n take the north gap on Metal2 and Metal4,
# since its 78 pins do not fit one layer at the pin spacing; clk_jd, rst_jd_n and scan take the
# south gap.
set pin_margin [expr {$::env(MACRO_HALO) + 4}]
set side_pins "[expr {$bank_top + $pin_margin}]-[expr {$bank_top + 200}]"
set north_pins "[expr {[lindex $gap_north 0] + $pin_margin}]-[expr {[lindex $gap_north 1] - $pin_margin}]"
set south_pins "[expr {[lindex $gap_south 0] + $pin_margin}]-[expr {[lindex $gap_south 1] - $pin_margin}]"
set_io_pin_constraint -pin_names [get_ports {bb_*}] -region left:$side_pins
set_io_pin_constraint -pin_names [get_ports {sym_*}] -region right:$side_pins
set_io_pin_constraint -pin_names [get_ports {reg_* clk_ctl rst_ctl_n}] -region top:$north_pins
set_io_pin_constraint -pin_names [get_ports {clk_jd rst_jd_n scan_* test_mode}] -region bottom:$south_pins
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) -min_distance 0.96

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# record
set channel [open $reports/floorplan.txt w]
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $channel "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $channel "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $channel "gap_north_um [format %.2f [lindex $gap_north 0]] [format %.2f [lindex $gap_north 1]]"
puts $channel "gap_south_um [format %.2f [lindex $gap_south 0]] [format %.2f [lindex $gap_south 1]]"
foreach key {fac0 fac1 fac2 fac3} {
  set box [[find_macro $key] getBBox]
  puts $channel "${key}_um [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[find_macro $key] getOrient]"
}
close $channel

write_stage 2_floorplan

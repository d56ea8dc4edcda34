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

# macro rows
# Signal pins of both SRAMs lie on the bottom edge, so R0 faces them south and MX north, and every
# row faces the logic next to it. Rows B, C and D leave a corridor at mid-width for the buses between
# the outer rows and the spine. Rows A and E hold a gap above and below it for the register and south
# pins, with the response memories beside the gap, so that their buses also take the corridors.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set middle [expr {($core_left + $core_right) / 2.0}]
set macro_height [microns [[[find_macro cor0] getMaster] getHeight]]

set row_a [expr {$core_top - $macro_height}]
set row_b [expr {$row_a - $::env(CHANNEL_NORTH) - $macro_height}]
set row_c [expr {$row_b - $macro_height}]
set row_e $core_bottom
set row_d [expr {$row_e + $macro_height + $::env(CHANNEL_SOUTH)}]
set spine_bottom [expr {$row_d + $macro_height}]
set spine_top $row_c
if {$spine_top - $spine_bottom < 300} {
  error "floorplan: the spine is [expr {$spine_top - $spine_bottom}] um high"
}

proc place_macro_at {key x y orient} {
  set inst [find_macro $key]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round([dbu $x] / double($grid)) * $grid}]
  set y [expr {round([dbu $y] / double($grid)) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc macro_width {key} {
  return [microns [[[find_macro $key] getMaster] getWidth]]
}

# An outer row has a gap at mid-width as wide as the corridors below it, with one group of macros
# on each side against it. A core too narrow for that gets both groups flush with its edges.
proc place_outer_row {west east y orient} {
  set west_width 0.0
  foreach key $west {
    set west_width [expr {$west_width + [macro_width $key]}]
  }
  set east_width 0.0
  foreach key $east {
    set east_width [expr {$east_width + [macro_width $key]}]
  }
  set gap_left [expr {$::middle - $::env(CORRIDOR_WIDTH) / 2.0}]
  set gap_right [expr {$::middle + $::env(CORRIDOR_WIDTH) / 2.0}]
  if {$gap_left - $west_width < $::core_left || $gap_right + $east_width > $::core_right} {
    set gap_left [expr {$::core_left + $west_width}]
    set gap_right [expr {$::core_right - $east_width}]
  }
  set x [expr {$gap_left - $west_width}]
  foreach key $west {
    place_macro_at $key $x $y $orient
    set x [expr {$x + [macro_width $key]}]
  }
  set x $gap_right
  foreach key $east {
    place_macro_at $key $x $y $orient
    set x [expr {$x + [macro_width $key]}]
  }
  return [list $gap_left $gap_right]
}

# An inner row has its two macros flush with the corridor.
proc place_inner_row {west east y orient} {
  set half [expr {$::env(CORRIDOR_WIDTH) / 2.0}]
  place_macro_at $west [expr {$::middle - $half - [macro_width $west]}] $y $orient
  place_macro_at $east [expr {$::middle + $half}] $y $orient
}

set gap_north [place_outer_row {cor0} {rsp0 cor1} $row_a R0]
place_inner_row sol0 sol1 $row_b MX
place_inner_row fac0 fac1 $row_c R0
place_inner_row fac2 fac3 $row_d MX
set gap_south [place_outer_row {cb0} {rsp1 cb1} $row_e MX]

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
# Rows stop a halo short of every macro. Soft blockages keep the global placer out of the
# corridors and their mouths, which later buffers may still use.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set corridor_left [expr {$middle - $::env(CORRIDOR_WIDTH) / 2.0}]
set corridor_right [expr {$middle + $::env(CORRIDOR_WIDTH) / 2.0}]
set mouth $::env(MOUTH_DEPTH)
set north_corridor [list $corridor_left [expr {$row_c - $mouth}] $corridor_right [expr {$row_a - $::env(CHANNEL_NORTH) + $mouth}]]
set south_corridor [list $corridor_left [expr {$row_d - $mouth}] $corridor_right [expr {$spine_bottom + $mouth}]]
create_blockage -region $north_corridor -soft
create_blockage -region $south_corridor -soft

# pins
# The burst-buffer and symbol ports own the west and east edges at the spine's height. The register
# port and clk_ctl enter through the gap in row A, clk_jd, the resets' south pin and scan through
# the gap in row E.
set pin_margin 20
set spine_pins "[expr {$spine_bottom + $pin_margin}]-[expr {$spine_top - $pin_margin}]"
set north_pins "[expr {[lindex $gap_north 0] + $pin_margin}]-[expr {[lindex $gap_north 1] - $pin_margin}]"
set south_pins "[expr {[lindex $gap_south 0] + $pin_margin}]-[expr {[lindex $gap_south 1] - $pin_margin}]"
set_io_pin_constraint -pin_names [get_ports {bb_*}] -region left:$spine_pins
set_io_pin_constraint -pin_names [get_ports {sym_*}] -region right:$spine_pins
set_io_pin_constraint -pin_names [get_ports {reg_* clk_ctl rst_ctl_n}] -region top:$north_pins
set_io_pin_constraint -pin_names [get_ports {clk_jd rst_jd_n scan_* test_mode}] -region bottom:$south_pins
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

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
puts $channel "spine_um [format %.2f $spine_bottom] [format %.2f $spine_top]"
puts $channel "gap_north_um [format %.2f [lindex $gap_north 0]] [format %.2f [lindex $gap_north 1]]"
puts $channel "gap_south_um [format %.2f [lindex $gap_south 0]] [format %.2f [lindex $gap_south 1]]"
puts $channel "corridor_um [format %.2f $corridor_left] [format %.2f $corridor_right]"
puts $channel "north_corridor_blockage_um $north_corridor"
puts $channel "south_corridor_blockage_um $south_corridor"
close $channel

write_stage 2_floorplan

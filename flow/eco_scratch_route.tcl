# Detailed route of an ECO's changed nets in a session of their own, in which every clock net is
# held as special wiring.
#
# On a routed database the detailed router neither sees a FIXED signal wire as an obstacle nor
# keeps from rerouting it: r42b's and r43's functional ECO routes reported no violation, while the
# sign-off's routing and lvs checks found Metal2 shorts between FIXED clock wires and the new nets
# (one on r42b's base, five on r43's). Special wiring is what the router treats as fixed, so here
# each held net becomes special, with its wire's shapes as special boxes, and the changed nets,
# which have no wire, are routed on the guides of the ECO session's global route. Every other
# signal net keeps its wire as the router's starting point and may be ripped up and routed again
# beside the new ones: with every routed net held (run r44a on r43's base), the route of
# the 85 changed nets stuck at 57 violations on Metal2 (40 shorts, 17 spacing) after 17
# iterations, where the new cells' pins lay under held Metal2 wires. The wires of the changed nets and of every net whose wire the router
# changed are written out as decoded steps with each object by name, and the ECO session encodes
# them again on its own database (flow/eco_common.tcl, route_in_scratch). The session reads
# the DEF, since making nets special on a database read from .odb has crashed OpenROAD.
#
# Inputs (environment): SCRATCH_DEF, the ECO session's database as DEF with the changed nets
# unrouted and fillers placed; SCRATCH_NETS, the changed nets' names, one a line; SCRATCH_HELD,
# the held nets' names, one a line; SCRATCH_GUIDES, the global-route guides of every net not held;
# SCRATCH_WIRES, the file written; SCRATCH_DRC, the router's marker report.
source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_patches.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach master $::env(SRAM_MASTERS) {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

set channel [open $::env(SCRATCH_NETS)]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scratch: net $name is not in the DEF"
  }
  if {[$net isSpecial]} {
    error "scratch: net $name is special"
  }
  if {[$net getWire] ne "NULL"} {
    error "scratch: net $name, to be routed, still has a wire"
  }
  dict set routed $name $net
}
close $channel
if {[dict size $routed] == 0} {
  error "scratch: no net to route"
}

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set held_names [dict create]
foreach name [read_names $::env(SCRATCH_HELD)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    error "scratch: held net $name is not a routed signal net of the DEF"
  }
  if {[dict exists $routed $name]} {
    error "scratch: net $name is both held and to be routed"
  }
  dict set held_names $name $net
}

# Each held net's wire as special boxes: a segment as its rectangle, extension and width included,
# a via at its place, and each patch. A box of shape type NONE is read by the router as a path whose ends
# extend by half its width again (run r44b read 5,600 false spacing violations from the clock
# wires), so the boxes are written as core wiring, whose ends the router truncates.
set boxes 0
set patches 0
dict for {name net} $held_names {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 5] COREWIRE
    }
    incr boxes
  }
  foreach patch [rect_boxes $wire] {
    lassign $patch layer xl yl xh yh
    odb::dbSBox_create $swire $layer $xl $yl $xh $yh COREWIRE
    incr boxes
    incr patches
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# the other routed signal nets' wires, to find those that the router changes
set keys [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set keys [$net getName] [wire_key $net]
  }
}
puts "scratch: [dict size $held_names] nets held as special wiring ($boxes boxes, $patches of them patches), [dict size $routed] nets to route, [dict size $keys] routed nets free"

read_guides $::env(SCRATCH_GUIDES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route_eco $::env(SCRATCH_DRC)

# Every changed net must come out routed, and every held net must still be special.
dict for {name net} $held_names {
  if {![$net isSpecial] || [$net getWire] ne "NULL"} {
    error "scratch: held net $name was changed by the router"
  }
}
set rerouted [dict create]
dict for {name key} $keys {
  set net [$block findNet $name]
  if {[wire_key $net] ne $key} {
    dict set rerouted $name $net
  }
}
set channel [open $::env(SCRATCH_WIRES) w]
set unrouted {}
dict for {name net} [dict merge $routed $rerouted] {
  set steps {}
  foreach step [wire_steps $net] {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path { lappend steps [list path [[lindex $values 0] getName]] }
      short - virtual { lappend steps [list [lindex $step 0] [lindex $values 0] [[lindex $values 1] getName]] }
      via - tech_via { lappend steps [list [lindex $step 0] [[lindex $values 0] getName] [lindex $values 1]] }
      iterm { lappend steps [list iterm [[[lindex $values 0] getInst] getName] [[[lindex $values 0] getMTerm] getName]] }
      bterm { lappend steps [list bterm [[lindex $values 0] getName]] }
      default { lappend steps $step }
    }
  }
  if {[llength $steps] == 0} {
    lappend unrouted $name
  }
  puts $channel [list $name $steps]
}
close $channel
if {[llength $unrouted] > 0} {
  error "scratch: [llength $unrouted] nets left without a wire, [lrange $unrouted 0 9]"
}
puts "scratch: [dict size $routed] nets routed, [dict size $rerouted] other nets routed again"

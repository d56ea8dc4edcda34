# usage: ROLE_ODB=final.odb ROLE_OUT=final openroad -no_init -no_splash -threads 4 -exit scripts/cell_roles.tcl
# writes ROLE_OUT.cells (instance, master, type, area um2, x, y) and, with ROLE_NETS=1, ROLE_OUT.nets

foreach name {ROLE_ODB ROLE_OUT} {
  if {![info exists ::env($name)]} {
    error "cell_roles: $name is not set"
  }
}
if {![file readable $::env(ROLE_ODB)]} {
  error "cell_roles: cannot read $::env(ROLE_ODB)"
}

read_db $::env(ROLE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell_roles: $::env(ROLE_ODB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# instances
set channel [open $::env(ROLE_OUT).cells w]
puts $channel "instance\tmaster\ttype\tarea_um2\tx_um\ty_um\tdont_touch"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  puts $channel [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] \
    [format %.4f $area] [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] \
    [$inst isDoNotTouch]] \t]
  incr count
}
close $channel
if {$count == 0} {
  error "cell_roles: no instances in $::env(ROLE_ODB)"
}
puts "cell_roles: $count instances from $::env(ROLE_ODB)"

# signal nets, one line a net: name, signal type, then pins as instance/pin/direction
if {[info exists ::env(ROLE_NETS)] && $::env(ROLE_NETS)} {
  set channel [open $::env(ROLE_OUT).nets w]
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]/[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PORT/[$bterm getName]/[$bterm getIoType]"
    }
    puts $channel [join [list [string map {\\ {}} [$net getName]] [$net getSigType] {*}$pins] \t]
    incr nets
  }
  close $channel
  puts "cell_roles: $nets signal nets"
}

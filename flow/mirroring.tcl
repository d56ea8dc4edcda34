# cell mirroring
# optimize_mirroring is run in an OpenROAD session of its own on the stage's database as written,
# and its flips are applied here. Run inside the stage, after repair, it flipped one flop more or
# less from run to run (41,454 or 41,455 of r45's repair stage, the rest of the database equal), as
# another machine's clean build did, and every later stage parted with it; in a session that only
# reads the database it gave the same flips in every run.
proc mirror_in_session {name} {
  set prefix $::env(BUILD_DIR)/${name}_mirror
  write_db $prefix.odb
  set ::env(MIRROR_DB) $prefix.odb
  set ::env(MIRROR_FLIPS) $prefix.txt
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit flow/mirror_session.tcl >& $prefix.log} message]} {
    error "mirroring: the session failed ($prefix.log): $message"
  }
  set block [ord::get_db_block]
  set channel [open $prefix.txt]
  set flips 0
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line inst_name orient
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [llength $line] != 2} {
      error "mirroring: cannot apply '$line'"
    }
    set location [$inst getLocation]
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr flips
  }
  close $channel
  file delete $prefix.odb
  puts "mirroring: $flips cells flipped"
}

source flow/common.tcl

read_db $build/final.odb
set out $::env(HANDOFF_DIR)

# abstract
# Every layer that the block uses is obstructed over the whole outline, TopMetal1 included, so the
# chip routes over the block on TopMetal2 alone and joins the supply pins from there.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# netlists
# Fill, tap and other cells without signal pins are left out, as in the sign-off command's netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlists: $physical"
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$top.pg.v

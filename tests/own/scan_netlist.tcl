read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# scan.tcl gives a net the name of an instance (spare_tie_high), which is not legal Verilog.
# The copy written here renames such nets; the database is not saved.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "renamed net [$net getName] to [$net getName]_net"
    $net rename [$net getName]_net
  }
}

write_verilog $::env(SCAN_NETLIST)

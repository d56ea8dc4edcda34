source flow/common.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 follow-pins join the TopMetal1 straps directly, which are also the block's supply pins.
# Metal5 carries no strap over the logic, so it stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 4.0}] -spacing [expr {$::env(STRAP_PITCH) / 2.0 - $::env(STRAP_WIDTH)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run up the macros on Metal4. Metal5 straps across each
# macro pick them up and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}] -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(MACRO_STRAP_WIDTH)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies -floorplanning

write_stage 3_pdn

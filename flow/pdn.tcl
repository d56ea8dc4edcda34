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

# edge-row macro grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run up the macros on Metal4. Metal5 straps across each
# macro pick them up and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -orient {R0 MX} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}] -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(MACRO_STRAP_WIDTH)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# bank macro grids
# On a turned bank the supply bands run across, 2.81 um wide at 5.62 um, VDD and VSS in turn.
# A Metal5 strap lies along every other pair of bands, which leaves about 1,300 of the 1,867
# Metal5 tracks over the bank free for signals crossing it. R90 and R270 put the bands at
# different heights above the bank's lower edge, so each has a grid of its own.
foreach {name orient offset first} [list bank_east R90 $::env(BANK_STRAP_OFFSET_R90) POWER \
                                        bank_west R270 $::env(BANK_STRAP_OFFSET_R270) GROUND] {
  define_pdn_grid -name $name -macro -cells $::env(SRAM_MASTERS) -orient $orient -voltage_domains CORE
  add_pdn_stripe -grid $name -layer Metal5 -width $::env(BANK_STRAP_WIDTH) -pitch $::env(BANK_STRAP_PITCH) \
    -offset $offset -spacing $::env(BANK_STRAP_SPACING) -starts_with $first
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

check_supplies -floorplanning

write_stage 3_pdn

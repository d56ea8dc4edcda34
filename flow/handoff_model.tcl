source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
define_corners $corner
read_db $build/final.odb
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# constraints
# The model is written without set_driving_cell, because write_timing_model would add the clock
# port's driver to every arc, and the chip times that driver itself.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FUNC) 1
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_OUT)

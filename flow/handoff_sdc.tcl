source flow/common.tcl

define_corners slow fast
read_db $build/final.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(HANDOFF_SPEF_DIR)/fast_1p32V_m40C.spef

# The port delays name the register nearest the clock's mean arrival by -reference_pin, so the
# written file needs none of the flow's own procedures.
read_constraints $::env(HANDOFF_SDC) 1
write_sdc -no_timestamp $::env(HANDOFF_OUT)

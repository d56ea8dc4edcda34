source flow/common.tcl

# the base reads the hold stage's database, the functional ECO revision its opens stage's
load_stage_corners [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "14_hold"}]
read_constraints $::env(SDC_FUNC) 1
source flow/unloaded_cells.tcl
check_unloaded_cells final
source flow/macro_diodes.tcl
check_macro_diodes final

# views
# They are written before extraction, which drops the router's minimum-area patches from the wires.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing
# A log only: the sign-off command extracts again.
extract_corners $build/final_extracted
write_timing $reports/final_timing.txt "mode func, propagated clocks, extracted parasitics scaled to the sign-off corners"

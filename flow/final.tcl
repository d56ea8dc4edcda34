source flow/common.tcl

load_stage_corners 12_eco
read_constraints $::env(SDC_FUNC) 1

# views
# They are written before extraction, which drops the router's minimum-area patches from the wires.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing
# A log only: this extraction leaves via resistance out and reads far better than the sign-off
# command's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing $reports/final_timing.txt "mode func, propagated clocks, extracted parasitics (nominal rules, no via resistance)"

source flow/common.tcl

load_stage_corners 11_route
read_constraints $::env(SDC_FUNC) 1

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing $reports/final_timing.txt "mode func, propagated clocks, extracted parasitics (nominal rules)"
report_clock_latency -include_internal_latency > $reports/final_clock_latency.txt

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

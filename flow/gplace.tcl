source flow/common.tcl

load_stage 3_pdn
read_constraints $::env(SDC_FUNC)

# port buffers
buffer_ports -inputs -outputs

# global placement
# The routability mode estimates congestion on the signal layers alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven]
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_tns
report_wns

write_stage 4_gplace

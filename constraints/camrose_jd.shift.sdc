source /opt/signoff/sdc.tcl

# shift clocks
# The tester drives both clock pins at 20 MHz.
create_clock -name clk_jd -period 50.0 [get_ports clk_jd]
create_clock -name clk_ctl -period 50.0 [get_ports clk_ctl]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift mode selects the scan data input of every flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# scan chains
set jd [at_mean_arrival clk_jd]
set ctl [at_mean_arrival clk_ctl]
set_input_delay {*}$jd -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$jd -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$jd -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$jd -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ctl -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl -min 0.0 [get_ports {scan_out[7]}]

# functional ports
set_input_delay {*}$jd -max 4.75 [get_ports bb_rdata*]
set_input_delay {*}$jd -min 0.0 [get_ports bb_rdata*]
set_output_delay {*}$jd -max 4.75 [get_ports {bb_addr* bb_rd}]
set_output_delay {*}$jd -min 0.0 [get_ports {bb_addr* bb_rd}]
set_input_delay {*}$jd -max 3.30 [get_ports sym_ready]
set_input_delay {*}$jd -min 0.0 [get_ports sym_ready]
set_output_delay {*}$jd -max 3.30 [get_ports {sym_valid sym_data* sym_code* sym_last}]
set_output_delay {*}$jd -min 0.0 [get_ports {sym_valid sym_data* sym_code* sym_last}]
set_input_delay {*}$ctl -max 7.7 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctl -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$ctl -max 7.7 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$ctl -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# resets
# With the synchronizers bypassed the reset pins reach every flop directly. They are held inactive
# while shifting and change only between patterns, so half a shift period bounds them and hold has
# no meaning.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {rst_jd_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_jd_n rst_ctl_n}]

# crossings between the domains
# No chain crosses domains, and the functional crossings end in synchronizers or in held data that
# they qualify, so one shift period bounds them and hold has no meaning.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_jd]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_jd]
# The same bound holds from clk_jd to the clk_ctl side.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_jd] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_jd] -to [get_clocks clk_ctl]

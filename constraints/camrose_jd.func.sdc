source /opt/signoff/sdc.tcl

# clk_jd
create_clock -name clk_jd -period 7.299 [get_ports clk_jd]
set_clock_uncertainty -setup 0.22 [get_clocks clk_jd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_jd]

# clk_ctl
create_clock -name clk_ctl -period 15.384 [get_ports clk_ctl]
set_clock_uncertainty -setup 0.462 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional mode holds scan shifting off and uses the reset synchronizers, as the scan enable and
# test mode pins are tied low by the chip in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# burst-buffer port, west
set jd [at_mean_arrival clk_jd]
set_input_delay {*}$jd -max 4.75 [get_ports bb_rdata*]
set_input_delay {*}$jd -min 0.0 [get_ports bb_rdata*]
set_output_delay {*}$jd -max 4.75 [get_ports {bb_addr* bb_rd}]
set_output_delay {*}$jd -min 0.0 [get_ports {bb_addr* bb_rd}]

# symbol port, east
set_input_delay {*}$jd -max 3.30 [get_ports sym_ready]
set_input_delay {*}$jd -min 0.0 [get_ports sym_ready]
set_output_delay {*}$jd -max 3.30 [get_ports {sym_valid sym_data* sym_code* sym_last}]
set_output_delay {*}$jd -min 0.0 [get_ports {sym_valid sym_data* sym_code* sym_last}]

# register port, north
set ctl [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl -max 7.7 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctl -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$ctl -max 7.7 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$ctl -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# scan ports
# Chains 0 to 6 shift on clk_jd and chain 7 on clk_ctl. Their pins carry no function, so they get
# half a period.
set_input_delay {*}$jd -max 3.65 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$jd -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$jd -max 3.65 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$jd -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ctl -max 7.7 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl -max 7.7 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer in each
# domain, so the wire from the pin only needs a bound of one clk_jd period, and hold has no meaning.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_jd_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_jd_n rst_ctl_n}]

# crossings between clk_ctl and clk_jd
# Every crossing is a request or acknowledge into a two-flop synchronizer, or held data that such a
# synchronizer qualifies, so one clk_jd period bounds the skew between bits and hold has no meaning.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_jd]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_jd]
# The status and acknowledge synchronizers on the clk_ctl side get the same one-period bound.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_jd] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_jd] -to [get_clocks clk_ctl]

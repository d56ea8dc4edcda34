include = "signoff/camrose_jd.limits.toml"
design = "$eco/design_eco.json"

[vars]
build = "build/camrose_jd_eco"
base = "build/camrose_jd"
eco = "build/eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the kit's extra rules are left out, as in the base revision's configuration
[decks]
extra_rules = false

# frozen against the base revision
# The ECO is a script on the base revision's final database. A flop added outside the four spares
# would be a new sink of the clock tree, so keeping the tree with no exception also holds the
# statement of work's four flops, for which the command gives no figure of its own.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change adds a 20-bit compare and one AND to the ranker's keep term and no flop, so the ports, pin shapes and order, outline and clock tree stay the base revision's; TopMetal1 and TopVia1 carry only the power grid, TopMetal2 belongs to the chip, and no signal is routed above Metal5"

# ECO size
# Nets rerouted are bounded by the nets on the pins of the cells added or moved, at most four on
# each of the spare gates' kinds.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["constraints/camrose_jd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camrose_jd.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bb_*"
modes = ["shift"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.30]
output_ns = [0.0, 3.30]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_send.req", "u_status_receive.ack"]
reason = "four-phase request and acknowledge from clk_ctl, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_send.req", "u_command_receive.ack"]
reason = "four-phase request and acknowledge from clk_jd, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_send.held", "u_status_send.held"]
reason = "held command and status words, loaded only while their request is low and read once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_command.reply"]
reason = "the command outcome and slot tag, loaded in clk_jd when a command is taken and read in clk_ctl only with the synchronized acknowledge that follows it; no new command can be sent before that acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_jd_n", "rst_ctl_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_jd_n", "rst_ctl_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only between patterns"

# Synthesis ties these bits to constants (the product sums' low bits and the copy's second address
# bit 7). Each sits behind one of the clock gates added for release 1.1, so in the RTL it holds X
# until its first load and the rtl check cannot match it to the constant; what it feeds rests on the
# check's random runs.
[[retimed]]
registers = ["u_core.u_result.product_re_sum[0]", "u_core.u_result.product_re_sum[1]",
  "u_core.u_result.product_re_sum[2]", "u_core.u_result.product_re_sum[3]",
  "u_core.u_result.product_im_sum[0]", "u_core.u_result.product_im_sum[1]",
  "u_core.u_result.product_im_sum[2]", "u_core.u_result.product_im_sum[3]",
  "u_core.u_sequencer.copy_second_address[7]"]
reason = "constant bits that synthesis removes, behind clock gates, so they hold X in the RTL until loaded"

include = "signoff/camrose_jd.limits.toml"
design = "design.json"

[vars]
build = "build/camrose_jd"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The kit's extra rules are left out, as at a release of a block over 10,000 cells; they are run
# once on each revision's final GDS by make signoff-extra-rules,
# from a run-time copy of this file with only that setting changed.
[decks]
extra_rules = false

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

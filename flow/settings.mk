# kit
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
corner_libs = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_$(2).lib)
export SLOW_LIBS = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
export FAST_LIBS = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export THREADS = 8
export ASYNC_INPUTS = rst_jd_n rst_ctl_n

# synthesis
export ABC_DELAY_PS = 3000
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
SYNTH_SETTINGS = ABC_DELAY_PS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS DONT_USE_CELLS

# floorplan
# The outline is fixed at RTL freeze: CELL_AREA_UM2 is the cell area, scan flops included, that the
# floorplan stage measured on the frozen netlist, so the core is 2,869.44 x 1,795.50 um and the die
# 2,889.60 x 1,818.18 um whatever a later synthesis gives. Empty sizes the core from the netlist.
export CELL_AREA_UM2 = 1644824.4
export CORE_UTILIZATION = 52
export CORE_ASPECT = 1.6
export CORE_MARGIN = 10.08
# The factor banks stand 190 um clear of the south row. At 90 um the channels under the two inner
# banks carried 348 and 383 nets across on Metal3 and Metal5 and overflowed (run r21, trial fp6),
# and at 150 um the global route still ended with 6 overflows, all in those channels (run r22),
# since the supply via stacks there take about a third of the horizontal tracks.
# The inner banks stand 717.36 um in from the side edges, which gives the two outer lanes 598.6 um
# each and the two inner lanes 1,197 um between them.
export BANK_ROW_CHANNEL = 190
export BANK_INNER_OFFSET = 717.36
export MACRO_HALO = 6
# Neighbours in an edge row stand seven sites apart. Abutted, each SRAM's Metal1 shape 0.06 um inside
# its edge lay 0.12 um from its neighbour's, under the kit's 0.18 um Metal1 spacing (101 M1.b
# markers at each of r45's four joints). The SRAMs' NWell and nBuLay reach their edges, and the
# sign-off drc check of r48c, at 0.96 um, found NBL.c (3.2 um between nBuLay regions), NBL.d and
# NW.b1 at every joint; test layouts of the pairs alone had been clean there, since their wells
# were on one net. 3.36 um is the first whole number of sites over 3.2 um.
export MACRO_JOINT_GAP = 3.36
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYER_HORIZONTAL = Metal3
FLOORPLAN_SETTINGS = CELL_AREA_UM2 CORE_UTILIZATION CORE_ASPECT CORE_MARGIN BANK_ROW_CHANNEL \
  BANK_INNER_OFFSET MACRO_HALO MACRO_JOINT_GAP PIN_LAYERS_VERTICAL PIN_LAYER_HORIZONTAL

# power grid
export STRAP_WIDTH = 4.0
export STRAP_PITCH = 60.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 20.0
# A strap lies on every fourth supply band of each net over a turned bank, 17 of a 256x64's 68 VDD
# and 17 of its 68 VSS bands.
export BANK_STRAP_STEP = 4
PDN_SETTINGS = STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH BANK_STRAP_STEP

# global placement
export PLACE_DENSITY = 0.60
export TIMING_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# With Metal5 as its top layer, this version's global router treats Metal5 over every macro as
# blocked: about 2 of 17 tracks a gcell row over a bank were left, and nets crossing a bank were
# routed round its end (run r24's record). It is given TopMetal1 as its top layer, with no capacity
# so that no signal is routed there, and the detailed router stops at Metal5.
export GROUTE_TOP_LAYER = TopMetal1
# Data nets are repaired to this transition at every stage that buffers. The Liberty default of
# 2.507 ns is the tables' last input-slew point and lets a sg13g2_buf_1 drive 0.3 pF; r46's worst
# path ran through such buffers at 0.82 to 0.94 ns. The target is the tables' fifth point, past
# which their steps double, and about a tenth of the clk_jd period.
export DATA_SLEW_TARGET = 0.6408
# A register that drives an output port or takes an input port alone is placed within this
# distance of its pin (r45: the bb_addr registers stood 786 to 940 um from theirs).
export PORT_REGISTER_REACH = 40
# Tie cells of one kind within a 20 um bin share one cell, up to the kit's fanout limit of 8, which
# took r45's global placement from 14,623 ties to 6,248.
export TIE_BIN = 20
export TIE_FANOUT = 8
GPLACE_SETTINGS = PLACE_DENSITY TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_CELL \
  MACRO_HALO DATA_SLEW_TARGET PORT_REGISTER_REACH TIE_BIN TIE_FANOUT

# scan and spares
export SCAN_CHAINS_JD = 7
export SPARE_FLOPS = 4
export SPARE_GATES = 150
SCAN_SETTINGS = SCAN_CHAINS_JD SPARE_FLOPS SPARE_GATES MACRO_HALO

# repair and detailed placement
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
PLACE_SETTINGS = SLEW_MARGIN CAP_MARGIN ASYNC_INPUTS MAX_UTILIZATION MACRO_HALO DATA_SLEW_TARGET PORT_REGISTER_REACH

# global route
# Metal2 and Metal3 are derated most, to keep pin access free for detailed routing, but less than
# 0.65 and 0.5, which left no capacity in the gcells on the SRAMs' pin edges.
# Metal5 keeps only 0.05 back: over the inner banks it is the only layer for the nets crossing them,
# and at 0.15 it was full in 76 of FAC1's 109 gcell rows, with crossing nets routed 3.5 times their
# box round the bank's end (run r24); it is 22% used over the whole block.
export ROUTING_ADJUSTMENT = Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.05 TopMetal1 1.0
GROUTE_SETTINGS = ROUTING_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER GROUTE_TOP_LAYER

# clock tree
# Every net of the tree, the gates' own included, drives at most the kit's fanout limit of 8.
export CTS_FANOUT = 8
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_TREE_BUFFER = sg13g2_buf_16
# Leaves and group buffers start at sg13g2_buf_4 and are sized up only where a load's slew needs it:
# r45's 1,741 sg13g2_buf_8 leaves drew 12.5 mW of its 90.2 mW (sign-off power check), and a buf_4
# switches about half of a buf_8's internal energy.
export CTS_GROUP_BUFFER = sg13g2_buf_4
export CTS_LEAF_BUFFER = sg13g2_buf_4
# An ungated group's head is the weakest buffer, whose delay into one group buffer is nearest the
# clock gate's.
export CTS_HEAD_BUFFER = sg13g2_buf_1
export CTS_LEAF_SPAN = 400
# The sign-off bar is 150 ps at the typical corner, where slews read about two thirds of the slow
# corner's, and the extracted clock wires load more than the estimate.
export CTS_SLEW_LIMIT = 0.15
# A buf_2 driving the next one in a chain takes about 0.12 ns at the slow corner.
export CTS_PAD_BUFFER = sg13g2_buf_2
export CTS_PAD_DELAY = 0.12
# With about 0.4 ns of clock-to-output at the slow corner, a lead of 0.6 ns covers nearly all of the
# 1.05 ns DIN hold time from the wrapper's flops, and costs the address and write paths, whose setup
# times are small, the same 0.6 ns.
export CTS_SRAM_LEAD = 0.6
# The output stage's entry registers are clocked this much after the other flops. Their inputs come
# through the output scaling's shifter, about 6.7 ns of logic from right_shift at slow, which missed
# by 0.45 ns after r48b's repair, and their own outputs had 4.6 ns to spare.
export CTS_LATE_GATES = u_core.u_output.g_entry*
export CTS_LATE_LAG = 0.4
# Clock nets are routed on Metal4 and Metal5, so the tree is built and timed with Metal4's RC.
export CLOCK_RC_LAYER = Metal4
CTS_SETTINGS = CLOCK_RC_LAYER CTS_FANOUT CTS_BUFFERS CTS_TREE_BUFFER CTS_GROUP_BUFFER CTS_LEAF_BUFFER \
  CTS_HEAD_BUFFER CTS_LEAF_SPAN CTS_SLEW_LIMIT CTS_PAD_BUFFER CTS_PAD_DELAY CTS_SRAM_LEAD CTS_LATE_GATES CTS_LATE_LAG CLOCK_GATE_CELL

# timing repair after the tree
export SETUP_MARGIN = 0.0
export HOLD_MARGIN = 0.05
export REPAIR_TNS_PERCENT = 100
export REPAIR_PASSES = 5
export MAX_UTILIZATION = 70
# Series chains of this many repair buffers or more are removed after setup repair, which then runs
# again (run r25's scratch trial: -1.821 to -1.524 ns and TNS halved by the removal alone).
export BUFFER_CHAIN_LIMIT = 3
REPAIR_SETTINGS = SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT REPAIR_PASSES MAX_UTILIZATION SLEW_MARGIN CAP_MARGIN \
  BUFFER_CHAIN_LIMIT DATA_SLEW_TARGET

# global route for routing, antennas and fill
export MIN_CLOCK_LAYER = Metal4
export ALLOW_CONGESTION = 0
# Thirty rounds of rip-up and reroute: r11's route of the older floorplan had stopped improving well
# before that, and each round takes about 40 s at this size.
export GRT_ITERATIONS = 30
# Repair on global-route parasitics took over half an hour at this size without finishing, so
# it is off and the remaining misses are left to the routed database.
export GRT_REPAIR = 0
export ANTENNA_REPAIR = 1
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# A diode or standard-cell driver counts as beside an SRAM input or an SRAM-driven gate within this
# many um of its pin (flow/macro_diodes.tcl). The rows stop MACRO_HALO um from an SRAM, so an SRAM
# pin's diode stands at least that far off, and the wrapper cells fill the rows in front of the
# pins: on r55's repaired placement, four rounds of diodes left 5 of the 3,832 pins at 40 to 46 um,
# in front of CB1's A_DIN[54] and [55], however many neighbours were free to move.
export MACRO_DIODE_REACH = 50
GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GROUTE_TOP_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT \
  ALLOW_CONGESTION GRT_ITERATIONS GRT_REPAIR ANTENNA_REPAIR ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS MACRO_DIODE_REACH

# detailed route
export ROUTE_ITERATIONS = 64
ROUTE_SETTINGS = ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# routed extraction
# The sign-off command's slow and fast SPEF carry these multiples of the nominal extraction's
# capacitance (run r17 pass D).
export EXTRACTION_SLOW_CAP_SCALE = 1.12
export EXTRACTION_FAST_CAP_SCALE = 0.88

# ECO on the routed database
# Hold is repaired with a margin on the flow's own extraction, and antennas that the router left
# get up to two rounds of diodes and rerouting. At 0.02 ns the flow read +0.037 ns at slow and
# the sign-off command -0.026 ns on one endpoint (run r17 pass D), so the margin covers the gap.
export ECO_HOLD_MARGIN = 0.08
export ECO_ANTENNA_ROUNDS = 2
# Slew and capacitance keep a tenth back for the difference between this stage's scaled extraction
# and the sign-off command's own. A detailed route stopped by DRT-1231 or DRT-0206 is run again after
# the named cell's or nets' wires are removed.
# Setup is repaired to 0.2 ns at the slow corner, the release target of +0.146 ns with about 50 ps
# for the hold buffers, the reroute and the extraction after it. With no margin there is nothing to
# repair, since release 1.0's routed database reads +0.103 ns here.
# Power recovery keeps 0.3 ns of setup slack through every cell that it downsizes, and its output
# slew within the Liberty tables' fifth input-slew point, past which their steps double. Its
# downsizing is off (no tries): on release 1.0's database 1,125 cells downsized in 2,000 tries
# left setup at -0.176 ns after the route, since the nets of a downsized cell are routed again and
# can come out longer than the extraction that the tries read (fac_read_address[1], on the worst
# path, from 0.063 to 0.092 pF).
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_REPAIR = 1
export ECO_SETUP_MARGIN = 0.2
export ECO_SETUP_PASSES = 5
export ECO_ROUTE_RETRIES = 4
export ECO_POWER_SLACK = 0.3
export ECO_POWER_SLEW = $(DATA_SLEW_TARGET)
export ECO_POWER_TRIES = 0
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_ANTENNA_ROUNDS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_REPAIR ECO_SETUP_MARGIN \
  ECO_SETUP_PASSES ECO_ROUTE_RETRIES ECO_POWER_SLACK ECO_POWER_SLEW ECO_POWER_TRIES REPAIR_TNS_PERCENT DONT_USE_CELLS \
  MAX_UTILIZATION ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS MACRO_DIODE_REACH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER GROUTE_TOP_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ALLOW_CONGESTION GRT_ITERATIONS \
  EXTRACTION_SLOW_CAP_SCALE EXTRACTION_FAST_CAP_SCALE
export PYTHON_EXE ?= python3

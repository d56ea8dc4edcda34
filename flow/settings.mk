# kit
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIBS = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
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
# Channel N is 160 um rather than the first plan's 120: a global route of the frozen netlist (run r11)
# overflowed only in the north, 315 of the 572 reported in channel N, where the pins of COR0, COR1,
# RSP0, SOL0 and SOL1 all face it, and the rest over rows A to C beside it.
export CHANNEL_NORTH = 160
export CHANNEL_SOUTH = 110
export CORRIDOR_WIDTH = 300
export MACRO_HALO = 6
export MOUTH_DEPTH = 40
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
FLOORPLAN_SETTINGS = CELL_AREA_UM2 CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_NORTH \
  CHANNEL_SOUTH CORRIDOR_WIDTH MACRO_HALO MOUTH_DEPTH PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL

# power grid
export STRAP_WIDTH = 4.0
export STRAP_PITCH = 60.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 20.0
PDN_SETTINGS = STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH

# global placement
export PLACE_DENSITY = 0.60
export TIMING_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
GPLACE_SETTINGS = PLACE_DENSITY TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# scan and spares
export SCAN_CHAINS_JD = 7
export SPARE_FLOPS = 4
export SPARE_GATES = 150
SCAN_SETTINGS = SCAN_CHAINS_JD SPARE_FLOPS SPARE_GATES MACRO_HALO

# repair and detailed placement
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
PLACE_SETTINGS = SLEW_MARGIN CAP_MARGIN ASYNC_INPUTS MAX_UTILIZATION

# global route
# Metal2 and Metal3 are derated most, to keep pin access free for detailed routing, but less than
# 0.65 and 0.5, which left no capacity in the gcells on the SRAMs' pin edges.
export ROUTING_ADJUSTMENT = Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15
GROUTE_SETTINGS = ROUTING_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# clock tree
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 600
# Clock nets are routed on Metal4 and Metal5, so the tree is built and timed with Metal4's RC.
export CLOCK_RC_LAYER = Metal4
CTS_SETTINGS = CLOCK_RC_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE

# timing repair after the tree
export SETUP_MARGIN = 0.0
export HOLD_MARGIN = 0.05
export REPAIR_TNS_PERCENT = 100
export REPAIR_PASSES = 5
export MAX_UTILIZATION = 70
REPAIR_SETTINGS = SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT REPAIR_PASSES MAX_UTILIZATION SLEW_MARGIN CAP_MARGIN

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
GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT \
  ALLOW_CONGESTION GRT_ITERATIONS GRT_REPAIR ANTENNA_REPAIR ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS

# detailed route
export ROUTE_ITERATIONS = 64
ROUTE_SETTINGS = ROUTE_ITERATIONS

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
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_ANTENNA_ROUNDS MAX_UTILIZATION ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ALLOW_CONGESTION GRT_ITERATIONS \
  EXTRACTION_SLOW_CAP_SCALE EXTRACTION_FAST_CAP_SCALE
export PYTHON_EXE ?= python3

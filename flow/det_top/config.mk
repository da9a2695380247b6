export DESIGN_NAME = det_top
export DESIGN_NICKNAME = det_top
export PLATFORM = asap7

export TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export COMMON_FLOW := $(PROJECT_DIR)/flow/common

# SOURCES
# The lane's RTL is among the design's files, but here the lane is a hardened block read from its views
TOP_DESIGN ?= designs/det_top.json
export VERILOG_FILES ?= $(filter-out $(PROJECT_DIR)/rtl/lane/%,$(shell python3 $(COMMON_FLOW)/rtl_files.py $(TOP_DESIGN) $(PROJECT_DIR)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/det_top.sdc
export TOP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/det_top_func.sdc
export TOP_SDC = $(SDC_FILE)

# LANE ABSTRACT
# Views of the hardened lane, one Liberty file a corner, each written in a session of its own.
LANE_VIEWS ?= $(PROJECT_DIR)/build/det_lane/abstract
export LANE_LEF ?= $(LANE_VIEWS)/det_lane.lef
export LANE_LIB_SLOW ?= $(LANE_VIEWS)/det_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/det_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW)

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT, as in the lanes. With LVT and RVT alone the
# soft-symbol maker's axis stages missed by 162 ps once placed, so SLVT is allowed as in the lanes.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# SYNTHESIS
# The stock adder map and the area script made the soft-symbol maker's adders ripple chains (a 2,310 ps
# stage after placement), so adders are left to the delay-driven ABC script, as in the lanes.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
# Timing is repaired from placement on, so the netlist enters the floorplan as synthesis left it
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The die follows from the lane outline: a west column for the front-end interface, four lanes a row
# with their channels, an east column for the decoder interface, and the two lane rows around the spine.
export SIDE_COLUMN = 20
export LANE_CHANNEL = 10
export SPINE_HEIGHT = 32.4
export DIE_EDGE = 4.05
export CORE_MARGIN = 1.08
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
ifeq ($(strip $(LANE_SIZE)),)
  $(error no lane outline in $(LANE_LEF); the lane views come from make lane-abstract)
endif
DIE_SIZE := $(shell echo $(LANE_SIZE) | awk '{ printf "%.3f %.3f", 2 * $(SIDE_COLUMN) + 4 * $$1 + 3 * $(LANE_CHANNEL), 2 * $(DIE_EDGE) + 2 * $$2 + $(SPINE_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(DIE_SIZE) | awk '{ printf "%.3f %.3f", $$1 - $(CORE_MARGIN), $$2 - $(CORE_MARGIN) }')

export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/lanes.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/keepouts.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
# Bumps of each rail on a 50 um pitch, the VSS array offset from the supply arrays by half a pitch.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16

# PLACEMENT
export PLACE_DENSITY = 0.55
# The placer's congestion estimate spreads each net over its bounding box, which for nets between the
# columns and the east lanes covers lane rows whose M1 to M6 are blocked. It saw 19% of the tiles
# overflow where global route finds none, and inflated cells for an hour without converging, so
# congestion is left to the global router.
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS = clk 3 clk_fe 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
# Loads a buffer of the scan enable and clamp enable trees, as the flow constraints' fanout limit
export FANOUT_TREE_GROUP = 24
# Setup is repaired once placement has buffered the long nets, with the effort bounded as in the lanes
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_REPAIR_ITERATIONS ?= 3000
# Run 16's sign-off found five pins of long spine and port nets up to 15% over the 320 ps slew limit,
# so design repair aims 20% below it
export SLEW_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/legalize.tcl
# The placement improver ignores the clamp strip, so it is left out
export ENABLE_DPO = 0

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
# 1 when the lane views come from a lane with its clock tree, 0 from a placed lane, whose registers
# the views time from an ideal clock (clock_balance.tcl)
export LANE_TREE_BUILT ?= 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export CTS_BUF_DISTANCE = 60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/spine_congestion.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
# Top run 22 routed to -21.8 ps at SS (the soft-symbol select and the distributor's comparators) and
# -31.0 ps at FF, so the last misses are repaired on the extracted wires by flavour swaps, as in the lane
export PRE_FILLCELL_TCL = $(COMMON_FLOW)/route_eco.tcl
export REPAIR_SDC = $(SDC_FILE)
export ROUTE_ECO_ROUNDS = 5
export ROUTE_ECO_HOLD_MARGIN = 5
export ROUTE_ECO_SETUP_GUARD = 20
export ROUTE_ECO_SLVT_SHARE = 0.28
# Top run 22 had two input nets over the slew limit once extracted, and its scan outputs met an AND gate
export ROUTE_REPAIR = 1
export ROUTE_REPAIR_BUFFER = BUFx4f_ASAP7_75t_R
export ROUTE_REPAIR_MAX_SLEW = 300
# Lane 7's clamp enable register misses from pwr_south_iso on the derates of the top's deep tree, and its
# clock may come up to 30 ps after the mean, which sign-off allows at a port register
export ROUTE_REPAIR_PORT_SKEW = 1
# The decoder port registers miss hold at FF by up to 10 ps once routed, with 38 to 44 ps of setup slack
# at SS (top run 24). One stage is counted at 30 ps there, about 5 ps over a BUFx2 on a short net, so a
# guard of 5 ps lets them take one and keeps setup met; setup swaps follow in any case.
export ROUTE_REPAIR_HOLD_MARGIN = 5
export ROUTE_REPAIR_HOLD_GUARD = 5
# The repair's cells stand among crowded port registers and lane pins. Legalized among free cells, 241 new
# buffers moved 4,491 placed cells on trial tc1, whose incremental global route did not end in two hours.
export ROUTE_REPAIR_LOCK = 1

# GDS
# The lanes' layout comes from the routed lane. Until that exists the top's GDS holds empty lane cells.
LANE_GDS ?= $(PROJECT_DIR)/build/det_lane/results/asap7/det_lane/base/6_final.gds
ifneq ($(wildcard $(LANE_GDS)),)
  export ADDITIONAL_GDS = $(LANE_GDS)
else
  export GDS_ALLOW_EMPTY = det_lane|fakeram.*
endif

export SKIP_REPORT_METRICS = 1

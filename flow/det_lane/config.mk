export DESIGN_NAME = det_lane
export DESIGN_NICKNAME = det_lane
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/det_lane
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
KIT := $(FLOW_HOME)/platforms/asap7

# SOURCES
LANE_DESIGN ?= designs/det_lane.json
export VERILOG_FILES := $(shell python3 $(COMMON_FLOW)/rtl_files.py $(LANE_DESIGN) $(PROJECT_ROOT))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files from $(LANE_DESIGN))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/det_lane_flow.sdc
export LANE_FUNC_SDC = $(PROJECT_ROOT)/constraints/det_lane_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram7_64x256.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Synthesis maps at SS, and every later step times and repairs at SS and FF together
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the lane views, for the top's power and IR runs
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and yosys' own ABC pass give
# slow multipliers at this clock, so adders are left to the delay-driven ABC script.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# State machines keep their encoding, so that the RTL comparison pairs their registers by name (trial n3)
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
# The reciprocal seed and the MAC schedule are constant tables, inferred as ROMs and mapped to logic
export SYNTH_MEMORY_MAX_BITS = 65536
export SYNTH_HIERARCHICAL ?= 0
# Register arrays are mapped to flops word by word before synthesis could widen them (trial n1)
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/register_arrays.tcl

# FLOORPLAN
# The outline is derived in the flow notes from the synthesized area, for 52% utilization with the macros
export DIE_AREA = 0 0 164.16 252.72
export CORE_AREA = 1.08 1.08 163.08 251.64
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/keepouts.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Buffers from synthesis are removed at the floorplan rather than sized without placement
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
# At 0.56 the densest 10 um bin holds a tenth fewer pins than at 0.62 (trial r8), and lane run 9 meets
# the clock after the tree
export PLACE_DENSITY ?= 0.56
# One site of padding on each side leaves room for pin access on M1 and M2, where the first routing
# pass of run 9 left most of its end-of-line and short markers between neighbouring cells
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = clk 4
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_REPAIR_ITERATIONS = 3000
# The tree cost 20 to 40 ps on most lane paths, so placement repairs against a margin (trials p7 and p8)
export PLACE_SETUP_MARGIN = 40
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_detail_place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export CTS_REPAIR_ITERATIONS = 3000
export REPAIR_SDC = $(SDC_FILE)

# ROUTING
# Placement estimates do not see the detours beside the channel RAMs' pin edge. Run 10's global route
# took a repeater's net from y = 77 to 170 um mostly on M2 and M3 (17 kohm, 880 ps of wire at SS) and
# read -634 ps, so the global router weighs layer resistance and the lane is repaired on its parasitics
# (-8.9 ps in trial b12).
export ENABLE_RESISTANCE_AWARE = 1
# The stock adjustment of 0.25 on every layer left lane run 14 at 41% of M2 and 57% of M3 against 17% of
# M4 and 8% of M6, and most of its detailed-route markers on M2 and M3. With less of M2 and M3 given to
# the guides, run 15's second pass left 5,367 markers instead of 6,714 (M3 spacing 663 instead of 1,314).
export LANE_LAYER_ADJUSTMENTS ?= M2 0.55 M3 0.5 M4-M6 0.15
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_FILLCELL_TCL = $(COMMON_FLOW)/route_eco.tcl
export ROUTE_ECO_ROUNDS = 5
export ROUTE_ECO_HOLD_MARGIN = 5
export ROUTE_ECO_SETUP_GUARD = 20
export ROUTE_ECO_SLVT_SHARE = 0.28
# Lane run 11 had 138 slews over the limit once extracted, on long wires, and two scan ports without a
# port buffer, so buffers are added and routed on the routed database before the swaps
export ROUTE_REPAIR = 1
export ROUTE_REPAIR_BUFFER = BUFx4f_ASAP7_75t_R
export ROUTE_REPAIR_MAX_SLEW = 300
# Sign-off holds clock pins to 60 ps at TT. On the clock pins of lane run 12's tree the slew at SS is 1.06
# to 1.52 times that at TT, so a pin over 60 ps at TT is over 62 ps at SS.
export ROUTE_REPAIR_CLOCK_SLEW = 62
# Lane run 16's routed clock nets left 67 endpoints, 60 of them scan inputs, up to 17.9 ps short of hold at
# FF, where the swaps cannot help. The margin leaves room for the setup swaps that follow.
export ROUTE_REPAIR_HOLD_MARGIN = 10
# ROUTE_REPAIR_LOCK stays unset. On lane run 17's routed database the repair with the placed cells locked
# ended at -9.1 ps of hold at FF, and with them free at +6.5 ps.

# REPORTS
# The stock metrics take minutes a stage at this size, and each stage writes its own summary instead
export SKIP_REPORT_METRICS = 1

# Danube-duc ORFS settings

export DESIGN_NAME = danube_duc
export DESIGN_NICKNAME = danube_duc
export PLATFORM = asap7

export DUC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DUC_FLOW := $(DUC_ROOT)/flow
export DUC_FUNC_SDC = $(DUC_ROOT)/constraints/func.sdc
export DUC_FLOORPLAN = $(WORK_HOME)/floorplan

# Sources
DUC_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DUC_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(DUC_ROOT)/,$(DUC_SOURCES))
export SDC_FILE = $(DUC_FUNC_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The timing ECO adds the typical corner, where sign-off judges clock-pin slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
-include $(DUC_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(DUC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(DUC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DUC_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DUC_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DUC_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(DUC_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(DUC_FLOW)/supplies.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DUC_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DUC_FLOW)/post_cts.tcl
# Balancing targets for flow/clock_balance.tcl, derived in doc/floorplan.rst
export DUC_CLOCK_PERCENTILE = 90
export DUC_FAST_WEIGHT = 0.5
export DUC_SRAM_LEAD = 40
export DUC_PORT_LEAD = 10
export DUC_LEAF_SLEW = 50
# Width of the window that the skew step on the routed block pulls the flip-flop leaves into, in ps
export DUC_SKEW_WINDOW = 20

# Hold repair aims 8 ps above zero to cover the gap between the flow's estimated parasitics and sign-off's
# extraction. At 15 ps nearly every scan link (Q straight to SI) needed a buffer, 13,800 in all.
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Finishing
export POST_FINAL_REPORT_TCL = $(DUC_FLOW)/final_report.tcl

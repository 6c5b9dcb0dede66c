export PLATFORM = asap7
export DESIGN_NAME = chert_cac

# sources, read from the project root
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/flow.sdc
# SDC_FILE is gone after synthesis, so the hooks find the constraints under this name
export FLOW_SDC = flow/constraints/flow.sdc

# line and grid macros, views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
# the first flavour gives the flops, clock buffers and tie cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =

# floorplan, run by flow/floorplan.py
# The outline is that of the RTL freeze (the plan, RTL freeze), which 53% gave at an aspect of 0.25.
export CORE_UTILIZATION = 53
export CORE_WIDTH = 330.912
export CORE_HEIGHT = 83.160
export CORE_MARGIN = 2
export MACRO_CENTRE_GAP = 30
export MACRO_CHANNEL = 8
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
# spare cells first, then the scan chains
export POST_GLOBAL_PLACE_TCL = flow/global_place_hook.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree and repair
# The tree stage is flow/clock_tree.tcl, which reads the SDC again once the tree is built, because the
# port budgets follow the tree, and repairs timing from there.
export HOLD_SLACK_MARGIN = 10
# Slot registers' outputs reached 337 ps at SS after routing against Liberty's 320 ps, so
# repair_design aims a fifth below the limit (runs/timing_eco.rst)
export SLEW_MARGIN = 20

# routing and final report
# per-layer routing capacity, set in the hook so that placement does not read it
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export OR_SEED = 1
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = flow/final_corners.tcl

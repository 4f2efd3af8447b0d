export DESIGN_NAME     = limestone_rip
export DESIGN_NICKNAME = limestone_rip
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC      = $(SDC_FILE)

# shift paths are timed in the flow, with scan_en left free
export FLOW_SCAN_FREE = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export MACROS       = fakeram_256x64 fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline is fixed at RTL freeze, at the figures of run 24: a 3:2 die whose core the placed cells
# and macros fill to 62%.
export DIE_AREA           = 0 0 292.842 195.210
export CORE_AREA          = 2.160 2.160 290.682 193.050
export TARGET_UTILIZATION = 62
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/floorplan.tcl
# The floorplan's own setup repair times the netlist without wires and trades the slack that it sees for
# RVT cells. Buffers from synthesis are removed instead, and placement repairs from the placed wires.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# pins
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with the fast corner's own derates (flow/timing_repair.tcl). The worst FF hold after
# routing came within about 1 ps of the margin either way (runs 30 and 31).
export HOLD_SLACK_MARGIN      = 10

# routing layers
# The clock layers carry the trunks, every clock net above the last gate of its branch.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(PROJECT_DIR)/flow/routing.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl

# fill
# Rows are filled ahead of detailed routing, so that the router sees the decap cells' metal.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fill.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl

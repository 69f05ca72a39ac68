# Lane (rp_lane): floorplan and placement

export DESIGN_NAME = rp_lane
export DESIGN_NICKNAME = rp_lane
include $(ROOT)/flow/common.mk

# Inputs
export SYNTH_NETLIST_FILES ?= $(ROOT)/build/rp_lane/synth/synth.v
export SDC_FILE ?= $(ROOT)/build/rp_lane/synth/synth.sdc
export ADDITIONAL_LEFS = $(PLATFORM_MACRO_LEFS)
export ADDITIONAL_LIBS = $(PLATFORM_MACRO_LIBS)

# Floorplan: outline from the scan netlist at the starting utilization
include $(ROOT)/build/rp_lane/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/rp_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rp_lane/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/rp_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl

# Clock tree
# One tree of RVT and LVT buffers, with the SRAMs' clock pins joined to it after it is built.
# CTS_TOOL_ARGS carries the place-and-route tool's own limits on the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
	BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} $(CTS_TOOL_ARGS)
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_LEAD = 80

# Port delays follow the tree, so the flow's own repair after the tree would time them against
# the ideal clock. cts.tcl sources the SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC = $(SDC_FILE)

# Repair after the tree and at global route
# Both corners are read from the clock tree on, and placement keeps to the slow one. Every SRAM
# input needs 50 ps of hold at both corners.
ifeq ($(LAYOUT_STAGE),route)
export CORNERS = slow fast
endif
export HOLD_SLACK_MARGIN = 10

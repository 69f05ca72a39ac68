# Top (subiaco_rp): floorplan and placement, with the eight lanes as hardened blocks

export DESIGN_NAME = subiaco_rp
export DESIGN_NICKNAME = subiaco_rp
include $(ROOT)/flow/common.mk

# Inputs
export SYNTH_NETLIST_FILES ?= $(ROOT)/build/subiaco_rp/synth/synth.v
export SDC_FILE ?= $(ROOT)/build/subiaco_rp/synth/synth.sdc
export ADDITIONAL_LEFS = $(ROOT)/build/rp_lane/abstract/rp_lane.lef
export ADDITIONAL_LIBS = $(ROOT)/build/rp_lane/abstract/rp_lane_slow.lib

# Floorplan: a 2:1 die around the lane row
include $(ROOT)/build/subiaco_rp/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/subiaco_rp/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/subiaco_rp/lanes.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/subiaco_rp/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_LAST_PORT_CLOCK = axi_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/subiaco_rp/after_global_place.tcl

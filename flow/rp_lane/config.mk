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

# Keep-out beside the macro columns' pin faces: the counter banks' 256 read wires run along the
# east face to the read select, and at 2.16 um the router had one track too few there
export MACRO_ROWS_HALO_X = 3.24

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl

# Clock tree: SRAM clocks lead the registers
export MACRO_CLOCK_LEAD = 80

# Final stage: the merge finds no layout for the SRAM models
export GDS_ALLOW_EMPTY = fake.*

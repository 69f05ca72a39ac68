# Top (subiaco_rp): floorplan and placement, with the eight lanes as hardened blocks

export DESIGN_NAME = subiaco_rp
export DESIGN_NICKNAME = subiaco_rp
include $(ROOT)/flow/common.mk

# Inputs
export SYNTH_NETLIST_FILES ?= $(ROOT)/build/subiaco_rp/synth/synth.v
export SDC_FILE ?= $(ROOT)/build/subiaco_rp/synth/synth.sdc
export LANE_VIEWS = $(ROOT)/build/rp_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/rp_lane.lef
# The lane view of the session's corner
LANE_VIEW_WC = ss
LANE_VIEW_TC = tt
LANE_VIEW_BC = ff
export ADDITIONAL_LIBS = $(LANE_VIEWS)/rp_lane_$(LANE_VIEW_$(CORNER)).lib
export ADDITIONAL_GDS = $(ROOT)/build/rp_lane/layout/final.gds

# Floorplan: a 2:1 die around the lane row
# The broadcast buses to the lanes' north pins run along the lane edge, and their repair buffers
# lined up in the first rows above it, so rows stay clear for 4.32 um north and south of each lane.
export MACRO_ROWS_HALO_Y = 4.32
include $(ROOT)/build/subiaco_rp/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/subiaco_rp/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/subiaco_rp/lanes.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/subiaco_rp/pdn.tcl
# The M2 rails meet the M5 straps at every other rail (flow/subiaco_rp/pdn_stacks.tcl)
export TOP_M5_STRAP_PITCH = 5.4
# In the bands a rail meets a stack at every fourth column instead
export TOP_SOUTH_STACK_SHARE = 4
export TOP_NORTH_STACK_SHARE = 4
# The first three rows along the tuple pins hold the ports' buffers and the repeaters of their
# wires, which drew 1.9 mW from the edge rail alone between x = 60 and 320 um and left 3.4% of
# static drop there with a stack every 21.6 um. Their rails keep a stack at every other column.
export TOP_SOUTH_EDGE_ROWS = 3
export TOP_SOUTH_EDGE_STACK_SHARE = 2
export POST_PDN_TCL = $(FLOW_DIR)/subiaco_rp/pdn_stacks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
# Cells swell where routes would fill more than 90% of the tracks, the placer's own aim for a block
# held to sign-off: at its default of 100%, placement ended with its worst gcells at 99.5% of the
# aim, and global routing then left tracks over capacity after the tree and the repairs.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_LAST_PORT_CLOCK = axi_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/subiaco_rp/after_global_place.tcl

# Clock tree
# The clock ports stand on the west edge, so the tree spans the whole die. Each lane's clock pin
# leads the top's registers by the lane's own register latency, and axi_clk is delayed to meet clk.
# The feeds to the eastern lanes run up to 600 um, so they take the largest LVT buffer.
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_REPEAT = 80
include $(LANE_VIEWS)/rp_lane_ss_latency.mk
export MACRO_CLOCK_LEAD = $(LANE_CLOCK_LATENCY_WC)
export CLOCK_BALANCE = axi_clk:clk

# Repair at both corners with each corner's lane view
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/rp_lane_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/rp_lane_ff.lib

# Global route
# Repair at global route, on estimates that follow the extraction rules, and the last ps on the
# routed database (flow/subiaco_rp/eco.tcl)

# Repair after routing took out the port buffers of tin_rid[117] and tout_ready[3], and every
# port needs one, so repair keeps its buffers, and flow/subiaco_rp/eco.tcl puts back any that go missing.
export SKIP_BUFFER_REMOVAL = 1
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Useful skew after routing: tuple input registers clocked ahead of the mean, where setup is short
export ECO_SKEW_PORTS = tin_* tout_ready*
export ECO_SKEW_EARLY = 0
export ECO_SKEW_SLACK = 40
export ECO_SKEW_BUFFER = BUFx12_ASAP7_75t_L

# Setup aim of the routed repair (ps): sign-off extracts the wires again and reads the longest port
# paths below the flow, by up to 23 ps from tout_ready into the output skids' clock gates, where
# an aim of 20 ps left -1.0 ps at sign-off
export ECO_SETUP_MARGIN = 30

# Final stage: the merge finds no layout for the SRAM models inside the lanes
export GDS_ALLOW_EMPTY = fake.*

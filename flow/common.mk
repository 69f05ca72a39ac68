# Settings shared by both levels

export FLOW_DIR = $(ROOT)/flow
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/platform/asap7_rvt_lvt
export ASAP7_USE_VT = RVT LVT

# Timing at the slow corner
export CORNER = WC

# Wire values for estimates, loaded by every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export ESTIMATE_TCL ?= $(FLOW_DIR)/estimates.tcl
# Second setup repair of the placement read back
export PLACE_REPAIR_TCL ?= $(FLOW_DIR)/place_repair.tcl

# Lane sizing, and the top's bands around the lane row
export LANE_UTILIZATION = 62

# Taps, repair and the clock tree add up to 10 points before routing
export LANE_PLACED_UTILIZATION_MAX = 72

# The macro columns take 168 um with their gaps, and the south band needs 20 um.
export LANE_MIN_CORE_HEIGHT = 190
export LANE_MARGIN = 1.08
export LANE_COUNT = 8
# The bands' heights are set by the horizontal wires along them (the specification's top outline)
export TOP_SOUTH_BAND = 40.5
export TOP_NORTH_BAND = 40.5
export TOP_CHANNEL = 8.208
export TOP_SIDE_MARGIN = 4
export TOP_CORE_MARGIN = 2.16
# The tuple pins' wires fan out along the south edge, so the rows start this much higher there
export TOP_SOUTH_ROWS_CLEAR = 4.32

# The middle of the south band, as a share of the die width, carries the tuple wires that cross
# the die, so its cells stay sparse (density in percent)
export TOP_SOUTH_MIDDLE_SPAN = 0.25
export TOP_SOUTH_MIDDLE_DENSITY = 20

# Just above the lanes' halo the north band stays sparse (density in percent)
export TOP_NORTH_PIN_BAND = 6.48
export TOP_NORTH_PIN_DENSITY = 40

# Keep-out around every macro
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Scan
export SCAN_CHAINS = 8
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export SCAN_AVOID_LAST = *sync*

# After the clock tree, chains are taken in bands of clock arrival (ps)
export SCAN_LATENCY_BAND = 20

# Placement
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# Clock tree
# One tree of RVT and LVT buffers. Macros' clock pins (SRAMs, hardened lanes) join it after it is
# built, each at the lead that its level sets in MACRO_CLOCK_LEAD.
# CTS_TOOL_ARGS carries the place-and-route tool's own limits on the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The largest LVT buffers gave the lane a mean register latency of 236 ps at SS, against 314 ps
# with BUFx4 to BUFx12 of both flavours, and the top 457 ps against 612 ps.
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} $(CTS_TOOL_ARGS)
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_REPEAT = 60
# LVT like the tree's buffers, so that a delay chain scales with the tree between corners
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L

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

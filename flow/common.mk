# Settings shared by both levels

export FLOW_DIR = $(ROOT)/flow
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/platform/asap7_rvt_lvt
export ASAP7_USE_VT = RVT LVT

# Timing at the slow corner
export CORNER = WC

# Lane sizing, and the top's bands around the lane row
export LANE_UTILIZATION = 62

# Taps, repair and the clock tree add up to 10 points before routing
export LANE_PLACED_UTILIZATION_MAX = 72

# The macro columns take 168 um with their gaps, and the south band needs 20 um.
export LANE_MIN_CORE_HEIGHT = 190
export LANE_MARGIN = 1.08
export LANE_COUNT = 8
export TOP_SOUTH_BAND = 56
export TOP_NORTH_BAND = 40
export TOP_CHANNEL = 8.208
export TOP_SIDE_MARGIN = 4
export TOP_CORE_MARGIN = 2.16

# The middle of the south band, as a share of the die width, carries the tuple wires that cross
# the die, so its cells stay sparse (density in percent)
export TOP_SOUTH_MIDDLE_SPAN = 0.25
export TOP_SOUTH_MIDDLE_DENSITY = 20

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

# Placement
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

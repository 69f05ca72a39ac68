# Release 1.3 of the lane: the layout change on release 1.2's routed lane (flow/rp_lane/eco_*.tcl)

include $(ROOT)/flow/rp_lane/config.mk

# First places of the new cells are near their neighbours; fill and decap within this reach of
# each one (um across, rows up and down) are taken out to give them sites
export ECO_FILL_REACH_X = 3.0
export ECO_FILL_REACH_ROWS = 1
export ECO_PREFIX = eco13_

# Repair inside the patch, in ps: setup aims above 0 at the slow corner, since sign-off extracts
# the wires again; hold is judged at the fast one
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 10

# Sites kept free on each side of a new cell: packed tight, the new cone's pins overflowed one
# gcell's vertical tracks by 2
export ECO_PADDING = 1

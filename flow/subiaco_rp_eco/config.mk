# Release 1.3 of the top: release 1.2's routed top, unchanged, with release 1.3's lane views and GDS

include $(ROOT)/flow/subiaco_rp/config.mk

export LANE_VIEWS = $(ROOT)/build/rp_lane_eco/views
export ADDITIONAL_GDS = $(ROOT)/build/rp_lane_eco/layout/final.gds

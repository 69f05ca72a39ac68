# Views of the top for chip integration, written by laypnr through OpenROAD-flow-scripts

HANDOFF_DIR ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/subiaco_rp

# Each corner in a session of its own, from the SDC without driving cells, as for the lane's views.
# With several corners loaded in one session the fast view gets the slow delays.
TOP_VIEW_FILES = $(HANDOFF_TOP_VIEWS)/subiaco_rp.lef \
	$(foreach corner,ss tt ff,$(HANDOFF_TOP_VIEWS)/subiaco_rp_$(corner).lib $(HANDOFF_TOP_VIEWS)/subiaco_rp_$(corner).spef)
# The top's flow folder and its build folder
HANDOFF_TOP_FLOW ?= subiaco_rp
HANDOFF_BUILD_subiaco_rp ?= build/subiaco_rp
top_view = $(call layout_flow,$(HANDOFF_TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),run \
	RUN_SCRIPT=$(LAYOUT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) SDC_DRIVERS=0 VIEW_LATENCY=0 \
	CORNER=$(2) VIEW_NAME=subiaco_rp_$(1) VIEW_DIR=$(HANDOFF_TOP_VIEWS) VIEW_SDC=1_2_yosys.sdc VIEW_LEF=$(3))

.PHONY: views-subiaco_rp
views-subiaco_rp: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES) &: $(LAYOUT_ROOT)/$(HANDOFF_BUILD_subiaco_rp)/layout/final.def $(LAYOUT_ROOT)/flow/views.tcl
	mkdir -p $(HANDOFF_TOP_VIEWS)
	$(call top_view,ss,WC,1)
	$(call top_view,tt,TC,0)
	$(call top_view,ff,BC,0)
	test -s $(HANDOFF_TOP_VIEWS)/subiaco_rp.lef

# Floorplan and placement of each level: OpenROAD-flow-scripts driven with laypnr as its OpenROAD

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_PNR ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_THREADS ?= 8

# Inputs of each level, from synthesis; the top also reads the placed lane's abstract
LANE_NETLIST ?= $(LAYOUT_ROOT)/build/rp_lane/synth/synth.v
LANE_SDC ?= $(LAYOUT_ROOT)/build/rp_lane/synth/synth.sdc
TOP_NETLIST ?= $(LAYOUT_ROOT)/build/subiaco_rp/synth/synth.v
TOP_SDC ?= $(LAYOUT_ROOT)/build/subiaco_rp/synth/synth.sdc
LANE_ABSTRACT_LEF = $(LAYOUT_ROOT)/build/rp_lane/abstract/rp_lane.lef
LANE_ABSTRACT_LIB = $(LAYOUT_ROOT)/build/rp_lane/abstract/rp_lane_slow.lib

LAYOUT_PLATFORM = $(LAYOUT_ROOT)/build/platform/asap7_rvt_lvt
LAYOUT_SOURCES = $(wildcard $(LAYOUT_ROOT)/flow/*.mk $(LAYOUT_ROOT)/flow/*.tcl $(LAYOUT_ROOT)/scripts/outline.py)

# One OpenROAD-flow-scripts call for a level: $(call layout_flow,LEVEL,NETLIST,SDC,TARGETS)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk ROOT=$(LAYOUT_ROOT) \
	WORK_HOME=$(LAYOUT_ROOT)/build/$(1)/orfs FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(2) SDC_FILE=$(3) $(4)
layout_results = $(LAYOUT_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base

# Steps of a level after its outline: netlist in, floorplan, placement, reports, picture
define layout_level
	mkdir -p $(call layout_results,$(1)) $(LAYOUT_ROOT)/build/$(1)/reports $(LAYOUT_ROOT)/doc/images
	cp $(2) $(call layout_results,$(1))/1_2_yosys.v
	cp $(3) $(call layout_results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1),$(2),$(3),do-1_synth do-floorplan do-place do-3_6_place_repair_timing)
	$(call layout_flow,$(1),$(2),$(3),run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/place_report.tcl \
		RUN_LOG_NAME_STEM=place_report \
		PLACE_REPORT=$(LAYOUT_ROOT)/build/$(1)/reports/place_timing.rpt \
		PLACED_ODB=$(LAYOUT_ROOT)/build/$(1)/placed.odb PLACED_DEF=$(LAYOUT_ROOT)/build/$(1)/placed.def \
		PLACED_NETLIST=$(LAYOUT_ROOT)/build/$(1)/placed.v)
	$(call layout_flow,$(1),$(2),$(3),2_floorplan.odb.def)
	cp $(call layout_results,$(1))/2_floorplan.odb.def $(LAYOUT_ROOT)/build/$(1)/floorplan.def
endef

layout_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_ROOT)/build/$(1)/placed.def \
	IMAGE_PNG=$(LAYOUT_ROOT)/doc/images/$(1)_placed.png \
	IMAGE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_*.lef) \
	$(wildcard $(LAYOUT_PLATFORM)/lef/fake*.lef) $(2)" \
	$(LAYOUT_VIEWER) -gui -threads $(LAYOUT_THREADS) -no_splash $(LAYOUT_ROOT)/flow/image.tcl

# Lane
.PHONY: place-rp_lane
place-rp_lane: $(LAYOUT_ROOT)/build/rp_lane/placed.def

$(LAYOUT_ROOT)/build/rp_lane/outline.mk: $(LANE_NETLIST) $(LAYOUT_ROOT)/flow/common.mk $(LAYOUT_ROOT)/scripts/outline.py
	mkdir -p $(dir $@)
	python3 $(LAYOUT_ROOT)/scripts/outline.py rp_lane $(LANE_NETLIST) > $@.new
	mv $@.new $@

$(LAYOUT_ROOT)/build/rp_lane/placed.def: $(LAYOUT_ROOT)/build/rp_lane/outline.mk $(LANE_NETLIST) $(LANE_SDC) \
		$(LAYOUT_SOURCES) $(wildcard $(LAYOUT_ROOT)/flow/rp_lane/*)
	$(call layout_level,rp_lane,$(LANE_NETLIST),$(LANE_SDC))
	mkdir -p $(dir $(LANE_ABSTRACT_LEF))
	$(call layout_flow,rp_lane,$(LANE_NETLIST),$(LANE_SDC),run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract SDC_DRIVERS=0 \
		ABSTRACT_LEF=$(LANE_ABSTRACT_LEF) ABSTRACT_LIB=$(LANE_ABSTRACT_LIB))
	$(call layout_image,rp_lane,)

# Top
.PHONY: place-subiaco_rp
place-subiaco_rp: $(LAYOUT_ROOT)/build/subiaco_rp/placed.def

$(LAYOUT_ROOT)/build/subiaco_rp/outline.mk: $(LANE_ABSTRACT_LEF) $(LAYOUT_ROOT)/flow/common.mk $(LAYOUT_ROOT)/scripts/outline.py
	mkdir -p $(dir $@)
	python3 $(LAYOUT_ROOT)/scripts/outline.py subiaco_rp $(LANE_ABSTRACT_LEF) > $@.new
	mv $@.new $@

$(LANE_ABSTRACT_LEF): $(LAYOUT_ROOT)/build/rp_lane/placed.def

$(LAYOUT_ROOT)/build/subiaco_rp/placed.def: $(LAYOUT_ROOT)/build/subiaco_rp/outline.mk $(TOP_NETLIST) $(TOP_SDC) \
		$(LANE_ABSTRACT_LEF) $(LAYOUT_SOURCES) $(wildcard $(LAYOUT_ROOT)/flow/subiaco_rp/*)
	$(call layout_level,subiaco_rp,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_image,subiaco_rp,$(LANE_ABSTRACT_LEF))

.PHONY: place
place: place-rp_lane place-subiaco_rp

# Clock tree, global route and detailed route of the lane, each stage reported at the slow corner
# (setup) and the fast corner (hold) in a session of its own
LANE_REPORTS = $(LAYOUT_ROOT)/build/rp_lane/reports
LANE_RESULTS = $(call layout_results,rp_lane)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At 20 ps it built the
# lane's tree with 8.4 ps of skew, against 16.5 ps at 50 ps, for about as many hold buffers.
lane_route_flow = $(call layout_flow,rp_lane,$(LANE_NETLIST),$(LANE_SDC),LAYOUT_STAGE=route \
	CTS_TOOL_ARGS="-max_skew 20" $(1))

# $(call lane_stage_report,STAGE,ODB,PARASITICS,CORNER). The session reads the SDC as synthesis left
# it, since those that the flow writes name the slow libraries, and sources the level's SDC again.
lane_stage_report = $(call layout_flow,rp_lane,$(LANE_NETLIST),$(LANE_SDC),run \
	RUN_SCRIPT=$(LAYOUT_ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$(4) \
	CORNER=$(4) STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_SDC=1_2_yosys.sdc STAGE_PARASITICS=$(3) \
	STAGE_REPORT=$(LANE_REPORTS)/$(1)_$(4).rpt)

.PHONY: cts-rp_lane grt-rp_lane route-rp_lane
cts-rp_lane: $(LANE_REPORTS)/cts_WC.rpt
grt-rp_lane: $(LANE_REPORTS)/grt_WC.rpt
route-rp_lane: $(LANE_REPORTS)/route_WC.rpt

# The flow's tree step reads 3_place.odb, a copy of the detailed placement from before the setup
# repair, so the repaired database takes its place.
$(LANE_REPORTS)/cts_WC.rpt: $(LAYOUT_ROOT)/build/rp_lane/placed.def
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call lane_route_flow,do-cts)
	$(call lane_stage_report,cts,4_cts.odb,placement,BC)
	$(call lane_stage_report,cts,4_cts.odb,placement,WC)

$(LANE_REPORTS)/grt_WC.rpt: $(LANE_REPORTS)/cts_WC.rpt
	$(call lane_route_flow,do-5_1_grt)
	$(call lane_stage_report,grt,5_1_grt.odb,global_routing,BC)
	$(call lane_stage_report,grt,5_1_grt.odb,global_routing,WC)

$(LANE_REPORTS)/route_WC.rpt: $(LANE_REPORTS)/grt_WC.rpt
	$(call lane_route_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call layout_flow,rp_lane,$(LANE_NETLIST),$(LANE_SDC),run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_netlist.tcl \
		RUN_LOG_NAME_STEM=routed_netlist NETLIST_ODB=5_route.odb NETLIST_SDC=5_route.sdc \
		NETLIST_OUT=$(LAYOUT_ROOT)/build/rp_lane/routed.v)
	$(call lane_stage_report,route,5_route.odb,extraction,BC)
	$(call lane_stage_report,route,5_route.odb,extraction,WC)

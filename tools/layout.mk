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
LANE_VIEWS = $(LAYOUT_ROOT)/build/rp_lane/views
LANE_ABSTRACT_LEF = $(LANE_VIEWS)/rp_lane.lef

LAYOUT_PLATFORM = $(LAYOUT_ROOT)/build/platform/asap7_rvt_lvt
LAYOUT_SOURCES = $(wildcard $(LAYOUT_ROOT)/flow/*.mk $(LAYOUT_ROOT)/flow/*.tcl $(LAYOUT_ROOT)/scripts/outline.py) \
	$(LAYOUT_ROOT)/tools/estimates.tcl $(LAYOUT_ROOT)/tools/place_repair.tcl

# One OpenROAD-flow-scripts call for a level: $(call layout_flow,LEVEL,NETLIST,SDC,TARGETS).
# The flow's Makefile runs its targets one at a time, whatever -j the caller runs with.
layout_flow = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk ROOT=$(LAYOUT_ROOT) \
	WORK_HOME=$(LAYOUT_ROOT)/build/$(1)/orfs FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) ESTIMATE_TCL=$(LAYOUT_ROOT)/tools/estimates.tcl \
	PLACE_REPAIR_TCL=$(LAYOUT_ROOT)/tools/place_repair.tcl \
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

# $(call layout_image,LEVEL,EXTRA_LEFS,placed|routed)
layout_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_ROOT)/build/$(1)/$(if $(filter placed,$(3)),placed.def,layout/final.def) \
	IMAGE_PNG=$(LAYOUT_ROOT)/doc/images/$(1)_$(3).png IMAGE_ROUTING=$(if $(filter placed,$(3)),0,1) \
	IMAGE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_*.lef) \
	$(wildcard $(LAYOUT_PLATFORM)/lef/fake*.lef) $(2)" \
	$(LAYOUT_VIEWER) -gui -threads $(LAYOUT_THREADS) -no_splash $(LAYOUT_ROOT)/flow/image.tcl && \
	test -s $(LAYOUT_ROOT)/doc/images/$(1)_$(3).png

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
	$(call layout_image,rp_lane,,placed)

# Top
.PHONY: place-subiaco_rp
place-subiaco_rp: $(LAYOUT_ROOT)/build/subiaco_rp/placed.def

$(LAYOUT_ROOT)/build/subiaco_rp/outline.mk: $(LANE_ABSTRACT_LEF) $(LAYOUT_ROOT)/flow/common.mk $(LAYOUT_ROOT)/scripts/outline.py
	mkdir -p $(dir $@)
	python3 $(LAYOUT_ROOT)/scripts/outline.py subiaco_rp $(LANE_ABSTRACT_LEF) > $@.new
	mv $@.new $@

$(LAYOUT_ROOT)/build/subiaco_rp/placed.def: $(LAYOUT_ROOT)/build/subiaco_rp/outline.mk $(TOP_NETLIST) $(TOP_SDC) \
		$(LANE_ABSTRACT_LEF) $(LANE_VIEWS)/rp_lane_ss.lib $(LAYOUT_SOURCES) $(wildcard $(LAYOUT_ROOT)/flow/subiaco_rp/*)
	$(call layout_level,subiaco_rp,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_image,subiaco_rp,$(LANE_ABSTRACT_LEF),placed)

.PHONY: place
place: place-rp_lane place-subiaco_rp

# Clock tree, global route, detailed route and final stage of each level. Each stage is reported
# at the slow corner (setup) and the fast corner (hold), each in a session of its own.
#
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and a tight bound costs
# latency. With the largest LVT buffers, 40 ps gave the lane 10 ps of skew at 236 ps of latency
# (20 ps: 6 ps at 285 ps), and 50 ps gave the top 36 ps at 457 ps (20 ps: 25 ps at 612 ps).
CTS_MAX_SKEW_rp_lane = 40
CTS_MAX_SKEW_subiaco_rp = 20

# Levels repaired on the routed database (flow/subiaco_rp/eco.tcl) rather than at global route, in
# two rounds: the second sees the wires that the first one's repairs were routed with
LAYOUT_ECO_LEVELS = subiaco_rp
route_flow = $(call layout_flow,$(1),$(2),$(3),LAYOUT_STAGE=route CTS_TOOL_ARGS="-max_skew $(CTS_MAX_SKEW_$(1))" $(4))

# $(call stage_report,LEVEL,NETLIST,SDC,STAGE,ODB,PARASITICS,CORNER). The session reads the SDC as
# synthesis left it, since those that the flow writes name the slow libraries, and sources the
# level's SDC again.
stage_report = $(call layout_flow,$(1),$(2),$(3),run \
	RUN_SCRIPT=$(LAYOUT_ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(4)_report_$(7) \
	CORNER=$(7) STAGE_NAME=$(4) STAGE_ODB=$(5) STAGE_SDC=1_2_yosys.sdc STAGE_PARASITICS=$(6) \
	STAGE_REPORT=$(LAYOUT_ROOT)/build/$(1)/reports/$(4)_$(7).rpt)

# Lane views for the top, each corner in a session of its own, from the SDC without driving cells:
# LEF, Liberty, parasitics, and the registers' clock latency for the top's tree
LANE_VIEW_FILES = $(LANE_ABSTRACT_LEF) $(foreach corner,ss tt ff,$(LANE_VIEWS)/rp_lane_$(corner).lib \
	$(LANE_VIEWS)/rp_lane_$(corner).spef $(LANE_VIEWS)/rp_lane_$(corner)_latency.mk)
lane_view = $(call layout_flow,rp_lane,$(LANE_NETLIST),$(LANE_SDC),run \
	RUN_SCRIPT=$(LAYOUT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) SDC_DRIVERS=0 \
	CORNER=$(2) VIEW_NAME=rp_lane_$(1) VIEW_DIR=$(LANE_VIEWS) VIEW_SDC=1_2_yosys.sdc VIEW_LEF=$(3))

.PHONY: views-rp_lane
views-rp_lane: $(LANE_VIEW_FILES)

$(LANE_VIEW_FILES) &: $(LAYOUT_ROOT)/build/rp_lane/layout/final.def $(LAYOUT_ROOT)/flow/views.tcl
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,ss,WC,1)
	$(call lane_view,tt,TC,0)
	$(call lane_view,ff,BC,0)
	cp $(LAYOUT_ROOT)/build/rp_lane/layout/final.v $(LAYOUT_ROOT)/build/rp_lane/layout/final.gds $(LANE_VIEWS)/
	cp $(LAYOUT_ROOT)/constraints/rp_lane.sdc $(LANE_VIEWS)/

# $(call route_rules,LEVEL,NETLIST,SDC,EXTRA_INPUTS,EXTRA_LEFS)
define route_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(LAYOUT_ROOT)/build/$(1)/reports/cts_WC.rpt
grt-$(1): $(LAYOUT_ROOT)/build/$(1)/reports/grt_WC.rpt
route-$(1): $(LAYOUT_ROOT)/build/$(1)/reports/route_WC.rpt
final-$(1): $(LAYOUT_ROOT)/build/$(1)/layout/final.def

# The flow's tree step reads 3_place.odb, a copy of the detailed placement from before the setup
# repair, so the placed database, repaired and read back (flow/place_report.tcl), takes its place.
$(LAYOUT_ROOT)/build/$(1)/reports/cts_WC.rpt: $(LAYOUT_ROOT)/build/$(1)/placed.def $(4)
	cp $(LAYOUT_ROOT)/build/$(1)/placed.odb $(call layout_results,$(1))/3_place.odb
	$$(call route_flow,$(1),$(2),$(3),do-cts)
	$$(call stage_report,$(1),$(2),$(3),cts,4_cts.odb,placement,BC)
	$$(call stage_report,$(1),$(2),$(3),cts,4_cts.odb,placement,WC)

$(LAYOUT_ROOT)/build/$(1)/reports/grt_WC.rpt: $(LAYOUT_ROOT)/build/$(1)/reports/cts_WC.rpt
	$$(call route_flow,$(1),$(2),$(3),do-5_1_grt)
	$$(call stage_report,$(1),$(2),$(3),grt,5_1_grt.odb,global_routing,BC)
	$$(call stage_report,$(1),$(2),$(3),grt,5_1_grt.odb,global_routing,WC)

$(LAYOUT_ROOT)/build/$(1)/reports/route_WC.rpt: $(LAYOUT_ROOT)/build/$(1)/reports/grt_WC.rpt
	$$(call route_flow,$(1),$(2),$(3),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(if $(filter $(1),$(LAYOUT_ECO_LEVELS)),$$(call route_flow,$(1),$(2),$(3),run \
		RUN_SCRIPT=$(LAYOUT_ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SDC=1_2_yosys.sdc))
	$(if $(filter $(1),$(LAYOUT_ECO_LEVELS)),$$(call route_flow,$(1),$(2),$(3),run \
		RUN_SCRIPT=$(LAYOUT_ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_SDC=1_2_yosys.sdc))
	$$(call stage_report,$(1),$(2),$(3),route,5_route.odb,extraction,BC)
	$$(call stage_report,$(1),$(2),$(3),route,5_route.odb,extraction,WC)

# Final database, DEF, netlist and merged GDS
$(LAYOUT_ROOT)/build/$(1)/layout/final.def: $(LAYOUT_ROOT)/build/$(1)/reports/route_WC.rpt
	$$(call route_flow,$(1),$(2),$(3),do-finish do-gds)
	mkdir -p $(LAYOUT_ROOT)/build/$(1)/layout
	cp $(call layout_results,$(1))/6_final.odb $(LAYOUT_ROOT)/build/$(1)/layout/final.odb
	cp $(call layout_results,$(1))/6_final.v $(LAYOUT_ROOT)/build/$(1)/layout/final.v
	cp $(call layout_results,$(1))/6_final.gds $(LAYOUT_ROOT)/build/$(1)/layout/final.gds
	cp $(call layout_results,$(1))/6_final.def $$@
	$$(call layout_image,$(1),$(5),routed)
endef

$(eval $(call route_rules,rp_lane,$(LANE_NETLIST),$(LANE_SDC),,))
$(eval $(call route_rules,subiaco_rp,$(TOP_NETLIST),$(TOP_SDC),$(LANE_VIEW_FILES),$(LANE_ABSTRACT_LEF)))

.PHONY: route final
route: route-rp_lane route-subiaco_rp
final: final-rp_lane final-subiaco_rp

# Overflow that each level's global route leaves (tools/route_overflow.tcl): the router may report
# none for the routes it reads back, and the check fails on a route made with too little capacity.
OVERFLOW_THREADS ?= 4
route_overflow = OVERFLOW_ODB=$(call layout_results,$(1))/5_1_grt.odb $(2) $(LAYOUT_PNR) -threads $(OVERFLOW_THREADS) \
	-exit $(LAYOUT_ROOT)/tools/route_overflow.tcl > $(3) 2>&1; \
	grep -q '^OVERFLOW CHECK DONE' $(3) && ! grep -q 'GRT-1276\|GRT-9010' $(3)

.PHONY: check-overflow check-overflow-bad
check-overflow: check-overflow-rp_lane check-overflow-subiaco_rp

# An overflow that signoff/pending lists under check-overflow-LEVEL is printed and passes; a listed
# level without overflow fails until its row goes.
check-overflow-%: $(LAYOUT_ROOT)/build/%/reports/grt_WC.rpt
	@mkdir -p $(LAYOUT_ROOT)/build/$*/reports
	@listed="$$(grep -s '^check-overflow-$*[[:space:]]' $(LAYOUT_ROOT)/signoff/pending)"; \
	log=$(LAYOUT_ROOT)/build/$*/reports/route_overflow.log; \
	if $(call route_overflow,$*,,$$log); then \
		echo "$*: global route leaves no overflow"; \
		if [ -n "$$listed" ]; then echo "$*: no overflow, but signoff/pending still lists it" >&2; exit 1; fi; \
	elif [ -n "$$listed" ] && grep -q '^OVERFLOW CHECK DONE' $$log; then \
		echo "$*: global route overflow, listed in signoff/pending:"; grep 'GRT-1276\|GRT-9010' $$log; \
	else echo "$*: global route overflow or no verdict:"; \
		grep 'GRT-1276\|GRT-9010\|rror' $$log; exit 1; fi

check-overflow-bad: $(LAYOUT_ROOT)/build/rp_lane/reports/grt_WC.rpt
	@mkdir -p $(LAYOUT_ROOT)/build/overflow_bad
	@if $(call route_overflow,rp_lane,OVERFLOW_ADJUSTMENT=0.8,$(LAYOUT_ROOT)/build/overflow_bad/route_overflow.log); then \
		echo "overflow check passed a route with too little capacity"; exit 1; \
	else echo "failed as it must: $$(grep -m1 'GRT-9010' $(LAYOUT_ROOT)/build/overflow_bad/route_overflow.log)"; fi

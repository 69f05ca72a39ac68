# Release 1.3: synthesis of the patched copy (gatesyn) and the layout change on release 1.2's
# routed lane, driven through OpenROAD-flow-scripts with laypnr as its OpenROAD

ECO_LANE = $(LAYOUT_ROOT)/build/rp_lane_eco
ECO_LANE_NETLIST = $(ECO_LANE)/synth/synth.v
ECO_LANE_RESULTS = $(ECO_LANE)/orfs/results/asap7/rp_lane/base
ECO_LANE_START = $(LAYOUT_ROOT)/build/rp_lane/layout/final.def
ECO_LANE_VIEWS = $(ECO_LANE)/views
ECO_PREFIX = $(shell sed -n 's/^export ECO_PREFIX = //p' $(LAYOUT_ROOT)/flow/rp_lane_eco/config.mk)
ECO_LAYOUT_SOURCES = $(LAYOUT_SOURCES) $(wildcard $(LAYOUT_ROOT)/flow/rp_lane/* $(LAYOUT_ROOT)/flow/rp_lane_eco/*)

# Synthesis of the patched RTL with release 1.2's settings
$(ECO_LANE_NETLIST): $(LAYOUT_ROOT)/build/eco/applied tools/synth.tcl tools/netlist_edit.py $(PLATFORM_DIR)/config.mk
	@mkdir -p $(ECO_LANE)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$(addprefix build/eco/,$(RTL_rp_lane))" SYNTH_BLACKBOXES= TMPDIR=/tmp \
		$(GATESYN) --run-record $(ECO_LANE)/synth/run.json tools/synth.tcl rp_lane $(ECO_LANE)/synth \
		> $(ECO_LANE)/synth/synth.log 2>&1 || (tail -20 $(ECO_LANE)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|SEQ-011' $(ECO_LANE)/synth/synth.log
	python3 tools/netlist_edit.py join-test-enables $(ECO_LANE)/synth/synth_gates.v $@.new --port scan_en
	mv $@.new $@
$(LAYOUT_ROOT)/build/eco/applied: build/eco/applied ;

# The cone of the 64 normalized-key flip-flops in that netlist
$(ECO_LANE)/cone.tcl: $(ECO_LANE_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO_LANE_NETLIST) $@

# Stages from the routed database read both corners; views read one
eco_flow = $(call layout_flow,rp_lane_eco,$(ECO_LANE_NETLIST),$(LANE_SDC),LAYOUT_STAGE=route $(1))
eco_flow_one_corner = $(call layout_flow,rp_lane_eco,$(ECO_LANE_NETLIST),$(LANE_SDC),$(1))

# First stage: the new cone in the routed lane, globally routed
$(ECO_LANE_RESULTS)/eco_1_patch.odb: $(ECO_LANE_START) $(ECO_LANE)/cone.tcl $(ECO_LAYOUT_SOURCES)
	rm -rf $(ECO_LANE)/orfs
	mkdir -p $(ECO_LANE_RESULTS)
	cp $(ECO_LANE_NETLIST) $(ECO_LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(ECO_LANE_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_ROOT)/build/rp_lane/layout/final.odb $(ECO_LANE_RESULTS)/eco_0_start.odb
	$(call eco_flow,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/rp_lane_eco/patch.tcl RUN_LOG_NAME_STEM=eco_1_patch \
		ECO_START=eco_0_start.odb ECO_SDC=1_2_yosys.sdc ECO_CONE=$(ECO_LANE)/cone.tcl)

# Second stage: detailed routing and fill of the patch's rows
$(ECO_LANE_RESULTS)/6_1_fill.odb: $(ECO_LANE_RESULTS)/eco_1_patch.odb
	$(call eco_flow,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/rp_lane_eco/route.tcl RUN_LOG_NAME_STEM=eco_2_route \
		ECO_SDC=1_2_yosys.sdc)

# Reports of the routed change at each corner, each in a session of its own
$(ECO_LANE)/reports/route_WC.rpt: $(ECO_LANE_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_LANE)/reports
	$(call stage_report,rp_lane_eco,$(ECO_LANE_NETLIST),$(LANE_SDC),route,6_1_fill.odb,extraction,BC)
	$(call stage_report,rp_lane_eco,$(ECO_LANE_NETLIST),$(LANE_SDC),route,6_1_fill.odb,extraction,WC)

# Final database, DEF, netlist and merged GDS, as the base flow's last step writes them
.PHONY: eco-lane eco-lane-views
eco-lane: $(ECO_LANE)/layout/final.def

$(ECO_LANE)/layout/final.def: $(ECO_LANE_RESULTS)/6_1_fill.odb $(ECO_LANE)/reports/route_WC.rpt
	cp $(call layout_results,rp_lane)/6_final.sdc $(ECO_LANE_RESULTS)/6_1_fill.sdc
	cp $(call layout_results,rp_lane)/6_final.sdc $(ECO_LANE_RESULTS)/6_final.sdc
	$(call eco_flow,do-6_report do-gds)
	mkdir -p $(ECO_LANE)/layout
	cp $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE)/layout/final.odb
	cp $(ECO_LANE_RESULTS)/6_final.v $(ECO_LANE)/layout/final.v
	cp $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE)/layout/final.gds
	cp $(ECO_LANE_RESULTS)/6_final.def $@
	$(call layout_image,rp_lane_eco,,routed)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$@ IMAGE_PNG=$(LAYOUT_ROOT)/doc/images/rp_lane_eco_patch.png IMAGE_PREFIX=$(ECO_PREFIX) \
		IMAGE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_*.lef) \
		$(wildcard $(LAYOUT_PLATFORM)/lef/fake*.lef)" \
		$(LAYOUT_VIEWER) -gui -threads $(LAYOUT_THREADS) -no_splash $(LAYOUT_ROOT)/flow/rp_lane_eco/image_patch.tcl && \
		test -s $(LAYOUT_ROOT)/doc/images/rp_lane_eco_patch.png
build/rp_lane_eco/layout/final.def: $(ECO_LANE)/layout/final.def ;

# Views of the changed lane for the top, each corner in a session of its own, as release 1.2's
ECO_LANE_VIEW_FILES = $(ECO_LANE_VIEWS)/rp_lane.lef $(foreach corner,ss tt ff,$(ECO_LANE_VIEWS)/rp_lane_$(corner).lib \
	$(ECO_LANE_VIEWS)/rp_lane_$(corner).spef $(ECO_LANE_VIEWS)/rp_lane_$(corner)_latency.mk)
eco_lane_view = $(call eco_flow_one_corner,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) SDC_DRIVERS=0 \
	CORNER=$(2) VIEW_NAME=rp_lane_$(1) VIEW_DIR=$(ECO_LANE_VIEWS) VIEW_SDC=1_2_yosys.sdc VIEW_LEF=$(3))

eco-lane-views: $(ECO_LANE_VIEW_FILES)

$(ECO_LANE_VIEW_FILES) &: $(ECO_LANE)/layout/final.def $(LAYOUT_ROOT)/flow/views.tcl
	mkdir -p $(ECO_LANE_VIEWS)
	$(call eco_lane_view,ss,WC,1)
	$(call eco_lane_view,tt,TC,0)
	$(call eco_lane_view,ff,BC,0)
	cp $(ECO_LANE)/layout/final.v $(ECO_LANE)/layout/final.gds $(ECO_LANE_VIEWS)/
	cp $(LAYOUT_ROOT)/constraints/rp_lane.sdc $(ECO_LANE_VIEWS)/

# Top: release 1.2's final database and DEF, unchanged, and the GDS merged again with the new lane
ECO_TOP = $(LAYOUT_ROOT)/build/subiaco_rp_eco
ECO_TOP_RESULTS = $(ECO_TOP)/orfs/results/asap7/subiaco_rp/base
eco_top_flow = $(call layout_flow,subiaco_rp_eco,$(TOP_NETLIST),$(TOP_SDC),$(1))

.PHONY: eco-top
eco-top: $(ECO_TOP)/layout/final.def

$(ECO_TOP)/layout/final.def: $(LAYOUT_ROOT)/build/subiaco_rp/layout/final.def $(ECO_LANE_VIEW_FILES) \
		$(LAYOUT_ROOT)/flow/subiaco_rp_eco/config.mk
	rm -rf $(ECO_TOP)/orfs
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/layout $(ECO_TOP)/orfs/logs/asap7/subiaco_rp/base
	cp $(foreach file,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc,\
		$(call layout_results,subiaco_rp)/$(file)) $(ECO_TOP_RESULTS)/
	$(call eco_top_flow,do-gds)
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/layout/final.odb
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP)/layout/final.v
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/layout/final.gds
	cp $(ECO_TOP_RESULTS)/6_final.def $@
build/subiaco_rp_eco/layout/final.def: $(ECO_TOP)/layout/final.def ;

# Overflow that the change's incremental global route leaves
.PHONY: eco-check-overflow
eco-check-overflow: $(ECO_LANE)/layout/final.def
	@if OVERFLOW_ODB=$(ECO_LANE_RESULTS)/eco_1_patch.odb $(LAYOUT_PNR) -threads $(OVERFLOW_THREADS) \
		-exit $(LAYOUT_ROOT)/tools/route_overflow.tcl > $(ECO_LANE)/reports/route_overflow.log 2>&1 && \
		grep -q '^OVERFLOW CHECK DONE' $(ECO_LANE)/reports/route_overflow.log && \
		! grep -q 'GRT-1276\|GRT-9010' $(ECO_LANE)/reports/route_overflow.log; then \
		echo "rp_lane_eco: global route leaves no overflow"; \
	else echo "rp_lane_eco: global route overflow or no verdict:"; \
		grep 'GRT-1276\|GRT-9010\|rror' $(ECO_LANE)/reports/route_overflow.log; exit 1; fi

# Equivalence of the changed lane's netlist with the patched RTL (make equiv-rp_lane_eco
# NETLIST=build/rp_lane_eco/layout/final.v), with the patched synthesis's stages and hints
RTL_rp_lane_eco = $(addprefix $(ECO_DIR)/,$(RTL_rp_lane))
BLACKBOXES_rp_lane_eco =
CLOCKS_rp_lane_eco = clk
$(eval $(call equivalence_rules,rp_lane_eco,rp_lane))
build/rp_lane_eco/synth/synth.v: $(ECO_LANE_NETLIST) ;
$(RTL_rp_lane_eco): $(ECO_DIR)/applied ;

# Release 1.3: the patched preload top on the patched copy (scripts/eco.mk). It runs inside the
# copy, so that the relative paths of tb/preload.f and of the bench name the patched files.
ECO_SATURATION_RTL = $(abspath $(RTL_subiaco_rp:%=$(ECO_DIR)/%))

# $(call eco_saturation_sim,FOLDER,RTL FILES)
eco_saturation_sim = cd $(ECO_DIR) && timeout $(SATURATION_TIME_LIMIT) $(POPPY) sim $(SATURATION_OPTIONS) \
	$(2) $(abspath $(RESET_CHECK_MACROS)) -v $(abspath $(RESET_CHECK_CELLS)) -f tb/preload.f +test=saturation \
	> $(abspath $(1))/sim.log 2>&1

.PHONY: eco-saturation-check eco-saturation-check-bad

eco-saturation-check: $(ECO_DIR)/applied $(RESET_CHECK_MACROS)
	rm -rf build/saturation/eco_good
	mkdir -p build/saturation/eco_good
	@($(call eco_saturation_sim,build/saturation/eco_good,$(ECO_SATURATION_RTL))); \
	status=$$?; tail -5 build/saturation/eco_good/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' build/saturation/eco_good/sim.log \
		|| grep -q '^BENCH FAIL' build/saturation/eco_good/sim.log; then \
		echo "eco-saturation-check: failed (exit $$status)" >&2; exit 1; \
	fi

ECO_SATURATION_BAD_RTL = $(patsubst $(abspath $(ECO_DIR)/rtl/rp_stats.sv),$(abspath build/saturation/eco_bad/rp_stats.sv),$(ECO_SATURATION_RTL))

eco-saturation-check-bad: $(ECO_DIR)/applied $(RESET_CHECK_MACROS) $(SATURATION_BAD_PATCH)
	rm -rf build/saturation/eco_bad
	mkdir -p build/saturation/eco_bad
	patch -s -o - $(ECO_DIR)/rtl/rp_stats.sv $(SATURATION_BAD_PATCH) > build/saturation/eco_bad/rp_stats.sv
	@($(call eco_saturation_sim,build/saturation/eco_bad,$(ECO_SATURATION_BAD_RTL))); \
	status=$$?; tail -3 build/saturation/eco_bad/sim.log; \
	if grep -q '^BENCH FAIL saturation' build/saturation/eco_bad/sim.log && ! grep -q '^BENCH PASS' build/saturation/eco_bad/sim.log; then \
		echo "eco-saturation-check-bad: the run failed on wrapping statistics counts, as it must"; \
	else \
		echo "eco-saturation-check-bad: the run did not fail (exit $$status)" >&2; exit 1; \
	fi

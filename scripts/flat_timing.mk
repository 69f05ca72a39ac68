# Flat timing of the top with every lane's netlist and parasitics under its instance

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA ?= sta
FLAT_THREADS ?= 3
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# Inputs
# A whole sign-off run of each level writes its netlist and parasitics. Until the top's exists,
# FLAT_INPUTS=development takes the placed top, whose nets have no parasitics yet, so the
# result is marked as no sign-off. The lane's routed database can stand in for its run too
# (FLAT_LANE_NETLIST=build/rp_lane/routed.v and its route_WC.spef and route_BC.spef).
FLAT_INPUTS ?= signoff
ifeq ($(FLAT_INPUTS),development)
FLAT_TOP_NETLIST ?= $(FLAT_ROOT)/build/subiaco_rp/placed.v
FLAT_WITHOUT_TOP_PARASITICS ?= 1
FLAT_OUT ?= $(FLAT_ROOT)/build/flat_timing/development
endif
FLAT_LANE_RUN ?= $(FLAT_ROOT)/build/signoff/rp_lane
FLAT_TOP_RUN ?= $(FLAT_ROOT)/build/signoff/subiaco_rp
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_LANE_PARASITICS_SS ?= $(FLAT_LANE_RUN)/parasitics/SS.spef
FLAT_LANE_PARASITICS_FF ?= $(FLAT_LANE_RUN)/parasitics/FF.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS_SS ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_PARASITICS_FF ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_WITHOUT_TOP_PARASITICS ?= 0
FLAT_PLANTED_HOLD ?= 0
FLAT_OUT ?= $(FLAT_ROOT)/build/flat_timing
FLAT_SDC = $(FLAT_ROOT)/constraints/subiaco_rp.sdc

# Liberty of a corner: RVT and LVT cells first, then the SRAM macros' one view
FLAT_PLATFORM ?= $(FLAT_ROOT)/build/platform/asap7_rvt_lvt
FLAT_LIBERTY_DIR = $(FLAT_PLATFORM)/lib/NLDM
FLAT_LIBERTY_COPIES = $(FLAT_ROOT)/build/flat_timing/liberty
flat_sequential = $(foreach vt,RVT LVT,$(FLAT_LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat_liberty = $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(FLAT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
	$(call flat_sequential,$(1)) $(wildcard $(FLAT_LIBERTY_DIR)/fake*.lib)

# OpenSTA passes no clock through an ICG whose enable or test enable is held at 1, which would
# leave the registers behind it unconstrained. The sequential cells are read from copies without
# the condition on the gate's clock arc, which is how sign-off times them.
ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";
$(FLAT_LIBERTY_COPIES)/%.lib: $(FLAT_LIBERTY_DIR)/%.lib
	@mkdir -p $(dir $@)
	@grep -q '$(ICG_CONDITION)' $<
	@sed -e '/timing_type : combinational_fall;/{n;s/$(ICG_CONDITION)//}' $< > $@.new
	@! grep -A1 'timing_type : combinational_fall;' $@.new | grep -q '$(ICG_CONDITION)'
	@mv $@.new $@

# $(call flat_run,MODE,CORNER): one session with one corner loaded, in the background
flat_run = SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(strip $(call flat_liberty,$(2)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS_$(2)) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_PARASITICS=$(FLAT_LANE_PARASITICS_$(2)) \
	FLAT_WITHOUT_TOP_PARASITICS=$(FLAT_WITHOUT_TOP_PARASITICS) FLAT_SDC=$(FLAT_SDC) \
	FLAT_REFERENCE_SDC=$(FLAT_TOP_RUN)/timing/$(1)/$(2)/effective.sdc FLAT_PLANTED_HOLD=$(FLAT_PLANTED_HOLD) \
	FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).rpt \
	$(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl \
	> $(FLAT_OUT)/$(1)_$(2).log 2>&1 & sessions="$$sessions $$!";

# $(call flat_summary,MODE,CORNER): the session's summary line, or its first error
flat_summary = grep '^flat timing' $(FLAT_OUT)/$(1)_$(2).log || \
	echo "flat timing $(1) $(2): ERROR, $$(grep -m1 '^Error' $(FLAT_OUT)/$(1)_$(2).log || tail -1 $(FLAT_OUT)/$(1)_$(2).log)";

.PHONY: flat-timing flat-timing-development flat-timing-bad flat-timing-planted

# Sessions of all modes and corners run side by side, each at FLAT_THREADS

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call flat_sequential,$(corner)))
	@mkdir -p $(FLAT_OUT)
	@status=0; sessions=""; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(mode),$(corner)))) \
	for session in $$sessions; do wait $$session || status=1; done; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_summary,$(mode),$(corner)))) \
	exit $$status

flat-timing-development:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_INPUTS=development

# The run must fail when a lane's parasitics are missing
FLAT_BAD = $(FLAT_OUT)/bad
flat-timing-bad:
	@rm -rf $(FLAT_BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(FLAT_BAD) \
		FLAT_LANE_PARASITICS_SS=$(FLAT_BAD)/missing.spef; then \
		echo "flat-timing-bad: the run passed without the lane's parasitics" >&2; exit 1; \
	elif grep -q '^Error: .*missing input $(FLAT_BAD)/missing.spef' $(FLAT_BAD)/func_SS.log; then \
		echo "flat-timing-bad: the run failed on the missing lane parasitics, as it must"; \
	else \
		echo "flat-timing-bad: the run failed for another reason" >&2; tail -5 $(FLAT_BAD)/func_SS.log >&2; exit 1; \
	fi

# The run must fail on a planted hold miss: 40 ps more hold uncertainty than the specification's
FLAT_PLANTED = $(FLAT_OUT)/planted
flat-timing-planted:
	@rm -rf $(FLAT_PLANTED)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_MODES=func FLAT_CORNERS=FF \
		FLAT_OUT=$(FLAT_PLANTED) FLAT_PLANTED_HOLD=40; then \
		echo "flat-timing-planted: the run passed a planted hold miss" >&2; exit 1; \
	elif grep -q '^FAIL hold: worst slack -' $(FLAT_PLANTED)/func_FF.log; then \
		echo "flat-timing-planted: the run failed on the planted hold miss, as it must"; \
	else \
		echo "flat-timing-planted: the run failed for another reason" >&2; tail -5 $(FLAT_PLANTED)/func_FF.log >&2; exit 1; \
	fi

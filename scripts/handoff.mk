# Hand-off of both levels: constraints, pin order, Vt mix, package and manifest

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_LEVELS = rp_lane subiaco_rp
HANDOFF_MODES = func shift
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS ?= 4
HANDOFF_UNSIGNED ?= 0

# Sign-off run of each level, whose reference registers the hand-off constraints take and whose
# layout and parasitics the constraint test reads, and the lane views that the top's run read
HANDOFF_SIGNOFF_rp_lane ?= $(HANDOFF_ROOT)/build/signoff/rp_lane
HANDOFF_SIGNOFF_subiaco_rp ?= $(HANDOFF_ROOT)/build/signoff/subiaco_rp
HANDOFF_LANE_VIEWS ?= $(HANDOFF_ROOT)/build/rp_lane/views
# Build folder of each level's final layout, and the check of the committed Vt mix reports
HANDOFF_BUILD_rp_lane ?= build/rp_lane
HANDOFF_BUILD_subiaco_rp ?= build/subiaco_rp
HANDOFF_VT_MIX_CHECK ?= vt-mix-report-check

# Final DEF that the pin tables and the Vt mix reports are made from and checked against
PIN_ORDER_DEF_rp_lane ?= $(HANDOFF_ROOT)/$(HANDOFF_BUILD_rp_lane)/layout/final.def
PIN_ORDER_DEF_subiaco_rp ?= $(HANDOFF_ROOT)/$(HANDOFF_BUILD_subiaco_rp)/layout/final.def

.PHONY: handoff-package handoff-sdc handoff-sdc-check handoff-sdc-check-bad pin-order pin-order-check pin-order-bad

# Hand-off constraints of each level and mode
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl \
		$(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(corner)/effective.sdc)
	mkdir -p $$(dir $$@)
	tclsh $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl constraints/$(1).sdc $(2) \
		$(patsubst $(HANDOFF_ROOT)/%,%,$(HANDOFF_SIGNOFF_$(1))) $$@ "$$$$(python3 $(HANDOFF_ROOT)/scripts/checkout.py)"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

handoff-sdc: $(HANDOFF_SDC_FILES)

# Constraint test: each level's sign-off layout and parasitics timed once with the project's SDC and
# once with the hand-off SDC, and the slack at every port compared. The session reads a database,
# as sign-off does, and the Liberty that flat timing reads (scripts/flat_timing.mk).
HANDOFF_CHECK_DIR = $(HANDOFF_ROOT)/build/handoff_check
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_LEF_DIR = $(FLAT_PLATFORM)/lef
handoff_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_lefs = $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_*.lef) \
	$(if $(filter subiaco_rp,$(1)),$(HANDOFF_LANE_VIEWS)/rp_lane.lef) $(wildcard $(HANDOFF_LEF_DIR)/fake*.lef)
handoff_liberty = $(call flat_liberty,$(2)) \
	$(if $(filter subiaco_rp,$(1)),$(HANDOFF_LANE_VIEWS)/rp_lane_$(call handoff_lower,$(2)).lib)

# $(call port_slack,LEVEL,MODE,CORNER,SDC,TABLE)
port_slack = SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) PORT_SLACK_LEVEL=$(1) PORT_SLACK_LEF="$(strip $(call handoff_lefs,$(1)))" \
	PORT_SLACK_DEF=$(HANDOFF_SIGNOFF_$(1))/layout/final.def \
	PORT_SLACK_PARASITICS=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef PORT_SLACK_SDC=$(4) \
	PORT_SLACK_LIBERTY="$(strip $(call handoff_liberty,$(1),$(3)))" PORT_SLACK_OUT=$(5) \
	$(HANDOFF_OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/port_slack.tcl \
	> $(5).log 2>&1 || { echo "port slack session failed: $(5).log"; tail -3 $(5).log; exit 1; }

define handoff_case
handoff-sdc-check-$(1)-$(2)-$(3): $(call flat_sequential,$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call port_slack,$(1),$(2),$(3),$(HANDOFF_ROOT)/constraints/$(1).sdc,$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_project.tsv)
	@$(call port_slack,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_handoff.tsv)
	@python3 $(HANDOFF_ROOT)/scripts/port_slack_compare.py $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_project.tsv \
		$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_handoff.tsv --label "$(1) $(2) $(3)"
endef
HANDOFF_CASES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	$(level)-$(mode)-$(corner))))
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_case,$(word 1,$(subst -, ,$(case))),$(word 2,$(subst -, ,$(case))),$(word 3,$(subst -, ,$(case))))))

handoff-sdc-check: $(HANDOFF_CASES:%=handoff-sdc-check-%)

# The test must fail on a hand-off SDC whose SS reference register is the one of FF
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad
handoff-sdc-check-bad: $(call flat_sequential,SS) $(HANDOFF_DIR)/rp_lane/rp_lane_func.sdc
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	awk '/^    FF /{ff = substr($$0, 8)} {line[NR] = $$0} END {for (i = 1; i <= NR; i++) \
		print (line[i] ~ /^    SS / ? "    SS " ff : line[i])}' $(HANDOFF_DIR)/rp_lane/rp_lane_func.sdc > $(HANDOFF_BAD_DIR)/rp_lane_func.sdc
	! cmp -s $(HANDOFF_DIR)/rp_lane/rp_lane_func.sdc $(HANDOFF_BAD_DIR)/rp_lane_func.sdc
	@$(call port_slack,rp_lane,func,SS,$(HANDOFF_ROOT)/constraints/rp_lane.sdc,$(HANDOFF_BAD_DIR)/project.tsv)
	@$(call port_slack,rp_lane,func,SS,$(HANDOFF_BAD_DIR)/rp_lane_func.sdc,$(HANDOFF_BAD_DIR)/handoff.tsv)
	@if python3 $(HANDOFF_ROOT)/scripts/port_slack_compare.py $(HANDOFF_BAD_DIR)/project.tsv $(HANDOFF_BAD_DIR)/handoff.tsv \
		--label "rp_lane func SS, FF reference" > $(HANDOFF_BAD_DIR)/compare.log; then \
		cat $(HANDOFF_BAD_DIR)/compare.log; echo "handoff-sdc-check-bad: the test passed a wrong reference register" >&2; exit 1; \
	elif grep -q 'differences beyond' $(HANDOFF_BAD_DIR)/compare.log; then \
		head -3 $(HANDOFF_BAD_DIR)/compare.log; echo "handoff-sdc-check-bad: the test failed on the wrong reference register, as it must"; \
	else cat $(HANDOFF_BAD_DIR)/compare.log; echo "handoff-sdc-check-bad: the test failed for another reason" >&2; exit 1; fi

# Pin tables of both levels, committed under doc/pins
pin-order:
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/pin_order.py $(PIN_ORDER_DEF_$(level)) --output doc/pins/$(level).csv &&) true

pin-order-check:
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/pin_order.py $(PIN_ORDER_DEF_$(level)) --output doc/pins/$(level).csv --check &&) true

# Both checks must fail on a bad table: one pin moved by a track, and two tuple pins swapped
PIN_ORDER_BAD = $(HANDOFF_ROOT)/build/pin_order_bad
pin_order_expect_fail = if $(1) > $(PIN_ORDER_BAD)/last.log 2>&1; then \
	cat $(PIN_ORDER_BAD)/last.log; echo "pin-order-bad: a bad table passed: $(1)" >&2; exit 1; \
	elif grep -q '$(2)' $(PIN_ORDER_BAD)/last.log; then echo "failed as it must: $$(cat $(PIN_ORDER_BAD)/last.log)"; \
	else cat $(PIN_ORDER_BAD)/last.log; echo "pin-order-bad: failed for another reason" >&2; exit 1; fi

pin-order-bad:
	@rm -rf $(PIN_ORDER_BAD) && mkdir -p $(PIN_ORDER_BAD)
	sed -e '3s/,\([0-9.]*\),0\.120$$/,\1,0.360/' doc/pins/rp_lane.csv > $(PIN_ORDER_BAD)/moved.csv
	! cmp -s doc/pins/rp_lane.csv $(PIN_ORDER_BAD)/moved.csv
	@$(call pin_order_expect_fail,python3 scripts/pin_order.py $(PIN_ORDER_DEF_rp_lane) --output $(PIN_ORDER_BAD)/moved.csv --check,differs from)
	awk -F, 'NR > 2 && $$2 == "south" && ($$3 == 8 || $$3 == 9) {$$3 = 17 - $$3} {print}' OFS=, doc/pins/subiaco_rp.csv \
		> $(PIN_ORDER_BAD)/swapped.csv
	! cmp -s doc/pins/subiaco_rp.csv $(PIN_ORDER_BAD)/swapped.csv
	@$(call pin_order_expect_fail,python3 scripts/check_pins.py subiaco_rp $(PIN_ORDER_DEF_subiaco_rp) --table $(PIN_ORDER_BAD)/swapped.csv,out of order on the south edge)

# Package: each level's GDS, netlist, LEF, Liberty and parasitics at SS, TT and FF, constraints of
# both modes, pin table and Vt mix, with the manifest. The committed tables must hold this build.
HANDOFF_LANE_PACKAGE = $(HANDOFF_DIR)/rp_lane
handoff-package: $(HANDOFF_LANE_VIEWS)/rp_lane.lef $(TOP_VIEW_FILES) $(HANDOFF_SDC_FILES) \
		$(HANDOFF_ROOT)/$(HANDOFF_BUILD_subiaco_rp)/layout/final.def
	$(MAKE) --no-print-directory pin-order-check $(HANDOFF_VT_MIX_CHECK)
	mkdir -p $(HANDOFF_LANE_PACKAGE)
	cp $(HANDOFF_LANE_VIEWS)/rp_lane.lef $(foreach corner,ss tt ff,$(HANDOFF_LANE_VIEWS)/rp_lane_$(corner).lib \
		$(HANDOFF_LANE_VIEWS)/rp_lane_$(corner).spef) $(HANDOFF_LANE_PACKAGE)/
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_BUILD_$(level))/layout/final.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
		cp $(HANDOFF_BUILD_$(level))/layout/final.v $(HANDOFF_DIR)/$(level)/$(level).v && \
		python3 scripts/pin_order.py $(HANDOFF_BUILD_$(level))/layout/final.def --output $(HANDOFF_DIR)/$(level)/$(level)_pins.csv && \
		python3 scripts/vt_mix.py $(HANDOFF_BUILD_$(level))/layout/final.def --level $(level) --lef $(VT_MIX_LEFS) \
			--output $(HANDOFF_DIR)/$(level)/$(level)_vt_mix.txt > /dev/null &&) true
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) \
		--signoff $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF_$(level))/report.json) $(if $(filter 1,$(HANDOFF_UNSIGNED)),--unsigned)

# Layout checks of each placed level, and their runs on bad copies

LAYOUT_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_CHECKS = $(LAYOUT_CHECK_ROOT)/scripts
LAYOUT_BUILD = $(LAYOUT_CHECK_ROOT)/build

.PHONY: check-layout check-layout-rp_lane check-layout-subiaco_rp check-layout-bad check-route
check-layout: check-layout-rp_lane check-layout-subiaco_rp

check-layout-rp_lane:
	python3 $(LAYOUT_CHECKS)/check_utilization.py rp_lane floorplan $(LAYOUT_BUILD)/rp_lane/floorplan.def
	python3 $(LAYOUT_CHECKS)/check_utilization.py rp_lane placed $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_pins.py rp_lane $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_keepouts.py rp_lane $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_macros.py rp_lane $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_layers.py rp_lane $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_scan.py rp_lane $(LAYOUT_BUILD)/rp_lane/placed.def
	python3 $(LAYOUT_CHECKS)/check_slack.py rp_lane $(LAYOUT_BUILD)/rp_lane/reports/place_timing.rpt

check-layout-subiaco_rp:
	python3 $(LAYOUT_CHECKS)/check_utilization.py subiaco_rp placed $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_pins.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_channels.py $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_keepouts.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_macros.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_layers.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_scan.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/placed.def
	python3 $(LAYOUT_CHECKS)/check_slack.py subiaco_rp $(LAYOUT_BUILD)/subiaco_rp/reports/place_timing.rpt

# Router violations of each level, with its routed slack at both corners for the record
# The top's last routing is the one after its repair on the routed database
route_drc = $(LAYOUT_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/$(if $(filter subiaco_rp,$(1)),5_4_eco_drc.rpt,5_route_drc.rpt)
check-route: check-route-rp_lane check-route-subiaco_rp

check-route-%:
	python3 $(LAYOUT_CHECKS)/check_route.py $* $(call route_drc,$*) \
		$(LAYOUT_BUILD)/$*/reports/route_WC.rpt $(LAYOUT_BUILD)/$*/reports/route_BC.rpt

# Each check must fail on its bad copy, and on a layout that is missing. The target passes only
# if every one of them failed.
LAYOUT_BAD = $(LAYOUT_BUILD)/layout_bad
layout_expect_fail = if $(1) > $(LAYOUT_BAD)/last.log 2>&1; then \
	echo "check passed a bad input: $(1)"; cat $(LAYOUT_BAD)/last.log; exit 1; \
	else echo "failed as it must: $$(tail -1 $(LAYOUT_BAD)/last.log)"; fi

check-layout-bad:
	rm -rf $(LAYOUT_BAD)
	python3 $(LAYOUT_CHECKS)/make_bad_layouts.py $(LAYOUT_BUILD)/rp_lane/placed.def \
		$(LAYOUT_BUILD)/rp_lane/floorplan.def $(LAYOUT_BUILD)/subiaco_rp/placed.def $(LAYOUT_BAD)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_utilization.py rp_lane floorplan $(LAYOUT_BAD)/rp_lane_utilization.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_pins.py rp_lane $(LAYOUT_BAD)/rp_lane_pins.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_pins.py subiaco_rp $(LAYOUT_BAD)/subiaco_rp_pins.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_channels.py $(LAYOUT_BAD)/subiaco_rp_channels.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_keepouts.py rp_lane $(LAYOUT_BAD)/rp_lane_keepouts.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_macros.py rp_lane $(LAYOUT_BAD)/rp_lane_macros.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_layers.py rp_lane $(LAYOUT_BAD)/rp_lane_layers.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_scan.py rp_lane $(LAYOUT_BAD)/rp_lane_scan.def)
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_scan.py rp_lane $(LAYOUT_BAD)/missing.def)
	sed -e 's/^wns max .*/wns max -12.5/' $(LAYOUT_BUILD)/rp_lane/reports/place_timing.rpt > $(LAYOUT_BAD)/rp_lane_slack.rpt
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_slack.py rp_lane $(LAYOUT_BAD)/rp_lane_slack.rpt --pending /dev/null)
	printf 'violation type: Short\n  srcs: net_a net_b\n' > $(LAYOUT_BAD)/rp_lane_route_drc.rpt
	@$(call layout_expect_fail,python3 $(LAYOUT_CHECKS)/check_route.py rp_lane $(LAYOUT_BAD)/rp_lane_route_drc.rpt \
		$(LAYOUT_BUILD)/rp_lane/reports/route_WC.rpt $(LAYOUT_BUILD)/rp_lane/reports/route_BC.rpt --pending /dev/null)
	@echo "every layout check failed on its bad input"

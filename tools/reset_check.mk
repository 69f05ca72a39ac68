# Four-state reset check of each level (Poppy), after tools/tools.mk

POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
RESET_CHECK_TIME_LIMIT ?= 300
RESET_CHECK_DIR ?= build/reset_check

# The clock gate model is read from the kit at run time and never copied into the repository
RESET_CHECK_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CHECK_MACROS = $(wildcard rtl/macros/*.sv)

# Every flop and SRAM word starts unknown: no two-state part and no start value for registers or
# memories. The cell's timing checks are off, because the RTL clock gates have no delays.
RESET_CHECK_OPTIONS = --threads 1 --build-threads 2 --seed 1 --timescale 1ps/10fs -nospecify

# $(call reset_check_sim,LEVEL,FOLDER,RTL FILES)
reset_check_sim = (cd $(2) && timeout $(RESET_CHECK_TIME_LIMIT) $(POPPY) sim $(RESET_CHECK_OPTIONS) \
	--top $(1)_reset_tb $(abspath $(3) $(RESET_CHECK_MACROS)) -v $(RESET_CHECK_CELLS) \
	$(CURDIR)/tests/reset/$(1)_reset_tb.sv > sim.log 2>&1)

.PHONY: reset-check reset-check-bad

reset-check: reset-check-rp_lane reset-check-subiaco_rp

# One level: the run must end with status 0 and its PASS line
define reset_check_rules
.PHONY: reset-check-$(1)
reset-check-$(1): $$(RTL_$(1)) $$(RESET_CHECK_MACROS) $$(RESET_CHECK_CELLS) tests/reset/$(1)_reset_tb.sv
	rm -rf $(RESET_CHECK_DIR)/$(1)
	mkdir -p $(RESET_CHECK_DIR)/$(1)
	@$$(call reset_check_sim,$(1),$(RESET_CHECK_DIR)/$(1),$$(RTL_$(1))); \
	status=$$$$?; cat $(RESET_CHECK_DIR)/$(1)/sim.log; \
	if [ $$$$status -ne 0 ] || ! grep -q 'X-CHECK $(1) PASS' $(RESET_CHECK_DIR)/$(1)/sim.log; then \
		echo "reset-check-$(1): failed (exit $$$$status)" >&2; exit 1; \
	fi
endef
$(foreach level,rp_lane subiaco_rp,$(eval $(call reset_check_rules,$(level))))

# The lane check must fail on a copy of the lane whose init_done flop has lost its reset
RESET_CHECK_BAD_PATCH = tests/reset/rp_lane_init_done_no_reset.patch
RESET_CHECK_BAD_RTL = $(patsubst rtl/rp_lane.sv,build/reset_check/bad/rp_lane.sv,$(RTL_rp_lane))

reset-check-bad: $(RTL_rp_lane) $(RESET_CHECK_MACROS) $(RESET_CHECK_CELLS) $(RESET_CHECK_BAD_PATCH) \
		tests/reset/rp_lane_reset_tb.sv
	rm -rf build/reset_check/bad
	mkdir -p build/reset_check/bad
	patch -s -o - rtl/rp_lane.sv $(RESET_CHECK_BAD_PATCH) > build/reset_check/bad/rp_lane.sv
	@$(call reset_check_sim,rp_lane,build/reset_check/bad,$(RESET_CHECK_BAD_RTL)); \
	status=$$?; cat build/reset_check/bad/sim.log; \
	if [ $$status -eq 1 ] && grep -q 'X-CHECK rp_lane FAIL' build/reset_check/bad/sim.log \
		&& grep -q 'sts_init_done is unknown' build/reset_check/bad/sim.log; then \
		echo "reset-check-bad: the check failed on the lane without init_done reset, as it must"; \
	else \
		echo "reset-check-bad: the check did not fail as expected (exit $$status)" >&2; exit 1; \
	fi

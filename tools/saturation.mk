# Saturation run of the top testbench on the RTL alone (Poppy), after tools/tools.mk and
# tools/reset_check.mk. Its top preloads SRAM words and counts, which no netlist run can.

SATURATION_TIME_LIMIT ?= 300
SATURATION_OPTIONS = --threads 1 --build-threads 2 --seed 1 --timescale 1ns/1ps --top subiaco_rp_preload_tb

# $(call saturation_sim,FOLDER,RTL FILES)
saturation_sim = timeout $(SATURATION_TIME_LIMIT) $(POPPY) sim $(SATURATION_OPTIONS) $(2) $(RESET_CHECK_MACROS) \
	-v $(RESET_CHECK_CELLS) -f tb/preload.f +test=saturation > $(1)/sim.log 2>&1

.PHONY: saturation-check saturation-check-bad

saturation-check: $(RTL_subiaco_rp) $(RESET_CHECK_MACROS) tb/preload.f tb/subiaco_rp_preload_tb.sv \
		tb/subiaco_rp_tb.sv tb/rp_tb_pkg.sv
	rm -rf build/saturation/good
	mkdir -p build/saturation/good
	@$(call saturation_sim,build/saturation/good,$(RTL_subiaco_rp)); \
	status=$$?; tail -5 build/saturation/good/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' build/saturation/good/sim.log \
		|| grep -q '^BENCH FAIL' build/saturation/good/sim.log; then \
		echo "saturation-check: failed (exit $$status)" >&2; exit 1; \
	fi

# The run must fail on statistics counts that wrap instead of saturating
SATURATION_BAD_PATCH = tests/saturation/rp_stats_no_saturation.patch
SATURATION_BAD_RTL = $(patsubst rtl/rp_stats.sv,build/saturation/bad/rp_stats.sv,$(RTL_subiaco_rp))

saturation-check-bad: $(RTL_subiaco_rp) $(RESET_CHECK_MACROS) $(SATURATION_BAD_PATCH) tb/preload.f
	rm -rf build/saturation/bad
	mkdir -p build/saturation/bad
	patch -s -o - rtl/rp_stats.sv $(SATURATION_BAD_PATCH) > build/saturation/bad/rp_stats.sv
	@$(call saturation_sim,build/saturation/bad,$(SATURATION_BAD_RTL)); \
	status=$$?; tail -3 build/saturation/bad/sim.log; \
	if grep -q '^BENCH FAIL saturation' build/saturation/bad/sim.log && ! grep -q '^BENCH PASS' build/saturation/bad/sim.log; then \
		echo "saturation-check-bad: the run failed on wrapping statistics counts, as it must"; \
	else \
		echo "saturation-check-bad: the run did not fail (exit $$status)" >&2; exit 1; \
	fi

# Release 1.3: the frozen sources with the patches in eco/, in a copy under build/eco

ECO_DIR = build/eco
ECO_SOURCES = rtl tb tests model
ECO_COPIED = $(shell git ls-files $(ECO_SOURCES) 2>/dev/null)

# Model first, then the test side, then the RTL. A patch must apply exactly.
ECO_MODEL_PATCHES = $(sort $(wildcard eco/model/*.patch))
ECO_TEST_PATCHES = eco/tb/float_equality_cases.patch eco/tb/float_equality_bench.patch
ECO_RTL_PATCHES = $(sort $(wildcard eco/rtl/*.patch))
ECO_PATCHES = $(ECO_MODEL_PATCHES) $(ECO_TEST_PATCHES) $(ECO_RTL_PATCHES)

# $(call eco_apply,FOLDER,PATCHES)
eco_apply = set -e; for patch in $(2); do \
		echo "eco: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch; \
	done

.PHONY: eco-copy eco-model-test eco-cases-check eco-bench eco-function eco-rtl12-bench eco-rtl12-bench-bad

eco-copy: $(ECO_DIR)/applied

$(ECO_DIR)/applied: $(ECO_PATCHES) $(ECO_COPIED) scripts/eco.mk
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_SOURCES) $(ECO_DIR)/
	$(call eco_apply,$(ECO_DIR),$(ECO_PATCHES))
	touch $@

# Reference model and its vectors
eco-model-test: $(ECO_DIR)/applied
	python3 -m unittest discover -s $(ECO_DIR)/model/tests

eco-cases-check: $(ECO_DIR)/applied
	python3 $(ECO_DIR)/model/gen_cases.py --check

# Sign-off subsets on the patched copy, each level in its own configuration
eco-bench: $(LEVELS:%=eco-bench-%)

eco-bench-%: $(ECO_DIR)/applied
	$(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
		--out build/signoff/$*_eco.bench

eco-function: $(LEVELS:%=eco-function-%)

eco-function-%: $(ECO_DIR)/applied
	$(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out build/signoff/$*_eco.function

# The patched bench on release 1.2's RTL must fail. It runs in a folder of its own that stands
# for the project's root, with every patch but the RTL's applied, so that the ECO configuration
# names the same paths.
ECO_RTL12_DIR = build/eco_rtl12
eco-rtl12-bench: $(ECO_DIR)/applied
	rm -rf $(ECO_RTL12_DIR)
	mkdir -p $(ECO_RTL12_DIR)/$(ECO_DIR) $(ECO_RTL12_DIR)/rtl $(ECO_RTL12_DIR)/doc $(ECO_RTL12_DIR)/build
	cp -r signoff designs constraints flow $(ECO_RTL12_DIR)/
	cp -r rtl/macros $(ECO_RTL12_DIR)/rtl/
	cp doc/spec.rst $(ECO_RTL12_DIR)/doc/
	cp -r $(ECO_SOURCES) $(ECO_RTL12_DIR)/$(ECO_DIR)/
	$(call eco_apply,$(ECO_RTL12_DIR)/$(ECO_DIR),$(ECO_MODEL_PATCHES) $(ECO_TEST_PATCHES))
	-cd $(ECO_RTL12_DIR) && $(SIGNOFF) run signoff/subiaco_rp_eco.toml -j $(SIGNOFF_CORES) --only design,bench \
		--out build/signoff/subiaco_rp_eco.rtl12 > signoff.log 2>&1
	python3 scripts/eco_bench_fails.py $(ECO_RTL12_DIR)/build/signoff/subiaco_rp_eco.rtl12/report.json

# The same test must fail on a report whose bench passed
eco-rtl12-bench-bad: eco-bench-subiaco_rp
	@if python3 scripts/eco_bench_fails.py build/signoff/subiaco_rp_eco.bench/report.json; then \
		echo "eco-rtl12-bench-bad: a passing bench was taken as failing" >&2; exit 1; \
	else echo "eco-rtl12-bench-bad: the passing bench failed the test, as it must"; fi

# Release 1.3 layout: the top's frozen start, the deck-check draws of the changed lane, its
# windows, and the project's own checks on release 1.3's build

ECO_LEVELS = rp_lane_eco subiaco_rp_eco
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)

.PHONY: eco-build eco-start eco-drc-draws eco-windows eco-windows-bad eco-except-check eco-check-layout \
	eco-signoff-scripts eco-vt-mix-report eco-vt-mix-report-check

# Release 1.3's levels from release 1.2's routed ones
eco-build: eco-lane eco-lane-views eco-top eco-start eco-except-check

# Release 1.2's routed top as an OpenROAD database: the [frozen] start of the top's configuration,
# since sign-off reads the router's DEF but not its database, and refuses a start equal to the DEF
eco-start: build/subiaco_rp_eco/start/release_1_2.odb

build/subiaco_rp_eco/start/release_1_2.odb: build/subiaco_rp/layout/final.def build/rp_lane/views/rp_lane.lef \
		scripts/start_db.tcl
	@mkdir -p $(@D)
	START_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) build/rp_lane/views/rp_lane.lef" \
		START_DEF=build/subiaco_rp/layout/final.def START_ODB=$@ \
		openroad -exit -no_splash -threads 4 scripts/start_db.tcl > $(@D)/start_db.log 2>&1 \
		|| (tail -20 $(@D)/start_db.log; exit 1)
build/rp_lane/views/rp_lane.lef: views-rp_lane ;

# The removed cells that the lane's [frozen] table lists are those that the change removed
eco-except-check: build/rp_lane_eco/layout/final.def
	python3 scripts/eco_except.py build/rp_lane_eco/orfs/results/asap7/rp_lane/base/eco_patch.txt \
		--check signoff/rp_lane_eco.toml

# Deck-check draws of the changed lane, each seed in a folder of its own, ahead of its whole run.
# The seeds are those that, with the whole run's own draw, cover every window that the change
# touches (eco-windows): of seeds 1 to 14, 8 alone drew window (4,5), 13 drew (1,6), and 3 drew (3,8).
ECO_DRC_SEEDS = 1 2 3 8 13
ECO_DRC_CORES ?= 3
eco-drc-draws: $(ECO_DRC_SEEDS:%=eco-drc-seed-%)

eco-drc-seed-%: build/rp_lane_eco/layout/final.def
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/rp_lane_eco.toml --only drc --seed $* -j $(ECO_DRC_CORES) \
		--out build/signoff/rp_lane_eco.drc_seed$* 2>&1 | tee build/signoff/rp_lane_eco.drc_seed$*.log
	grep -q '^PASS  drc ' build/signoff/rp_lane_eco.drc_seed$*.log

ECO_WINDOWS = python3 scripts/eco_windows.py build/rp_lane/layout/final.def build/rp_lane_eco/layout/final.def \
	--lef $(ECO_LEFS)
eco-windows:
	$(ECO_WINDOWS) --draw whole=build/signoff/rp_lane_eco \
		$(foreach seed,$(ECO_DRC_SEEDS),$(seed)=build/signoff/rp_lane_eco.drc_seed$(seed)) \
		--out build/signoff/rp_lane_eco.windows.txt

# With the whole run's draw alone, windows stay uncovered
eco-windows-bad:
	@if $(ECO_WINDOWS) --draw whole=build/signoff/rp_lane_eco > build/signoff/rp_lane_eco.windows_bad.txt; then \
		echo "eco-windows-bad: one draw was taken to cover the change" >&2; exit 1; \
	else tail -2 build/signoff/rp_lane_eco.windows_bad.txt; echo "eco-windows-bad: failed as it must"; fi

# Floorplan, pins, keep-outs, macros, layers, scan and router checks on release 1.3's layouts
eco-check-layout: build/rp_lane_eco/layout/final.def build/subiaco_rp_eco/layout/final.def
	python3 scripts/check_utilization.py rp_lane placed build/rp_lane_eco/layout/final.def
	set -e; for level in rp_lane subiaco_rp; do \
		for check in check_pins check_keepouts check_macros check_layers check_scan; do \
			python3 scripts/$$check.py $$level build/$${level}_eco/layout/final.def; \
		done; \
	done
	python3 scripts/check_channels.py build/subiaco_rp_eco/layout/final.def
	python3 scripts/check_route.py rp_lane build/rp_lane_eco/orfs/reports/asap7/rp_lane/base/eco_route_drc.rpt \
		build/rp_lane_eco/reports/route_WC.rpt build/rp_lane_eco/reports/route_BC.rpt

# Vt mix of release 1.3's layouts, committed beside release 1.2's
ECO_VT_MIX = $(foreach level,rp_lane subiaco_rp,python3 scripts/vt_mix.py build/$(level)_eco/layout/final.def \
	--level $(level) --lef $(VT_MIX_LEFS) $(1) doc/vt_mix_$(level)_1_3.txt &&) true
eco-vt-mix-report:
	$(call ECO_VT_MIX,--output)

eco-vt-mix-report-check:
	$(call ECO_VT_MIX,--check)

# The project's own checks on release 1.3: scan shift through every chain, the four-state reset
# check of the patched RTL, flat timing on the whole runs' netlists and parasitics, the router's
# overflow, the layout checks, SLVT and the Vt mix
eco-signoff-scripts: eco-check-layout eco-check-overflow eco-vt-mix-report-check eco-windows eco-windows-bad
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=build/scan_shift_eco \
		SCAN_SHIFT_LANE_NETLIST=build/rp_lane_eco/layout/final.v SCAN_SHIFT_TOP_NETLIST=build/subiaco_rp_eco/layout/final.v
	$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=build/reset_check_eco \
		RTL_rp_lane="$(addprefix $(ECO_DIR)/,$(RTL_rp_lane))" RTL_subiaco_rp="$(addprefix $(ECO_DIR)/,$(RTL_subiaco_rp))"
	$(MAKE) --no-print-directory check-slvt FILES="$(foreach level,$(ECO_LEVELS),build/$(level)/layout/final.v \
		build/$(level)/layout/final.def) build/rp_lane_eco/synth/synth.v"
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CURDIR)/build/flat_timing_eco \
		FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane_eco FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp_eco

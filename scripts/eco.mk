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

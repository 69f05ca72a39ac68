# Subiaco-RP: build, checks and sign-off of both levels
#
# make test      what continuous integration runs
# make place     synthesis and placement of the lane, then of the top
# make final     both levels routed, with DEF, GDS and netlist under build/LEVEL/layout
# make handoff   the lane's views for the top, then the top's final layout

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

LEVELS = rp_lane subiaco_rp
SIGNOFF ?= signoff

include scripts/scripts.mk
include scripts/check_layout.mk
include tools/tools.mk
include tools/layout.mk
include tools/reset_check.mk
include tools/scan_shift.mk
include scripts/flat_timing.mk

.PHONY: test model-test cases-check bench early signoff-layout flat-timing-ci checks equiv-last vt-mix-final handoff

test: model-test cases-check bench place final checks early signoff-layout flat-timing-ci equiv-last vt-mix-final

# Reference model and the vectors it writes
model-test:
	python3 -m unittest discover -s model/tests

cases-check:
	python3 model/gen_cases.py --check

# Sign-off subset on the sources at each level
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

# Sign-off subset on each level's final layout: constraints, exceptions, macros, supplies, routing
# and slack, with anything that fails listed in signoff/pending
signoff-layout: $(LEVELS:%=signoff-layout-%)

signoff-layout-%: build/%/layout/final.def
	$(SIGNOFF) run signoff/$*.toml --only constrained,exceptions,macros,grid,routing,slack \
		--out build/signoff/$*.layout

# Constraints and taps of each placed level
early: $(LEVELS:%=early-%)

early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def --out build/signoff/$*.early

# Flat timing on the netlists and parasitics of the sign-off subsets above. Slack items may fail
# only where scripts/flat_timing.open lists them with a reason; any other fault fails.
FLAT_CI_LOG = build/flat_timing/ci.log
FLAT_CI_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),build/flat_timing/$(mode)_$(corner).log))
flat-timing-ci: signoff-layout
	@mkdir -p build/flat_timing
	-$(MAKE) --no-print-directory flat-timing FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.layout \
		FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp.layout > $(FLAT_CI_LOG) 2>&1
	grep '^flat timing' $(FLAT_CI_LOG)
	python3 scripts/flat_timing_listed.py scripts/flat_timing.open $(FLAT_CI_RUNS)
	mkdir -p build/flat_timing/listed_bad
	printf 'FAIL hold: worst slack -1.0 ps, 1 failing endpoints\nflat timing func FF: FAIL, hold -1.0 ps\n' \
		> build/flat_timing/listed_bad/func_FF.log
	@if python3 scripts/flat_timing_listed.py scripts/flat_timing.open build/flat_timing/listed_bad/func_FF.log; then \
		echo "flat-timing-ci: an unlisted hold miss passed" >&2; exit 1; \
	else echo "flat-timing-ci: the unlisted hold miss failed, as it must"; fi
	$(MAKE) --no-print-directory flat-timing-bad FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.layout \
		FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp.layout
	$(MAKE) --no-print-directory flat-timing-planted FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.layout \
		FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp.layout

# Own checks of netlists and layouts
checks: check-slvt-bad reset-check reset-check-bad scan-shift scan-shift-bad check-layout check-route \
	check-layout-bad check-bumps
	$(MAKE) check-slvt FILES="$(foreach level,$(LEVELS),build/$(level)/synth/synth.v build/$(level)/placed.v \
		build/$(level)/placed.def build/$(level)/layout/final.v build/$(level)/layout/final.def)"

# The bump feed points of the top's drop check follow its M9 straps
check-bumps: build/subiaco_rp/layout/final.def
	python3 scripts/bumps.py build/subiaco_rp/layout/final.def signoff/subiaco_rp.bumps.toml --check

bumps: build/subiaco_rp/layout/final.def
	python3 scripts/bumps.py build/subiaco_rp/layout/final.def signoff/subiaco_rp.bumps.toml

# The last netlist of the flow at each level against the RTL
equiv-last:
	$(MAKE) equiv-rp_lane NETLIST=build/rp_lane/layout/final.v
	$(MAKE) equiv-subiaco_rp NETLIST=build/subiaco_rp/layout/final.v

vt-mix-final:
	$(MAKE) vt-mix VT_MIX_INPUT_rp_lane=build/rp_lane/layout/final.def VT_MIX_INPUT_subiaco_rp=build/subiaco_rp/layout/final.def

# Hand-off: the lane's views, and both levels' final layouts
handoff: views-rp_lane final-subiaco_rp

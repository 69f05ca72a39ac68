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

# Flat timing on the netlists and parasitics of the sign-off subsets above. A corner whose only
# fault is negative slack passes where signoff/pending lists subiaco_rp:flat_timing.
FLAT_CI_LOG = build/flat_timing/ci.log
flat_ci_slack_only = grep '^flat timing' $(FLAT_CI_LOG) | grep -v ': PASS, ' | \
	grep -v -E ': FAIL, (setup|hold) -[0-9.]+ ps .*, 0 unconstrained$$'
flat-timing-ci: signoff-layout
	@mkdir -p build/flat_timing
	@if $(MAKE) --no-print-directory flat-timing FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.layout \
		FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp.layout > $(FLAT_CI_LOG) 2>&1; then \
		grep '^flat timing' $(FLAT_CI_LOG); \
	elif [ "$$(grep -c '^flat timing' $(FLAT_CI_LOG))" -eq 4 ] && ! $(flat_ci_slack_only) && \
		grep -q '^subiaco_rp:flat_timing ' signoff/pending; then \
		grep '^flat timing' $(FLAT_CI_LOG); echo "flat-timing-ci: negative slack listed in signoff/pending"; \
	else \
		tail -20 $(FLAT_CI_LOG); echo "flat-timing-ci: failed" >&2; exit 1; \
	fi
	$(MAKE) --no-print-directory flat-timing-bad FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.layout \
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

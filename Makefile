# Subiaco-RP: build, checks and sign-off of both levels
#
# make test      what continuous integration runs
# make place     synthesis and placement of the lane, then of the top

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

.PHONY: test model-test cases-check bench early checks equiv-last vt-mix-placed

test: model-test cases-check bench place route-rp_lane checks early equiv-last vt-mix-placed

# Reference model and the vectors it writes
model-test:
	python3 -m unittest discover -s model/tests

cases-check:
	python3 model/gen_cases.py --check

# Sign-off subset on the sources at each level
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.bench

# Constraints and taps of each placed level
early: $(LEVELS:%=early-%)

early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def --out build/signoff/$*.early

# Own checks of netlists and layouts
checks: check-slvt-bad reset-check reset-check-bad check-layout check-route-rp_lane check-layout-bad
	$(MAKE) check-slvt FILES="$(foreach level,$(LEVELS),build/$(level)/synth/synth.v build/$(level)/placed.v build/$(level)/placed.def) build/rp_lane/routed.v"

# The last netlist of the flow at each level against the RTL: the lane is routed, the top placed
equiv-last:
	$(MAKE) equiv-rp_lane NETLIST=build/rp_lane/routed.v
	$(MAKE) equiv-subiaco_rp NETLIST=build/subiaco_rp/placed.v

vt-mix-placed:
	$(MAKE) vt-mix VT_MIX_INPUT_rp_lane=build/rp_lane/placed.def VT_MIX_INPUT_subiaco_rp=build/subiaco_rp/placed.def

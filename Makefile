# Subiaco-RP: build, checks and sign-off of both levels
#
# make test      what continuous integration runs, its steps side by side
# make signoff   both levels from a clean checkout to GDS, the whole sign-off runs and own scripts
# make release   the release runs of sign-off on the same build
# make place     synthesis and placement of the lane, then of the top
# make final     both levels routed, with DEF, GDS and netlist under build/LEVEL/layout
# make handoff   views, netlists, GDS, constraints, pin tables and Vt mix of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

LEVELS = rp_lane subiaco_rp
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 3

include scripts/scripts.mk
include scripts/check_layout.mk
include tools/tools.mk
include tools/layout.mk
include tools/reset_check.mk
include tools/scan_shift.mk
include scripts/flat_timing.mk
include tools/saturation.mk
include tools/handoff.mk scripts/handoff.mk

.PHONY: test ci model-test cases-check bench early signoff-layout flat-timing-ci checks equiv-last \
	vt-mix-final handoff signoff release signoff-whole signoff-scripts measures

# Continuous integration. Steps run side by side at pinned thread counts: the sign-off bench of
# each level at SIGNOFF_CORES, the layout flow at LAYOUT_THREADS, later the layout subsets and
# flat timing. The longest steps come first in the list, so they start first.
CI_JOBS ?= 5
test:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci

ci: bench-subiaco_rp bench-rp_lane final model-test cases-check signoff-layout flat-timing-ci early \
	checks equiv-last vt-mix-final check-overflow check-overflow-bad

# Reference model and the vectors it writes
model-test:
	python3 -m unittest discover -s model/tests

cases-check:
	python3 model/gen_cases.py --check

# Sign-off subset on the sources at each level. The benches and mutants take CPU at a lower
# priority, so that the layout flow and the top's layout subset, which set CI's length, go first.
BENCH_NICE ?= nice -n 10
bench: $(LEVELS:%=bench-%)

bench-%:
	$(BENCH_NICE) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out build/signoff/$*.bench

# Sign-off subsets on each level's final layout, anything that fails listed in signoff/pending:
# constraints, exceptions, macros, supplies and routing in one run, slack in another, whose
# netlist, parasitics and constraints flat timing reads
signoff-layout: $(LEVELS:%=signoff-layout-%) $(LEVELS:%=signoff-slack-%)

# The top's subset is CI's longest step (42 minutes at 3 cores, 22 at 8), and runs mostly alone
SIGNOFF_LAYOUT_CORES_subiaco_rp ?= 8
signoff-layout-%: build/%/layout/final.def
	$(SIGNOFF) run signoff/$*.toml -j $(or $(SIGNOFF_LAYOUT_CORES_$*),$(SIGNOFF_CORES)) \
		--only constrained,exceptions,macros,grid,routing \
		--out build/signoff/$*.layout

signoff-slack-%: build/%/layout/final.def
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only slack --out build/signoff/$*.slack

# Constraints and taps of each placed level
early: $(LEVELS:%=early-%)

early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def --out build/signoff/$*.early

# Flat timing on the netlists and parasitics of the sign-off subsets above. Slack items may fail
# only where scripts/flat_timing.open lists them with a reason; any other fault fails.
FLAT_CI_LOG = build/flat_timing/ci.log
FLAT_CI_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),build/flat_timing/$(mode)_$(corner).log))
FLAT_CI_RUNS_FROM = FLAT_LANE_RUN=$(CURDIR)/build/signoff/rp_lane.slack FLAT_TOP_RUN=$(CURDIR)/build/signoff/subiaco_rp.slack
flat-timing-ci: signoff-slack-rp_lane signoff-slack-subiaco_rp
	@mkdir -p build/flat_timing
	-$(MAKE) --no-print-directory flat-timing $(FLAT_CI_RUNS_FROM) > $(FLAT_CI_LOG) 2>&1
	grep '^flat timing' $(FLAT_CI_LOG)
	python3 scripts/flat_timing_listed.py scripts/flat_timing.open $(FLAT_CI_RUNS)
	mkdir -p build/flat_timing/listed_bad
	printf 'FAIL hold: worst slack -1.0 ps, 1 failing endpoints\nflat timing func FF: FAIL, hold -1.0 ps\n' \
		> build/flat_timing/listed_bad/func_FF.log
	@if python3 scripts/flat_timing_listed.py scripts/flat_timing.open build/flat_timing/listed_bad/func_FF.log; then \
		echo "flat-timing-ci: an unlisted hold miss passed" >&2; exit 1; \
	else echo "flat-timing-ci: the unlisted hold miss failed, as it must"; fi
	$(MAKE) --no-print-directory flat-timing-bad $(FLAT_CI_RUNS_FROM)
	$(MAKE) --no-print-directory flat-timing-planted $(FLAT_CI_RUNS_FROM)

# The layout flow's rules name its files by absolute path; these give the relative names used here
build/%/layout/final.def: $(CURDIR)/build/%/layout/final.def ;
build/%/placed.def: $(CURDIR)/build/%/placed.def ;
build/%/layout/final.v: build/%/layout/final.def ;

# Own checks of netlists and layouts
LANE_FINAL = build/rp_lane/layout/final.def
TOP_FINAL = build/subiaco_rp/layout/final.def
checks: check-slvt-bad reset-check reset-check-bad saturation-check saturation-check-bad scan-shift scan-shift-bad \
	check-layout check-route check-layout-bad check-bumps $(LANE_FINAL) $(TOP_FINAL)
	$(MAKE) check-slvt FILES="$(foreach level,$(LEVELS),build/$(level)/synth/synth.v build/$(level)/placed.v \
		build/$(level)/placed.def build/$(level)/layout/final.v build/$(level)/layout/final.def)"

# What these checks read, for runs side by side
check-layout-rp_lane: build/rp_lane/placed.def
check-layout-subiaco_rp: build/subiaco_rp/placed.def
check-route-rp_lane: $(LANE_FINAL)
check-route-subiaco_rp: $(TOP_FINAL)
check-layout-bad: $(LANE_FINAL) build/subiaco_rp/placed.def
scan-shift-rp_lane scan-shift-bad: $(LANE_FINAL)
scan-shift-subiaco_rp: $(LANE_FINAL) $(TOP_FINAL)

# The bump feed points of the top's drop check follow its M9 straps
check-bumps: build/subiaco_rp/layout/final.def
	python3 scripts/bumps.py build/subiaco_rp/layout/final.def signoff/subiaco_rp.bumps.toml --check

bumps: build/subiaco_rp/layout/final.def
	python3 scripts/bumps.py build/subiaco_rp/layout/final.def signoff/subiaco_rp.bumps.toml

# The last netlist of the flow at each level against the RTL
equiv-last: $(LEVELS:%=equiv-last-%)

equiv-last-%: build/%/layout/final.def
	$(MAKE) --no-print-directory equiv-$* NETLIST=build/$*/layout/final.v

vt-mix-final: $(LANE_FINAL) $(TOP_FINAL)
	$(MAKE) vt-mix VT_MIX_INPUT_rp_lane=$(LANE_FINAL) VT_MIX_INPUT_subiaco_rp=$(TOP_FINAL)

# Measures that sign-off does not make: starting and placed utilization, channel widths, and the
# skew and insertion delay of each level's clock tree
measures: build/rp_lane/placed.def $(LANE_FINAL) $(TOP_FINAL)
	@mkdir -p build/signoff
	set -o pipefail; { \
		python3 scripts/check_utilization.py rp_lane floorplan build/rp_lane/floorplan.def && \
		python3 scripts/check_utilization.py rp_lane placed build/rp_lane/placed.def && \
		python3 scripts/check_utilization.py rp_lane placed $(LANE_FINAL) && \
		python3 scripts/check_utilization.py subiaco_rp placed build/subiaco_rp/placed.def && \
		python3 scripts/check_utilization.py subiaco_rp placed $(TOP_FINAL) && \
		python3 scripts/check_channels.py $(TOP_FINAL) && \
		python3 scripts/clock_measures.py $(foreach level,$(LEVELS),$(foreach corner,WC BC,\
			$(level)=build/$(level)/reports/route_$(corner).rpt)); } | tee build/signoff/measures.txt

# Sign-off of one build: both levels to GDS, the top's repair stages and the lane's views
# included, the whole sign-off run of the lane and then of the top, and the project's own scripts.
# The runs write their figures into runs/signoff.csv, which is then committed. Only a last line
# of SIGNOFF PASS passes a level. Outside CI.
SIGNOFF_WHOLE_CORES ?= 8
signoff:
	$(MAKE) --no-print-directory final views-rp_lane
	$(MAKE) --no-print-directory signoff-whole SIGNOFF_RUN_FLAGS=--record
	$(MAKE) --no-print-directory signoff-scripts

# Release runs of the same build, once runs/signoff.csv holds its figures: nothing may be open
release:
	$(MAKE) --no-print-directory final views-rp_lane
	$(MAKE) --no-print-directory signoff-whole SIGNOFF_SUFFIX=.release SIGNOFF_RUN_FLAGS=--release

# Whole runs of both levels, the lane first; the record run writes into build/signoff/LEVEL
SIGNOFF_SUFFIX ?=
signoff-whole:
	@mkdir -p build/signoff
	set -o pipefail; $(foreach level,$(LEVELS),\
		$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_RUN_FLAGS) \
			--out build/signoff/$(level)$(SIGNOFF_SUFFIX) 2>&1 | tee build/signoff/$(level)$(SIGNOFF_SUFFIX).log && \
		tail -1 build/signoff/$(level)$(SIGNOFF_SUFFIX).log | grep -q '^SIGNOFF PASS ' &&) true

signoff-scripts: reset-check reset-check-bad saturation-check saturation-check-bad scan-shift scan-shift-bad \
	check-layout check-route check-layout-bad check-overflow check-overflow-bad check-bumps check-slvt-bad measures
	$(MAKE) check-slvt FILES="$(foreach level,$(LEVELS),build/$(level)/synth/synth.v build/$(level)/placed.v \
		build/$(level)/placed.def build/$(level)/layout/final.v build/$(level)/layout/final.def)"
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory flat-timing-planted
	$(MAKE) --no-print-directory flat-timing-bad
	$(MAKE) --no-print-directory vt-mix-final

# Hand-off under build/handoff, with its manifest, and the test of its constraints
handoff: views-rp_lane final-subiaco_rp handoff-package handoff-sdc-check

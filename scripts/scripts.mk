# Platform derivation and the project's own checks of netlists and layouts

PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7_rvt_lvt

.PHONY: platform check-slvt check-slvt-bad vt-mix vt-mix-report vt-mix-report-check vt-mix-report-bad

# RVT and LVT platform
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/make_platform.sh
	scripts/make_platform.sh $(PLATFORM_DIR)

# No SLVT cell in the files given
check-slvt:
	@test -n "$(FILES)" || (echo "check-slvt: give FILES" >&2; exit 1)
	python3 scripts/check_no_slvt.py $(FILES)

# The SLVT check must fail on a netlist that holds an SLVT cell
check-slvt-bad:
	@python3 scripts/check_no_slvt.py tests/cases/slvt_bad.v > build/check_slvt_bad.log 2>&1; \
	status=$$?; cat build/check_slvt_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL tests/cases/slvt_bad.v: SLVT cell INVx1_ASAP7_75t_SL' build/check_slvt_bad.log; then \
		echo "check-slvt-bad: the check failed on the SLVT cell, as it must"; \
	else \
		echo "check-slvt-bad: the check did not fail on the SLVT cell (exit $$status)" >&2; exit 1; \
	fi

# Vt mix of each level, from its synthesized netlist or the DEF given as VT_MIX_INPUT_<level>
VT_MIX_INPUT_rp_lane ?= build/rp_lane/synth/synth.v
VT_MIX_INPUT_subiaco_rp ?= build/subiaco_rp/synth/synth.v

vt-mix: vt-mix-rp_lane vt-mix-subiaco_rp

vt-mix-%: $(PLATFORM_DIR)/config.mk
	python3 scripts/vt_mix.py $(VT_MIX_INPUT_$*) --level $* --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef) \
		--output build/$*/vt_mix.rpt

# Vt mix reports of the final layouts, committed under doc/: written, checked against the DEF, and
# the check seen failing on a report with one count changed
VT_MIX_FINAL_rp_lane ?= build/rp_lane/layout/final.def
VT_MIX_FINAL_subiaco_rp ?= build/subiaco_rp/layout/final.def
VT_MIX_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef)

vt-mix-report: $(PLATFORM_DIR)/config.mk
	python3 scripts/vt_mix.py $(VT_MIX_FINAL_rp_lane) --level rp_lane --lef $(VT_MIX_LEFS) --output doc/vt_mix_rp_lane.txt
	python3 scripts/vt_mix.py $(VT_MIX_FINAL_subiaco_rp) --level subiaco_rp --lef $(VT_MIX_LEFS) --output doc/vt_mix_subiaco_rp.txt

vt-mix-report-check: $(PLATFORM_DIR)/config.mk
	python3 scripts/vt_mix.py $(VT_MIX_FINAL_rp_lane) --level rp_lane --lef $(VT_MIX_LEFS) --check doc/vt_mix_rp_lane.txt
	python3 scripts/vt_mix.py $(VT_MIX_FINAL_subiaco_rp) --level subiaco_rp --lef $(VT_MIX_LEFS) --check doc/vt_mix_subiaco_rp.txt

vt-mix-report-bad: $(PLATFORM_DIR)/config.mk
	mkdir -p build/vt_mix_bad
	sed -e 's/^\(hold buffers *\)\([0-9]*\)/\1\21/' doc/vt_mix_rp_lane.txt > build/vt_mix_bad/vt_mix_rp_lane.txt
	! cmp -s doc/vt_mix_rp_lane.txt build/vt_mix_bad/vt_mix_rp_lane.txt
	@if python3 scripts/vt_mix.py $(VT_MIX_FINAL_rp_lane) --level rp_lane --lef $(VT_MIX_LEFS) \
		--check build/vt_mix_bad/vt_mix_rp_lane.txt > build/vt_mix_bad/last.log 2>&1; then \
		cat build/vt_mix_bad/last.log; echo "vt-mix-report-bad: a changed report passed" >&2; exit 1; \
	elif grep -q 'FAIL .* differs from' build/vt_mix_bad/last.log; then \
		cat build/vt_mix_bad/last.log; echo "vt-mix-report-bad: the check failed on the changed report, as it must"; \
	else cat build/vt_mix_bad/last.log; echo "vt-mix-report-bad: the check failed for another reason" >&2; exit 1; fi

# Synthesis (gatesyn) and equivalence (eqcheck) of each level

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7_rvt_lvt
EQUIV_WALL_S ?= 1800

# Sources
RTL_PACKAGE = rtl/rp_pkg.sv
TOP_UNITS = rp_tuple_io rp_rebalancer rp_epoch rp_stats rp_regs rp_reset subiaco_rp
RTL_subiaco_rp = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv))
RTL_rp_lane = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) $(TOP_UNITS:%=rtl/%.sv),$(wildcard rtl/*.sv))
BLACKBOXES_rp_lane =
BLACKBOXES_subiaco_rp = rp_lane
CLOCKS_rp_lane = clk
CLOCKS_subiaco_rp = clk axi_clk

# Libraries of the equivalence check: slow corner, RVT and LVT, then the SRAM macros
SLOW_LIBS = $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: synth equiv

synth: synth-rp_lane synth-subiaco_rp

equiv: equiv-rp_lane equiv-subiaco_rp
EQUIV_THREADS ?= 4

# Synthesis of one level
# The netlist keeps every RTL register; inferred clock gates get their test enable on scan_en.
define synthesis_rules
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/synth.v

build/$(1)/synth/synth.v build/$(1)/synth/synth.sdc &: $$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl tools/netlist_edit.py \
		$(PLATFORM_DIR)/config.mk
	@mkdir -p build/$(1)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$$(RTL_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" TMPDIR=/tmp \
		$(GATESYN) --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) build/$(1)/synth \
		> build/$(1)/synth/synth.log 2>&1 || (tail -20 build/$(1)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|SEQ-011' build/$(1)/synth/synth.log
	python3 tools/netlist_edit.py join-test-enables build/$(1)/synth/synth_gates.v build/$(1)/synth/synth.v.new --port scan_en
	cp constraints/$(1).sdc build/$(1)/synth/synth.sdc
	mv build/$(1)/synth/synth.v.new build/$(1)/synth/synth.v

# The layout include names the same files by absolute path.
$(CURDIR)/build/$(1)/synth/synth.v $(CURDIR)/build/$(1)/synth/synth.sdc: build/$(1)/synth/synth.v ;
endef
$(foreach level,rp_lane subiaco_rp,$(eval $(call synthesis_rules,$(level))))

# Equivalence of one level: $(call equivalence_rules,NAME,TOP) works in build/NAME with RTL_NAME
# NETLIST defaults to the synthesized netlist; CI passes the flow's last one. eqcheck refuses links
# and inputs in its working folder, so it runs in the real folder with its inputs one level below.
# Scan outputs leave both designs, and scan_en is held low, so a stitched netlist compares too.
define equivalence_rules
.PHONY: equiv-$(1)
equiv-$(1): NETLIST ?= build/$(1)/synth/synth.v
equiv-$(1): build/$(1)/synth/synth.v
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	TMPDIR=/tmp $(GATESYN) ref --top $(2) $$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) --remove-port scan_out \
		$$(addprefix --lib ,$$(SLOW_LIBS)) --findings build/$(1)/equiv/in/findings.txt \
		-o build/$(1)/equiv/in/ref.v $$(RTL_$(1))
	python3 tools/netlist_edit.py drop-output $$(NETLIST) build/$(1)/equiv/in/net.v --port scan_out
	cp -r build/$(1)/synth/stages build/$(1)/synth/hints build/$(1)/equiv/in/
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		"liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(SLOW_LIBS),'$$(realpath $$(lib))'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$$(subst $$(space),$$(comma) ,$$(CLOCKS_$(1)))]" \
		"constants: {scan_en: 0}" \
		$$(if $$(filter-out 1,$$(words $$(CLOCKS_$(1)))),"control_rule: off") \
		"hints: ['in/stages', 'in/hints']" \
		"threads: $(EQUIV_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> build/$(1)/equiv/job.yaml
	cd "`realpath build/$(1)/equiv`" && TMPDIR=/tmp $(EQCHECK) --config job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,
$(foreach level,rp_lane subiaco_rp,$(eval $(call equivalence_rules,$(level),$(level))))

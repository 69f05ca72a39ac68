# Scan shift simulation of each level's netlist (Poppy), after tools/tools.mk

POPPY ?= poppy
PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7_rvt_lvt
SCAN_SHIFT_LANE_NETLIST ?= build/rp_lane/layout/final.v
SCAN_SHIFT_TOP_NETLIST ?= build/subiaco_rp/layout/final.v
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_TIME_LIMIT ?= 600
SCAN_SHIFT_DIR ?= build/scan_shift

# The top runs with the lane's netlist under its eight lane instances
SCAN_SHIFT_NETLISTS_rp_lane = $(SCAN_SHIFT_LANE_NETLIST)
SCAN_SHIFT_NETLISTS_subiaco_rp = $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_LANE_NETLIST)
SCAN_SHIFT_TRACE_rp_lane = --clock clk --release rst_n
SCAN_SHIFT_TRACE_subiaco_rp = --clock clk --clock axi_clk --release rst_n --release axi_rst_n

# Cell models
# The platform has models of the RVT cells alone. Since an LVT cell has the same function, each
# model file is copied at run time with the LVT names. The copies leave out the UDPs, which the
# RVT files define already. dff.v stays out, because it defines the SEQ file's flip-flops again.
SCAN_SHIFT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_MODEL_FILES = asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
	asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
SCAN_SHIFT_MODELS = $(SCAN_SHIFT_MODEL_FILES:%=$(SCAN_SHIFT_MODEL_DIR)/%.v) \
	$(SCAN_SHIFT_MODEL_FILES:%=build/scan_shift/cells/%_lvt.v)
SCAN_SHIFT_MACROS = $(wildcard rtl/macros/*.sv)
SCAN_SHIFT_BENCH = tests/scan/scan_shift_tb.sv

$(SCAN_SHIFT_MODEL_FILES:%=$(SCAN_SHIFT_MODEL_DIR)/%.v): | $(PLATFORM_DIR)/config.mk ;

build/scan_shift/cells/%_lvt.v: $(SCAN_SHIFT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Every register and SRAM word starts unknown, and the cells' timing checks are off.
SCAN_SHIFT_OPTIONS = --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --seed $(SCAN_SHIFT_SEED) \
	--timescale 1ns/10ps -nospecify +scan_seed=$(SCAN_SHIFT_SEED)

# $(call scan_shift_sim,FOLDER,NETLISTS): bench includes from the trace in FOLDER, log in FOLDER/sim.log
scan_shift_sim = (cd $(1) && timeout $(SCAN_SHIFT_TIME_LIMIT) $(POPPY) sim $(SCAN_SHIFT_OPTIONS) \
	--top scan_shift_tb +incdir+$(abspath $(1)) $(abspath $(2) $(SCAN_SHIFT_MACROS)) \
	$(addprefix -v ,$(abspath $(SCAN_SHIFT_MODELS))) $(abspath $(SCAN_SHIFT_BENCH)) > sim.log 2>&1)

# $(call scan_shift_trace,LEVEL,FOLDER,NETLISTS)
scan_shift_trace = python3 scripts/scan_chains.py trace $(3) --top $(1) --report $(2)/chains.rpt --bench $(2) \
	$(SCAN_SHIFT_TRACE_$(1))

.PHONY: scan-shift scan-shift-bad

scan-shift: scan-shift-rp_lane scan-shift-subiaco_rp

# One level: the trace must pass, and the run must end with status 0 and its PASS line
define scan_shift_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(SCAN_SHIFT_NETLISTS_$(1)) $$(SCAN_SHIFT_MODELS) $$(SCAN_SHIFT_MACROS) $$(SCAN_SHIFT_BENCH) \
		scripts/scan_chains.py
	rm -rf $(SCAN_SHIFT_DIR)/$(1)
	mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	$$(call scan_shift_trace,$(1),$(SCAN_SHIFT_DIR)/$(1),$$(SCAN_SHIFT_NETLISTS_$(1)))
	@start=$$$$(date +%s); $$(call scan_shift_sim,$(SCAN_SHIFT_DIR)/$(1),$$(SCAN_SHIFT_NETLISTS_$(1))); \
	status=$$$$?; cat $(SCAN_SHIFT_DIR)/$(1)/sim.log; \
	echo "scan-shift-$(1): simulation took $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || ! grep -q '^SCAN-SHIFT $(1) PASS' $(SCAN_SHIFT_DIR)/$(1)/sim.log; then \
		echo "scan-shift-$(1): failed (exit $$$$status)" >&2; exit 1; \
	fi
endef
$(foreach level,rp_lane subiaco_rp,$(eval $(call scan_shift_rules,$(level))))

# The simulation must fail on two broken copies of the lane. In the first, two flip-flops at
# different places of chains 2 and 5 trade scan inputs, and the bench keeps the intact lane's
# chains, so both lengths must come out wrong. In the second, one flip-flop of chain 3 has its scan
# enable tied low. Its chains trace as intact, so the bench is made from the broken copy itself.
SCAN_SHIFT_SWAP = build/scan_shift/bad_swap
SCAN_SHIFT_ENABLE = build/scan_shift/bad_enable

scan-shift-bad: $(SCAN_SHIFT_LANE_NETLIST) $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT_MACROS) $(SCAN_SHIFT_BENCH) \
		scripts/scan_chains.py
	rm -rf $(SCAN_SHIFT_SWAP) $(SCAN_SHIFT_ENABLE)
	mkdir -p $(SCAN_SHIFT_SWAP) $(SCAN_SHIFT_ENABLE)

	python3 scripts/scan_chains.py break $(SCAN_SHIFT_LANE_NETLIST) --top rp_lane --fault swap \
		--chains 2 5 --positions 400 300 --out $(SCAN_SHIFT_SWAP)/rp_lane.v
	$(call scan_shift_trace,rp_lane,$(SCAN_SHIFT_SWAP),$(SCAN_SHIFT_LANE_NETLIST))
	@$(call scan_shift_sim,$(SCAN_SHIFT_SWAP),$(SCAN_SHIFT_SWAP)/rp_lane.v); \
	status=$$?; cat $(SCAN_SHIFT_SWAP)/sim.log; \
	if [ $$status -eq 1 ] && grep -q 'SCAN-SHIFT rp_lane FAIL' $(SCAN_SHIFT_SWAP)/sim.log \
		&& grep -q 'chain 2: .*: FAIL length' $(SCAN_SHIFT_SWAP)/sim.log \
		&& grep -q 'chain 5: .*: FAIL length' $(SCAN_SHIFT_SWAP)/sim.log; then \
		echo "scan-shift-bad: the simulation failed on the swapped hops, as it must"; \
	else \
		echo "scan-shift-bad: the simulation did not fail on the swapped hops (exit $$status)" >&2; exit 1; \
	fi

	python3 scripts/scan_chains.py break $(SCAN_SHIFT_LANE_NETLIST) --top rp_lane --fault enable \
		--chains 3 --positions 400 --out $(SCAN_SHIFT_ENABLE)/rp_lane.v
	$(call scan_shift_trace,rp_lane,$(SCAN_SHIFT_ENABLE),$(SCAN_SHIFT_ENABLE)/rp_lane.v)
	@$(call scan_shift_sim,$(SCAN_SHIFT_ENABLE),$(SCAN_SHIFT_ENABLE)/rp_lane.v); \
	status=$$?; cat $(SCAN_SHIFT_ENABLE)/sim.log; \
	if [ $$status -eq 1 ] && grep -q 'SCAN-SHIFT rp_lane FAIL' $(SCAN_SHIFT_ENABLE)/sim.log \
		&& grep -q 'chain 3: .*: FAIL.* \(pattern\|unknown\)' $(SCAN_SHIFT_ENABLE)/sim.log \
		&& [ `grep -c ': FAIL' $(SCAN_SHIFT_ENABLE)/sim.log` -eq 1 ]; then \
		echo "scan-shift-bad: the simulation failed on the flip-flop out of shift mode, as it must"; \
	else \
		echo "scan-shift-bad: the simulation did not fail on the flip-flop out of shift mode (exit $$status)" >&2; exit 1; \
	fi

# Scan flush, clock tree and TopMetal2 checks

# Cell models come from CELL_MODELS_RUN in tools/sky130.mk, which the top Makefile includes too.
include tools/checks.mk

DESIGN ?= fusion_blender
FLOW_BUILD ?= build/flow
CHECKS_BUILD = build/checks
CHECKS_SETTING = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)

.PHONY: scan-flush scan-flush-bad clock-tree clock-tree-bad top-metal top-metal-bad

# Scan flush, on the newest netlist of the layout
SCAN_FLUSH_STAGES = fill eco detail_route detail_place
SCAN_FLUSH_NETLIST ?= $(firstword $(shell ls -t $(foreach stage,$(SCAN_FLUSH_STAGES),$(FLOW_BUILD)/$(stage).v) 2>/dev/null) \
	$(FLOW_BUILD)/detail_place.v)
SCAN_FLUSH_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_FLUSH_BUILD = $(CHECKS_BUILD)/scan_flush
SCAN_FLUSH_CELL_LIB = $(call CHECKS_SETTING,[dict get $$cell_libs typ])
SCAN_FLUSH_TABLE = --chains $(SCAN_FLUSH_CHAINS) --count $(call CHECKS_SETTING,[dict size $$scan_chains])
SCAN_FLUSH_MODELS = $(SCAN_FLUSH_BUILD)/models/sg13g2_cells.v tb/sg13g2_slgcp_1.sv \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)

# An island list, given as SPARE_LIST, names spare flops that stay off the chains and out of the count
SPARE_LIST ?=

# $(call SCAN_FLUSH,netlist,folder)
SCAN_FLUSH = { [ -f $(1) ] || { echo "FAIL no netlist at $(1)"; false; }; } && mkdir -p $(2) && \
	python3 checks/scan_flush.py $(SCAN_FLUSH_TABLE) prepare --netlist $(1) \
		--scan-cells $(call CHECKS_SETTING,[dict values $$scan_twins]) --plusargs $(2)/plusargs \
		$(if $(SPARE_LIST),--spares $(SPARE_LIST)) && \
	printf '%s\n' $(SCAN_FLUSH_MODELS) $(1) tests/scan_flush_tb.sv > $(2)/files.f && \
	{ start=$$(date +%s); $(call CHECK_SIM_RUN,$(2)/files.f,scan_flush_tb,$(2)/simulation.log,$$(cat $(2)/plusargs)); \
		echo "simulation: $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/simulation.status)"; } && \
	python3 checks/scan_flush.py $(SCAN_FLUSH_TABLE) verdict --log $(2)/simulation.log --status $(2)/simulation.status

$(SCAN_FLUSH_BUILD)/models/sg13g2_cells.v: $(SCAN_FLUSH_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(SCAN_FLUSH_CELL_LIB),$@)

scan-flush: $(SCAN_FLUSH_BUILD)/models/sg13g2_cells.v
	@$(call SCAN_FLUSH,$(SCAN_FLUSH_NETLIST),$(SCAN_FLUSH_BUILD)/run)

# Two chains' inputs exchanged and one chain cut
scan-flush-bad: $(SCAN_FLUSH_BUILD)/models/sg13g2_cells.v
	@mkdir -p $(SCAN_FLUSH_BUILD)/bad
	@sed -f tests/cases/scan_flush_bad.sed $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_BUILD)/bad/netlist.v
	@[ "$$(diff $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_BUILD)/bad/netlist.v | grep -c '^>')" -ge 3 ] && \
		! grep -q '(scan_in\[5\])' $(SCAN_FLUSH_BUILD)/bad/netlist.v || \
		{ echo "the spoiling script missed the scan inputs"; exit 1; }
	@if ( $(call SCAN_FLUSH,$(SCAN_FLUSH_BUILD)/bad/netlist.v,$(SCAN_FLUSH_BUILD)/bad) ) > $(SCAN_FLUSH_BUILD)/bad/check.log 2>&1; then \
		cat $(SCAN_FLUSH_BUILD)/bad/check.log; echo "the scan flush passed a spoiled netlist"; exit 1; fi
	@grep -q '^CHAIN 1 FAIL' $(SCAN_FLUSH_BUILD)/bad/check.log && grep -q '^CHAIN 2 FAIL' $(SCAN_FLUSH_BUILD)/bad/check.log && \
		grep -q '^CHAIN 5 FAIL' $(SCAN_FLUSH_BUILD)/bad/check.log && \
		[ "$$(grep -c '^CHAIN [0-9]* PASS' $(SCAN_FLUSH_BUILD)/bad/check.log)" = 5 ] || \
		{ echo "the scan flush failed for another reason:"; tail -n 20 $(SCAN_FLUSH_BUILD)/bad/check.log; exit 1; }
	@grep '^CHAIN\|^FAIL' $(SCAN_FLUSH_BUILD)/bad/check.log
	@echo "the spoiled netlist fails as it should"

# Clock tree, on the newest layout that has one or on CLOCK_TREE_DEF
CLOCK_TREE_STAGES = fill eco detail_route global_route repair cts
CLOCK_TREE_DEF ?=
CLOCK_TREE_SPEF ?=
CLOCK_TREE_BUILD = $(CHECKS_BUILD)/clock_tree
CLOCK_TREE = openroad -no_splash -threads $(CHECKS_THREADS) -exit checks/clock_tree.tcl

# Sets layout and spef. The stage's own DEF and SPEF are taken where the flow wrote them with
# its database, and otherwise a DEF is written from the database.
CLOCK_TREE_LAYOUT = mkdir -p $(CLOCK_TREE_BUILD); layout=$(CLOCK_TREE_DEF); spef=$(CLOCK_TREE_SPEF); \
	if [ -z "$$layout" ]; then \
		database=$$(ls -t $(foreach stage,$(CLOCK_TREE_STAGES),$(FLOW_BUILD)/$(stage).odb) 2>/dev/null | head -n 1); \
		[ -n "$$database" ] || { echo "FAIL no database of the stages $(CLOCK_TREE_STAGES) in $(FLOW_BUILD)"; exit 1; }; \
		base=$${database%.odb}; \
		if [ -f $$base.def ] && [ ! $$database -nt $$base.def ]; then layout=$$base.def; \
		else layout=$(CLOCK_TREE_BUILD)/$$(basename $$base).def; \
			$(call CHECK_DEF_RUN,$$database,$$layout,$(CLOCK_TREE_BUILD)/def.log) || \
			{ tail -n 20 $(CLOCK_TREE_BUILD)/def.log; echo "FAIL no DEF from $$database"; exit 1; }; \
		fi; \
		if [ -z "$$spef" ] && [ -f $$base.spef ] && [ ! $$database -nt $$base.spef ]; then spef=$$base.spef; fi; \
	fi

clock-tree:
	@$(CLOCK_TREE_LAYOUT); \
	CLOCK_TREE_LAYOUT=$$layout CLOCK_TREE_SPEF=$$spef $(CLOCK_TREE) > $(CLOCK_TREE_BUILD)/check.log 2>&1; \
	status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(CLOCK_TREE_BUILD)/check.log; exit $$status

# The placed layout has no tree, and the tree's own skew is over a tightened limit
clock-tree-bad:
	@mkdir -p $(CLOCK_TREE_BUILD)
	@if CLOCK_TREE_LAYOUT=$(FLOW_BUILD)/detail_place.def $(CLOCK_TREE) > $(CLOCK_TREE_BUILD)/untreed.log 2>&1; then \
		echo "the clock tree check passed the placed layout, which has no tree"; exit 1; fi
	@grep -q '^FAIL clk: NO BUILT CLOCK TREE' $(CLOCK_TREE_BUILD)/untreed.log && \
		grep -q '^FAIL hclk: NO BUILT CLOCK TREE' $(CLOCK_TREE_BUILD)/untreed.log || \
		{ echo "the placed layout failed for another reason:"; tail -n 20 $(CLOCK_TREE_BUILD)/untreed.log; exit 1; }
	@grep '^FAIL' $(CLOCK_TREE_BUILD)/untreed.log
	@$(CLOCK_TREE_LAYOUT); \
	if CLOCK_TREE_LAYOUT=$$layout CLOCK_TREE_SPEF=$$spef CLOCK_TREE_MAX_SKEW=0.05 $(CLOCK_TREE) \
		> $(CLOCK_TREE_BUILD)/tight.log 2>&1; then echo "the clock tree check passed a skew limit of 0.05 ns"; exit 1; fi
	@grep -Eq '^slow +func +clk .*FAIL.*skew over 0.05' $(CLOCK_TREE_BUILD)/tight.log || \
		{ echo "the tightened limit failed for another reason:"; tail -n 20 $(CLOCK_TREE_BUILD)/tight.log; exit 1; }
	@grep 'FAIL' $(CLOCK_TREE_BUILD)/tight.log
	@echo "the placed layout and the tightened limit fail as they should"

# TopMetal2
TOP_METAL_GDS ?= $(FLOW_BUILD)/$(DESIGN).gds
TOP_METAL_BUILD = $(CHECKS_BUILD)/top_metal
TOP_METAL_MACROS = $(call CHECKS_SETTING,$$macro_masters)
TOP_METAL = $(PYTHON_EXE) checks/top_metal.py --top $(DESIGN) --macro $(TOP_METAL_MACROS) \
	--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

top-metal:
	@[ -n "$(PYTHON_EXE)" ] || { echo "FAIL PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	@$(TOP_METAL) --gds $(TOP_METAL_GDS)

# Drawn lines on TopMetal2, one pair too close, and TopMetal2 in a macro
top-metal-bad:
	@[ -n "$(PYTHON_EXE)" ] || { echo "FAIL PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	@mkdir -p $(TOP_METAL_BUILD)
	@$(PYTHON_EXE) tests/cases/top_metal_bad.py --top $(DESIGN) --macro $(TOP_METAL_MACROS) --out $(TOP_METAL_BUILD)/bad.gds
	@if $(TOP_METAL) --gds $(TOP_METAL_BUILD)/bad.gds > $(TOP_METAL_BUILD)/bad.log 2>&1; then \
		cat $(TOP_METAL_BUILD)/bad.log; echo "the TopMetal2 check passed the drawn lines"; exit 1; fi
	@grep -q '^FAIL no TopMetal2 in the design: 9 shapes' $(TOP_METAL_BUILD)/bad.log && \
		grep -q '^FAIL no TopMetal2 in the macros: 1 shape ' $(TOP_METAL_BUILD)/bad.log && \
		grep -q '^FAIL TM2.bR.*: 1 place$$' $(TOP_METAL_BUILD)/bad.log && \
		grep -q '^    at (5.999,-0.001;9.001,60.001)' $(TOP_METAL_BUILD)/bad.log && \
		! grep -q '^FAIL macro' $(TOP_METAL_BUILD)/bad.log || \
		{ echo "the TopMetal2 check failed for another reason:"; cat $(TOP_METAL_BUILD)/bad.log; exit 1; }
	@grep '^FAIL' $(TOP_METAL_BUILD)/bad.log
	@echo "the drawn GDS fails as it should"

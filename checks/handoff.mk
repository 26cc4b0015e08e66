# Hand-off views against the routed layout

DESIGN ?= fusion_blender
FLOW_BUILD ?= build/flow

# Inputs
# HANDOFF_VIEWS and HANDOFF_NETLIST already name the hand-off target's file list and netlist, so
# the checks' own variables carry CHECK.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_DEF ?= $(FLOW_BUILD)/fill.def
HANDOFF_CHECK_SPEF ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).spef
HANDOFF_CHECK_LEF ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).lef
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).v
HANDOFF_CHECK_FUNC_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_func.sdc
HANDOFF_CHECK_SHIFT_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_shift.sdc
HANDOFF_CHECK_MODEL_SDC ?= constraints/func.sdc
HANDOFF_CHECK_CORNERS ?= slow typ fast
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK_BUILD = build/handoff_checks
HANDOFF_CHECK_SETTING = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)

.PHONY: handoff-checks handoff-lef handoff-lef-bad handoff-sdc handoff-sdc-bad handoff-liberty handoff-liberty-bad

handoff-checks:
	@status=0; for target in handoff-lef handoff-sdc handoff-liberty handoff-lef-bad handoff-sdc-bad handoff-liberty-bad; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "$$target failed"; status=1; }; \
	done; exit $$status

# LEF outline and pins
HANDOFF_CHECK_LEF_RUN = python3 checks/lef_pins.py --def $(HANDOFF_CHECK_DEF)

handoff-lef:
	@$(HANDOFF_CHECK_LEF_RUN) --lef $(HANDOFF_CHECK_LEF)

# fetch_req_valid moved and sv_valid on another layer
handoff-lef-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/lef
	@sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_CHECK_LEF) > $(HANDOFF_CHECK_BUILD)/lef/bad.lef
	@[ "$$(diff $(HANDOFF_CHECK_LEF) $(HANDOFF_CHECK_BUILD)/lef/bad.lef | grep -c '^>')" = 2 ] || \
		{ echo "the spoiling script did not change both pins"; exit 1; }
	@if $(HANDOFF_CHECK_LEF_RUN) --lef $(HANDOFF_CHECK_BUILD)/lef/bad.lef > $(HANDOFF_CHECK_BUILD)/lef/bad.log 2>&1; then \
		cat $(HANDOFF_CHECK_BUILD)/lef/bad.log; echo "the LEF check passed a spoiled LEF"; exit 1; fi
	@grep -A1 '^FAIL signal pin rectangles: 1$$' $(HANDOFF_CHECK_BUILD)/lef/bad.log | grep -q '^    fetch_req_valid: ' && \
		grep -A1 '^FAIL signal pin layers: 1$$' $(HANDOFF_CHECK_BUILD)/lef/bad.log | grep -q '^    sv_valid: LEF Metal2, DEF Metal3$$' && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/lef/bad.log)" = 2 ] || \
		{ echo "the LEF check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/lef/bad.log; exit 1; }
	@grep -A1 '^FAIL' $(HANDOFF_CHECK_BUILD)/lef/bad.log
	@echo "the spoiled LEF fails as it should"

# Constraints of each mode read back on the netlist, with the slow corner's cells and SRAMs
HANDOFF_CHECK_SDC_LIBS = $(call HANDOFF_CHECK_SETTING,[concat [dict get $$cell_libs slow] [dict get $$macro_libs slow]])
# $(call HANDOFF_CHECK_SDC_RUN,mode,SDC,log)
HANDOFF_CHECK_SDC_RUN = SDC_MODE=$(1) SDC_FILE=$(2) SDC_NETLIST=$(HANDOFF_CHECK_NETLIST) SDC_LIBS="$(HANDOFF_CHECK_SDC_LIBS)" \
	DESIGN=$(DESIGN) sta -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/sdc_readback.tcl > $(3) 2>&1

handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/sdc
	@status=0; \
	$(call HANDOFF_CHECK_SDC_RUN,func,$(HANDOFF_CHECK_FUNC_SDC),$(HANDOFF_CHECK_BUILD)/sdc/func.log) || status=1; \
	cat $(HANDOFF_CHECK_BUILD)/sdc/func.log; \
	$(call HANDOFF_CHECK_SDC_RUN,shift,$(HANDOFF_CHECK_SHIFT_SDC),$(HANDOFF_CHECK_BUILD)/sdc/shift.log) || status=1; \
	cat $(HANDOFF_CHECK_BUILD)/sdc/shift.log; \
	exit $$status

# A source line added and out_data[5] misnamed in the functional constraints
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/sdc
	@sed -f tests/cases/handoff_sdc_bad.sed $(HANDOFF_CHECK_FUNC_SDC) > $(HANDOFF_CHECK_BUILD)/sdc/bad.sdc
	@grep -q '^source ' $(HANDOFF_CHECK_BUILD)/sdc/bad.sdc && grep -q 'out_bits\[5\]' $(HANDOFF_CHECK_BUILD)/sdc/bad.sdc || \
		{ echo "the spoiling script missed the constraints"; exit 1; }
	@if $(call HANDOFF_CHECK_SDC_RUN,func,$(HANDOFF_CHECK_BUILD)/sdc/bad.sdc,$(HANDOFF_CHECK_BUILD)/sdc/bad.log); then \
		cat $(HANDOFF_CHECK_BUILD)/sdc/bad.log; echo "the SDC check passed spoiled constraints"; exit 1; fi
	@grep -q '^FAIL func: no source line: 1$$' $(HANDOFF_CHECK_BUILD)/sdc/bad.log && \
		grep -A3 '^FAIL func: read without warnings' $(HANDOFF_CHECK_BUILD)/sdc/bad.log | grep -q "port 'out_bits\[5\]' not found" && \
		! grep '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad.log | grep -v -q 'no source line\|read without warnings\|no unconstrained endpoint' || \
		{ echo "the SDC check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/sdc/bad.log; exit 1; }
	@grep -A4 '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad.log
	@echo "the spoiled constraints fail as they should"

# Timing models against the routed layout, one corner a session
# One input and one output of each interface, from the Ports table of Fusion blender ports
HANDOFF_CHECK_INPUTS ?= fetch_rsp_valid sv_data[0] out_ready haddr[2]
HANDOFF_CHECK_OUTPUTS ?= fetch_req_valid sv_ready out_data[3] hrdata[0]
HANDOFF_CHECK_REPORT = $(HANDOFF_CHECK_BUILD)/liberty/report.txt
# $(call HANDOFF_CHECK_OWN_TIMING,corner)
HANDOFF_CHECK_OWN_TIMING = LIBERTY_CORNER=$(1) LIBERTY_DEF=$(HANDOFF_CHECK_DEF) LIBERTY_SPEF=$(HANDOFF_CHECK_SPEF) \
	LIBERTY_SDC=$(HANDOFF_CHECK_MODEL_SDC) LIBERTY_INPUTS="$(HANDOFF_CHECK_INPUTS)" LIBERTY_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS)" \
	LIBERTY_TABLE=$(HANDOFF_CHECK_BUILD)/liberty/own_$(1).txt \
	openroad -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/liberty_arcs.tcl > $(HANDOFF_CHECK_BUILD)/liberty/own_$(1).log 2>&1 \
	|| { grep -v '^\[INFO' $(HANDOFF_CHECK_BUILD)/liberty/own_$(1).log | tail -n 15; false; }

handoff-liberty:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/liberty
	@rm -f $(HANDOFF_CHECK_REPORT)
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
		{ $(call HANDOFF_CHECK_OWN_TIMING,$$corner) && \
		python3 checks/liberty_arcs.py --lib $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_$$corner.lib --corner $$corner \
			--own $(HANDOFF_CHECK_BUILD)/liberty/own_$$corner.txt --report $(HANDOFF_CHECK_REPORT); } || status=1; \
	done; echo "report: $(HANDOFF_CHECK_REPORT)"; exit $$status

# The slow model's clock to output of out_data[3] made half as long again
handoff-liberty-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/liberty
	@python3 tests/cases/handoff_liberty_bad.py --lib $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_slow.lib --out $(HANDOFF_CHECK_BUILD)/liberty/bad_slow.lib
	@$(call HANDOFF_CHECK_OWN_TIMING,slow)
	@if python3 checks/liberty_arcs.py --lib $(HANDOFF_CHECK_BUILD)/liberty/bad_slow.lib --corner slow \
		--own $(HANDOFF_CHECK_BUILD)/liberty/own_slow.txt > $(HANDOFF_CHECK_BUILD)/liberty/bad.log 2>&1; then \
		cat $(HANDOFF_CHECK_BUILD)/liberty/bad.log; echo "the Liberty check passed a spoiled model"; exit 1; fi
	@[ "$$(grep -c '^FAIL slow out_data\[3\] clock_to_output_m[ai][xn] [a-z]* (clk): ' $(HANDOFF_CHECK_BUILD)/liberty/bad.log)" = 4 ] && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad.log)" = 4 ] || \
		{ echo "the Liberty check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/liberty/bad.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad.log
	@echo "the spoiled model fails on out_data[3] only, as it should"
